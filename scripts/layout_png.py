# ============================================================================
# layout_png.py : small layout picture from a DEF and its LEFs
# ============================================================================
# klayout -b -r scripts/layout_png.py -rd def=FILE -rd lefs=A.lef,B.lef -rd out=FILE.png

import pya

def_file = globals()["def"]
lef_files = [name for name in lefs.split(",") if name]
width = int(globals().get("width", "800"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out, width, height)
print(f"layout_png: {out} {width}x{height}")
