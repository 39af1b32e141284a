#!/usr/bin/env python3
"""Spare cluster places and shared tie groups for the gplace stage (flow/spares.tcl, flow/ties.tcl)."""

import argparse
import math
import sys


def read_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                yield number, fields


def read_geometry(path):
    geometry = {"core": None, "forbidden": [], "regions": {}}
    for number, fields in read_lines(path):
        kind = fields[0]
        if kind == "core" and len(fields) == 5:
            geometry["core"] = tuple(map(float, fields[1:]))
        elif kind == "forbidden" and len(fields) == 5:
            geometry["forbidden"].append(tuple(map(float, fields[1:])))
        elif kind == "region" and len(fields) == 6:
            geometry["regions"][fields[1]] = tuple(map(float, fields[2:]))
        else:
            sys.exit(f"{path}:{number}: cannot read {' '.join(fields)}")
    if geometry["core"] is None:
        sys.exit(f"{path}: no core line")
    return geometry


class Points:
    """Cluster places in buckets, for the nearest distance within a radius."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.buckets = {}
        self.places = []

    def add(self, x, y):
        key = (int(x // self.bucket), int(y // self.bucket))
        self.buckets.setdefault(key, []).append((x, y))
        self.places.append((x, y))

    def nearest(self, x, y, radius):
        reach = int(math.ceil(radius / self.bucket))
        column, row = int(x // self.bucket), int(y // self.bucket)
        best = math.inf
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for px, py in self.buckets.get((i, j), ()):
                    best = min(best, abs(px - x) + abs(py - y))
        return best


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def allowed(geometry, x, y, inset):
    """Moves a place into the core and out of every forbidden box, to the nearest edge."""
    core = geometry["core"]
    for _ in range(4):
        x = min(max(x, core[0] + inset), core[2] - inset)
        y = min(max(y, core[1] + inset), core[3] - inset)
        moved = False
        for box in geometry["forbidden"]:
            if not inside(box, x, y):
                continue
            exits = [
                (x - box[0] + inset, box[0] - inset, y),
                (box[2] - x + inset, box[2] + inset, y),
                (y - box[1] + inset, x, box[1] - inset),
                (box[3] - y + inset, x, box[3] + inset),
            ]
            exits = [exit for exit in exits if inside(core, exit[1], exit[2])]
            _, x, y = min(exits)
            moved = True
        if not moved:
            return x, y
    return x, y


def greedy_cover(geometry, points, cells, radius, bin_size, step, inset):
    """Adds places, each the free place that reaches most of the cells left, until every cell is reached.

    Cells count by bins of bin_size, and a bin is reached when its center lies within radius less its half-diagonal.
    Candidate places lie on a grid of the given step, outside the core's inset and every forbidden box."""
    reach = radius - bin_size
    bins = sorted({(int(x // bin_size), int(y // bin_size)) for x, y in cells
                   if points.nearest(x, y, radius) > radius})
    core = geometry["core"]
    candidates = []
    index_of = {}
    members = []
    covers = []
    for bx, by in bins:
        cx, cy = (bx + 0.5) * bin_size, (by + 0.5) * bin_size
        mine = []
        low_i = int(math.ceil((cx - reach - core[0]) / step))
        high_i = int(math.floor((cx + reach - core[0]) / step))
        for i in range(low_i, high_i + 1):
            x = core[0] + i * step
            spare = reach - abs(x - cx)
            for j in range(int(math.ceil((cy - spare - core[1]) / step)),
                           int(math.floor((cy + spare - core[1]) / step)) + 1):
                y = core[1] + j * step
                key = (i, j)
                if key not in index_of:
                    free = (core[0] + inset <= x <= core[2] - inset and core[1] + inset <= y <= core[3] - inset
                            and not any(inside(box, x, y) for box in geometry["forbidden"]))
                    index_of[key] = len(candidates) if free else -1
                    if free:
                        candidates.append((x, y))
                        members.append([])
                candidate = index_of[key]
                if candidate >= 0:
                    mine.append(candidate)
                    members[candidate].append(len(covers))
        if not mine:
            sys.exit(f"no free place within {reach:.0f} um of the cells at ({cx:.0f}, {cy:.0f})")
        covers.append(mine)

    import heapq
    count = [len(member) for member in members]
    heap = [(-count[candidate], candidate) for candidate in range(len(candidates))]
    heapq.heapify(heap)
    reached = [False] * len(covers)
    left = len(covers)
    while left:
        negative, candidate = heapq.heappop(heap)
        if -negative != count[candidate]:
            heapq.heappush(heap, (-count[candidate], candidate))
            continue
        points.add(*candidates[candidate])
        for element in members[candidate]:
            if reached[element]:
                continue
            reached[element] = True
            left -= 1
            for other in covers[element]:
                count[other] -= 1


def layout(args):
    geometry = read_geometry(args.geometry)
    control = []
    every = []
    register_flops = []
    for number, fields in read_lines(args.cells):
        if len(fields) != 3 or fields[2] not in ("cell", "control", "reg_flop"):
            sys.exit(f"{args.cells}:{number}: cannot read {' '.join(fields)}")
        x, y = float(fields[0]), float(fields[1])
        every.append((x, y))
        if fields[2] in ("control", "reg_flop"):
            control.append((x, y))
        if fields[2] == "reg_flop":
            register_flops.append((x, y))
    if not every or not control or not register_flops:
        sys.exit(f"{args.cells}: needs cells, control cells and register-port flops")

    points = Points(args.coarse_radius)
    greedy_cover(geometry, points, control, args.fine_radius - args.fine_margin, args.fine_bin, args.step, args.inset)
    fine = len(points.places)
    greedy_cover(geometry, points, every, args.coarse_radius - args.coarse_margin, args.coarse_bin, args.step,
                 args.inset)

    register = Points(args.fine_radius)
    for x, y in register_flops:
        register.add(x, y)
    with open(args.out, "w") as out:
        out.write("# Spare clusters, written by flow/spares.py from revision A's global placement\n")
        core = geometry["core"]
        out.write(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
        for name, box in sorted(geometry["regions"].items()):
            out.write(f"region {name} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
        ordered = sorted(points.places, key=lambda place: (round(place[1] / 40.0), place[0]))
        for index, (x, y) in enumerate(ordered):
            domain = "reg" if register.nearest(x, y, args.fine_radius) <= args.fine_radius else "servo"
            out.write(f"cluster c{index:03d} {x:.3f} {y:.3f} {domain}\n")
    print(f"clusters {len(points.places)} (control units {fine}, coarse {len(points.places) - fine})")


def map_place(source, target, x, y):
    """Carries a place of revision A into revision B: by its region's box, else by the band edges in y."""
    for name, box in source["regions"].items():
        if inside(box, x, y) and name in target["regions"]:
            other = target["regions"][name]
            return (other[0] + (x - box[0]) / (box[2] - box[0]) * (other[2] - other[0]),
                    other[1] + (y - box[1]) / (box[3] - box[1]) * (other[3] - other[1]))

    def edges(geometry):
        regions = geometry["regions"]
        low = [box for name, box in regions.items() if name.startswith("lane_")]
        south = min(box[1] for box in low)
        north = max(box[3] for box in low)
        zone_low = min(box[3] for box in low if box[1] == south)
        zone_high = max(box[1] for box in low if box[3] == north)
        return [geometry["core"][1], south, zone_low, zone_high, north, geometry["core"][3]]

    from_edges, to_edges = edges(source), edges(target)
    for i in range(len(from_edges) - 1):
        if from_edges[i] <= y <= from_edges[i + 1]:
            span = from_edges[i + 1] - from_edges[i]
            share = (y - from_edges[i]) / span if span > 0 else 0.0
            return x, to_edges[i] + share * (to_edges[i + 1] - to_edges[i])
    return x, y


def place(args):
    target = read_geometry(args.geometry)
    source = {"core": None, "forbidden": [], "regions": {}}
    clusters = []
    for number, fields in read_lines(args.list):
        if fields[0] == "core" and len(fields) == 5:
            source["core"] = tuple(map(float, fields[1:]))
        elif fields[0] == "region" and len(fields) == 6:
            source["regions"][fields[1]] = tuple(map(float, fields[2:]))
        elif fields[0] == "cluster" and len(fields) == 5 and fields[4] in ("servo", "reg"):
            clusters.append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
        else:
            sys.exit(f"{args.list}:{number}: cannot read {' '.join(fields)}")
    if source["core"] is None or not clusters:
        sys.exit(f"{args.list}: no core or no cluster")
    with open(args.out, "w") as out:
        for name, x, y, domain in clusters:
            x, y = allowed(target, *map_place(source, target, x, y), args.inset)
            out.write(f"{name} {x:.3f} {y:.3f} {domain}\n")


def ties(args):
    """Groups each kind's loads: a seed in serpentine order takes its nearest free neighbours within the radius."""
    loads = {}
    for number, fields in read_lines(args.loads):
        if len(fields) != 4 or fields[1] not in ("hi", "lo"):
            sys.exit(f"{args.loads}:{number}: cannot read {' '.join(fields)}")
        loads.setdefault(fields[1], []).append((fields[0], float(fields[2]), float(fields[3])))
    bucket = args.radius
    with open(args.out, "w") as out:
        for kind, members in sorted(loads.items()):
            band = 2 * args.radius
            members.sort(key=lambda load: (int(load[2] // band),
                                           load[1] if int(load[2] // band) % 2 == 0 else -load[1]))
            buckets = {}
            for index, (_, x, y) in enumerate(members):
                buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
            taken = [False] * len(members)
            for seed, (_, sx, sy) in enumerate(members):
                if taken[seed]:
                    continue
                near = []
                column, row = int(sx // bucket), int(sy // bucket)
                for i in range(column - 1, column + 2):
                    for j in range(row - 1, row + 2):
                        for index in buckets.get((i, j), ()):
                            if index == seed or taken[index]:
                                continue
                            distance = abs(members[index][1] - sx) + abs(members[index][2] - sy)
                            if distance <= args.radius:
                                near.append((distance, index))
                group = [seed] + [index for _, index in sorted(near)[:args.fanout - 1]]
                for index in group:
                    taken[index] = True
                x = sum(members[index][1] for index in group) / len(group)
                y = sum(members[index][2] for index in group) / len(group)
                names = " ".join(members[index][0] for index in group)
                out.write(f"{kind} {x:.3f} {y:.3f} {names}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("layout", help="cluster places from revision A's placed cells")
    command.add_argument("--cells", required=True)
    command.add_argument("--geometry", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--fine-radius", type=float, default=75.0)
    command.add_argument("--fine-margin", type=float, default=4.0)
    command.add_argument("--fine-bin", type=float, default=2.0)
    command.add_argument("--coarse-radius", type=float, default=150.0)
    command.add_argument("--coarse-margin", type=float, default=6.0)
    command.add_argument("--coarse-bin", type=float, default=4.0)
    command.add_argument("--step", type=float, default=4.0)
    command.add_argument("--inset", type=float, default=8.0)
    command.set_defaults(run=layout)

    command = commands.add_parser("place", help="cluster places of the list in a revision's floorplan")
    command.add_argument("--list", required=True)
    command.add_argument("--geometry", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--inset", type=float, default=8.0)
    command.set_defaults(run=place)

    command = commands.add_parser("ties", help="groups of tied loads that share one tie cell")
    command.add_argument("--loads", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--fanout", type=int, default=8)
    command.add_argument("--radius", type=float, default=30.0)
    command.set_defaults(run=ties)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
