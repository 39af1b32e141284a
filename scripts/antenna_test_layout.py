# Antenna test layouts: sg13g2_inv_1 with a long Metal2 wire on its input, and no diode (bad), a diode on Metal1
# (good) or a diode that only Metal3 joins (high); and with no diode at 5% and 15% over the limit (margin, over)
import os
import re
import sys

import klayout.db as db



def read_layers(path):
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and {"NET", "VIA"} & set(fields[1].split(",")):
            layers.setdefault(fields[0], (int(fields[2]), int(fields[3])))
    return layers


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {name}\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        sys.exit(f"antenna_test_layout: {name} is not in {path}")
    pin = re.search(r"^  PIN A\n(.*?)^  END A$", match.group(1), re.S | re.M)
    if not pin:
        sys.exit(f"antenna_test_layout: {name} has no pin A")
    rects = [db.DBox(*map(float, rect))
             for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(1))]
    gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", pin.group(1))
    width = float(re.search(r"SIZE ([\d.]+) BY", match.group(1)).group(1))
    return rects, float(gate.group(1)) if gate else 0.0, width


def cut(x, y):
    return db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095)


if len(sys.argv) != 2:
    sys.exit("usage: antenna_test_layout.py OUTDIR")
out = sys.argv[1]
os.makedirs(out, exist_ok=True)

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layers = read_layers(f"{kit}/libs.tech/klayout/tech/sg13g2.map")
lef = f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
inverter_pin, gate_area, inverter_width = read_macro(lef, "sg13g2_inv_1")
diode_pin, _, diode_width = read_macro(lef, "sg13g2_antennanp")
if gate_area <= 0:
    sys.exit("antenna_test_layout: sg13g2_inv_1 has no gate area on A")

for name, route, ratio in (("antenna_bad", None, 600), ("antenna_good", "Metal1", 600), ("antenna_high", "Metal3", 600),
                           ("antenna_margin", None, 210), ("antenna_over", None, 230)):
    layout = db.Layout()
    layout.read(f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    top = layout.create_cell(name)
    metal1, via1, metal2, via2, metal3 = (layout.layer(*layers[layer])
                                          for layer in ("Metal1", "Via1", "Metal2", "Via2", "Metal3"))

    # Inverter with Via1 on the middle of its input
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    pin = inverter_pin[0]
    via = cut(pin.center().x, pin.center().y)
    top.shapes(via1).insert(via)

    # Metal2 wire of ratio times the gate area, 0.4 um wide
    width = 0.4
    length = ratio * gate_area / width
    top.shapes(metal2).insert(via.enlarged(0.05, 0.05))
    top.shapes(metal2).insert(db.DBox(via.left - 0.05, via.center().y - width / 2, via.left - 0.05 + length,
                                      via.center().y + width / 2))

    # Diode abutting on the left
    if route:
        diode = layout.cell("sg13g2_antennanp")
        offset = -diode_width
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(offset, 0)))
        bar = max(diode_pin, key=lambda rect: rect.height()).moved(db.DVector(offset, 0))

    # Metal1 from the diode's pin to the inverter's
    if route == "Metal1":
        top.shapes(metal1).insert(db.DBox(bar.left, pin.bottom, pin.left + 0.1, pin.top))

    # Via1, a Metal2 stub and Via2 on the diode's pin, then Metal3 to a Via2 on the wire beside the inverter
    if route == "Metal3":
        stack = cut(bar.center().x, via.center().y)
        drop = cut(inverter_width + 0.5, via.center().y)
        top.shapes(via1).insert(stack)
        top.shapes(metal2).insert(stack.enlarged(0.05, 0.05))
        top.shapes(via2).insert(stack)
        top.shapes(via2).insert(drop)
        top.shapes(metal3).insert(db.DBox(stack.left - 0.05, via.center().y - width / 2, drop.right + 0.05,
                                          via.center().y + width / 2))

    # Keep only the cells in use
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        layout.delete_cell(index)
    layout.write(f"{out}/{name}.gds")
    print(f"{name}: Metal2 wire {length:.1f} x {width} um on a gate area of {gate_area} um2"
          f"{f', sg13g2_antennanp joined by {route}' if route else ''}")
