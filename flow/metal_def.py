#!/usr/bin/env python3
"""DEF wiring of the metal-only change: splice routed nets into a layout, and compare a layout with its base."""

import argparse
import collections
import re
import sys

CHANGEABLE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS", "SCANCHAINS")


class DefError(Exception):
    pass


def read_text(path):
    with open(path) as handle:
        return handle.read()


def sections(text):
    """Start and end offsets of each section body, and the header before the first section."""
    found = {}
    for name in SECTIONS:
        start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
        if not start:
            continue
        end = re.search(r"^END %s\n" % name, text[start.end():], re.M)
        if not end:
            raise DefError("section %s has no end" % name)
        found[name] = (start.start(), start.end(), start.end() + end.start(), start.end() + end.end())
    return found


def statements(body):
    """The entries of a section body: each starts with '- ' and ends with ' ;' at the end of a line."""
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        if not current:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise DefError("line outside an entry: %s" % stripped[:80])
        current.append(line)
        if stripped.endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        raise DefError("entry without an end: %s" % current[0].strip()[:80])
    return entries


def connections(tokens):
    """The pairs in parentheses ahead of an entry's first '+', and the position after them."""
    position = 2
    pairs = []
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        pairs.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    return sorted(pairs), position


def special_parts(entry):
    """An entry's tokens with its connections taken in any order."""
    tokens = entry.split()
    pairs, position = connections(tokens)
    return tokens[:2], pairs, tokens[position:]


def entry_name(entry):
    return entry.split(None, 2)[1]


def section_entries(text, name):
    found = sections(text)
    if name not in found:
        return collections.OrderedDict()
    _, body_start, body_end, _ = found[name]
    entries = collections.OrderedDict()
    for entry in statements(text[body_start:body_end]):
        key = entry_name(entry)
        if key in entries:
            raise DefError("%s names %s twice" % (name, key))
        entries[key] = entry
    return entries


# Net entries
# The connections are the pairs in parentheses ahead of the first '+'. Wiring is read into segments, vias and
# patches, each with its layer and absolute coordinates, so that two writings of the same wires compare equal.
def net_parts(entry):
    tokens = entry.replace(";", " ; ").split()
    pairs, position = connections(tokens)
    attributes = []
    wiring = collections.Counter()
    status = None
    while position < len(tokens) and tokens[position] != ";":
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            status = tokens[position + 1]
            position = read_wiring(tokens, position + 2, status, wiring)
            continue
        attributes.append(token)
        position += 1
    return pairs, " ".join(attributes), wiring


def read_point(tokens, position, last):
    if tokens[position] != "(":
        raise DefError("point expected at '%s'" % " ".join(tokens[position:position + 6]))
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise DefError("point of %d values" % len(values))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else None
    return (x, y), extension, close + 1


def read_wiring(tokens, position, status, wiring):
    """Reads paths up to the next '+' that starts another attribute, or the end of the entry."""
    while True:
        layer = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        elif position < len(tokens) and tokens[position] == "TAPERRULE":
            position += 2
        if tokens[position] == "STYLE":
            position += 2
        last = None
        mask = None
        while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
            token = tokens[position]
            if token == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif token == "(":
                point, extension, position = read_point(tokens, position, last or (0, 0))
                if last is not None and point != last:
                    ends = sorted([(last, previous_extension), (point, extension)], key=lambda item: item[0])
                    wiring[("segment", status, layer, mask) + tuple(ends)] += 1
                elif last is None and (position >= len(tokens) or tokens[position] in ("NEW", "+", ";")):
                    wiring[("point", status, layer, mask, point, extension)] += 1
                last = point
                previous_extension = extension
                mask = None
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                wiring[("rect", status, layer, mask, last[0] + dx1, last[1] + dy1, last[0] + dx2,
                        last[1] + dy2)] += 1
                position = close + 1
                mask = None
            elif token == "VIRTUAL":
                point, _, position = read_point(tokens, position + 1, last)
                wiring[("virtual", status, layer, last, point)] += 1
                last = point
            else:
                if last is None:
                    raise DefError("via %s before any point" % token)
                wiring[("via", status, token, mask, last)] += 1
                mask = None
                position += 1
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    wiring[("via_orient", status, token, last, tokens[position])] += 1
                    position += 1
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


def wire_layers(wiring, via_layers):
    layers = set()
    for element in wiring:
        kind = element[0]
        if kind in ("segment", "point", "rect", "virtual"):
            layers.add(element[2])
        elif kind == "via":
            if element[2] not in via_layers:
                raise DefError("via %s is defined neither in the DEF nor in the LEF" % element[2])
            layers.update(via_layers[element[2]])
    return layers


