#!/usr/bin/env python3
"""Antenna ratio that the block's own wire adds behind each class of abstract pin, for the integration notes."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", body)
        metal = sum(float(value) for value in re.findall(r"ANTENNAPARTIALMETALAREA ([\d.]+)", body))
        cuts = [float(value) for value in re.findall(r"ANTENNAPARTIALCUTAREA ([\d.]+)", body)]
        pins[name] = (float(gate.group(1)) if gate else 0.0, metal, max(cuts, default=0.0))
    if not pins:
        sys.exit(f"{path}: no signal pins read")
    return pins


def worst_by_class(pins):
    """Worst metal-to-gate ratio for each gate area, the clocks apart; outputs by their metal."""
    rows = {}
    for name, (gate, metal, _) in pins.items():
        if name in ("clk_reg", "clk_servo"):
            key = name
        elif gate == 0.0:
            key = "outputs"
        else:
            key = f"gate {gate:.4f}"
        ratio = metal / gate if gate else 0.0
        if key not in rows or (ratio, metal) > (rows[key][2], rows[key][1]):
            rows[key] = (gate, metal, ratio, name)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_a")
    parser.add_argument("lef_b")
    args = parser.parse_args()

    revisions = [worst_by_class(read_pins(args.lef_a)), worst_by_class(read_pins(args.lef_b))]
    print(f"{'class':<14} {'gate um2':>9}  {'worst pin A / B':<34} {'metal A / B':>16} {'ratio A / B':>13} "
          f"{'share of 200':>14}")
    for key in sorted(set(revisions[0]) | set(revisions[1])):
        cells = [revision.get(key, (0.0, 0.0, 0.0, "-")) for revision in revisions]
        gate = max(cell[0] for cell in cells)
        names = " / ".join(cell[3] for cell in cells)
        metal = " / ".join(f"{cell[1]:.2f}" for cell in cells)
        ratio = " / ".join(f"{cell[2]:.1f}" for cell in cells)
        share = " / ".join(f"{cell[2] / 2:.1f}%" for cell in cells)
        print(f"{key:<14} {gate:>9.4f}  {names:<34} {metal:>16} {ratio:>13} {share:>14}")
    for label, revision_pins in zip("AB", (read_pins(args.lef_a), read_pins(args.lef_b))):
        worst_cut = max(cut / gate for gate, _, cut in revision_pins.values() if gate)
        print(f"revision {label}: worst cut ratio {worst_cut:.3f}")


if __name__ == "__main__":
    main()
