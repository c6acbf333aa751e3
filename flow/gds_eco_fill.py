# klayout -zz -r flow/gds_eco_fill.py -rd views=FILE -rd base=FILE -rd input=FILE -rd layers=FILE -rd output=FILE
#   [-rd threads=N]
import sys

import klayout.db as db

FILL = 22


def fail(message):
    print(f"gds_eco_fill: {message}", file=sys.stderr)
    sys.exit(1)


def read_views(path):
    views = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("design", "map"):
                views[words[0]] = words[1]
    for key in ("design", "map"):
        if key not in views:
            fail(f"{path} names no {key}")
    return views


def layer_numbers(map_path):
    """GDS layer numbers of each LEF layer name, from the stream map."""
    numbers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and words[0] != "NAME":
                numbers.setdefault(words[0], set()).add(int(words[2]))
    return numbers


def read_layout(path, design):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        fail(f"{path} has no cell {design}")
    return layout, top


def fill_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes()) if info.datatype == FILL}


def fill_cells(layout, top):
    """Cells that hold fill alone, with the fill layers of each; any other cell with fill stops the run."""
    keys = fill_keys(layout)
    others = [index for index in layout.layer_indexes() if layout.get_info(index).datatype != FILL]
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        filled = {key for key, index in keys.items() if not cell.bbox(index).empty()}
        if not filled:
            continue
        if any(not cell.bbox(index).empty() for index in others):
            fail(f"cell {cell.name} holds fill beside other shapes")
        cells[cell.cell_index()] = filled
    for index in cells:
        if any(parent != top.cell_index() and parent not in cells for parent in layout.cell(index).each_parent_cell()):
            fail(f"fill cell {layout.cell(index).name} is placed in a cell that holds more than fill")
    return cells


views = read_views(views)  # noqa: F821 (given with -rd)
design = views["design"]
numbers = layer_numbers(views["map"])
changed_names = []
with open(layers) as handle:  # noqa: F821 (given with -rd)
    for line in handle:
        name = line.split("#", 1)[0].strip()
        if name:
            if name not in numbers:
                fail(f"no layer {name} in {views['map']}")
            changed_names.append(name)
changed = set().union(*(numbers[name] for name in changed_names)) if changed_names else set()

layout, top = read_layout(input, design)  # noqa: F821 (given with -rd)
base_layout, base_top = read_layout(base, design)  # noqa: F821 (given with -rd)
kept = {key for key in set(fill_keys(layout)) | set(fill_keys(base_layout)) if key[0] not in changed}
print(f"gds_eco_fill: new fill on layers {' '.join(sorted(changed_names))}, the base's on "
      f"{' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(kept))}")


def kept_cells(layout, top):
    """Fill cells placed in the top cell whose fill lies on kept layers alone."""
    result = set()
    for index, filled in fill_cells(layout, top).items():
        if top.cell_index() not in layout.cell(index).each_parent_cell():
            continue
        if filled <= kept:
            result.add(index)
        elif filled & kept:
            fail(f"fill cell {layout.cell(index).name} spans new and kept layers")
    return result


# A kept layer must be drawn as in the base, or the base's fill there could touch new wires.
def drawing_differs(key):
    processor = db.TilingProcessor()
    processor.input("a", layout, top.cell_index(), layout.layer(*key))
    processor.input("b", base_layout, base_top.cell_index(), base_layout.layer(*key))
    processor.dbu = layout.dbu
    processor.tile_size(400, 400)
    processor.threads = int(globals().get("threads", 4))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"layer {key[0]}/{key[1]}")
    return not difference.is_empty()


kept_numbers = {key[0] for key in kept}
drawn = {(info.layer, info.datatype) for source in (layout, base_layout)
         for info in (source.get_info(index) for index in source.layer_indexes())
         if info.layer in kept_numbers and info.datatype != FILL}
changed_drawing = [key for key in sorted(drawn) if drawing_differs(key)]
if changed_drawing:
    fail("layers kept with the base's fill are drawn anew: "
         + " ".join(f"{layer}/{datatype}" for layer, datatype in changed_drawing))
print(f"gds_eco_fill: {len(drawn)} layers of the kept fill drawn as in the base")

# the new fill on kept layers goes: flat shapes, placements and then the cells
removed = 0
doomed = kept_cells(layout, top)
for instance in list(top.each_inst()):
    if instance.cell_index in doomed:
        removed += instance.cell_inst.size()
        instance.delete()
for key in kept:
    index = layout.find_layer(*key)
    if index is not None:
        removed += top.shapes(index).size()
        top.shapes(index).clear()
for index in doomed:
    if layout.is_valid_cell_index(index) and layout.cell(index).is_top():
        layout.cell(index).prune_cell()

# the base's fill on kept layers comes in with its own cells and placements
added = 0
copies = {}
for index in kept_cells(base_layout, base_top):
    source = base_layout.cell(index)
    if layout.cell(source.name) is not None:
        fail(f"cell {source.name} of the base's fill is still in use")
    target = layout.create_cell(source.name)
    target.copy_tree(source)
    copies[index] = target.cell_index()
for instance in base_top.each_inst():
    if instance.cell_index in copies:
        array = instance.cell_inst.dup()
        array.cell_index = copies[instance.cell_index]
        top.insert(array)
        added += instance.cell_inst.size()
for key in kept:
    index = base_layout.find_layer(*key)
    if index is not None:
        added += base_top.shapes(index).size()
        top.shapes(layout.layer(*key)).insert(base_top.shapes(index))

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells after the exchange")
print(f"gds_eco_fill: {removed} new fill shapes and placements dropped, {added} of the base's taken")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821 (given with -rd)
print(f"gds_eco_fill: wrote {output}")  # noqa: F821
