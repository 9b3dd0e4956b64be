# GDS of a routed block: the DEF's wires and pins, the cells' and partitions' own layouts
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# The .lyt names its LEF relative to the DEF's folder; give every LEF in full.
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells and partitions from their GDS
# The DEF reader leaves LEF abstracts for the cells: empty them so that the
# libraries' layouts fill them in. The SRAMs have no GDS and stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A partition's layout holds the library cells again. Its copies replace what stands
# under the same names rather than adding to it.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds.split():
    layout.read(path, replace)

# pins on the drawing datatype
# Pins come out on datatype 251; the deck reads the metal on datatype 0.
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype == 251:
        pins = top.shapes(layout.find_layer(info.layer, 251))
        top.shapes(layout.layer(info.layer, 0)).insert(pins)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError("cells outside the top: " + " ".join(orphans))
final.write(out_file)
print(f"stream: {out_file}, {sum(1 for _ in final.each_cell())} cells")
