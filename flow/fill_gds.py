# ==============================================================================
# fill_gds.py  -  seal ring, active and metal fill
# ==============================================================================

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

start = time.time()


def report(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def on_grid(value):
    """Down to the kit's 5 nm manufacturing grid."""
    return value // um(0.005) * um(0.005)


def mm2(region):
    return region.area() * dbu * dbu / 1e6


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Distances in um. Fill keeps clear of the seal ring, of the outlines of pads
# and macros, and of every signal or supply shape by more than the kit's
# minimum, to keep its coupling to wires small. Pads and macros draw up to
# 0.62 um beyond their outlines.
seal_space   = 5.0
cell_space   = 2.5
overhang     = 1.0
pad_layers   = [(9, 0), (41, 0)]
device_masks = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (44, 0), (46, 21)]
trans        = (26, 0)
no_metal     = (160, 0)

# Active fill sits inside a GatPoly fill square that encloses it by 0.2 um
# (GFil.j asks for 0.18), so both layers gain density from the same free area.
device_pitch  = 5.0
gatpoly_fill  = 4.15
activ_enclose = 0.2

# Metal fill: one pass of large squares, then smaller pieces in what is left.
# The large squares cover about half of open ground, which keeps Metal5
# below the 60% global maximum with the pad ring's own metal. Metal1 carries
# no signal wire, so it takes the closer spacing, and its pieces run along
# the middle of each row, between the rails, over filler cells. Square 1 um
# pieces on a fixed grid left Metal2 and Metal3 at 20.8% and 22.8% over the
# routed logic (25% minimum), so those two cut what is left into rectangles
# of 1 to 4 um, long along their wires and 0.45 um from them, for 31.2% and
# 36.2%. Metal4 keeps the squares (28.3%), as strips would take it to 59.6%
# global (60% maximum).
#   layer       number  space  large  pitch  piece        pitch  on rows  strips
metal_fill = [
    ("Metal1",    8,     0.5,   2.8,   4.0,   (1.2, 1.6),  1.8,   True,    None),
    ("Metal2",    10,    0.45,  2.8,   3.3,   None,        None,  False,   "vertical"),
    ("Metal3",    30,    0.45,  2.8,   3.3,   None,        None,  False,   "horizontal"),
    ("Metal4",    50,    0.5,   2.8,   3.3,   (1.0, 1.0),  1.5,   False,   None),
    ("Metal5",    67,    0.8,   2.8,   4.0,   (1.2, 1.2),  2.0,   False,   None),
    ("TopMetal1", 126,   3.5,   6.0,   9.5,   None,        None,  False,   None),
    ("TopMetal2", 134,   3.5,   6.0,   9.5,   None,        None,  False,   None),
]
strip_length    = 4.0
strip_width     = (1.0, 4.0)
filler_datatype = 22
nofill_datatype = 23
slit_datatype   = 24

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

seal = db.Layout()
seal.read(args.seal)
top.copy_tree(seal.top_cell())
del seal

seal_ring = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if seal_ring.is_empty():
    sys.exit("fill: the seal ring holds no EdgeSeal shape")
fill_area = seal_ring.holes().sized(-um(seal_space))
report(f"seal ring added, fill area {mm2(fill_area):.3f} mm2")

# ------------------------------------------------------------------------------
# Rows and placement blockages
# ------------------------------------------------------------------------------

# Rows outside placement blockages belong to cells, filler cells included, so
# the device layers keep out of them even before the rows are filled.
with open(args.def_file) as text:
    content = text.read()
scale = um(1.0) / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content)[1])
found = [(round(int(x) * scale), round(int(y) * scale), int(count), round(int(step) * scale)) for x, y, count, step in
         re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M)]

# Rows abut, so the row height is the smallest step between row origins
heights = sorted({y for _, y, _, _ in found})
row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
row_origin = db.Point(min(x for x, _, _, _ in found), heights[0])

rows = db.Region()
for x, y, count, step in found:
    rows.insert(db.Box(x, y, x + count * step, y + row_height))

blockages = db.Region()
section = content.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
for corners in re.findall(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section):
    blockages.insert(db.Box(*(round(int(value) * scale) for value in corners)))
