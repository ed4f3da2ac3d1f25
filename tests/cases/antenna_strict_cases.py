# ----------------------------------------------------------------------------
# antenna_strict_cases.py
# Antenna test layouts, run by klayout -b -r
# ----------------------------------------------------------------------------

# klayout -b -r tests/cases/antenna_strict_cases.py -rd out_dir=DIR

import os
import sys

import pya

TOP = "antenna_case"
CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

GATPOLY = (5, 0)
ACTIV = (1, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

FAULT_RATIO = 320.0
MARGINAL_RATIO = 210.0
ROW_HEIGHT = 3.78
CELL_WIDTH = 1.44
WIDTH = 0.6

# Instances as a DEF would place them: name, master, lower left (um), orientation
VICTIM = ("victim", "sg13g2_inv_1", (200.0, 20.0 + ROW_HEIGHT), "FS")
MARGINAL = ("marginal", "sg13g2_inv_1", (200.0, 40.0), "N")
LATE = ("late", "sg13g2_inv_1", (200.0, 60.0), "N")
VICTIM_DIODE = ("victim_diode", "sg13g2_antennanp", (200.0 - CELL_WIDTH, 20.0 + ROW_HEIGHT), "FS")
LATE_DIODE = ("late_diode", "sg13g2_antennanp", (200.0 - CELL_WIDTH, 60.0), "N")


def fail(text):
    print(f"FAIL antenna_strict_cases: {text}")
    sys.exit(1)


out_dir = globals().get("out_dir")
if not out_dir:
    fail("no output folder, give -rd out_dir=DIR")
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
cell_gds = os.path.join(os.environ["PDK_ROOT"], CELL_GDS)
if not os.path.isfile(cell_gds):
    fail(f"{cell_gds}: no such file")

library = pya.Layout()
library.read(cell_gds)
DBU = library.dbu
for master in ("sg13g2_inv_1", "sg13g2_antennanp"):
    if library.cell(master) is None:
        fail(f"{cell_gds} has no cell {master}")


def um(value):
    return int(round(value / DBU))


def area(region):
    return region.merged().area() * DBU * DBU


def layer_region(cell, spec):
    index = library.find_layer(*spec)
    if index is None:
        fail(f"{cell.name} has no layer {spec[0]}/{spec[1]}")
    return pya.Region(cell.begin_shapes_rec(index))


# ============================================================================
# Cells
# ============================================================================

def def_trans(origin, orientation):
    # DEF places the outline's lower left corner, whatever the orientation
    x, y = um(origin[0]), um(origin[1])
    if orientation == "N":
        return pya.Trans(pya.Trans.R0, x, y)
    if orientation == "FS":
        return pya.Trans(pya.Trans.M0, x, y + um(ROW_HEIGHT))
    fail(f"orientation {orientation} is not drawn here")


def instance_metal1(instance):
    _, master, origin, orientation = instance
    return layer_region(library.cell(master), METAL1).merged().transformed(def_trans(origin, orientation))


def instance_pin(instance, name):
    _, master, origin, orientation = instance
    cell = library.cell(master)
    labels = [shape.text for shape in cell.shapes(library.find_layer(*METAL1_LABEL)).each()
              if shape.is_text() and shape.text.string == name]
    if len(labels) != 1:
        fail(f"{master} has {len(labels)} labels {name}")
    point = pya.Point(labels[0].trans.disp.x, labels[0].trans.disp.y)
    pins = [polygon for polygon in layer_region(cell, METAL1).merged().each() if polygon.inside(point)]
    if len(pins) != 1:
        fail(f"{master} pin {name}: {len(pins)} Metal1 shapes under its label")
    return pya.Region(pins[0]).transformed(def_trans(origin, orientation))


def gate_area(master):
    cell = library.cell(master)
    return area(layer_region(cell, GATPOLY) & layer_region(cell, ACTIV))


# ============================================================================
# Wires
# ============================================================================

def box(x1, y1, x2, y2):
    return pya.Region(pya.Box(um(min(x1, x2)), um(min(y1, y2)), um(max(x1, x2)), um(max(y1, y2))))


def via(x, y):
    return box(x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def feed(instance):
    # Metal1 from the input pin 6 um west, past the place beside the cell
    # where a diode would stand
    pin = instance_pin(instance, "A").bbox()
    low, high = pin.bottom * DBU, pin.top * DBU
    turn = instance[2][0] - 6.0
    metal1 = box(turn - WIDTH / 2, low, pin.right * DBU, high)
    return metal1, turn, (low + high) / 2


def victim_wire(gate):
    # Metal2 south, then Metal3 west for the rest of the ratio
    metal1, turn, y = feed(VICTIM)
    metal2 = box(turn - 0.3, y + 0.3, turn + 0.3, y - 10.0)
    below = area(metal1 + instance_pin(VICTIM, "A")) + area(metal2)
    if below / gate >= 200.0:
        fail("the victim's wire reaches the limit below Metal3")
    length = (FAULT_RATIO * gate - below) / WIDTH
    metal3 = box(turn + 0.3, y - 9.4, turn + 0.3 - length, y - 10.0)
    return {METAL1: metal1, VIA1: via(turn, y), METAL2: metal2, VIA2: via(turn, y - 9.7), METAL3: metal3}


def west_metal2(instance, ratio, gate):
    metal1, turn, y = feed(instance)
    length = (ratio * gate - area(metal1 + instance_pin(instance, "A"))) / WIDTH
    metal2 = box(turn + 0.3, y - 0.3, turn + 0.3 - length, y + 0.3)
    return {METAL1: metal1, VIA1: via(turn, y), METAL2: metal2}, turn + 0.3 - length, y


def late_wire(gate):
    # The far diode joins the input through Metal3, so the kit's deck
    # counts it and the strict copy does not below Metal3
    wire, end, y = west_metal2(LATE, FAULT_RATIO, gate)
    far = ("late_far_diode", "sg13g2_antennanp", (end - 2.4, y + 10.0 - 1.685), "N")
    far_metal1, _, far_y = feed_east(far)
    x = end + 0.3
    wire[METAL1] = wire[METAL1] + far_metal1
    wire[VIA1] = wire[VIA1] + via(x, far_y)
    wire[METAL2] = wire[METAL2] + box(x - 0.3, far_y - 0.3, x + 0.3, far_y + 0.3)
    wire[VIA2] = via(x, far_y) + via(x, y)
    wire[METAL3] = box(x - 0.3, y - 0.3, x + 0.3, far_y + 0.3)
    return wire, far


def feed_east(instance):
    pin = instance_pin(instance, "A").bbox()
    y = instance[2][1] + 1.685
    right = instance[2][0] + 3.0
    return box(pin.left * DBU, y - 0.165, right, y + 0.165), right, y


def check_joined(wire, instance):
    pin = instance_pin(instance, "A")
    if (wire[METAL1] & pin).is_empty():
        fail(f"the Metal1 wire misses the pin A of {instance[0]}")
    if not (instance_metal1(instance) - pin).interacting(wire[METAL1]).is_empty():
        fail(f"the Metal1 wire touches Metal1 of {instance[0]} besides its pin A")
    for cut, below, above in ((VIA1, METAL1, METAL2), (VIA2, METAL2, METAL3)):
        if cut in wire and not ((wire[cut] - wire[below]).is_empty() and (wire[cut] - wire[above]).is_empty()):
            fail(f"a via on {cut[0]}/{cut[1]} is not covered on both sides")


# ============================================================================
# Cases
# ============================================================================

def write_case(name, instances, wires):
    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell(TOP)
    for _, master, origin, orientation in instances:
        target = layout.cell(master)
        if target is None:
            target = layout.create_cell(master)
            target.copy_tree(library.cell(master))
        top.insert(pya.CellInstArray(target.cell_index(), def_trans(origin, orientation)))
    for wire in wires:
        for spec, region in wire.items():
            top.shapes(layout.layer(*spec)).insert(region.merged())
    layout.write(os.path.join(out_dir, f"{name}.gds"))

    lines = ["VERSION 5.8 ;", f"DESIGN {TOP} ;", f"UNITS DISTANCE MICRONS {um(1.0)} ;",
             f"COMPONENTS {len(instances)} ;"]
    for instance_name, master, origin, orientation in instances:
        lines.append(f"    - {instance_name} {master} + PLACED ( {um(origin[0])} {um(origin[1])} ) {orientation} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(os.path.join(out_dir, f"{name}.def"), "w") as handle:
        handle.write("\n".join(lines))


gate = gate_area("sg13g2_inv_1")
if gate <= 0:
    fail("sg13g2_inv_1 has no gate area")

victim = victim_wire(gate)
marginal, _, _ = west_metal2(MARGINAL, MARGINAL_RATIO, gate)
late, far = late_wire(gate)
for wire, instance in ((victim, VICTIM), (marginal, MARGINAL), (late, LATE), (late, far),
                       (victim, VICTIM_DIODE), (late, LATE_DIODE)):
    check_joined(wire, instance)

os.makedirs(out_dir, exist_ok=True)
write_case("bad", [VICTIM, MARGINAL, LATE, far], [victim, marginal, late])
write_case("good", [VICTIM, MARGINAL, LATE, far, VICTIM_DIODE, LATE_DIODE], [victim, marginal, late])

print(f"sg13g2_inv_1 gate area {gate:.4f} um2")
print(f"bad:  victim {FAULT_RATIO:g} up to Metal3, no diode; late {FAULT_RATIO:g} up to Metal2, "
      f"diode joined on Metal3; marginal {MARGINAL_RATIO:g} up to Metal2, no diode")
print(f"good: the same, with {VICTIM_DIODE[0]} and {LATE_DIODE[0]} on Metal1 beside their gates")
print(f"antenna_strict_cases: bad.gds, good.gds and their DEFs in {out_dir}")
