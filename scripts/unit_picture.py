#!/usr/bin/env python3
"""Placement picture with the standard cells coloured by design unit: unit_picture.py --def DEF --lef LEF... --out PNG"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--highlight", nargs=3, action="append", default=[], metavar=("LABEL", "PATTERN", "COLOUR"),
                    help="cells whose name matches PATTERN, drawn ahead of the units")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="part of the die to show, in um")
args = parser.parse_args()

if args.width < 600:
    sys.exit("unit_picture: the legend needs a width of at least 600 pixels")
for path in [args.def_file] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f"unit_picture: no file {path}")

# Units, in legend order
# A cell belongs to the first unit whose pattern matches its unescaped instance name. Cells that match no unit go to
# "other": repair and port buffers, scan lockup latches and their ties, the reset synchronizers and top-level glue.
# Tie cells count to the unit that their name carries, because the flow names them after the flop or macro pin that
# they hold and places them in its region. The clock tree includes the dummy loads and the capture delay buffers.
lane_colours = ["#6a4cff", "#2e6bff", "#1fa2ff", "#00d0f0", "#3ef0c8", "#b0ffe8"]
units = [("u_frontend", r"u_frontend\.", "#ff8c1a")]
units += [(f"g_lane[{lane}].u_lane", rf"g_lane\[{lane}\]\.u_lane\.", colour)
          for lane, colour in enumerate(lane_colours)]
units += [
    ("u_sequencer", r"u_sequencer\.", "#ff3030"),
    ("u_gain_scheduler", r"u_gain_scheduler\.", "#ff66cc"),
    ("u_state_ctrl", r"u_state_ctrl\.", "#c070ff"),
    ("u_regfile", r"u_regfile\.", "#ffe033"),
    ("u_regport", r"u_regport\.", "#b8860b"),
    ("u_decouple", r"u_decouple\.", "#2ca02c"),
    ("u_output_queue", r"u_output_queue\.", "#d4ff3a"),
    ("u_s1_ram, u_s2_ram", r"u_s[12]_ram\.", "#ff9999"),
    ("clock tree", r"(clkbuf_|clknet|clkload|delaybuf_|clock_gate_balance_|\w+_capture_delay_|clk_\w+_input_buffer)",
     "#ffffff"),
    ("other", r"", "#808080"),
]
units = [tuple(group) for group in args.highlight] + units
unit_patterns = [re.compile(pattern) for _, pattern, _ in units]
skipped_masters = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")


def unit_of(name):
    for index, pattern in enumerate(unit_patterns):
        if pattern.match(name):
            return index


# Macro sizes from the LEFs
sizes = {}
macro_classes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                macro_classes[macro] = words[1]

# Die and components from the DEF
# Only the sections up to the end of COMPONENTS are read, so the nets of a routed DEF cost nothing.
design = None
units_per_micron = None
die = None
components = []
unplaced = 0
with open(args.def_file) as def_file:
    section = None
    statement = ""
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                section = "components"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         statement)
        if match:
            components.append(match.groups())
        elif re.match(r"\s*-\s+\S+\s+\S+", statement):
            unplaced += 1
        statement = ""
    else:
        sys.exit(f"unit_picture: {args.def_file} has no complete COMPONENTS section")

if units_per_micron is None or die is None:
    sys.exit(f"unit_picture: {args.def_file} has no UNITS DISTANCE MICRONS or DIEAREA line")
outline = die
if args.window:
    die = tuple(round(value * units_per_micron) for value in args.window)

missing = sorted({master for _, master, *_ in components
                  if master not in sizes and not skipped_masters.match(master)})
if missing:
    sys.exit(f"unit_picture: no LEF SIZE for {' '.join(missing[:10])}")

# Picture layout
# One layer per unit, one for the macro outlines and one for the text. The legend column lies east of the die.
layout = db.Layout()
layout.dbu = 1 / units_per_micron
top = layout.create_cell(design or "top")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

# Cells and macros
counts = [0] * len(units)
macros = []
for name, master, _, x, y, orientation in components:
    if skipped_masters.match(master):
        continue
    width, height = (round(size * units_per_micron) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    name = re.sub(r"\\(.)", r"\1", name)
    if macro_classes.get(master) == "BLOCK":
        macros.append((name, box))
        continue
    unit = unit_of(name)
    counts[unit] += 1
    top.shapes(unit_layers[unit]).insert(box)

if sum(counts) == 0:
    sys.exit(f"unit_picture: no placed standard cells in {args.def_file} ({unplaced} unplaced components)")

# Scale
# Text is a bitmap font of fixed size, about 8 x 13 pixels a character, so the legend column and the margins are set
# in pixels and the die takes the rest of the width.
legend_pixels = 240
die_width = die[2] - die[0]
pixel = die_width / (args.width - legend_pixels - 12)
margin = 12 * pixel
title_height = 26 * pixel
row_pitch = 16 * pixel
swatch = 11 * pixel
legend_x = die[2] + 2 * margin
legend_y = die[3] - row_pitch
legend_bottom = legend_y - (len(units) + 1) * row_pitch
view_box = db.DBox(layout.dbu * (die[0] - margin), layout.dbu * (min(die[1], legend_bottom) - margin),
                   layout.dbu * (die[2] + legend_pixels * pixel), layout.dbu * (die[3] + title_height))
height_pixels = round(args.width * view_box.height() / view_box.width())


# Text centred on y
# A text aligned to its centre gets a dot at its origin in the picture, so it is aligned to its bottom and moved down
# by half its height instead.
def label(text, x, y, horizontal=db.HAlign.HAlignLeft):
    bottom = y - (text.count("\n") + 1) * 13 * pixel / 2
    shape = db.Text(text, db.Trans(db.Vector(round(x), round(bottom))))
    shape.halign = horizontal
    shape.valign = db.VAlign.VAlignBottom
    top.shapes(text_layer).insert(shape)


# Macro outlines and names
# A macro is named by its wrapper instance, broken at the dots into lines that fit its box. Lines that would not fit
# the box's height are left off from the end, so a small picture keeps at least the unit part of the name.
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    line_length = max(8, int(box.width() / pixel / 8) - 1)
    lines = [""]
    for part in re.sub(r"\.u_macro$", "", name).split("."):
        if lines[-1] and len(lines[-1]) + 1 + len(part) > line_length:
            lines[-1] += "."
            lines.append(part)
        else:
            lines[-1] += ("." if lines[-1] else "") + part
    line_count = max(1, int(box.height() / pixel / 13))
    label("\n".join(lines[:line_count]), box.center().x, box.center().y, db.HAlign.HAlignCenter)

# Title
title = f"{design or 'design'} placement by unit from {args.def_file} (unit_picture.py)"
if args.window:
    title = f"{design or 'design'} from {args.def_file}, {' '.join(f'{value:g}' for value in args.window)} um"
label(title, die[0], die[3] + title_height / 2)

# Legend
for index, (name, _, _) in enumerate(units):
    row_y = legend_y - index * row_pitch
    top.shapes(unit_layers[index]).insert(db.Box(round(legend_x), round(row_y - swatch / 2),
                                                 round(legend_x + swatch), round(row_y + swatch / 2)))
    label(f"{name}  {counts[index]}", legend_x + swatch + 9 * pixel, row_y)
row_y = legend_y - len(units) * row_pitch
top.shapes(macro_layer).insert(db.Box(round(legend_x), round(row_y - swatch / 2),
                                      round(legend_x + swatch), round(row_y + swatch / 2)))
label(f"SRAM macro  {len(macros)}", legend_x + swatch + 9 * pixel, row_y)
top.shapes(macro_layer).insert(db.Box(*outline))

# Rendering
# Drawing is single-threaded to stay off the cores that a layout run uses.
view = lay.LayoutView()
for key, value in [("background-color", "#000000"), ("text-color", "#ffffff"), ("text-font", "0"),
                   ("grid-visible", "false"), ("grid-show-ruler", "false"), ("drawing-workers", "1")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for index, (name, _, colour) in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source in ("100/0", "101/0"):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(view_box)
view.save_image(args.out, args.width, height_pixels)

print(f"wrote {args.out}: {args.width} x {height_pixels} pixels, {os.path.getsize(args.out)} bytes")
for index, (name, _, _) in enumerate(units):
    print(f"{name:20s} {counts[index]:7d}")
print(f"{'SRAM macros':20s} {len(macros):7d}")