del content

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Standard cells and vias are read shape by shape. Pads and macros, any cell
# taller than 20 um or wider than 100 um, are taken whole: each keeps fill off
# every layer that it draws, and a pad, with its opening, off all of them.
metal_layers = {name: layout.layer(number, 0) for name, number, *_ in metal_fill}
pad_marks    = [layout.layer(*mark) for mark in pad_layers]
large_height = um(20.0)

outlines = db.Region()
blocked  = {name: db.Region() for name in metal_layers}
large    = set()
drawn    = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.name.startswith("sealring"):
        continue
    box = instance.bbox()
    outlines.insert(box)
    if cell.bbox().height() <= large_height and cell.bbox().width() <= large_height * 5:
        continue
    large.add(cell.cell_index())
    if cell.cell_index() not in drawn:
        pad = any(not cell.bbox_per_layer(mark).empty() for mark in pad_marks)
        drawn[cell.cell_index()] = [name for name, layer in metal_layers.items()
                                    if pad or not cell.bbox_per_layer(layer).empty()]
    for name in drawn[cell.cell_index()]:
        blocked[name].insert(box)

report(f"{outlines.count()} cells, {len(large)} pad and macro masters")


def flat(layer_spec):
    """The layer's shapes in the top cell, its vias and its standard cells."""
    shapes = top.begin_shapes_rec(layout.layer(*layer_spec))
    shapes.unselect_cells(list(large))
    return shapes


def allowed(inputs, space, keep):
    """Fill area less keep, less the given layers grown by space, in tiles."""
    tiles = db.TilingProcessor()
    tiles.dbu           = dbu
    tiles.scale_to_dbu  = False
    tiles.threads       = args.threads
    tiles.tile_size(250.0, 250.0)
    tiles.tile_border(space * dbu * 2, space * dbu * 2)
    tiles.input("area", fill_area)

    # An input without shapes would reach the tiles as nil
    removed = ""
    if not keep.is_empty():
        tiles.input("keep", keep)
        removed += " - keep"
    for at, spec in enumerate(inputs):
        if not top.bbox_per_layer(layout.layer(*spec)).empty():
            tiles.input(f"layer{at}", flat(spec))
            removed += f" - layer{at}.sized(space)"
    tiles.var("space", space)
    result = db.Region()
    tiles.output("result", result)
    tiles.queue(f"_output(result, area{removed}, true)")
    tiles.execute("fill area")
    return result.merged()


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer_spec, box in shapes:
        cell.shapes(layout.layer(*layer_spec)).insert(box)
    return cell


def place(cell, region, box, pitch, origin=db.Point(0, 0), remaining=None, margin=0):
    """Pieces placed on a grid of (x, y) pitch in dbu: (count, mm2).

    remaining receives what is left for a next pass: the uncovered parts of
    the polygons that took fill, less margin, and the polygons that took none.
    """
    untouched = db.Region() if remaining is not None else None
    top.fill_region(region, cell.cell_index(), box, db.Vector(pitch[0], 0), db.Vector(0, pitch[1]),
                    origin, remaining, db.Vector(margin, margin), untouched)
    if remaining is not None:
        remaining += untouched
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return count, count * box.area() * dbu * dbu / 1e6


