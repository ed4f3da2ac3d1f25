# ----------------------------------------------------------------------------
# metal_fill.py
# Metal and active fill in the top cell
# ----------------------------------------------------------------------------

# klayout -b -r flow/metal_fill.py -rd in_file=... -rd out_file=...
#   -rd macro_cells="NAME ..."

import time

import pya

# ============================================================================
# Layers and rules
# ============================================================================

# Fill patterns (datatype 22 is fill). Each layer is filled in passes of
# falling box size, and each pass goes into what the passes before it left.
# Sizes in um: box and step of each pass, and the space kept to drawn shapes
# of the layer. A pass marked "rows" stands on the standard cell rows.
METALS = [
    # name       layer  passes                                                        space
    ("Metal1",    8,    [((2.0, 2.0), (2.5, 3.78), "rows"), ((1.0, 1.0), (1.5, 1.5))],  0.42),
    ("Metal2",   10,    [((3.0, 3.0), (3.6, 3.6)), ((1.6, 1.6), (2.1, 2.1)),
                         ((1.0, 1.0), (1.5, 1.5))],                                      0.42),
    ("Metal3",   30,    [((3.0, 3.0), (3.6, 3.6)), ((1.6, 1.6), (2.1, 2.1)),
                         ((1.0, 1.0), (1.5, 1.5))],                                      0.42),
    ("Metal4",   50,    [((3.0, 3.0), (4.2, 4.2)), ((1.0, 1.0), (1.5, 1.5))],               0.42),
    ("Metal5",   67,    [((3.0, 3.0), (4.2, 4.2)), ((1.0, 1.0), (1.5, 1.5))],               0.42),
    ("TopMetal1", 126,  [((5.0, 10.0), (8.0, 13.0))],                                     3.0),
    ("TopMetal2", 134,  [((5.0, 10.0), (8.0, 13.0))],                                     3.0),
]
# Activ bars run along the rectangles of the free area. Only their width
# is limited (AFil.a, 5 um).
ACTIV_PASSES = [((20.0, 4.3), (20.42, 4.72)), ((4.3, 4.3), (4.72, 4.72)),
                ((20.0, 2.0), (20.42, 2.42)), ((2.0, 2.0), (2.42, 2.42)),
                ((5.0, 1.0), (5.42, 1.42)), ((1.0, 1.0), (1.42, 1.42))]

# Lower metals inside an SRAM belong to its layout and get no fill
MACRO_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Space between fill boxes of one layer, the same for Activ and Metal1 to
# Metal5 (AFil.b, MFil.b)
FILL_SPACE = 0.42

# Free strip between the rails of a row, from 0.64 to 3.14 um above the row
# edge; the 2.0 um row box sits in its middle
ROW_HEIGHT = 3.78
ROW_BOX_OFFSET = 0.89

ACTIV = 1
FILL, PIN = 22, 2
EDGE = 1.0
DEVICE_SPACE = 1.1

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


# SRAM contents are read only where they matter, because flattening their
# bit cells takes minutes. Elsewhere the macro outline keeps fill away.
def drawn(layer, datatypes=(0, PIN), inside_macros=False):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            if not inside_macros:
                shapes.unselect_cells(macro_indices)
            region += pya.Region(shapes)
    region.merged_semantics = True
    return region.merged()


macro_names = set(macro_cells.split())
macro_indices = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_names]

# Fill is placed in a staging cell and moved into the top cell as plain
# shapes, one layer at a time. Flattening each fill instance in the top cell
# on its own updates the whole layout every time and runs for hours.
staging = layout.create_cell("FILL_STAGING")


# A pass keeps one lattice for the whole die, or one for each rectangle of
# the free area from its lower left corner. Never let fill_region choose the
# origin: it sets parts of one polygon on different lattices, and their
# boxes end up closer than FILL_SPACE.
def fill_passes(region, layer, passes, row_phase=0, each_piece=False):
    target = layout.layer(layer, FILL)
    margin = pya.Vector(um(FILL_SPACE), um(FILL_SPACE))
    for number, (box, step, *kind) in enumerate(passes):
        cell = layout.create_cell(f"FILL_{layer}_{number}")
        pattern = pya.Box(0, 0, um(box[0]), um(box[1]))
        cell.shapes(target).insert(pattern)
        rows = pya.Vector(um(step[0]), 0)
        columns = pya.Vector(0, um(step[1]))
        if each_piece:
            region = fill_pieces(region, target, cell, pattern, rows, columns)
            continue
        origin = pya.Point(0, 0)
        if kind == ["rows"]:
            origin = pya.Point(0, row_phase + um(ROW_BOX_OFFSET))
        remaining = pya.Region()
        staging.fill_region(region, cell.cell_index(), pattern, rows, columns,
                            origin, remaining, margin, None, pya.Box())
        region = remaining
    staging.flatten(True)
    top.shapes(target).insert(staging.shapes(target))
    staging.shapes(target).clear()


