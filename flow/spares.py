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
    geometry = {"core": None, "forbidden": [], "macros": [], "regions": {}}
    for number, fields in read_lines(path):
        kind = fields[0]
        if kind == "core" and len(fields) == 5:
            geometry["core"] = tuple(map(float, fields[1:]))
        elif kind in ("forbidden", "macro") and len(fields) == 5:
            geometry["forbidden" if kind == "forbidden" else "macros"].append(tuple(map(float, fields[1:])))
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


def read_cells(path):
    cells = []
    for number, fields in read_lines(path):
        if len(fields) != 4 or fields[3] not in ("cell", "control", "reg_flop"):
            sys.exit(f"{path}:{number}: cannot read {' '.join(fields)}")
        cells.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
    if not any(cell[3] == "control" for cell in cells) or not any(cell[3] == "reg_flop" for cell in cells):
        sys.exit(f"{path}: needs control cells and register-port flops")
    return cells


def cluster_places(geometry, cells, args):
    """Places that reach the control cells within the fine radius, and every cell and every free place, where the
    repair stages may put a buffer later, within the coarse one."""
    control = [(x, y) for _, x, y, kind in cells if kind != "cell"]
    every = [(x, y) for _, x, y, _ in cells]
    core = geometry["core"]
    y = core[1] + args.sample / 2
    while y < core[3]:
        x = core[0] + args.sample / 2
        while x < core[2]:
            if not any(inside(box, x, y) for box in geometry["macros"]):
                every.append((x, y))
            x += args.sample
        y += args.sample
    points = Points(args.coarse_radius)
    greedy_cover(geometry, points, control, args.fine_radius - args.fine_margin, args.fine_bin, args.step, args.inset)
    fine = len(points.places)
    greedy_cover(geometry, points, every, args.coarse_radius - args.coarse_margin, args.coarse_bin, args.step,
                 args.inset)
    register = Points(args.fine_radius)
    for _, x, y, kind in cells:
        if kind == "reg_flop":
            register.add(x, y)
    domains = ["reg" if register.nearest(x, y, args.fine_radius) <= args.fine_radius else "servo"
               for x, y in points.places]
    return points.places, domains, fine


def layout(args):
    geometry = read_geometry(args.geometry)
    cells = read_cells(args.cells)
    places, domains, fine = cluster_places(geometry, cells, args)
    order = sorted(range(len(places)), key=lambda index: (round(places[index][1] / 40.0), places[index][0]))

    # Each cluster names the cells next to it, which carry it into revision B
    named = Points(20.0)
    names = {}
    for name, x, y, _ in cells:
        named.add(x, y)
        names.setdefault((x, y), name)
    with open(args.out, "w") as out:
        out.write("# Spare clusters, written by flow/spares.py from revision A's global placement\n")
        for number, index in enumerate(order):
            x, y = places[index]
            near = sorted(named.places, key=lambda place: abs(place[0] - x) + abs(place[1] - y))[:4]
            anchors = " ".join(names[place] for place in near)
            out.write(f"cluster c{number:03d} {x:.3f} {y:.3f} {domains[index]} {anchors}\n")
    print(f"clusters {len(places)} (control units {fine}, coarse {len(places) - fine})")


def place(args):
    """Places revision A's clusters in revision B: B's own cover, each place taken by the cluster whose cells lie
    nearest to it in B, and any cluster left over beside its cells."""
    geometry = read_geometry(args.geometry)
    cells = read_cells(args.cells)
    clusters = []
    for number, fields in read_lines(args.list):
        if fields[0] != "cluster" or len(fields) < 6 or fields[4] not in ("servo", "reg"):
            sys.exit(f"{args.list}:{number}: cannot read {' '.join(fields)}")
        clusters.append((fields[1], fields[4], fields[5:]))
    where = {name: (x, y) for name, x, y, _ in cells}
    logical = []
    for name, domain, anchors in clusters:
        found = [where[anchor] for anchor in anchors if anchor in where]
        if not found:
            sys.exit(f"{args.list}: none of cluster {name}'s cells is in this placement")
        xs = sorted(place[0] for place in found)
        ys = sorted(place[1] for place in found)
        logical.append((xs[len(xs) // 2], ys[len(ys) // 2]))

    places, domains, fine = cluster_places(geometry, cells, args)
    if len(places) > len(clusters):
        sys.exit(f"this floorplan needs {len(places)} clusters and the list holds {len(clusters)}")
    pairs = sorted((abs(logical[i][0] - places[j][0]) + abs(logical[i][1] - places[j][1]), i, j)
                   for i in range(len(clusters)) for j in range(len(places)))
    taken = {}
    used = set()
    for same_domain in (True, False):
        for distance, i, j in pairs:
            if i in taken or j in used or (same_domain and clusters[i][1] != domains[j]):
                continue
            taken[i] = places[j]
            used.add(j)
    with open(args.out, "w") as out:
        for i, (name, domain, _) in enumerate(clusters):
            x, y = taken.get(i) or allowed(geometry, *logical[i], args.inset)
            out.write(f"{name} {x:.3f} {y:.3f} {domain}\n")
    print(f"clusters {len(clusters)}: {len(places)} on this floorplan's own cover (control units {fine}), "
          f"{len(clusters) - len(places)} beside their cells")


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

    for name, help in (("layout", "cluster places from revision A's placed cells"),
                       ("place", "the list's clusters in another revision's floorplan")):
        command = commands.add_parser(name, help=help)
        command.add_argument("--cells", required=True)
        command.add_argument("--geometry", required=True)
        command.add_argument("--out", required=True)
        if name == "place":
            command.add_argument("--list", required=True)
        command.add_argument("--fine-radius", type=float, default=75.0)
        command.add_argument("--fine-margin", type=float, default=23.0)
        command.add_argument("--fine-bin", type=float, default=2.0)
        command.add_argument("--coarse-radius", type=float, default=150.0)
        command.add_argument("--coarse-margin", type=float, default=10.0)
        command.add_argument("--coarse-bin", type=float, default=4.0)
        command.add_argument("--sample", type=float, default=10.0)
        command.add_argument("--step", type=float, default=4.0)
        command.add_argument("--inset", type=float, default=8.0)
        command.set_defaults(run=layout if name == "layout" else place)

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
