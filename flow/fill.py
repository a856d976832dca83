# Density fill inside the seal ring
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
started = time.time()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu
print(f"fill: read {arguments.gds}, top cell {top.name}")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def micron(value):
    return int(round(value / dbu))


def shapes(number, datatype=0, skip=()):
    """Shapes of one layer over the whole tree, without descending into the cells named in skip."""
    iterator = top.begin_shapes_rec(layer(number, datatype))
    for pattern in skip:
        iterator.unselect_cells(pattern)
    return db.Region(iterator)


# Fill only inside the seal ring
seal = shapes(39).merged()
inside = seal.holes().merged()
if inside.is_empty():
    sys.exit("fill: no seal ring (39/0) with an inner edge in the layout")

# Measure density over the kit's chip area, the prBoundary or else the seal ring's outer boundary
chip = shapes(189).merged()
if chip.is_empty():
    chip = shapes(39, 4).merged()
if chip.is_empty():
    chip = inside
chip_area = chip.area()
print(f"fill: {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring, density over {chip_area * dbu * dbu / 1e6:.3f} mm2")

# Hard cells are kept out by their outline on every layer that they draw
hard_patterns = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad*"]


def hard_outlines(layer_index):
    region = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if not any(cell.name.startswith(pattern.rstrip("*")) for pattern in hard_patterns):
            continue
        box = cell.bbox_per_layer(layer_index)
        if not box.empty():
            region.insert(box.transformed(instance.cplx_trans))
    return region


# Every instance's outline, for Activ and GatPoly
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring") and not instance.cell.name.startswith(top.name + "_fill"):
        outlines.insert(instance.bbox())
outlines.merge()

# Block the drawn layers that the kit's fill macros keep clear of
transistor_keepout = shapes(26).sized(micron(1.0))
metal_keepout = shapes(160)


# Area of one layer, each hard cell's own layout measured once
hard_areas = {}


def layer_area(number, datatype):
    layer_index = layer(number, datatype)
    area = shapes(number, datatype, hard_patterns).merged().area()
    for instance in top.each_inst():
        cell = instance.cell
        if not any(cell.name.startswith(pattern.rstrip("*")) for pattern in hard_patterns):
            continue
        key = (cell.name, number, datatype)
        if key not in hard_areas:
            hard_areas[key] = db.Region(cell.begin_shapes_rec(layer_index)).merged().area()
        area += hard_areas[key]
    return area


def drop_close_fill(name, number, filler_space):
    """Remove fill boxes closer than the kit's filler space to another fill box of their layer.

    Boxes aligned to their own free polygon can fall closer to a box of a neighbouring polygon
    than the kit's filler space: one Metal1 pair 0.36 um apart broke M1Fil.b (0.42 um) in run
    rel11. fill_region places its boxes as arrays, so an array with a close box is exploded
    first. Of each close pair the smaller box goes, and the layer is checked again after each of
    at most three rounds. The run stops if any pair is left after the last round.
    """
    fill_cells = {cell.cell_index() for cell in layout.each_cell()
                  if cell.name.startswith(f"{top.name}_fill_{name}_")}

    def close_boxes(pair):
        return [instance for instance in top.each_touching_inst(pair.bbox())
                if instance.cell_index in fill_cells
                and (instance.bbox().touches(pair.first.bbox()) or instance.bbox().touches(pair.second.bbox()))]

    removed = 0
    rounds = 0
    while True:
        pairs = shapes(number, 22, hard_patterns).space_check(micron(filler_space))
        if pairs.is_empty():
            print(f"fill: {name} {removed} fill boxes removed within {filler_space} um of another")
            return removed
        if rounds == 3:
            sys.exit(f"fill: {name} {pairs.count()} pairs of fill boxes still within {filler_space} um after three rounds")
        rounds += 1
        dropped = 0
        for pair in pairs.each():
            for instance in close_boxes(pair):
                if instance.is_regular_array():
                    instance.explode()
            # A pair whose box went with an earlier pair has one box left, and the next round
            # checks the layer again
            touching = [instance for instance in close_boxes(pair) if not instance.is_regular_array()]
            if len(touching) < 2:
                continue
            min(touching, key=lambda instance: instance.bbox().area()).delete()
            dropped += 1
        removed += dropped
        print(f"fill: {name} {pairs.count()} pairs of fill boxes within {filler_space} um, {dropped} boxes removed")


def fill(name, number, keepout, boxes, space, on_grid=True, filler_space=0.42):
    """Fill the free area of one layer on its filler datatype 22, largest boxes first, each aligned to its own polygon."""
    free = (inside - keepout).merged()
    for index, (size_x, size_y) in enumerate(boxes):
        # Align the boxes to one grid over the chip
        # Aligned to each free polygon, two boxes of neighbouring polygons fell 0.38 um apart
        # diagonally (M2Fil.b, M3Fil.b). Metal1 and Activ keep their own alignment, which their
        # densities need: on one grid two 800 um windows of Metal1 fell below M1Fil.h.
        origin = db.Point(0, 0) if on_grid else None
        cell = layout.create_cell(f"{top.name}_fill_{name}_{size_x:g}x{size_y:g}")
        box = db.Box(0, 0, micron(size_x), micron(size_y))
        cell.shapes(layer(number, 22)).insert(box)
        remaining = db.Region()
        top.fill_region(free, cell.cell_index(), box, db.Vector(micron(size_x + space), 0),
                        db.Vector(0, micron(size_y + space)), origin, remaining, db.Vector(micron(space), micron(space)), None)
        free = remaining
    drop_close_fill(name, number, filler_space)
    density = (layer_area(number, 0) + layer_area(number, 22)) / chip_area
    print(f"fill: {name} {density * 100:.1f}% after fill, {time.time() - started:.0f} s")
    return density


