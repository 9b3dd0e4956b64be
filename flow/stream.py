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
# M3 pads of the supply via stacks
# A stack's M3 pad is a wide rectangle 28 to 34 nm tall, so its short sides take the
# kit's 25 nm spacing to the wires beside them, which the router leaves at 21 nm. Each
# pad grows to 37 nm, on the side where no other M3 comes within 25 nm of the new edge,
# so that its sides count as sides (18 nm). The pads grow in the layout alone, as fill
# would, and the database keeps them as routed.
nm = round(0.001 / final.dbu)
m3 = final.layer(30, 0)
cell = final.cell(design)
pad_shapes = cell.begin_shapes_rec(m3)
for index in cell.each_child_cell():
    name = final.cell(index).name
    if not name.startswith("VIA_"):
        pad_shapes.unselect_cells(name)
pads = [polygon.bbox() for polygon in pya.Region(pad_shapes).merged().each()
        if polygon.bbox().width() > 36 * nm and polygon.bbox().height() <= 36 * nm]
metal = pya.Region(cell.begin_shapes_rec(m3))
patches = pya.Region()
left = list(range(len(pads)))
for split in (lambda e: (e - e // 2, e // 2), lambda e: (e // 2, e - e // 2), lambda e: (e, 0), lambda e: (0, e)):
    if not left:
        break
    grown = {}
    windows = pya.Region()
    windows.merged_semantics = False
    for number in left:
        pad = pads[number]
        below, above = split(37 - pad.height() // nm)
        box = pya.Box(pad.left, pad.bottom - below * nm, pad.right, pad.top + above * nm)
        grown[number] = box
        windows.insert(pya.Box(box.left, box.top + 1, box.right, box.top + 25 * nm - 1))
        windows.insert(pya.Box(box.left, box.bottom - 25 * nm + 1, box.right, box.bottom - 1))
    blocked = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in windows.interacting(metal).each()}
    kept = []
    for number in left:
        box = grown[number]
        if (box.left, box.top + 1) in blocked or (box.left, box.bottom - 25 * nm + 1) in blocked:
            kept.append(number)
        else:
            patches.insert(box)
    left = kept
cell.shapes(m3).insert(patches)
print(f"stream: {len(pads)} M3 supply pads, {len(pads) - len(left)} grown to 37 nm, {len(left)} left with no room")

final.write(out_file)
print(f"stream: {out_file}, {sum(1 for _ in final.each_cell())} cells")
