#!/usr/bin/env python3
"""Pin comparison of the two outline revisions: compare_pins.py [--table] REVISION_A REVISION_B (.odb, .def or .lef).

With --table the edges are summarized in a reStructuredText table for the integration notes. With --reference, a
layout is held to a released abstract: compare_pins.py --reference RELEASED.lef LAYOUT. With --self-test, that
comparison runs on a damaged copy of the released abstract: compare_pins.py --self-test RELEASED.lef LAYOUT WORK_DIR.
"""

import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

# Pin shapes of a database, written by OpenROAD as one line per shape in database units
DUMP_TCL = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PINS_DB)
set block [[$db getChip] getBlock]
set out [open $::env(PINS_OUT) w]
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
    if {!$::env(PINS_SUPPLIES) && [$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "shape [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
"""

# DEF orientations as maps of a shape's corner relative to the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.shapes = defaultdict(list)


def read_odb(path, supplies=False):
    layout = Layout(path)
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        table = os.path.join(folder, "pins.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, PINS_DB=path, PINS_OUT=table, PINS_SUPPLIES=str(int(supplies)))
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(table):
            sys.exit(f"PINS FAIL: OpenROAD could not read {path}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(table) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "units":
                    layout.units = int(fields[1])
                elif fields[0] == "die":
                    layout.die = tuple(int(value) for value in fields[1:5])
                elif fields[0] == "shape":
                    name, layer = fields[1], fields[2]
                    layout.shapes[name].append((layer, *(int(value) for value in fields[3:7])))
    return layout


def read_def(path, supplies=False):
    layout = Layout(path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if units:
        layout.units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        sys.exit(f"PINS FAIL: {path} has no DIEAREA")
    layout.die = tuple(int(value) for value in die.groups())
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"PINS FAIL: {path} has no PINS section")

    # One statement per pin, each port a run of LAYER shapes closed by its placement
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if not supplies and re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        for port in re.split(r"\+\s*PORT\b", statement):
            placement = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not placement:
                continue
            origin_x, origin_y = int(placement.group(1)), int(placement.group(2))
            turn = ORIENTATIONS[placement.group(3)]
            for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port
            ):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                layout.shapes[name].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return layout


# Statements that an abstract may carry inside a PIN, beside its ports, and that say nothing of the shapes
LEF_PIN_STATEMENTS = {
    "TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE", "MUSTJOIN",
    "PROPERTY",
}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK", "PROPERTY"}
LEF_HEADER_STATEMENTS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "USEMINSPACING",
    "CLEARANCEMEASURE", "FIXEDMASK",
}


class LefReader:
    """Tokens of one abstract, read statement by statement"""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def fail(self, message):
        sys.exit(f"PINS FAIL: {self.path}: {message}")

    def more(self):
        return self.position < len(self.tokens)

    def peek(self):
        if not self.more():
            self.fail("ends early")
        return self.tokens[self.position]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"{word} is not a number")

    def close(self, kind, name):
        if self.take() != name:
            self.fail(f"{kind} {name} is not closed")

    def macro(self, name):
        size = None
        origin = (0.0, 0.0)
        pins = {}
        while (word := self.take()) != "END":
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"SIZE {' '.join(words)}")
                size = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                origin = (self.number(words[0]), self.number(words[1]))
            elif word == "PIN":
                pin = self.take()
                pins[pin] = self.pin(pin)
            elif word == "OBS":
                while self.peek() != "END":
                    self.statement()
                self.take()
            elif word in LEF_MACRO_STATEMENTS:
                self.statement()
            else:
                self.fail(f"unexpected {word} in MACRO {name}")
        self.close("MACRO", name)
        return size, origin, pins

    def pin(self, name):
        use = "SIGNAL"
        shapes = []
        while (word := self.take()) != "END":
            if word == "USE":
                use = self.statement()[0]
            elif word == "PORT":
                layer = None
                while self.peek() != "END":
                    words = [self.take()] + self.statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = words[3:] if words[1] == "MASK" else words[1:]
                        if layer is None or len(values) != 4:
                            self.fail(f"PIN {name}: RECT {' '.join(words[1:])}")
                        shapes.append((layer, *(self.number(value) for value in values)))
                    elif words[0] != "CLASS":
                        # A polygon, via or iterated shape would be left out of the comparison
                        self.fail(f"PIN {name}: {words[0]} shapes are not read")
                self.take()
            elif word.startswith("ANTENNA") or word in LEF_PIN_STATEMENTS:
                self.statement()
            else:
                self.fail(f"unexpected {word} in PIN {name}")
        self.close("PIN", name)
        return use, shapes


def read_lef(path, supplies=False):
    """One abstract: SIZE gives the die, and the RECT shapes of each PIN its shapes."""
    layout = Layout(path)
    reader = LefReader(path)
    units = None
    macros = []
    while reader.more():
        word = reader.take()
        if word == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = int(reader.number(words[2]))
            reader.take()
            reader.close("UNITS", "UNITS")
        elif word == "MACRO":
            macros.append(reader.macro(reader.take()))
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.take()
        elif word in LEF_HEADER_STATEMENTS:
            reader.statement()
        else:
            reader.fail(f"unexpected {word} outside a MACRO")
    if units is None:
        reader.fail("no UNITS DATABASE MICRONS")
    if len(macros) != 1:
        reader.fail(f"{len(macros)} macros, one expected")
    size, origin, pins = macros[0]
    if size is None:
        reader.fail("the MACRO has no SIZE")

    # Database units, with the macro's ORIGIN at the lower left corner of the die
    layout.units = units
    layout.die = (0, 0, round(size[0] * units), round(size[1] * units))
    for name, (use, shapes) in pins.items():
        if not supplies and use in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in shapes:
            xs = [round((x + origin[0]) * units) for x in (x1, x2)]
            ys = [round((y + origin[1]) * units) for y in (y1, y2)]
            layout.shapes[name].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return layout


def read_layout(path, supplies=False):
    if not os.path.exists(path):
        sys.exit(f"PINS FAIL: {path} is missing")
    if path.endswith(".odb"):
        return read_odb(path, supplies)
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path, supplies)
    if path.endswith(".lef"):
        return read_lef(path, supplies)
    sys.exit(f"PINS FAIL: {path} is neither .odb, .def nor .lef")


def edge(layout, shapes):
    x_min, y_min, x_max, y_max = layout.die
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= x_min:
            sides.add("west")
        if x2 >= x_max:
            sides.add("east")
        if y1 <= y_min:
            sides.add("south")
        if y2 >= y_max:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else "none"


def microns(layout, value):
    return f"{value / layout.units:.3f}"


def describe(layout, shapes):
    return " ".join(
        f"{layer} ({microns(layout, x1)} {microns(layout, y1)}) ({microns(layout, x2)} {microns(layout, y2)})"
        for layer, x1, y1, x2, y2 in sorted(shapes)
    )


def along_edge(layout, side, shapes):
    """Extent of a pin's shapes along its edge"""
    if side in ("west", "east"):
        return min(shape[2] for shape in shapes), max(shape[4] for shape in shapes)
    return min(shape[1] for shape in shapes), max(shape[3] for shape in shapes)


def edge_table(revision_a, revision_b, changed, order_kept):
    """reStructuredText table of the pins by edge, as the integration notes carry it"""
    summary = {}
    for label, layout in (("A", revision_a), ("B", revision_b)):
        for name, shapes in layout.shapes.items():
            side = edge(layout, shapes)
            entry = summary.setdefault(side, {"A": [], "B": [], "layers": set()})
            entry[label].append(along_edge(layout, side, shapes) if side != "none" else None)
            entry["layers"].update(shape[0] for shape in shapes)

    def extent(layout, spans):
        spans = [span for span in spans if span]
        if not spans:
            return "none"
        return f"{microns(layout, min(low for low, _ in spans))} to {microns(layout, max(high for _, high in spans))}"

    header = ["Edge", "Pins", "Layers", "Along the edge in A (um)", "Along the edge in B (um)", "A and B"]
    rows = []
    for side in ["west", "south", "east", "north", "none"]:
        if side not in summary:
            continue
        entry = summary[side]
        pins = len(entry["A"]) if len(entry["A"]) == len(entry["B"]) else f"{len(entry['A'])} (A), {len(entry['B'])} (B)"
        if side == "none":
            agreement = "off every edge"
        elif changed[side]:
            agreement = "1 pin differs" if changed[side] == 1 else f"{changed[side]} pins differ"
        elif side == "north":
            agreement = "same order and x" if order_kept else "order changed"
        else:
            agreement = "identical"
        rows.append([side.capitalize(), str(pins), ", ".join(sorted(entry["layers"])),
                     extent(revision_a, entry["A"]), extent(revision_b, entry["B"]), agreement])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def against_reference(reference, layout):
    """Differences of a layout from a released abstract, as (pin or die, text); places count from the die's corner"""
    if reference.units != layout.units:
        return [("units", f"database units {reference.units} in the reference, {layout.units} in the layout")]
    differences = []
    sizes = [(die[2] - die[0], die[3] - die[1]) for die in (reference.die, layout.die)]
    if sizes[0] != sizes[1]:
        (width, height), (new_width, new_height) = sizes
        differences.append(("die", f"die: {microns(reference, width)} x {microns(reference, height)} um in the "
                                   f"reference, {microns(layout, new_width)} x {microns(layout, new_height)} um in "
                                   f"the layout"))

    def placed(source, name):
        x, y = source.die[0], source.die[1]
        return Counter((layer, x1 - x, y1 - y, x2 - x, y2 - y) for layer, x1, y1, x2, y2 in source.shapes[name])

    for name in sorted(set(reference.shapes) | set(layout.shapes)):
        if name not in layout.shapes:
            differences.append((name, f"{name}: only in the reference"))
            continue
        if name not in reference.shapes:
            differences.append((name, f"{name}: only in the layout"))
            continue
        kept = placed(reference, name)
        found = placed(layout, name)
        if kept == found:
            continue
        lost = sorted((kept - found).elements())
        new = sorted((found - kept).elements())
        reference_text = (describe(reference, lost[:3]) or "no other shape") + (" ..." if len(lost) > 3 else "")
        layout_text = (describe(layout, new[:3]) or "no other shape") + (" ..." if len(new) > 3 else "")
        differences.append((name, f"{name}: reference {reference_text}  layout {layout_text}"))
    return differences


def reference_check(reference_path, layout_path):
    """A layout against a released abstract, supply pins included; returns the differences"""
    reference = read_layout(reference_path, supplies=True)
    layout = read_layout(layout_path, supplies=True)
    for label, source in (("reference", reference), ("layout", layout)):
        print(f"{label:<10} {source.path}  die {microns(source, source.die[2] - source.die[0])} x "
              f"{microns(source, source.die[3] - source.die[1])} um, {len(source.shapes)} pins")
    differences = against_reference(reference, layout)
    for _, line in differences[:40]:
        print(f"  {line}")
    if len(differences) > 40:
        print(f"  ... {len(differences) - 40} more")
    if differences:
        print(f"PINS FAIL: {len(differences)} differences from {reference_path}")
    else:
        print(f"PINS PASS: the die and all {len(reference.shapes)} pins match {reference_path}")
    return differences


def self_test(reference_path, layout_path, work):
    """The reference comparison on a copy of the released abstract with a taller die and met_valid 0.48 um higher"""
    if not os.path.exists(reference_path):
        print(f"PINS SELF-TEST FAILED: {reference_path} is missing")
        return 1
    with open(reference_path) as handle:
        text = handle.read()

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{x1:g} {y1 + 0.48:g} {x2:g} {y2 + 0.48:g} ;"

    text, moved = re.subn(r"(  PIN met_valid\n(?:(?!  END ).)*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", move, text,
                          count=1, flags=re.S)
    text, grown = re.subn(r"(\n\s*SIZE \S+ BY )(\S+) ;",
                          lambda match: f"{match.group(1)}{float(match.group(2)) + 0.48:g} ;", text, count=1)
    if moved != 1 or grown != 1:
        print(f"PINS SELF-TEST FAILED: {reference_path} has no met_valid shape or no SIZE to damage")
        return 1
    os.makedirs(work, exist_ok=True)
    damaged = os.path.join(work, os.path.basename(reference_path))
    with open(damaged, "w") as handle:
        handle.write(text)

    caught = {name for name, _ in reference_check(damaged, layout_path)}
    missed = [damage for name, damage in (("met_valid", "moved pin"), ("die", "taller die")) if name not in caught]
    print()
    if missed:
        print(f"PINS SELF-TEST FAILED: not caught: {', '.join(missed)}")
        return 1
    print("PINS SELF-TEST PASSED: the moved pin and the taller die each failed the comparison")
    return 0


def main():
    if sys.argv[1:2] == ["--reference"]:
        if len(sys.argv) != 4:
            sys.exit("usage: compare_pins.py --reference RELEASED.lef LAYOUT (.odb, .def or .lef)")
        return 1 if reference_check(sys.argv[2], sys.argv[3]) else 0
    if sys.argv[1:2] == ["--self-test"]:
        if len(sys.argv) != 5:
            sys.exit("usage: compare_pins.py --self-test RELEASED.lef LAYOUT WORK_DIR")
        return self_test(*sys.argv[2:5])

    arguments = [argument for argument in sys.argv[1:] if argument != "--table"]
    table = len(arguments) < len(sys.argv) - 1
    if len(arguments) != 2:
        sys.exit("usage: compare_pins.py [--table] REVISION_A REVISION_B (.odb, .def or .lef)")
    revision_a = read_layout(arguments[0])
    revision_b = read_layout(arguments[1])
    if revision_a.units != revision_b.units:
        sys.exit(f"PINS FAIL: database units differ ({revision_a.units} and {revision_b.units})")

    differences = []
    changed = defaultdict(int)
    names_a = set(revision_a.shapes)
    names_b = set(revision_b.shapes)
    for name in sorted(names_a - names_b):
        differences.append(f"{name}: only in revision A")
        changed[edge(revision_a, revision_a.shapes[name])] += 1
    for name in sorted(names_b - names_a):
        differences.append(f"{name}: only in revision B")
        changed[edge(revision_b, revision_b.shapes[name])] += 1

    # Each kept edge pin must match exactly. A north pin keeps its layer, its x extent and its distance from the
    # north edge, since that edge moves down in revision B.
    counts = defaultdict(lambda: [0, 0])
    north = {"A": [], "B": []}
    north_shift = revision_b.die[3] - revision_a.die[3]
    for name in sorted(names_a & names_b):
        shapes_a = sorted(revision_a.shapes[name])
        shapes_b = sorted(revision_b.shapes[name])
        side_a = edge(revision_a, shapes_a)
        side_b = edge(revision_b, shapes_b)
        counts[side_a][0] += 1
        if side_a != side_b:
            differences.append(f"{name}: {side_a} edge in revision A, {side_b} in revision B")
            changed[side_a] += 1
            continue
        if side_a == "north":
            north["A"].append((min(shape[1] for shape in shapes_a), name))
            north["B"].append((min(shape[1] for shape in shapes_b), name))
            shapes_a = [(layer, x1, y1 + north_shift, x2, y2 + north_shift) for layer, x1, y1, x2, y2 in shapes_a]
        if shapes_a != shapes_b:
            label = "A at B's edge" if side_a == "north" else "A"
            differences.append(
                f"{name} ({side_a}): {label} {describe(revision_a, shapes_a)}  B {describe(revision_b, shapes_b)}"
            )
            changed[side_a] += 1
            continue
        counts[side_a][1] += 1

    order_a = [name for _, name in sorted(north["A"])]
    order_b = [name for _, name in sorted(north["B"])]
    if order_a != order_b:
        first = next(index for index, pair in enumerate(zip(order_a, order_b)) if pair[0] != pair[1])
        differences.append(f"north pin order differs from position {first}: A {order_a[first]}, B {order_b[first]}")

    # Summary
    print(f"revision A  {revision_a.path}  die {microns(revision_a, revision_a.die[2])} x "
          f"{microns(revision_a, revision_a.die[3])} um")
    print(f"revision B  {revision_b.path}  die {microns(revision_b, revision_b.die[2])} x "
          f"{microns(revision_b, revision_b.die[3])} um")
    if table:
        print()
        for line in edge_table(revision_a, revision_b, changed, order_a == order_b):
            print(line)
        print()
    else:
        print(f"{'edge':<7} {'pins':>5} {'kept':>5}  rule")
    rules = {
        "west": "layer and coordinates",
        "south": "layer and coordinates",
        "east": "layer and coordinates",
        "north": f"layer, x and order; y with the edge ({microns(revision_a, north_shift)} um)",
        "none": "off every edge",
    }
    for side in ["west", "south", "east", "north", "none"]:
        if side in counts and not table:
            total, kept = counts[side]
            print(f"{side:<7} {total:>5} {kept:>5}  {rules[side]}")
    if not table:
        print(f"north order {'kept' if order_a == order_b else 'changed'} ({len(order_a)} pins)")
    if "none" in counts:
        differences.append(f"{counts['none'][0]} pins lie on no single edge of revision A")

    for line in differences[:40]:
        print(f"  {line}")
    if len(differences) > 40:
        print(f"  ... {len(differences) - 40} more")
    if differences:
        print(f"PINS FAIL: {len(differences)} differences")
        return 1
    print(f"PINS PASS: {sum(total for total, _ in counts.values())} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
