#!/usr/bin/env python3
"""Asynchronous resets at the block's output ports and SRAM pins, checked on a flat gate netlist.

Every output port bit (scan_out aside) and every input pin of an SRAM macro is traced back through combinational
cells to the flops, latches, macros and input ports that feed it. The check fails when a flop found this way has a
clear or set pin on a net that is not constant, or when a reset port reaches the pin through combinational logic
alone, since either lets a reset's assertion change the pin between clock edges. test_mode is taken as 0, so the
reset bypass of scan test is cut, and constants are carried through the logic before the trace.

Usage: check_reset_paths.py NETLIST.v --liberty CELLS.lib [--liberty MACRO.lib ...]
"""

import argparse
import fnmatch
import itertools
import re
import sys


class CheckError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\n|[ \t\r\f]+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token == '\n':
            if tokens and tokens[-1] != '\n':
                tokens.append(token)
            continue
        if token[0].isspace() or token.startswith('/*') or token.startswith('//') or token in ('\\\n', '\\\r\n'):
            continue
        tokens.append(token)
    if position != len(text):
        raise CheckError(f"{path}: unreadable text at offset {position}")
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace('\\\n', '')
    return token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    """Groups, simple attributes and complex attributes of a Liberty file, as a tree of Group."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else 'end of file'
            raise CheckError(f"{path}: expected '{token}', found '{found}' (token {index})")
        index += 1

    def skip_lines():
        nonlocal index
        while index < len(tokens) and tokens[index] == '\n':
            index += 1

    # A simple attribute ends at its semicolon, or at the end of the line where the semicolon is missing
    def statement(parent):
        nonlocal index
        name = tokens[index]
        index += 1
        if tokens[index] == ':':
            index += 1
            value = []
            while tokens[index] not in (';', '\n'):
                if tokens[index] in '{}':
                    raise CheckError(f"{path}: attribute {name} not ended (token {index})")
                value.append(unquote(tokens[index]))
                index += 1
            index += 1
            parent.attributes[name] = ' '.join(value)
            skip_lines()
            return
        expect('(')
        args = []
        while tokens[index] != ')':
            if tokens[index] not in (',', '\n'):
                args.append(unquote(tokens[index]))
            index += 1
        index += 1
        skip_lines()
        if index < len(tokens) and tokens[index] == '{':
            index += 1
            skip_lines()
            group = Group(name, args)
            while tokens[index] != '}':
                statement(group)
            index += 1
            skip_lines()
            parent.groups.append(group)
        else:
            if index < len(tokens) and tokens[index] == ';':
                index += 1
            skip_lines()
            parent.attributes.setdefault(name, ' '.join(args))

    root = Group('file', [])
    try:
        skip_lines()
        while index < len(tokens):
            statement(root)
    except IndexError:
        raise CheckError(f"{path}: file ends inside a group") from None
    return root


# Liberty Boolean expressions: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_expression(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{where}: cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = peek()
        if token is None:
            raise CheckError(f"{where}: function '{text}' ends early")
        if token == '!':
            take()
            node = ('not', primary())
        elif token == '(':
            take()
            node = or_term()
            if take() != ')':
                raise CheckError(f"{where}: unbalanced function '{text}'")
        elif token in ('0', '1'):
            take()
            node = ('const', int(token))
        elif re.match(r'[A-Za-z_]', token):
            node = ('var', take())
        else:
            raise CheckError(f"{where}: unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def and_term():
        node = primary()
        while peek() is not None and (peek() in ('*', '&') or peek() == '!' or peek() == '('
                                      or re.match(r'[A-Za-z_01]', peek())):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = and_term()
        while peek() == '^':
            take()
            node = ('xor', node, and_term())
        return node

    def or_term():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    tree = or_term()
    if index != len(tokens):
        raise CheckError(f"{where}: cannot read function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == 'const':
        return node[1]
    if kind == 'var':
        return values[node[1]]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == 'var':
        found.add(node[1])
    elif node[0] in ('not', 'and', 'or', 'xor'):
        for child in node[1:]:
            variables(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}        # output pin -> expression tree, or None for a state output
        self.inouts = set()
        self.sequential = False
        self.macro = False
        self.async_pins = {}     # pin -> expression that is 1 while the clear or set acts
        self.buses = {}          # bus pin -> list of bit pin names, most significant first


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = [group for group in root.groups if group.kind == 'library']
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            types = {}
            for group in library.groups:
                if group.kind == 'type' and group.args:
                    types[group.args[0]] = group.attributes
            for group in library.groups:
                if group.kind == 'cell' and group.args:
                    cells[group.args[0]] = read_cell(group, types, path)
    return cells


def read_cell(group, types, path):
    cell = Cell(group.args[0])
    where = f"{path}: cell {cell.name}"
    state_nodes = set()
    for child in group.groups:
        if child.kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'):
            cell.sequential = True
            state_nodes.update(arg.strip() for arg in child.args)
            for attribute in ('clear', 'preset'):
                if attribute in child.attributes:
                    tree = parse_expression(child.attributes[attribute], where)
                    for pin in variables(tree):
                        cell.async_pins[pin] = tree
        elif child.kind == 'memory':
            cell.sequential = True
            cell.macro = True
    if 'clock_gating_integrated_cell' in group.attributes:
        cell.sequential = True

    def add_pin(name, attributes):
        direction = attributes.get('direction', '').strip()
        if direction == 'input':
            cell.inputs.add(name)
        elif direction == 'output':
            function = attributes.get('function')
            tree = parse_expression(function, f"{where} pin {name}") if function else None
            if tree is not None and variables(tree) & state_nodes:
                tree = None
            if tree is not None and 'three_state' in attributes:
                enable = parse_expression(attributes['three_state'], f"{where} pin {name}")
                tree = ('tristate', tree, enable)
            cell.outputs[name] = tree
        elif direction == 'inout':
            cell.inouts.add(name)
        elif direction == 'internal':
            pass
        else:
            raise CheckError(f"{where}: pin {name} has no direction")

    for child in group.groups:
        if child.kind == 'pin':
            for name in child.args:
                add_pin(name.strip(), child.attributes)
        elif child.kind == 'bus':
            name = child.args[0]
            bus_type = types.get(child.attributes.get('bus_type', ''))
            if bus_type is None:
                raise CheckError(f"{where}: bus {name} has no known bus_type")
            first = int(bus_type['bit_from'])
            last = int(bus_type['bit_to'])
            step = -1 if first > last else 1
            bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            cell.buses[name] = bits
            for bit in bits:
                add_pin(bit, child.attributes)
    if not cell.sequential:
        for pin, tree in cell.outputs.items():
            if tree is None:
                raise CheckError(f"{where}: output {pin} has no function")
    return cell


# Netlist reader

VERILOG_TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
    r"|[()\[\]{};:,.=#]", re.S)


def verilog_tokens(text, path):
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count('\n', 0, position) + 1
            raise CheckError(f"{path}: line {line} cannot be read")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith('/*') or token.startswith('//') or token.startswith('(*'):
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        line = text.count('\n', 0, position) + 1
        raise CheckError(f"{path}: line {line} cannot be read")
    return tokens


def constant_bits(token, where):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        raise CheckError(f"{where}: cannot read constant {token}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        raise CheckError(f"{where}: constant {token} holds x or z")
    value = int(digits, base)
    return [('const', (value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self):
        self.ports = {}          # name -> direction
        self.port_bits = {}      # name -> bit nets, most significant first
        self.ranges = {}         # vector name -> (msb, lsb)
        self.instances = []      # (cell type, instance name, {pin: [bit nets]})
        self.assigns = []        # (left bit, right bit)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    tokens = verilog_tokens(text, path)
    index = 0
    netlist = None

    def where():
        offset = tokens[min(index, len(tokens) - 1)][1]
        return f"{path}: line {text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: file ends early")
        index += 1
        return tokens[index - 1][0]

    def expect(token):
        found = take()
        if found != token:
            raise CheckError(f"{where()}: expected '{token}', found '{found}'")

    def identifier():
        token = take()
        if token.startswith('\\'):
            return token[1:]
        if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', token):
            raise CheckError(f"{where()}: expected a name, found '{token}'")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise CheckError(f"{where()}: expected a number, found '{token}'")
        return int(token)

    def vector_range():
        expect('[')
        msb = number()
        expect(':')
        lsb = number()
        expect(']')
        return msb, lsb

    def bits_of(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]

    def whole(name):
        if name in netlist.ranges:
            return bits_of(name, *netlist.ranges[name])
        return [(name, None)]

    def expression():
        token = peek()
        if token == '{':
            take()
            bits = []
            while True:
                bits.extend(expression())
                if peek() == ',':
                    take()
                    continue
                expect('}')
                return bits
        if token is not None and re.match(r"\d*'", token):
            return constant_bits(take(), where())
        name = identifier()
        if peek() == '[':
            take()
            msb = number()
            if peek() == ':':
                take()
                lsb = number()
                expect(']')
                return bits_of(name, msb, lsb)
            expect(']')
            return [(name, msb)]
        return whole(name)

    def declaration(kind):
        span = vector_range() if peek() == '[' else None
        while True:
            name = identifier()
            if span is not None:
                netlist.ranges[name] = span
            if kind in ('input', 'output', 'inout'):
                netlist.ports[name] = kind
            if peek() == ',':
                take()
                continue
            expect(';')
            return

    found = {}
    while index < len(tokens):
        expect('module')
        name = identifier()
        if name in found:
            raise CheckError(f"{where()}: module {name} defined twice")
        netlist = Netlist()
        found[name] = netlist
        if peek() == '(':
            take()
            while peek() != ')':
                take()
            take()
        expect(';')
        while peek() != 'endmodule':
            token = peek()
            if token is None:
                raise CheckError(f"{path}: module {name} not ended")
            if token in ('input', 'output', 'inout', 'wire'):
                take()
                declaration(token)
            elif token == 'assign':
                take()
                left = expression()
                expect('=')
                right = expression()
                expect(';')
                if len(left) != len(right):
                    raise CheckError(f"{where()}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
            else:
                cell_type = identifier()
                if peek() == '#':
                    raise CheckError(f"{where()}: parameters on instance of {cell_type}")
                instance = identifier()
                expect('(')
                pins = {}
                while peek() != ')':
                    expect('.')
                    pin = identifier()
                    expect('(')
                    pins[pin] = [] if peek() == ')' else expression()
                    expect(')')
                    if peek() == ',':
                        take()
                take()
                expect(';')
                netlist.instances.append((cell_type, instance, pins))
        take()
    if top not in found:
        raise CheckError(f"{path}: no module {top}")
    if len(found) > 1:
        raise CheckError(f"{path}: holds modules {', '.join(found)}; only a flat netlist of {top} is read")
    netlist = found[top]
    for port in netlist.ports:
        netlist.port_bits[port] = whole(port)
    return netlist


# Trace

def net_name(net):
    name, bit = net
    if name == 'const':
        return f"1'b{bit}"
    return name if bit is None else f"{name}[{bit}]"


def check(netlist, cells, resets, held, excluded):
    drivers = {}
    loads = {}

    def add_driver(net, driver):
        if net[0] == 'const':
            raise CheckError(f"{driver} drives a constant")
        if net in drivers:
            raise CheckError(f"net {net_name(net)} has two drivers: {drivers[net]} and {driver}")
        drivers[net] = driver

    for port, direction in netlist.ports.items():
        if direction == 'input':
            for net in netlist.port_bits[port]:
                add_driver(net, ('port', port, net))
        elif direction == 'inout':
            raise CheckError(f"inout port {port}")
    for left, right in netlist.assigns:
        add_driver(left, ('assign', right))

    known_macros = []
    physical = 0
    for cell_type, instance, pins in netlist.instances:
        cell = cells.get(cell_type)
        if cell is None and not any(pins.values()):
            physical += 1
            continue
        if cell is None:
            raise CheckError(f"instance {instance}: cell {cell_type} is in no Liberty file given")
        for pin, nets in list(pins.items()):
            if pin in cell.buses:
                bits = cell.buses[pin]
                if len(nets) != len(bits):
                    raise CheckError(f"instance {instance}: pin {pin} has {len(nets)} bits, Liberty {len(bits)}")
                del pins[pin]
                for bit, net in zip(bits, nets):
                    pins[bit] = [net]
        for pin, nets in pins.items():
            if len(nets) > 1:
                raise CheckError(f"instance {instance}: {len(nets)} nets on pin {pin}")
            if not nets:
                continue
            net = nets[0]
            if pin in cell.outputs:
                add_driver(net, ('cell', instance, pin))
            elif pin in cell.inputs or pin in cell.inouts:
                loads.setdefault(net, []).append((instance, pin))
            else:
                raise CheckError(f"instance {instance}: cell {cell_type} has no pin {pin}")
        if cell.macro:
            known_macros.append(instance)

    by_name = {instance: (cells[cell_type], pins) for cell_type, instance, pins in netlist.instances
               if cell_type in cells}

    # Constants: ties, literal bits and held ports, carried through combinational cells
    constant = {}
    for port, value in held.items():
        if port not in netlist.ports or netlist.ports[port] != 'input':
            raise CheckError(f"held port {port} is not an input of the netlist")
        for net in netlist.port_bits[port]:
            constant[net] = value

    def value_of(net):
        if net[0] == 'const':
            return net[1]
        return constant.get(net)

    def pin_net(pins, pin):
        nets = pins.get(pin)
        return nets[0] if nets else None

    def cell_inputs(cell, tree):
        names = variables(tree) if tree[0] != 'tristate' else variables(tree[1]) | variables(tree[2])
        return sorted(names)

    def output_function(tree):
        return tree[1] if tree[0] == 'tristate' else tree

    def fixed_output(instance):
        cell, pins = by_name[instance]
        results = {}
        for pin, tree in cell.outputs.items():
            if tree is None or tree[0] == 'tristate':
                continue
            names = cell_inputs(cell, tree)
            fixed = {}
            free = []
            for name in names:
                net = pin_net(pins, name)
                if net is None:
                    raise CheckError(f"instance {instance}: input {name} is not connected")
                value = value_of(net)
                if value is None:
                    free.append(name)
                else:
                    fixed[name] = value
            seen = set()
            for combination in itertools.product((0, 1), repeat=len(free)):
                values = dict(fixed)
                values.update(zip(free, combination))
                seen.add(evaluate(tree, values))
                if len(seen) > 1:
                    break
            if len(seen) == 1:
                results[pin] = seen.pop()
        return results

    copies = {}
    for left, right in netlist.assigns:
        copies.setdefault(right, []).append(left)
    work = [instance for instance, (cell, _) in by_name.items() if not cell.sequential]
    work += list(constant)
    work += [left for left, right in netlist.assigns if right[0] == 'const']
    for left, right in netlist.assigns:
        if right[0] == 'const':
            constant[left] = right[1]
    while work:
        item = work.pop()
        if isinstance(item, tuple):
            for instance, _ in loads.get(item, []):
                if not by_name[instance][0].sequential:
                    work.append(instance)
            for left in copies.get(item, []):
                if left not in constant:
                    constant[left] = constant[item]
                    work.append(left)
            continue
        cell, pins = by_name[item]
        for pin, value in fixed_output(item).items():
            net = pin_net(pins, pin)
            if net is not None and net not in constant:
                constant[net] = value
                work.append(net)

    def live_inputs(instance, pin):
        """Input pins of a combinational cell on which the output still depends, constants applied."""
        cell, pins = by_name[instance]
        tree = cell.outputs[pin]
        names = cell_inputs(cell, tree)
        fixed = {}
        free = []
        for name in names:
            net = pin_net(pins, name)
            value = value_of(net)
            if value is None:
                free.append(name)
            else:
                fixed[name] = value
        if tree[0] == 'tristate':
            return free
        function = output_function(tree)
        live = []
        for name in free:
            others = [other for other in free if other != name]
            for combination in itertools.product((0, 1), repeat=len(others)):
                values = dict(fixed)
                values.update(zip(others, combination))
                values[name] = 0
                low = evaluate(function, values)
                values[name] = 1
                if evaluate(function, values) != low:
                    live.append(name)
                    break
        return live

    # Endpoints: output port bits and macro input pins
    endpoints = []
    for port, direction in netlist.ports.items():
        if direction == 'output' and not any(fnmatch.fnmatchcase(port, pattern) for pattern in excluded):
            for net in netlist.port_bits[port]:
                endpoints.append((net_name(net), net))
    for instance in known_macros:
        cell, pins = by_name[instance]
        for pin in sorted(cell.inputs):
            net = pin_net(pins, pin)
            if net is None:
                raise CheckError(f"macro {instance}: input {pin} is not connected")
            endpoints.append((f"{instance}/{pin}", net))

    failures = []
    starts_seen = {'flop': set(), 'port': set()}
    for label, end_net in endpoints:
        seen = set()
        stack = [end_net]
        while stack:
            net = stack.pop()
            if net in seen or value_of(net) is not None:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"net {net_name(net)} in the fan-in of {label} has no driver")
            if driver[0] == 'port':
                starts_seen['port'].add(driver[1])
                if driver[1] in resets:
                    failures.append((driver[1], label, 'reset port through combinational logic only'))
                continue
            if driver[0] == 'assign':
                stack.append(driver[1])
                continue
            instance, pin = driver[1], driver[2]
            cell, pins = by_name[instance]
            if cell.sequential:
                starts_seen['flop'].add(instance)
                for async_pin, tree in sorted(cell.async_pins.items()):
                    net_on_pin = pin_net(pins, async_pin)
                    if net_on_pin is None:
                        failures.append((instance, label, f"{async_pin} not connected"))
                        continue
                    value = value_of(net_on_pin)
                    if value is None:
                        failures.append((instance, label, f"{async_pin} on {net_name(net_on_pin)}"))
                    elif evaluate(tree, {name: value for name in variables(tree)}):
                        failures.append((instance, label, f"{async_pin} held active"))
                continue
            for name in live_inputs(instance, pin):
                stack.append(pin_net(pins, name))
    return endpoints, known_macros, physical, starts_seen, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True, help='standard cells and macros')
    parser.add_argument('--top', default='cabimas_srv')
    parser.add_argument('--reset', action='append', default=None, help='reset port (default rst_servo_n, rst_reg_n)')
    parser.add_argument('--hold', action='append', default=None, help='PORT=VALUE taken as constant (default test_mode=0)')
    parser.add_argument('--exclude', action='append', default=None, help='output ports left out (default scan_out*)')
    args = parser.parse_args()
    resets = args.reset or ['rst_servo_n', 'rst_reg_n']
    held = {}
    for item in args.hold or ['test_mode=0']:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            print(f"RESET PATHS FAIL: --hold {item} is not PORT=0 or PORT=1")
            return 1
        held[port] = int(value)
    excluded = args.exclude or ['scan_out*']

    try:
        cells = read_cells(args.liberty)
        netlist = read_netlist(args.netlist, args.top)
        for port in resets:
            if netlist.ports.get(port) != 'input':
                raise CheckError(f"reset port {port} is not an input of {args.top}")
        endpoints, macros, physical, starts, failures = check(netlist, cells, set(resets), held, excluded)
    except (CheckError, OSError, KeyError, ValueError, RecursionError) as error:
        print(f"RESET PATHS FAIL: {error}")
        return 1

    if not macros:
        print(f"RESET PATHS FAIL: no SRAM macro found in {args.netlist}")
        return 1
    holds = ', '.join(f"{port} = {value}" for port, value in held.items())
    flops_with_async = len({start for start, _, _ in failures if start not in resets})
    print(f"netlist   {args.netlist} ({len(netlist.instances)} instances, {len(macros)} macros, "
          f"{physical} unconnected cells without Liberty)")
    print(f"held      {holds}; resets {', '.join(resets)}; ports left out {', '.join(excluded)}")
    print(f"traced    {len(endpoints)} pins, {len(starts['flop'])} flops, latches and macros at their start")
    print(f"found     {len(failures)} paths, {flops_with_async} flops with a live clear or set")
    for start, end, reason in sorted(failures, key=lambda item: (item[1], item[0])):
        print(f"FAIL {start} -> {end} ({reason})")
    if failures:
        print(f"RESET PATHS FAIL: {len(failures)} paths from an asynchronous reset to an output port or SRAM pin")
        return 1
    print(f"RESET PATHS PASS: no asynchronous reset reaches an output port or SRAM pin between clock edges")
    return 0


if __name__ == '__main__':
    sys.exit(main())
