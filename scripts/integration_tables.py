#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import defaultdict

PIN = re.compile(
    r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE SIGNAL\s+\+ PORT\s+"
    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
    r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")
DIE = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
BUS = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
EDGES = ("west", "north", "east", "south")


class Miss(Exception):
    pass


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# PINS
def read_pins(path):
    text = open(path).read()
    die = DIE.search(text)
    units = UNITS.search(text)
    if not die or not units:
        raise Miss(f"{path}: no die area or units")
    scale = float(units.group(1))
    width, height = int(die.group(1)) / scale, int(die.group(2)) / scale
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise Miss(f"{path}: no PINS section")
    section = text[start:end]
    # The supply pins (the M9 straps) are counted in the section's total and listed elsewhere.
    supplies = len(re.findall(r"\+ USE (?:POWER|GROUND)", section))
    declared = int(section.split()[1]) - supplies
    pins = []
    for name, direction, layer, x0, y0, x1, y1, x, y in PIN.findall(section):
        x0, y0, x1, y1, x, y = (int(value) / scale for value in (x0, y0, x1, y1, x, y))
        pins.append((name, direction, layer, x, y, round(x1 - x0, 3), round(y1 - y0, 3)))
    if len(pins) != declared:
        raise Miss(f"{path}: read {len(pins)} signal pins of {declared}")
    return width, height, pins


def edge_of(x, y, width, height):
    touching = [edge for edge, gap in zip(EDGES, (x, height - y, width - x, y)) if gap < 0.1]
    if len(touching) != 1:
        raise Miss(f"pin at ({x}, {y}) is on no single edge")
    return touching[0]


def runs_of(members):
    # Consecutive bits in one direction along the edge make a run.
    runs = [[members[0]]]
    for member in members[1:]:
        run = runs[-1]
        step = None if member[5] is None or run[-1][5] is None else member[5] - run[-1][5]
        if step in (1, -1) and (len(run) == 1 or step == run[-1][5] - run[-2][5]):
            run.append(member)
        else:
            runs.append([member])
    return runs


def pin_table(path):
    width, height, pins = read_pins(path)
    buses = defaultdict(list)
    for name, direction, layer, x, y, shape_x, shape_y in pins:
        bus, index = BUS.match(name).groups()
        edge = edge_of(x, y, width, height)
        along = y if edge in ("west", "east") else x
        buses[bus].append((edge, layer, direction, f"{shape_x:.3f} x {shape_y:.3f}", along,
                           int(index) if index else None))

    rows = []
    for bus, members in buses.items():
        kinds = {member[:4] for member in members}
        if len(kinds) != 1:
            raise Miss(f"{bus}: bits on more than one edge, layer or shape")
        edge, layer, direction, shape = kinds.pop()
        members.sort(key=lambda member: member[4])
        for run in runs_of(members):
            first, last = run[0][4], run[-1][4]
            span = f"{first:.3f}" if len(run) == 1 else f"{first:.3f} to {last:.3f}"
            if run[0][5] is None:
                name, order = bus, ""
            elif len(run) == 1:
                name, order = f"{bus}[{run[0][5]}]", ""
            else:
                low, high = sorted((run[0][5], run[-1][5]))
                name = f"{bus}[{high}:{low}]"
                order = "rising" if run[-1][5] > run[0][5] else "falling"
            rows.append((EDGES.index(edge), first, [edge, name, "in" if direction == "INPUT" else "out",
                                                    layer, shape, span, order]))
    rows.sort(key=lambda row: row[:2])
    header = ["Edge", "Port", "Dir", "Layer", "Shape (um)", "Centre (um)", "Bit order"]
    return rst_table(header, [row[2] for row in rows]), len(pins)


# BUMPS
def read_setting(path, name):
    match = re.search(rf"^set {name} ([\d.]+)", open(path).read(), re.M)
    if not match:
        raise Miss(f"{path}: no {name}")
    return float(match.group(1))


def read_feeds(path):
    feeds = {}
    for line in open(path):
        match = re.match(r"sources\.(\w+) = \[(.*)\]\s*$", line)
        if match:
            points = re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(2))
            feeds[match.group(1)] = [(float(x), float(y)) for x, y in points]
    if set(feeds) != {"VDD", "VSS"}:
        raise Miss(f"{path}: no feed points for VDD and VSS")
    return feeds


SUPPLY_VOLTS = 0.7


