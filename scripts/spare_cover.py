#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SKIPPED_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|nae_stripe)")


class Miss(Exception):
    pass


def read_cells(path):
    units = None
    cells = []
    in_components = False
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"cannot read {path}")
    for line in lines:
        if units is None:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components and line.lstrip().startswith("-"):
            found = COMPONENT.match(line)
            if not found:
                raise Miss(f"unplaced or unparsed component: {line.strip()}")
            name, master, x, y = found.groups()
            cells.append((name, master, int(x), int(y)))
    if units is None or not cells:
        raise Miss(f"{path}: no units or no components")
    return units, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the list of spare cells that the floorplan stage writes")
    parser.add_argument("--reach", type=float, default=25.0, help="um from a logic cell to the nearest cluster")
    parser.add_argument("--share", type=float, default=99.0, help="percent of logic cells that must lie within reach")
    parser.add_argument("--farthest", type=float, default=30.0, help="um that no logic cell may lie beyond")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        units, cells = read_cells(args.def_path)
        placed = {name: (master, x, y) for name, master, x, y in cells}
        clusters = {}
        with open(args.spares) as file:
            rows = list(csv.DictReader(file))
        if not rows:
            raise Miss(f"{args.spares} lists no spare cell")
        for row in rows:
            name = row["instance"]
            if name not in placed:
                raise Miss(f"spare {name} is not in the layout")
            master, x, y = placed[name]
            if master != row["master"] or abs(x / units - float(row["x_um"])) > 1e-3 or abs(y / units - float(row["y_um"])) > 1e-3:
                raise Miss(f"spare {name} is not the {row['master']} at {row['x_um']} {row['y_um']} that the list gives")
            clusters.setdefault(row["cluster"], []).append((x / units, y / units))
        centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                   for points in clusters.values()]
        spare_names = {row["instance"] for row in rows}
        distances = []
        worst = None
        for name, master, x, y in cells:
            if name in spare_names or SKIPPED_MASTER.match(master):
                continue
            distance = min(math.hypot(x / units - cx, y / units - cy) for cx, cy in centres)
            distances.append(distance)
            if worst is None or distance > worst[0]:
                worst = (distance, name, x / units, y / units)
        if not distances:
            raise Miss("no logic cell counted")
    except Miss as miss:
        print(f"{args.label} spare reach: {miss}: MISS")
        return 1

    distances.sort()
    within = 100.0 * sum(1 for distance in distances if distance <= args.reach) / len(distances)
    passed = within >= args.share and worst[0] <= args.farthest
    print(f"{args.label} spare reach: {len(centres)} clusters of {len(rows)} cells, all in place; "
          f"{len(distances):,} logic cells, {within:.2f}% within {args.reach:g} um of a cluster (at least {args.share:g}%), "
          f"median {distances[len(distances) // 2]:.1f} um, 99th percentile {distances[int(0.99 * (len(distances) - 1))]:.1f} um, "
          f"farthest {worst[0]:.1f} um ({worst[1]} at {worst[2]:.1f} {worst[3]:.1f}; at most {args.farthest:g}): "
          f"{'pass' if passed else 'MISS'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