# Boxes run along each rectangle. The rectangles are filled one by one, and
# each loses the space around the boxes already placed in its neighbours.
# The result is what is left for the next pass.
def fill_pieces(region, target, cell, pattern, rows, columns):
    turned = layout.create_cell(f"{cell.name}_turned")
    turned.shapes(target).insert(pya.Box(0, 0, pattern.height(), pattern.width()))
    scratch = layout.create_cell(f"{cell.name}_scratch")
    taken = pya.Region()
    for trapezoid in region.decompose_trapezoids_to_region().each():
        outline = trapezoid.bbox()
        if outline.height() > outline.width():
            along = (turned, pya.Box(0, 0, pattern.height(), pattern.width()),
                     pya.Vector(columns.y, 0), pya.Vector(0, rows.x))
        else:
            along = (cell, pattern, rows, columns)
        if outline.width() < along[1].width() or outline.height() < along[1].height():
            continue
        scratch.fill_region(pya.Region(outline) - taken, along[0].cell_index(), along[1],
                            along[2], along[3], outline.p1, None, pya.Vector(0, 0), None,
                            pya.Box())
        scratch.flatten(False)
        boxes = pya.Region(scratch.shapes(target))
        staging.shapes(target).insert(boxes)
        taken += boxes.sized(um(FILL_SPACE))
        scratch.shapes(target).clear()
    return region - taken


def area(region):
    return region.area() * dbu * dbu


# ============================================================================
# Outline, cells and macros
# ============================================================================

die = pya.Region(top.bbox())
inside = die.sized(-um(EDGE))
die_area = area(die)

# Cell outlines are widened as boxes, so the device keep-out holds at the
# corners too
cells = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    cells.insert(box.enlarged(um(DEVICE_SPACE), um(DEVICE_SPACE)))
    if child.name in macro_names:
        macros.insert(box)
cells.merge()
macros.merge()

# Every cell origin lies on a row edge, flipped rows included
row_phase = next((instance.trans.disp.y % um(ROW_HEIGHT) for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_")), 0)

report = []

# ============================================================================
# Metal fill
# ============================================================================

for name, layer, passes, space in METALS:
    existing = drawn(layer, inside_macros=name not in MACRO_METALS)
    keep_out = existing.sized(um(space))
    if name in MACRO_METALS:
        keep_out += macros.sized(um(space))
    fill_passes(inside - keep_out, layer, passes, row_phase)
    total = drawn(layer, (0, PIN, FILL), inside_macros=name not in MACRO_METALS)
    report.append((name, area(existing) / die_area, area(total) / die_area))
    print(f"{name}: filled, {time.time() - started:.0f} s")

# ============================================================================
# Activ fill
# ============================================================================

# Device layers stay off every cell, filler cells included, so Activ goes
# only where no row or macro stands: the halos and the core margin. A cell's
# outline holds all its layers, so the outline widened by the largest device
# space (AFil.c, 1.1 um) keeps Activ, GatPoly, Cont and NWell clear.
# The rows alone leave Activ short of AFil.g (35% of the die), so the bars
# are dense. GatPoly fill is left out because its bars cannot keep their
# end caps and spacing at this pitch, and GatPoly stays above GFil.g
# without it.
activ = drawn(ACTIV)
fill_passes(inside - cells, ACTIV, ACTIV_PASSES, each_piece=True)
report.append(("Activ", area(activ) / die_area, area(drawn(ACTIV, (0, FILL))) / die_area))
print(f"Activ: filled, {time.time() - started:.0f} s")

# ============================================================================
# Save
# ============================================================================

# Fill shapes stand in the top cell alone, so the GDS holds the same cell
# instances as the database and nothing more
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("FILL_")]:
    layout.delete_cell(cell.cell_index())

layout.write(out_file)
# SRAM contents are left out of these figures. The kit's density deck
# gives the whole picture.
print(f"{'Layer':<10} {'Drawn':>7} {'Filled':>7}")
for name, before, after in report:
    print(f"{name:<10} {100 * before:6.1f}% {100 * after:6.1f}%")
print(f"Wrote {out_file} in {time.time() - started:.0f} s")
