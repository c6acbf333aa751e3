# klayout -zz -r flow/gds_fill.py -rd views=FILE -rd input=FILE -rd output=FILE
import sys

import klayout.db as db

DRAWING = 0
PIN = 2
FILL = 22
NO_FILL = 23
ACTIV = 1
GATPOLY = 5
TRANS = (26, 0)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)

# layer, direction of its tracks
METALS = {"Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x")}

# The kit's fill rules, with the larger of the values that its deck and its rule table give: metal
# fill 1 to 5 um wide, 0.6 apart and 0.42 from metal; Activ fill up to 5 um wide and 1.0 apart; GatPoly
# fill 0.7 wide or more, 0.8 apart and 0.18 past the Activ fill that it crosses; both 1.1 from the
# cells' own layers. The tiles keep their spacing within their footprints, which abut.
METAL_BAR = (1.0, 4.0)
METAL_SPACE = 0.6
METAL_CLEARANCE = 0.42
# Activ square, GatPoly stripe across it, footprint; large tiles first, small ones in what is left
FRONT_TILES = [
    ((4.9, 4.9), (1.2, 5.3), (5.9, 6.1)),
    ((2.0, 2.0), (0.8, 2.4), (3.0, 3.2)),
]
# On a die whose standard cells take a larger share, the GatPoly stripe widens to reach the kit's
# global density, and short bars fill the gaps between routes on the layers named.
WIDE_FRONT_TILES = [
    ((4.9, 4.9), (3.6, 5.3), (5.9, 6.1)),
    ((2.0, 2.0), (1.6, 2.4), (3.0, 3.2)),
]
SHORT_BAR = (1.0, 1.6)
# A bar's clearances are kept by its footprint, which stands inside the open region, so by default
# they come to 0.72 um from metal and 0.9 from fill. With clearance=bar they are taken from the bar
# itself, and a bar fits between two routes 1.84 um apart, where it needed 2.44 um.
BAR_INSETS = {"": 0.0, "bar": METAL_SPACE / 2}
# With front_area=seal the Activ and GatPoly tiles also stand between the pad ring and the seal ring,
# as far from the seal ring as its own Activ must be (4.9 um).
SEAL_CLEARANCE = 5.0
# the footprint's inset of 0.4 or more makes this at least 1.1 from a cell's outline
CELL_CLEARANCE = 0.8
TRANS_CLEARANCE = 1.1
# cells with both sides over this (um) are macros or pads
LARGE_CELL = 10.0


def fail(message):
    print(f"gds_fill: {message}", file=sys.stderr)
    sys.exit(1)


def read_views(path):
    views = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("design", "keepout", "fill_area", "die"):
                views[words[0]] = words[1:]
    for key in ("design", "keepout", "fill_area", "die"):
        if key not in views:
            fail(f"{path} names no {key}")
    return views


def microns(value):
    return int(round(value / layout.dbu))


def shapes_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def fill(region, cell, pitch_x, pitch_y, left=None):
    footprint = db.Box(0, 0, microns(pitch_x), microns(pitch_y))
    top.fill_region(region, cell.cell_index(), footprint, None, left, db.Vector(0, 0), None)
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


views = read_views(views)  # noqa: F821 (given with -rd)
front_tiles = {"": FRONT_TILES, "wide": WIDE_FRONT_TILES}.get(globals().get("tiles", ""))
if front_tiles is None:
    fail(f"no tiles named {tiles}")  # noqa: F821 (given with -rd)
short_bar_layers = globals().get("short_bars", "").split(",") if globals().get("short_bars") else []
for name in short_bar_layers:
    if name not in METALS:
        fail(f"short bars on {name}, which is no metal of the fill")
bar_inset = BAR_INSETS.get(globals().get("clearance", ""))
if bar_inset is None:
    fail(f"no clearance named {clearance}")  # noqa: F821 (given with -rd)
front_area = globals().get("front_area", "")
if front_area not in ("", "seal"):
    fail(f"no front area named {front_area}")
layout = db.Layout()
layout.read(input)  # noqa: F821 (given with -rd)
top = layout.cell(views["design"][0])
if top is None:
    fail(f"no cell {views['design'][0]}")

# inside the pad ring, which lies inside the seal ring, and out of the PLL keep-out
if shapes_of(*EDGE_SEAL).is_empty():
    fail("no seal ring in the layout")
