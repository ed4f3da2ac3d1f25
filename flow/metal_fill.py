# ----------------------------------------------------------------------------
# metal_fill.py
# Metal and active fill in the top cell
# ----------------------------------------------------------------------------

# klayout -b -r flow/metal_fill.py -rd in_file=... -rd out_file=...
#   -rd macro_cells="NAME ..." -rd threads=N

import time

import pya

# ============================================================================
# Layers and rules
# ============================================================================

# Fill rules of the kit (datatype 22 is fill). Sizes in um: the pattern's
# square or box, its step, the space kept to drawn shapes of the layer and
# the space kept to the die edge.
METALS = [
    # name       layer  box         step        space
    ("Metal1",    8,    (1.6, 1.6), (2.6, 3.78), 0.42),
    ("Metal2",   10,    (3.0, 3.0), (4.2, 4.2), 0.42),
    ("Metal3",   30,    (3.0, 3.0), (4.2, 4.2), 0.42),
    ("Metal4",   50,    (3.0, 3.0), (4.2, 4.2), 0.42),
    ("Metal5",   67,    (3.0, 3.0), (4.2, 4.2), 0.42),
    ("TopMetal1", 126,  (5.0, 10.0), (8.0, 13.0), 3.0),
    ("TopMetal2", 134,  (5.0, 10.0), (8.0, 13.0), 3.0),
]
# Lower metals inside an SRAM belong to its layout and get no fill
MACRO_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}
SMALL_METAL = (1.0, 1.0)

ACTIV, GATPOLY = 1, 5
FILL, PIN = 22, 2
EDGE = 1.0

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


def fill_cell(name, layer, box):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILL)).insert(pya.Box(0, 0, um(box[0]), um(box[1])))
    return cell


# The pattern stands on one grid for the whole die. Metal1 squares sit on
# the row pitch, centred between the rails, so that every row takes one
# row of squares.
ROW_PITCH = 3.78
ROW_SQUARE_OFFSET = 1.09


def fill_region(region, cell, box, step, origin):
    remaining = pya.Region()
    margin = um(0.6)
    staging.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(box[0]), um(box[1])),
                    pya.Vector(um(step[0]), 0), pya.Vector(0, um(step[1])),
                    origin, remaining, pya.Vector(margin, margin), None, pya.Box())
    return remaining


# Fill is placed in a staging cell and moved into the top cell as plain
# shapes, one layer at a time. Flattening each fill instance in the top cell
# on its own updates the whole layout every time and runs for hours.
staging = layout.create_cell("FILL_STAGING")


def settle():
    staging.flatten(True)
    for index in layout.layer_indexes():
        shapes = staging.shapes(index)
        if not shapes.is_empty():
            top.shapes(index).insert(shapes)
            shapes.clear()


def area(region):
    return region.area() * dbu * dbu


# ============================================================================
# Outline, cells and macros
# ============================================================================

die = pya.Region(top.bbox())
inside = die.sized(-um(EDGE))
die_area = area(die)

cells = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    cells.insert(box)
    if child.name in macro_names:
        macros.insert(box)
cells.merge()
macros.merge()

report = []

# ============================================================================
# Metal fill
# ============================================================================

# The lowest row bottom is the lowest standard cell's
row_bottom = min(instance.bbox().bottom for instance in top.each_inst()
                 if instance.cell.name.startswith("sg13g2_"))

# A square pattern first, then small squares in what it leaves
for name, layer, box, step, space in METALS:
    existing = drawn(layer, inside_macros=name not in MACRO_METALS)
    keep_out = existing.sized(um(space))
    if name in MACRO_METALS:
        keep_out += macros.sized(um(space))
    free = inside - keep_out
    origin = pya.Point(0, 0)
    if name == "Metal1":
        origin = pya.Point(0, row_bottom + um(ROW_SQUARE_OFFSET))
    cell = fill_cell(f"FILL_{name}", layer, box)
    left = fill_region(free, cell, box, step, origin)
    if name not in ("TopMetal1", "TopMetal2"):
        small = fill_cell(f"FILL_{name}_SMALL", layer, SMALL_METAL)
        fill_region(left.sized(-um(0.42)).sized(um(0.42)), small, SMALL_METAL,
                    (SMALL_METAL[0] + 1.2, SMALL_METAL[1] + 1.2), pya.Point(0, 0))
    settle()
    total = drawn(layer, (0, PIN, FILL), inside_macros=name not in MACRO_METALS)
    report.append((name, area(existing) / die_area, area(total) / die_area))
    print(f"{name}: filled, {time.time() - started:.0f} s")

# ============================================================================
# Activ and GatPoly fill
# ============================================================================

# Device layers stay off every cell, filler cells included, so they go only
# where no row or macro stands: the cut gaps, the halos and the core margin.
# The bounding box of a cell holds all its layers, so the outlines widened
# beyond the kit's largest device spacing (1.1 um) keep the pattern clear.
# Each pattern unit is the kit's: a 3.4 um Activ square crossed by a 5.0 by
# 1.4 um GatPoly bar, on a lattice of (5.0, 2.5) and (0, 5.0) um.
keep_out = cells.sized(um(1.5))

device = layout.create_cell("FILL_Activ_GatPoly")
device.shapes(layout.layer(ACTIV, FILL)).insert(pya.Box(um(0.8), 0, um(4.2), um(3.4)))
device.shapes(layout.layer(GATPOLY, FILL)).insert(pya.Box(0, um(1.0), um(5.0), um(2.4)))
staging.fill_region(inside - keep_out, device.cell_index(), pya.Box(0, 0, um(5.0), um(3.4)),
                pya.Vector(um(5.0), um(2.5)), pya.Vector(0, um(5.0)),
                pya.Point(0, 0), None, pya.Vector(0, 0), None, pya.Box())
settle()

for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
    added = pya.Region(top.begin_shapes_rec(layout.layer(layer, FILL)))
    report.append((name, 0.0, area(added) / die_area))

# ============================================================================
# Save
# ============================================================================

# Fill shapes stand in the top cell alone, so the GDS holds the same cell
# instances as the database and nothing more
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("FILL_")]:
    layout.delete_cell(cell.cell_index())

layout.write(out_file)
# SRAM contents are left out of these figures, and for Activ and GatPoly
# only the fill is counted. The kit's density deck gives the whole picture.
print(f"{'Layer':<10} {'Drawn':>7} {'Filled':>7}")
for name, before, after in report:
    print(f"{name:<10} {100 * before:6.1f}% {100 * after:6.1f}%")
print(f"Wrote {out_file} in {time.time() - started:.0f} s")
