"""Reads the hand-off GDS of both levels back in KLayout (make views-readback):
cells, layers, the slice placements in the top, and the slice cell in the top
against the slice GDS by XOR on every layer."""
import sys
import klayout.db as db

def summary(path):
    layout = db.Layout()
    layout.read(path)
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"{path}: dbu {layout.dbu} um, {layout.cells()} cells, top cells {tops}, {len(layers)} layers")
    print("  layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
    return layout

slice_layout = summary(sys.argv[1])
top_layout = summary(sys.argv[2])

slice_cell = slice_layout.cell("qre_slice")
box = slice_cell.dbbox()
print(f"slice GDS: qre_slice bbox {box.width():.3f} x {box.height():.3f} um at {box.left:.3f},{box.bottom:.3f}")
slice_vias = sorted(cell.name for cell in slice_layout.each_cell() if cell.name.startswith("qre_slice_"))
print(f"slice GDS: {len(slice_vias)} cells prefixed qre_slice_: {' '.join(slice_vias)}")
unprefixed = sorted(cell.name for cell in slice_layout.each_cell()
                    if "VIA" in cell.name.upper() and not cell.name.startswith("qre_slice_"))
print(f"slice GDS: {len(unprefixed)} via-like cells without the prefix: {' '.join(unprefixed[:20])}")

top_cell_names = set(cell.name for cell in top_layout.each_cell())
top_slice = top_layout.cell("qre_slice")
if top_slice is None:
    print("top GDS: FAIL no qre_slice cell")
    sys.exit(1)
tbox = top_slice.dbbox()
print(f"top GDS: qre_slice present, bbox {tbox.width():.3f} x {tbox.height():.3f} um, {top_slice.child_cells()} child cells")
missing = [name for name in slice_vias if name not in top_cell_names]
print(f"top GDS: {len(slice_vias) - len(missing)} of {len(slice_vias)} qre_slice_ cells present, missing {missing}")
top = top_layout.cell(next(top_layout.each_top_cell()))
instances = [inst for inst in top.each_inst() if inst.cell.name == "qre_slice"]
print(f"top GDS: {len(instances)} qre_slice placements in {top.name}:")
for inst in instances:
    print(f"  at {inst.dcplx_trans}")

# the slice cell in the top against the slice's own GDS
# Own shapes (routes, pins) are compared by XOR, the flattened contents by count.
differ = 0
layers = 0
for info in slice_layout.layer_infos():
    slice_index = slice_layout.layer(info)
    top_index = top_layout.find_layer(info)
    own_slice = db.Region(slice_cell.shapes(slice_index))
    own_top = db.Region(top_slice.shapes(top_index)) if top_index is not None else db.Region()
    flat_slice = sum(1 for _ in db.RecursiveShapeIterator(slice_layout, slice_cell, slice_index).each())
    flat_top = sum(1 for _ in db.RecursiveShapeIterator(top_layout, top_slice, top_index).each()) if top_index is not None else 0
    layers += 1
    xor = (own_slice ^ own_top)
    if not xor.is_empty() or flat_slice != flat_top:
        differ += 1
        print(f"  layer {info.layer}/{info.datatype}: own shapes {own_slice.count()} against {own_top.count()}, xor {xor.count()}, flattened {flat_slice} against {flat_top}")
print(f"slice cell in the top GDS against the slice GDS: {layers} layers compared, {differ} differ")