def lines(pitch, width, vertical):
    """Lines of the given width across the fill area, vertical or horizontal."""
    frame = fill_area.bbox()
    result = db.Region()
    if vertical:
        for x in range(frame.left // pitch * pitch, frame.right, pitch):
            result.insert(db.Box(x, frame.bottom, x + width, frame.top))
    else:
        for y in range(frame.bottom // pitch * pitch, frame.top, pitch):
            result.insert(db.Box(frame.left, y, frame.right, y + width))
    return result


def strips(region, space, vertical):
    """Rectangles of the filler sizes in region, long along the wires."""
    # One unit short of half the width, so that pieces of exactly 1 um stay
    half  = um(strip_width[0] / 2) - 1
    space = um(space)
    wide  = um(strip_width[1]) + 1
    large = fill_area.bbox().width() + fill_area.bbox().height()

    def opened(shapes):
        return shapes.sized(-half).sized(half)

    pieces = opened(region - lines(um(strip_length) + space, space, not vertical))
    broad  = pieces.with_bbox_max(wide, large, False)
    pieces = (pieces - broad) + opened(broad - lines(wide - 1 + space, space, vertical))

    # A step in a 1 um piece breaks the width rule at its corner, so pieces
    # with steps are cut into bands across the wires, each shortened by half
    # the space.
    rectangles = pieces.rectangles()
    if vertical:
        bands = pieces.non_rectangles().decompose_trapezoids_to_region(db.Polygon.TD_simple)
    else:
        turn  = db.Trans(1, False, 0, 0)
        bands = pieces.non_rectangles().transformed(turn).decompose_trapezoids_to_region(
            db.Polygon.TD_simple).transformed(turn.inverted())
    bands.merged_semantics = False
    bands = bands.sized(0, -(space // 2), 2) if vertical else bands.sized(-(space // 2), 0, 2)
    bands.merged_semantics = True
    pieces = rectangles + bands.with_bbox_min(um(strip_width[0]), large, False)

    # Where two wires stand corner to corner, the opening takes out the neck
    # between them and can leave its two sides closer than the filler space.
    close = pieces.space_check(space, False, db.Metrics.Euclidian).polygons(1)
    return pieces.not_interacting(close)


# ------------------------------------------------------------------------------
# Active and GatPoly fill
# ------------------------------------------------------------------------------

device_keep = (outlines + (rows - blockages)).merged().sized(um(cell_space))
for spec in device_masks + [trans]:
    device_keep += db.Region(top.shapes(layout.layer(*spec))).sized(um(cell_space))
for spec in [(1, nofill_datatype), (5, nofill_datatype)]:
    device_keep += db.Region(top.begin_shapes_rec(layout.layer(*spec)))
device_area = (fill_area - device_keep).merged()

square = um(gatpoly_fill)
inset  = um(activ_enclose)
device = fill_cell("fill_activ_gatpoly", [
    ((5, filler_datatype), db.Box(0, 0, square, square)),
    ((1, filler_datatype), db.Box(inset, inset, square - inset, square - inset)),
])
count, added = place(device, device_area, db.Box(0, 0, square, square), (um(device_pitch),) * 2)
report(f"Activ and GatPoly: {count} squares, {added:.3f} mm2 of GatPoly in {mm2(device_area):.3f} mm2 of free area")

# ------------------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------------------

for name, number, space, large_side, large_pitch, piece, piece_pitch, on_rows, direction in metal_fill:
    keep = blocked[name].sized(um(space + overhang))
    for datatype in (nofill_datatype, slit_datatype):
        keep += db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    keep += db.Region(top.begin_shapes_rec(layout.layer(*trans))).sized(um(max(space, 1.0)))
    keep += db.Region(top.begin_shapes_rec(layout.layer(*no_metal)))
    area = allowed([(number, 0), (number, 2)], um(space), keep.merged())

    side = um(large_side)
    square = db.Box(0, 0, side, side)
    large_cell = fill_cell(f"fill_{name.lower()}_large", [((number, filler_datatype), square)])
    remaining = db.Region() if piece or direction else None
    margin = um(large_pitch - large_side)
    count, added = place(large_cell, area, square, (um(large_pitch),) * 2, db.Point(0, 0), remaining, margin)

    if piece:
        width, height = um(piece[0]), um(piece[1])
        small = db.Box(0, 0, width, height)
        small_cell = fill_cell(f"fill_{name.lower()}_small", [((number, filler_datatype), small)])
        if on_rows:
            pitch  = (um(piece_pitch), row_height)
            origin = row_origin + db.Vector(0, on_grid((row_height - height) // 2))
        else:
            pitch, origin = (um(piece_pitch),) * 2, db.Point(0, 0)
        more, extra = place(small_cell, remaining, small, pitch, origin)
        count, added = count + more, added + extra
    if direction:
        pieces = strips(remaining, space, direction == "vertical")
        strip_cell = layout.create_cell(f"fill_{name.lower()}_strips")
        strip_cell.shapes(layout.layer(number, filler_datatype)).insert(pieces)
        top.insert(db.CellInstArray(strip_cell.cell_index(), db.Trans()))
        count, added = count + pieces.count(), added + mm2(pieces)
    report(f"{name}: {count} pieces, {added:.3f} mm2 in {mm2(area):.3f} mm2 of free area")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# A fill cell that found no room would stand as a second top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())

save = db.SaveLayoutOptions()
save.format             = "GDS2"
save.write_context_info = False
layout.write(args.out, save)
report(f"wrote {args.out}")
