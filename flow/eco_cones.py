#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist, written as a patch for flow/patch.tcl."""
import argparse
import re
import sys

# Cells whose outputs end a cone: registers, latches, clock gates and the memories
BOUNDARY = re.compile(r"^(sg13g2_s?dfrbpq?_\d|sg13g2_dl\w+|sg13g2_s?lgcp_\d|RM_IHPSG13_\w+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, index = text[1:].partition(" ")
        return name + index.strip()
    return text.replace(" ", "")


def bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in split_concat(text[1:-1])]
    return [net_name(text)]


def split_concat(text):
    return [part.strip() for part in text.split(",") if part.strip()]


def read_netlist(path):
    cells = {}
    inputs = set()
    widths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            name = net_name(match.group(3))
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(name)
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            master, name = match.group(1), net_name(match.group(2))
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                connection = CONNECTION.match(lines[index])
                if connection:
                    pins[connection.group(1)] = bits(connection.group(2))
                index += 1
            cells[name] = (master, pins)
        index += 1
    return cells, inputs


def changed_registers(path, cells):
    """Netlist registers of the RTL register bits that the comparison left unproven."""
    with open(path) as handle:
        text = handle.read()
    total = re.search(r"Found a total of (\d+) unproven", text)
    if not total and "Of those cells" not in text:
        sys.exit(f"eco_cones: no equiv_status summary in {path}")
    pattern = re.compile(r"^\s*Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? ", re.M)
    bits = [name + (f"[{bit}]" if bit is not None and bit != "" else "") for name, bit in pattern.findall(text)]
    if not bits or len(bits) != int(total.group(1) if total else 0):
        sys.exit(f"eco_cones: {path} names {len(bits)} register bits, against its count of unproven points")
    registers = []
    for bit in bits:
        matches = [name for name, (master, pins) in cells.items() if BOUNDARY.match(master) and "D" in pins
                   and (name.startswith(bit + "$") or pins.get("Q") == [bit])]
        if len(matches) != 1:
            sys.exit(f"eco_cones: register bit {bit} matches {len(matches)} netlist registers")
        registers.append(matches[0])
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changed", required=True, help="equiv_status of the base and the new RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    outputs = lef_outputs(args.lef)
    cells, inputs = read_netlist(args.netlist)

    # Driver of every net bit
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_cones: no LEF pins for {master}")
        for pin, nets in pins.items():
            if pin in outputs[master]:
                for position, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    drivers[net] = (name, bit)

    registers = changed_registers(args.changed, cells)
    # Cones back to registers, latches, clock gates, memories and input ports
    copied = {}
    order = []
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in inputs:
            references[net] = ("port", net)
            return references[net]
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if BOUNDARY.match(master):
            references[net] = ("pin", driver, pin)
            return references[net]
        references[net] = ("net", len(references))
        stack = [driver]
        while stack:
            cell = stack.pop()
            if cell in copied:
                continue
            copied[cell] = f"{args.prefix}_{len(copied)}"
            order.append(cell)
            cell_master, cell_pins = cells[cell]
            for cell_pin, nets in cell_pins.items():
                if cell_pin not in outputs[cell_master]:
                    for input_net in nets:
                        reference(input_net)
        return references[net]

    roots = []
    for register in registers:
        if register not in cells:
            sys.exit(f"eco_cones: register {register} is not in {args.netlist}")
        master, pins = cells[register]
        if not BOUNDARY.match(master) or "D" not in pins:
            sys.exit(f"eco_cones: {register} is no register with a D pin ({master})")
        roots.append((register, reference(pins["D"][0])))

    def tcl(ref):
        if ref[0] == "net":
            return "{net %s_net%d}" % (args.prefix, ref[1])
        if ref[0] == "port":
            return "{port {%s}}" % ref[1]
        return "{pin {%s} %s}" % (ref[1], ref[2])

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.netlist}: fan-in cones of {len(registers)} registers\n")
        out.write("set patch_cells {\n")
        for cell in order:
            master, pins = cells[cell]
            connections = " ".join(f"{pin} {tcl(reference(nets[0]))}" for pin, nets in sorted(pins.items()))
            out.write(f"    {{{copied[cell]} {master} {{{cell}}} {{{connections}}}}}\n")
        out.write("}\nset patch_roots {\n")
        for register, ref in roots:
            out.write(f"    {{{{{register}}} {tcl(ref)}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(registers)} registers, {len(order)} cells copied")


if __name__ == "__main__":
    main()
