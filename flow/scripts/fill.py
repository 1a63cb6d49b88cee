# ------------------------------------------------------------------
# fill.py   Activ, GatPoly and Metal1-5 fill in the sealed top cell
# ------------------------------------------------------------------

# klayout -zz -r fill.py -rd input=IN.gds -rd output=OUT.gds [-rd threads=4]

import pya

THREADS = int(globals().get("threads", 4))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(left, bottom, right, top_):
    return pya.Box(um(left), um(bottom), um(right), um(top_))


def shapes(number, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))


def fill_cell(name, layers, rectangles):
    cell = layout.create_cell(name)
    for layer in layers:
        for rectangle in rectangles:
            cell.shapes(layout.layer(*layer)).insert(box(*rectangle))
    return cell.cell_index()


def placed(cell_index):
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell_index == cell_index)


# ------------------------------------------------------------------
# Fill area
# ------------------------------------------------------------------

EDGE_SEAL = (39, 0)

inside = shapes(*EDGE_SEAL).holes().merged()
origin = pya.Point(inside.bbox().left, inside.bbox().bottom)

outlines = pya.Region()
pad_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name == "sealring":
        continue
    outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_outlines.insert(instance.bbox())
outlines.merge()
pad_outlines.merge()

# ------------------------------------------------------------------
# Activ and GatPoly
# ------------------------------------------------------------------

# The kit's own Activ step flattens every device layer of the die and
# did not end within half an hour on 3 mm. Cell outlines and the seal
# ring, grown by the largest Activ and GatPoly spacing rule, serve as
# the keep-out here.
# Each GatPoly bar crosses its Activ square with 0.4 um end caps
# (GFil.j), as the kit's pattern does, and bars stay 0.8 um apart
# (GFil.c) across the unit's edges.
FRONT_KEEP_OUT = 1.5
FRONT_UNIT     = (10.0, 5.0)
ACTIV_SQUARES  = [(0.8, 0.8, 4.2, 4.2), (5.8, 0.8, 9.2, 4.2)]
GATPOLY_BARS   = [(0.4, 1.0, 4.6, 3.4), (5.4, 1.0, 9.6, 3.4)]

# The seal ring's inner Activ and pSD ring ends on the edge of its hole
front_free = inside.sized(-um(FRONT_KEEP_OUT)) - outlines.sized(um(FRONT_KEEP_OUT))

front = layout.create_cell("sg13g2_fill_front")
for rectangle in ACTIV_SQUARES:
    front.shapes(layout.layer(1, 22)).insert(box(*rectangle))
for rectangle in GATPOLY_BARS:
    front.shapes(layout.layer(5, 22)).insert(box(*rectangle))
top.fill_region(front_free, front.cell_index(), box(0, 0, *FRONT_UNIT), origin)

units = placed(front.cell_index())
unit_area = FRONT_UNIT[0] * FRONT_UNIT[1]
print(f"front-end fill: {units} units over {front_free.area() * dbu * dbu / 1e6:.3f} mm2, "
      f"Activ {units * 2 * 3.4 * 3.4 / 1e6:.3f} mm2, GatPoly {units * 2 * 4.2 * 2.4 / 1e6:.3f} mm2")

# ------------------------------------------------------------------
# Metal1 to Metal5
# ------------------------------------------------------------------

# The kit's metal fill keeps 1.5 to 2 um from wires and leaves the
# routed core under the 25% window minimum (MFil.h) on Metal2 to
# Metal5. Squares here keep the rule distances alone: 0.42 um to metal
# of the layer (MFil.c) and to each other (M<n>Fil.b), 1 um to TRANS
# (M<n>Fil.d), and none in the pad cells or under the layer's no-fill
# and slit shapes. Squares of 3 and 2 um go first, then 1 um bars of
# 2.4 um, which fit upright between the rails of a row of filler
# cells, and 1 um squares last.
# Metal4 and Metal5 space the 3 um squares by 1.5 um to stay under the
# 60% global maximum (Mn.k) in the open ring around the core.
METALS      = {"Metal1": (8, 0.44), "Metal2": (10, 0.44), "Metal3": (30, 0.44),
               "Metal4": (50, 1.5), "Metal5": (67, 1.5)}
SHAPES      = ((3.0, 3.0), (2.0, 2.0), (1.0, 2.4), (2.4, 1.0), (1.0, 1.0))
FILL_SPACE  = 0.44
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
TILE_UM     = 250.0
TRANS       = (26, 0)
NO_FILL     = (160, 0)

half = FILL_SPACE / 2
blocked = pad_outlines + shapes(*TRANS).sized(um(TRANS_SPACE - half)) + shapes(*NO_FILL)


class Collect(pya.TileOutputReceiver):
    def __init__(self):
        self.parts = []

    def put(self, ix, iy, tile, obj, dbu_, clip):
        self.parts.append(obj.dup())


for name, (number, large_space) in METALS.items():

    # Free area of each tile, in parallel
    tiles = pya.TilingProcessor()
    tiles.threads = THREADS
    tiles.dbu = dbu
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.tile_border(2.0, 2.0)
    tiles.input("metal", layout, top.cell_index(), layout.layer(number, 0))
    tiles.input("pin", layout, top.cell_index(), layout.layer(number, 2))
    tiles.input("no_fill", layout, top.cell_index(), layout.layer(number, 23))
    tiles.input("slit", layout, top.cell_index(), layout.layer(number, 24))
    tiles.input("inside", inside)
    tiles.input("blocked", blocked)
    tiles.var("grow", um(METAL_SPACE - half))
    free = Collect()
    tiles.output("free", free)
    tiles.queue("_output(free, (inside & _tile) - (metal + pin).sized(grow) - no_fill - slit - blocked)")
    tiles.execute(f"{name} free area")

    # Largest shapes first
    cells = []
    for width, height in SHAPES:
        margin = large_space / 2 if (width, height) == SHAPES[0] else half
        cell_index = fill_cell(f"sg13g2_fill_{name.lower()}_{width:g}x{height:g}", [(number, 22)],
                               [(margin, margin, margin + width, margin + height)])
        cells.append((cell_index, box(0, 0, width + 2 * margin, height + 2 * margin)))
    # Pieces with no room for a shape come back as remaining polygons,
    # and partly filled ones as remaining parts. Both go on to the next
    # smaller shape.
    for part in free.parts:
        for cell_index, footprint in cells:
            rest = pya.Region()
            top.fill_region(part, cell_index, footprint, None, rest, pya.Vector(0, 0), rest)
            part = rest
    counts = [placed(cell_index) for cell_index, _ in cells]
    area = sum(count * width * height for count, (width, height) in zip(counts, SHAPES))
    print(f"{name} fill: {' + '.join(f'{count} of {width:g}x{height:g}' for count, (width, height) in zip(counts, SHAPES))} um, "
          f"{area / 1e6:.3f} mm2")

layout.write(output)
