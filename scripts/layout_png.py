# ============================================================================
# layout_png.py : small layout picture from a GDS, or a DEF and its LEFs
# ============================================================================
# klayout -b -r scripts/layout_png.py -rd def=FILE -rd lefs=A.lef,B.lef -rd out=FILE.png
# klayout -b -r scripts/layout_png.py -rd gds=FILE -rd out=FILE.png
#
# From a GDS the picture shows the wiring (Metal2 to Metal5) of every level,
# the hardened partitions' included; from a DEF, the partitions are their
# abstracts.

import pya

width = int(globals().get("width", "800"))
view = pya.LayoutView()
if "gds" in globals():
    view.load_layout(globals()["gds"], True)
    # IHP SG13G2 drawing layers Metal2 to Metal5 only; the rest (fill,
    # boundaries, cuts, top metals) would cover the picture
    shown = {(10, 0), (30, 0), (50, 0), (67, 0)}
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = (props.source_layer, props.source_datatype) in shown
        view.set_layer_properties(node, props)
        node.next()
else:
    def_file = globals()["def"]
    lef_files = [name for name in lefs.split(",") if name]
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_obstructions = False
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