inside = db.Region(db.DBox(*map(float, views["fill_area"])).to_itype(layout.dbu))
keepout = db.Region(db.DBox(*map(float, views["keepout"])).to_itype(layout.dbu))
trans = shapes_of(*TRANS).sized(microns(TRANS_CLEARANCE))
die_area = float(views["die"][0]) * float(views["die"][1])

# Cells are kept apart from the fill by their outlines: Activ and GatPoly fill stand only where no
# cell does, which keeps them clear of the cells' wells, diffusion and poly. A large cell (macro or pad)
# keeps metal fill out of its outline on the layers that it uses, and its own shapes are not read.
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL]
fill_only = {}
cells = db.Region()
large = {}
for instance in top.each_inst():
    if instance.cell.name.startswith(("sealring", "VIA_")):
        continue
    if instance.cell_index not in fill_only:
        fill_only[instance.cell_index] = all(
            instance.cell.bbox_per_layer(index).empty() or index in fill_layers for index in layout.layer_indexes())
    if fill_only[instance.cell_index]:
        continue
    box = instance.bbox()
    cells.insert(box)
    if min(box.width(), box.height()) > microns(LARGE_CELL):
        large.setdefault(instance.cell_index, []).append(box)


def shapes_of_small_cells(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(large))
    return db.Region(shapes)


front_inside = inside
if front_area == "seal":
    front_inside = shapes_of(*EDGE_SEAL).holes().sized(-microns(SEAL_CLEARANCE))
    if front_inside.is_empty():
        fail("the seal ring encloses no area")
open_front = front_inside - cells.sized(microns(CELL_CLEARANCE)) - keepout - trans
for number, (activ_size, gatpoly_size, footprint) in enumerate(front_tiles):
    shapes = []
    for (layer, (width, height)) in ((ACTIV, activ_size), (GATPOLY, gatpoly_size)):
        box = db.DBox((footprint[0] - width) / 2, (footprint[1] - height) / 2,
                      (footprint[0] + width) / 2, (footprint[1] + height) / 2)
        shapes.append(((layer, FILL), box.to_itype(layout.dbu)))
    tile = fill_cell(f"fill_activ_{number}", shapes)
    left = db.Region()
    tiles = fill(open_front, tile, *footprint, left)
    print(f"gds_fill: {tiles} Activ tiles of {activ_size[0]} um, "
          f"{100.0 * tiles * activ_size[0] * activ_size[1] / die_area:.2f}% of the die")
    open_front = left

# metal fill in bars along each layer's tracks, clear of the layer's metal and no-fill marks
no_metal = shapes_of(*NO_METAL_FILL) + keepout
for name, (layer, direction) in METALS.items():
    metal = shapes_of_small_cells(layer, DRAWING) + shapes_of_small_cells(layer, PIN)
    index = layout.find_layer(layer, DRAWING)
    for cell_index, boxes in large.items():
        if index is not None and not layout.cell(cell_index).bbox_per_layer(index).empty():
            metal.insert(boxes)
    blocked = (metal.sized(microns(METAL_CLEARANCE - bar_inset))
               + shapes_of(layer, FILL).sized(microns(METAL_SPACE - bar_inset))
               + shapes_of(layer, NO_FILL) + no_metal + trans)
    open_metal = inside - blocked
    sizes = [("", METAL_BAR)] + ([("_short", SHORT_BAR)] if name in short_bar_layers else [])
    for number, (suffix, (width, length)) in enumerate(sizes):
        bar_x, bar_y = (length, width) if direction == "x" else (width, length)
        pitch_x, pitch_y = bar_x + METAL_SPACE, bar_y + METAL_SPACE
        bar = db.DBox(METAL_SPACE / 2, METAL_SPACE / 2, METAL_SPACE / 2 + bar_x, METAL_SPACE / 2 + bar_y)
        cell = fill_cell(f"fill_{name.lower()}{suffix}", [((layer, FILL), bar.to_itype(layout.dbu))])
        left = db.Region() if number + 1 < len(sizes) else None
        bars = fill(open_metal, cell, pitch_x, pitch_y, left)
        print(f"gds_fill: {bars} bars of {length} um on {name}, {100.0 * bars * bar.area() / die_area:.2f}% of the die")
        open_metal = left

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821 (given with -rd)
print(f"gds_fill: wrote {output}")  # noqa: F821
