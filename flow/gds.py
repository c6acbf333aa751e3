# klayout -zz -r flow/gds.py -rd views=FILE -rd layout_def=FILE -rd output=FILE
import re
import sys

import klayout.db as db

# datatypes and layers of the kit
DRAWING = 0
PIN = 2
OBSTRUCTION = 4
TEXT = 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
NO_METAL_FILL = (160, 0)


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_views(path):
    views = {"lef": [], "gds": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key in ("lef", "gds"):
                views[key].append(values[0])
            elif key in ("design", "tech", "map", "black_box"):
                views[key] = values[0]
            elif key in ("keepout", "die", "fill_area"):
                views[key] = [float(value) for value in values]
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    for key in ("design", "tech", "map", "black_box", "keepout", "lef", "gds"):
        if not views.get(key):
            fail(f"{path} names no {key}")
    return views


def lef_pins(paths, macro):
    """Pin rectangles of one macro of the LEF files, as {pin: [(layer, x1, y1, x2, y2)]}."""
    pins = {}
    for path in paths:
        inside = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = words[1] == macro
                elif inside and words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = []
                elif inside and pin and words[0] == "LAYER":
                    layer = words[1]
                elif inside and pin and words[0] == "RECT":
                    pins[pin].append((layer, *map(float, words[1:5])))
                elif inside and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        inside = False
    return pins


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


views = read_views(views)  # noqa: F821 (given with -rd)

# the DEF with the LEF geometry of every macro, read as the platform's technology file sets it up
technology = db.Technology()
technology.load(views["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = views["lef"]
lefdef.map_file = views["map"]
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(layout_def, options)  # noqa: F821 (given with -rd)
top = layout.cell(views["design"])
if top is None:
    fail(f"the DEF has no cell {views['design']}")

# layers that the map does not number would get arbitrary numbers on writing
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.clear_layer(index)
        layout.delete_layer(index)

# the kit's layouts replace the LEF views of the cells; shared subcells are copied per macro
libraries = {}
for path in views["gds"]:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        libraries.setdefault(cell.name, (library, cell.cell_index()))

macros = lef_macros(views["lef"])
missing = []
replaced = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    if cell.name == views["black_box"]:
        continue
    if cell.name not in libraries:
        missing.append(cell.name)
        continue
    library, library_index = libraries[cell.name]
    cell.clear()
    mapping = db.CellMapping()
    mapping.for_single_cell_full(layout, cell.cell_index(), library, library_index)
    layout.copy_tree_shapes(library, mapping)
    replaced += 1
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")
print(f"gds: {replaced} cells from the kit's layouts")

# The PLL stays a black box: its abstract's pins, their labels and its outline, without obstructions.
black_box = layout.cell(views["black_box"])
if black_box is None:
    fail(f"the DEF places no {views['black_box']}")
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == OBSTRUCTION:
        black_box.shapes(index).clear()
labels = 0
for pin, rectangles in lef_pins(views["lef"], views["black_box"]).items():
    for layer_name, x1, y1, x2, y2 in rectangles:
        if layer_name not in METALS:
            continue
        text = db.DText(pin, db.DTrans(db.DVector((x1 + x2) / 2, (y1 + y2) / 2)))
        black_box.shapes(layout.layer(METALS[layer_name], TEXT)).insert(text)
        labels += 1
if labels == 0:
    fail(f"no pin of {views['black_box']} found in the LEF files")

# top-level pins on the drawing datatype as well, where the DRC and LVS read metal
for layer in METALS.values():
    pin = layout.find_layer(layer, PIN)
    if pin is None:
        continue
    drawing = layout.layer(layer, DRAWING)
    top.shapes(drawing).insert(top.shapes(pin))

# no metal fill in the PLL keep-out
x1, y1, x2, y2 = views["keepout"]
top.shapes(layout.layer(*NO_METAL_FILL)).insert(db.DBox(x1, y1, x2, y2))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    fail("more than one top cell")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821 (given with -rd)
print(f"gds: wrote {output}")  # noqa: F821
