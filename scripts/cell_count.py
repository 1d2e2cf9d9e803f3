# ============================================================================
# cell_count.py : cell counts of a database by kind
# ============================================================================
# openroad -python -exit scripts/cell_count.py DB.odb ...
# Hard macros (SRAMs, placed partitions) are counted apart, and fill and
# decap cells are left out of the total.
import collections
import os
import sys

import odb


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if "fill" in name or "decap" in name:
        return "fill"
    if "antenna" in name:
        return "antenna"
    return "standard"


status = 0
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        print(f"cell count: FAIL, {path} is missing")
        status = 1
        continue
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        print(f"cell count: FAIL, {path} cannot be read")
        status = 1
        continue
    counts = collections.Counter(kind_of(inst.getMaster()) for inst in database.getChip().getBlock().getInsts())
    macros = collections.Counter(inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()
                                 if inst.getMaster().isBlock())
    placed = counts["standard"] + counts["antenna"] + counts["macro"]
    print(f"{path}: {counts['standard']} standard cells, {counts['antenna']} antenna diodes, "
          f"{counts['macro']} macros ({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))}), "
          f"{counts['fill']} fill; {placed} without fill")
sys.exit(status)
