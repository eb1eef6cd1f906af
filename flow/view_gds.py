# GDS view of a hardened block for the level above
# usage: view_gds.py IN.gds OUT.gds PREFIX KIT.gds...
#
# Cells of the block that the kit's libraries don't hold (the vias that the
# flow writes as cells, VIA_VIA56_3_2_66_58 and the like) get the block's
# name as a prefix. The level above writes vias of the same names with other
# enclosures, and the GDS merge joins cells by name: in pass b03 the top's
# copy of the slice drew its M5-M6 vias 0.248 um tall instead of the 0.192 um
# of the slice's own GDS, and the sign-off of the top found the slice not
# drawn as in its library. Kit cells, empty cells (the black-box memories)
# and the block's own top cell keep their names.
import sys

import klayout.db as db

source, target, prefix = sys.argv[1:4]
kit = set()
for path in sys.argv[4:]:
    library = db.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())
if not kit:
    sys.exit("view_gds: no kit cells read")

layout = db.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"view_gds: {source} has {len(tops)} top cells")
renamed = 0
for cell in layout.each_cell():
    if cell.name in kit or cell.name == tops[0] or cell.bbox().empty():
        continue
    if cell.name.startswith(prefix):
        sys.exit(f"view_gds: {cell.name} already carries the prefix")
    cell.name = prefix + cell.name
    renamed += 1
layout.write(target)
print(f"view_gds: {renamed} cells of {tops[0]} renamed with {prefix}, {target} written")