def via_layers_of(def_text, lef_paths):
    """Layers of every via, from the DEF's VIAS section and the technology LEF."""
    layers = {}
    for name, entry in section_entries(def_text, "VIAS").items():
        found = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)[0]) if "+ LAYERS" in entry else set()
        found.update(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry))
        layers[name] = found
    for path in lef_paths:
        current = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                current = words[1]
                layers.setdefault(current, set())
            elif current and len(words) >= 2 and words[0] == "LAYER":
                layers[current].add(words[1])
            elif current and words[:2] == ["END", current]:
                current = None
    return layers


# Splice
def splice(base_path, routed_path, nets_path, out_path):
    base = read_text(base_path)
    routed = read_text(routed_path)
    changed = [line.split()[0] for line in read_text(nets_path).splitlines() if line.strip()]
    changed_set = set(changed)
    routed_nets = section_entries(routed, "NETS")
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        raise DefError("the routed DEF lacks %d changed nets: %s" % (len(missing), ", ".join(missing[:5])))
    # Held nets stand in the routed DEF's NETS too, with their connections, but their wires are special
    wired = [name for name, entry in routed_nets.items() if name not in changed_set and net_parts(entry)[2]]
    if wired:
        raise DefError("the routed DEF has regular wires on %d nets that are not changed: %s"
                       % (len(wired), ", ".join(wired[:5])))

    # Vias the router made for the changed nets
    base_vias = section_entries(base, "VIAS")
    added_vias = []
    for name, entry in section_entries(routed, "VIAS").items():
        if name in base_vias:
            if base_vias[name].split() != entry.split():
                raise DefError("via %s differs between the base and the routed DEF" % name)
        else:
            added_vias.append(entry)

    found = sections(base)
    pieces = []
    cursor = 0
    for name in ("VIAS", "NETS"):
        head_start, body_start, body_end, tail_end = found[name]
        entries = section_entries(base, name)
        if name == "VIAS":
            count = len(entries) + len(added_vias)
            body = base[body_start:body_end] + "".join(added_vias)
        else:
            replaced = collections.OrderedDict((key, routed_nets[key] if key in changed_set else entry)
                                               for key, entry in entries.items())
            for key in changed:
                if key not in replaced:
                    replaced[key] = routed_nets[key]
            count = len(replaced)
            body = "".join(replaced.values())
        pieces.append(base[cursor:head_start])
        pieces.append("%s %d ;\n" % (name, count))
        pieces.append(body)
        pieces.append("END %s\n" % name)
        cursor = tail_end
    pieces.append(base[cursor:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    print("splice: %d changed nets from %s, %d new nets, %d new vias, written to %s"
          % (len(changed), routed_path, len([key for key in changed if key not in section_entries(base, "NETS")]),
             len(added_vias), out_path))


# Comparison with the base
def compare(base_path, final_path, nets_path, lef_paths, report_path):
    base = read_text(base_path)
    final = read_text(final_path)
    changed = set(line.split()[0] for line in read_text(nets_path).splitlines() if line.strip())
    faults = []
    lines = []

    def check(name, ok, detail):
        lines.append("%-4s %-32s %s" % ("ok" if ok else "FAIL", name, detail))
        if not ok:
            faults.append(name)

    def examples(names):
        names = sorted(names)
        return ", ".join(names[:5]) + (" and %d more" % (len(names) - 5) if len(names) > 5 else "")

    for keyword in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
        pattern = r"^%s .*;$" % keyword
        same = re.findall(pattern, base, re.M) == re.findall(pattern, final, re.M)
        check("outline " + keyword.lower(), same, "%d lines" % len(re.findall(pattern, base, re.M)))

    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
        before = section_entries(base, name)
        after = section_entries(final, name)
        differing = [key for key in before if key not in after or special_parts(before[key]) !=
                     special_parts(after[key])]
        differing += [key for key in after if key not in before]
        check(name.lower(), not differing, "%d entries%s" % (len(before), ", differ: " + examples(differing)
                                                            if differing else ""))

    # Supply nets: the base lists the spares' supply pins in NETS, which a DEF reader folds into the special net,
    # so they are checked against the special net's pins and wildcards instead
    base_nets = section_entries(base, "NETS")
    final_nets = section_entries(final, "NETS")
    special = section_entries(final, "SPECIALNETS")
    for key in [key for key in base_nets if key in special and key not in final_nets]:
        covered = set(special_parts(special[key])[1])
        wildcards = set(pair.split()[1] for pair in covered if pair.startswith("* "))
        loose = [pair for pair in special_parts(base_nets.pop(key))[1]
                 if pair not in covered and pair.split()[-1] not in wildcards]
        check("supply pins of " + key, not loose, "%s" % ("not on the special net: " + examples(loose)
                                                          if loose else "on the special net"))
    unknown = [key for key in changed if key not in base_nets and key not in final_nets]
    check("changed nets present", not unknown, "%d changed%s" % (len(changed), ", unknown: " + examples(unknown)
                                                                if unknown else ""))
    removed = [key for key in base_nets if key not in final_nets]
    check("no net removed", not removed, examples(removed))
    added = [key for key in final_nets if key not in base_nets and key not in changed]
    check("no unlisted net added", not added, examples(added))

    moved = []
    rewired = []
    segments = 0
    vias = 0
    for key, entry in base_nets.items():
        if key in changed or key not in final_nets:
            continue
        connections, attributes, wiring = net_parts(entry)
        final_connections, final_attributes, final_wiring = net_parts(final_nets[key])
        if connections != final_connections or attributes != final_attributes:
            rewired.append(key)
        if wiring != final_wiring:
            moved.append(key)
        segments += sum(count for element, count in wiring.items() if element[0] == "segment")
        vias += sum(count for element, count in wiring.items() if element[0] == "via")
    held = len(base_nets) - len([key for key in base_nets if key in changed])
    check("untouched nets' pins", not rewired, "%d nets%s" % (held, ", differ: " + examples(rewired)
                                                             if rewired else ""))
    check("untouched nets' wiring", not moved, "%d nets, %d segments, %d vias%s" % (
        held, segments, vias, ", differ: " + examples(moved) if moved else ""))

    via_layers = via_layers_of(final, lef_paths)
    outside = []
    for key in sorted(changed):
        if key not in final_nets:
            continue
        layers = wire_layers(net_parts(final_nets[key])[2], via_layers)
        if layers - CHANGEABLE_LAYERS:
            outside.append("%s (%s)" % (key, " ".join(sorted(layers - CHANGEABLE_LAYERS))))
    check("changed nets on Metal1 to Metal5", not outside, "%d nets%s" % (len(changed), ", beyond: " +
                                                                          examples(outside) if outside else ""))

    verdict = "WIRING CHECK %s" % ("PASSED" if not faults else "FAILED (%d)" % len(faults))
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return not faults


# Self-test input: one segment of an untouched net moved by a routing pitch
def move_wire(base_path, nets_path, out_path, shift):
    base = read_text(base_path)
    changed = set(line.split()[0] for line in read_text(nets_path).splitlines() if line.strip())
    found = sections(base)
    _, body_start, body_end, _ = found["NETS"]
    body = base[body_start:body_end]
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        if match.group(1) in changed:
            continue
        entry = match.group(0)
        segment = re.search(r"\+ ROUTED (Metal[2-5]) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry)
        if not segment:
            continue
        x, y = int(segment.group(2)), int(segment.group(3))
        horizontal = segment.group(5) == "*"
        if horizontal:
            replacement = "+ ROUTED %s ( %d %d ) ( %s * )" % (segment.group(1), x, y + shift, segment.group(4))
        else:
            replacement = "+ ROUTED %s ( %d %d ) ( * %s )" % (segment.group(1), x + shift, y, segment.group(5))
        moved = entry[:segment.start()] + replacement + entry[segment.end():]
        start = body_start + match.start()
        with open(out_path, "w") as handle:
            handle.write(base[:start] + moved + base[start + len(entry):])
        print("move-wire: first %s segment of %s moved by %d, written to %s"
              % (segment.group(1), match.group(1), shift, out_path))
        return match.group(1)
    raise DefError("no untouched net with a straight first segment on Metal2 to Metal5")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice")
    command.add_argument("base")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("out")
    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("final")
    command.add_argument("nets")
    command.add_argument("--lef", nargs="+", default=[])
    command.add_argument("--report")
    command = commands.add_parser("move-wire")
    command.add_argument("base")
    command.add_argument("nets")
    command.add_argument("out")
    command.add_argument("--shift", type=int, default=480)
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            splice(arguments.base, arguments.routed, arguments.nets, arguments.out)
        elif arguments.command == "compare":
            return 0 if compare(arguments.base, arguments.final, arguments.nets, arguments.lef,
                                arguments.report) else 1
        else:
            move_wire(arguments.base, arguments.nets, arguments.out, arguments.shift)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("%s: %s" % (arguments.command, error), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