def bump_currents(bumps, feeds, current_path, half_pad, half_strap):
    # Every feed point lies on a strap under the pad of one bump.
    def pad_of(x, y):
        for number, (bump_x, bump_y) in enumerate(bumps):
            if abs(x - bump_x) <= half_pad + 1e-4 and abs(y - bump_y) <= half_pad + 1e-4:
                return number
        return None

    fed = {}
    reach = {}
    for x, y in feeds:
        number = pad_of(x, y)
        if number is None:
            raise Miss(f"{current_path}: a feed point lies under no bump pad")
        fed.setdefault(number, set()).add(x)
        low, high = reach.get(number, (y, y))
        reach[number] = (min(low, y - half_strap), max(high, y + half_strap))

    # The fed stretch of each strap is held at the supply, so every resistor that leaves it carries current
    # away from the bump: along the strap past the pad's edge, or down a via.
    def source_of(layer, x, y):
        if layer != "M9":
            return None
        for candidate in fed:
            on_strap = any(abs(x - strap_x) <= half_strap + 1e-4 for strap_x in fed[candidate])
            if on_strap and reach[candidate][0] - 1e-4 <= y <= reach[candidate][1] + 1e-4:
                return candidate
        return None

    amps = [0.0] * len(bumps)
    with open(current_path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise Miss(f"{current_path}: not a current table")
        for row in rows:
            if len(row) != 7:
                raise Miss(f"{current_path}: unparsed line {','.join(row)}")
            one = source_of(row[0], float(row[1]), float(row[2]))
            other = source_of(row[3], float(row[4]), float(row[5]))
            if one is not None and other is None:
                amps[one] += abs(float(row[6]))
            elif other is not None and one is None:
                amps[other] += abs(float(row[6]))
    if min(amps) <= 0.0:
        raise Miss(f"{current_path}: a bump carries no current")
    return amps


def bump_table(bump_path, feed_path, settings_path, current_paths):
    half_pad = read_setting(settings_path, "bump_pad") / 2
    half_strap = read_setting(settings_path, "upper_strap_width") / 2
    feeds = read_feeds(feed_path)
    bumps = list(csv.DictReader(open(bump_path)))
    if not bumps:
        raise Miss(f"{bump_path}: no bumps")
    xs = sorted({float(bump["bump_x"]) for bump in bumps})
    ys = sorted({float(bump["bump_y"]) for bump in bumps}, reverse=True)
    map_cells = {}
    totals = {}
    for net, current_path in zip(("VDD", "VSS"), current_paths):
        mine = [bump for bump in bumps if bump["net"] == net]
        amps = bump_currents([(float(bump["bump_x"]), float(bump["bump_y"])) for bump in mine],
                             feeds[net], current_path, half_pad, half_strap)
        for bump, current in zip(mine, amps):
            map_cells[(float(bump["bump_x"]), float(bump["bump_y"]))] = f"{net} {current * 1e3:.1f}"
        totals[net] = (len(mine), sum(amps), min(amps), max(amps))
        # The bumps together must carry what the analysis drew: its total power at the supply voltage.
        log_path = re.sub(r"\.current\.csv$", ".log", current_path)
        text = open(log_path).read()
        power = re.search(r"Total power\s*:\s*(\S+) W", text)
        if not power:
            raise Miss(f"{log_path}: no total power")
        drawn = float(power.group(1)) / SUPPLY_VOLTS
        if abs(sum(amps) - drawn) > 0.02 * drawn:
            raise Miss(f"{net}: the bumps carry {sum(amps) * 1e3:.1f} mA, and the analysis drew {drawn * 1e3:.1f} mA")
    header = ["y (um)"] + [f"{x:.1f}" for x in xs]
    rows = [[f"{y:.1f}"] + [map_cells.get((x, y), "") for x in xs] for y in ys]
    summary = "\n".join(
        f"{net}: {count} bumps, {total * 1e3:.1f} mA in all, {total / count * 1e3:.1f} mA mean, "
        f"{low * 1e3:.1f} to {high * 1e3:.1f} mA"
        for net, (count, total, low, high) in totals.items())
    return rst_table(header, rows), summary


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("def_path")
    bumps = commands.add_parser("bumps")
    bumps.add_argument("bump_path")
    bumps.add_argument("feed_path")
    bumps.add_argument("settings_path")
    bumps.add_argument("vdd_current_path")
    bumps.add_argument("vss_current_path")
    arguments = parser.parse_args()
    try:
        if arguments.command == "pins":
            table, count = pin_table(arguments.def_path)
            print(table)
            print(f"{count} signal pins", file=sys.stderr)
        else:
            table, summary = bump_table(arguments.bump_path, arguments.feed_path, arguments.settings_path,
                                        (arguments.vdd_current_path, arguments.vss_current_path))
            print(table)
            print(summary, file=sys.stderr)
    except (Miss, OSError, ValueError) as error:
        print(f"integration tables: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