densities = {}

# Fill Metal1 to Metal5, 0.42 um from drawn metal
# Metal3 to Metal5 carry little wiring and wide SRAM straps, so they get a sparser pattern to stay
# under the density limit.
metal_patterns = {
    "Metal1": ([(3.8, 3.8), (1.6, 1.6)], 1.2),
    "Metal2": ([(3.8, 3.8), (1.6, 1.6)], 1.2),
    "Metal3": ([(3.0, 3.0), (1.4, 1.4)], 1.6),
    "Metal4": ([(3.0, 3.0), (1.4, 1.4)], 1.6),
    "Metal5": ([(3.0, 3.0), (1.4, 1.4)], 1.6),
}
for name, number in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    drawn = shapes(number, 0, hard_patterns) + shapes(number, 2, hard_patterns)
    keepout = drawn.sized(micron(0.42)) + hard_outlines(layer(number)).sized(micron(0.42))
    keepout += transistor_keepout + metal_keepout + shapes(number, 23) + shapes(number, 24)
    densities[name] = fill(name, number, keepout, *metal_patterns[name], on_grid=name != "Metal1")

# Fill the top metals, 5 x 10 um boxes then 5 um squares 4 um apart, 3 um from drawn metal
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    drawn = shapes(number, 0, hard_patterns) + shapes(number, 2, hard_patterns)
    keepout = drawn.sized(micron(3.0)) + hard_outlines(layer(number)).sized(micron(3.0))
    keepout += shapes(26).sized(micron(4.9)) + metal_keepout + shapes(number, 23) + shapes(number, 24)
    densities[name] = fill(name, number, keepout, [(5.0, 10.0), (5.0, 5.0)], 4.0, filler_space=3.0)

# Fill Activ outside every cell and 1 um clear of NWell, 3.4 um squares 1.6 um apart
# The seal ring draws Activ right along its EdgeSeal outline, so the fill keeps 0.42 um from
# that outline too (AFil.c1).
nwell = shapes(31, 0, hard_patterns)
activ_keepout = outlines.sized(micron(1.1)) + nwell.sized(micron(1.0)) + transistor_keepout + shapes(1, 23)
activ_keepout += seal.sized(micron(0.42))
densities["Activ"] = fill("Activ", 1, activ_keepout, [(3.4, 3.4)], 1.6, on_grid=False)

# Cross each Activ tile with two GatPoly strips
# Filler poly that crosses filler Activ must run 0.18 um past it (GFil.j), so each strip
# overhangs its tile by 0.3 um at both ends and keeps 0.2 um inside its top and bottom.
overhang = micron(0.3)
inset = micron(0.2)
strip_height = micron(1.0)
strips = db.Region()
for tile in shapes(1, 22).each():
    box = tile.bbox()
    strips.insert(db.Box(box.left - overhang, box.bottom + inset, box.right + overhang, box.bottom + inset + strip_height))
    strips.insert(db.Box(box.left - overhang, box.top - inset - strip_height, box.right + overhang, box.top - inset))
print(f"fill: {strips.count()} GatPoly strips on Activ tiles")

# Collect the layers that filler poly keeps 1.1 um from, near the strips only
# Activ, GatPoly, Cont, pSD, nSD:block, SalBlock (GFil.d), NWell, nBuLay (GFil.e) and TRANS (GFil.f)
poly_space = micron(1.1)
near = strips.sized(poly_space + micron(0.1))
blocking = db.Region()
for number, datatype in [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (32, 0), (26, 0)]:
    blocking += db.Region(db.RecursiveShapeIterator(layout, top, layer(number, datatype), near, True))

# Drop strips too close to them, over a cell outline or outside the seal ring
poly_keepout = blocking.sized(poly_space) + outlines + shapes(5, 23)
strips = strips.inside(inside).not_interacting(poly_keepout)

# Place the kept strips as instances of one filler cell for each strip size
strip_cells = {}
for strip in strips.each():
    box = strip.bbox()
    size = (box.width(), box.height())
    if size not in strip_cells:
        strip_cells[size] = layout.create_cell(f"{top.name}_fill_GatPoly_{box.width() * dbu:g}x{box.height() * dbu:g}")
        strip_cells[size].shapes(layer(5, 22)).insert(db.Box(0, 0, *size))
    top.insert(db.CellInstArray(strip_cells[size].cell_index(), db.Trans(box.p1)))
densities["GatPoly"] = (layer_area(5, 0) + layer_area(5, 22)) / chip_area
print(f"fill: GatPoly {densities['GatPoly'] * 100:.1f}% after fill, {strips.count()} strips kept, {time.time() - started:.0f} s")

# Report the global densities against the kit's limits
limits = {"GatPoly": (0.15, 1.0), "Activ": (0.35, 0.55), "Metal1": (0.35, 0.6), "Metal2": (0.35, 0.6), "Metal3": (0.35, 0.6),
          "Metal4": (0.35, 0.6), "Metal5": (0.35, 0.6), "TopMetal1": (0.25, 0.7), "TopMetal2": (0.25, 0.7)}
misses = [name for name, (low, high) in limits.items() if not low <= densities[name] <= high]

# Drop the fill cells that found no room, then write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())
layout.write(arguments.out)
print(f"fill: wrote {arguments.out} in {time.time() - started:.0f} s")
if misses:
    sys.exit(f"fill: global density outside the kit's limits on {' '.join(misses)}")
