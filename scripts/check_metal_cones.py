#!/usr/bin/env python3
"""Next-state cones of the registers that release 2.1's metal-only change touches, against the RTL's equations."""

import argparse
import os
import re
import sys

# Registers and nets of the change, as in eco/halt_on_fault.txt
ENABLE = "\\u_regfile.ctrl_enable$_DFFE_PN0P_"
READ_DATA = "\\u_regfile.rsp_rdata[1]$_DFFE_PP_"
HALT = "spare_c124_flop"
OLD_ENABLE_DRIVER = "\\u_regfile._1202_"
OLD_READ_DRIVER = "\\u_regfile._1148_"
ADDRESS = ["\\u_regfile.access_addr[%d]" % bit for bit in range(14)]
EXECUTE = "\\u_regfile.state[1]"
WRITE = "\\u_regfile.access_write"
WDATA = ["\\u_regfile.access_wdata[0]", "\\u_regfile.access_wdata[1]"]
EVENTS = ["ev_overrun", "ev_met_framing", "ev_trj_framing"]
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|tie)")


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n  cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
            if function:
                functions.setdefault(start.group(1), {})[pin.group(1)] = bitwise(function.group(1).replace(" ", ""))
    return functions


def bitwise(expression):
    """A Liberty function as a Python expression on integers of many vectors: ! becomes (MASK ^ ...)."""
    out = ""
    position = 0
    while position < len(expression):
        character = expression[position]
        if character == "!":
            if expression[position + 1] == "(":
                depth = 0
                for end in range(position + 1, len(expression)):
                    depth += {"(": 1, ")": -1}.get(expression[end], 0)
                    if depth == 0:
                        break
                out += "(MASK ^ " + bitwise(expression[position + 1:end + 1]) + ")"
                position = end + 1
            else:
                name = re.match(r"\w+", expression[position + 1:]).group(0)
                out += "(MASK ^ " + name + ")"
                position += 1 + len(name)
            continue
        out += {"*": " & ", "+": " | ", "^": " ^ "}.get(character, character)
        position += 1
    return out


def read_netlist(path, functions):
    cells = {}
    drivers = {}
    for match in re.finditer(r"\n\s+(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", open(path).read(), re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in functions.get(master, {}) or (SEQUENTIAL.match(master) and pin in ("Q", "L_LO", "L_HI")):
                drivers[net] = (name, pin)
    return cells, drivers


class Cones:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells, self.drivers = read_netlist(path, functions)
        self.code = {(master, pin): compile(expression, master, "eval")
                     for master, pins in functions.items() for pin, expression in pins.items()}

    def net(self, instance, pin):
        if instance not in self.cells:
            raise SystemExit("no instance %s" % instance)
        return self.cells[instance][1][pin]

    def leaves(self, net, cut):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if current in cut or driver is None or SEQUENTIAL.match(self.cells[driver[0]][0]):
                found.add(current)
                continue
            master, pins = self.cells[driver[0]]
            stack += [other for pin, other in pins.items() if pin not in self.functions[master]
                      and pin not in ("VDD", "VSS")]
        return found

    def value(self, net, values, mask):
        if net in values:
            return values[net]
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        inputs = {other_pin: self.value(other, values, mask) for other_pin, other in pins.items()
                  if other_pin not in self.functions[master] and other_pin not in ("VDD", "VSS")}
        inputs["MASK"] = mask
        values[net] = eval(self.code[(master, pin)], {}, inputs)
        return values[net]


def enumerate_leaves(leaves, fixed):
    """Every combination of the free leaves: leaf i alternates with a period of 2^(i+1) over 2^n vectors."""
    free = sorted(leaf for leaf in leaves if leaf not in fixed)
    if len(free) > 24:
        raise SystemExit("%d free leaves are too many to enumerate" % len(free))
    count = 1 << len(free)
    mask = (1 << count) - 1
    values = {}
    for index, leaf in enumerate(free):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, count, 2 * period):
            pattern |= block << start
        values[leaf] = pattern & mask
    for leaf, bit in fixed.items():
        values[leaf] = mask if bit else 0
    return values, mask, len(free)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="release 2.0's netlist")
    parser.add_argument("changed", help="the changed layout's netlist")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    arguments = parser.parse_args()
    functions = liberty_functions(arguments.liberty)
    base = Cones(arguments.base, functions)
    changed = Cones(arguments.changed, functions)
    old_enable = base.net(OLD_ENABLE_DRIVER, "Y")
    old_read = base.net(OLD_READ_DRIVER, "Y")
    halt = changed.net(HALT, "Q")
    failures = 0

    def check(name, cones, net, cut, fixed, expected):
        nonlocal failures
        leaves = cones.leaves(net, cut) | set(cut)
        values, mask, free = enumerate_leaves(leaves, fixed)
        got = cones.value(net, dict(values), mask)
        want = expected(values, mask)
        wrong = bin((got ^ want) & mask).count("1")
        print("%-4s %-56s %d free leaves, %d of %d vectors differ" % ("ok" if not wrong else "FAIL", name, free,
                                                                      wrong, mask.bit_length()))
        failures += bool(wrong)

    def is_ctrl(values, mask):
        result = mask
        for bit, name in enumerate(ADDRESS):
            result &= values[name] if bit == 0 else mask ^ values[name]
        return result

    def mux(select, one, zero, mask):
        return (select & one) | ((mask ^ select) & zero)

    def write_ctrl(values, mask):
        return values[EXECUTE] & values[WRITE] & is_ctrl(values, mask)

    def read_ctrl(values, mask):
        return values[EXECUTE] & (mask ^ values[WRITE]) & is_ctrl(values, mask)

    check("release 2.0 ENABLE: write_ctrl ? wdata[0] : ENABLE", base, base.net(ENABLE, "D"), [], {},
          lambda values, mask: mux(write_ctrl(values, mask), values[WDATA[0]], values["ctrl_enable"], mask))
    check("ENABLE: old next state unless a fault while halting", changed, changed.net(ENABLE, "D"), [old_enable], {},
          lambda values, mask: values[old_enable] & (mask ^ (values[halt] & (values[EVENTS[0]] | values[EVENTS[1]]
                                                                              | values[EVENTS[2]]))))
    check("HALT_ON_FAULT: write_ctrl ? wdata[1] : HALT_ON_FAULT", changed, changed.net(HALT, "D"), [], {},
          lambda values, mask: mux(write_ctrl(values, mask), values[WDATA[1]], values[halt], mask))
    fixed = dict((name, 1 if bit == 0 else 0) for bit, name in enumerate(ADDRESS))
    fixed.update({EXECUTE: 1, WRITE: 0})
    check("release 2.0 read data bit 1 on a CTRL read is 0", base, base.net(READ_DATA, "D"), [], fixed,
          lambda values, mask: 0)
    check("read data bit 1: CTRL read ? HALT_ON_FAULT : old bit 1", changed, changed.net(READ_DATA, "D"),
          [old_read], {}, lambda values, mask: mux(read_ctrl(values, mask), values[halt], values[old_read], mask))
    print("CONES %s" % ("PASSED" if not failures else "FAILED (%d)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
