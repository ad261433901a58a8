#!/usr/bin/env python3
"""Holds what the top gives the stripes' pins against the limits in the stripe's views.

Each --corner ROLE=VIEW,MEASURED pairs the stripe's view of a corner with the report of scripts/stripe_pin_loads.tcl
at that corner. For each corner and each kind of pin (clock input, data input, output) it prints the worst margin,
the limit less what the top gives, and the pin, and one line ending in MISS for every pin over its limit. It exits
with 1 on any miss, and with 2 on an input that it cannot read.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Miss, pin_groups, read_text  # noqa: E402


def limits_of(path):
    limits = {}
    for name, own in pin_groups(read_text(path)):
        direction = own.get("direction")
        attribute = {"input": "max_transition", "output": "max_capacitance"}.get(direction)
        if attribute is None or attribute not in own:
            raise Miss(f"{path}: pin {name} has no {attribute}")
        limits[name] = (attribute, float(own[attribute]))
    return limits


def margins(view, measured):
    limits = limits_of(view)
    rows = []
    for line in read_text(measured).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, pin = words[0], words[1]
        name = pin.split("/", 1)[1]
        if name not in limits:
            raise Miss(f"{view}: no pin {name} for {pin}")
        attribute, limit = limits[name]
        if kind in ("clock", "input"):
            given = max(float(words[2]), float(words[3]))
            unit = "ps"
        elif kind == "output":
            given = sum(float(word) for word in words[2:5])
            unit = "fF"
        else:
            raise Miss(f"{measured}: unknown line: {line}")
        rows.append((kind, pin, attribute, limit, given, unit))
    if not rows:
        raise Miss(f"{measured}: no pins")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True,
                        help="ROLE=VIEW,MEASURED: the stripe's view of a corner and the top's report at that corner")
    args = parser.parse_args()
    misses = 0
    try:
        for item in args.corner:
            role, paths = item.split("=", 1)
            view, measured = paths.split(",", 1)
            rows = margins(view, measured)
            for kind, label in (("clock", "clock pins"), ("input", "data inputs"), ("output", "outputs")):
                own = [row for row in rows if row[0] == kind]
                if not own:
                    continue
                worst = min(own, key=lambda row: row[3] - row[4])
                _, pin, attribute, limit, given, unit = worst
                print(f"{role} {label}: {len(own)} pins, worst margin {limit - given:.2f} {unit} at {pin} "
                      f"({given:.2f} against {attribute} {limit:.2f})")
                for _, pin, attribute, limit, given, unit in own:
                    if given > limit:
                        print(f"{role} {pin}: {given:.2f} {unit} over {attribute} {limit:.2f}: MISS")
                        misses += 1
    except (Miss, ValueError, IndexError) as error:
        print(f"stripe pin margins: {error}: MISS")
        return 2
    print(f"stripe pin margins: {misses} pins over their limits" + ("" if misses else ": pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
