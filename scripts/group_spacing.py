#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
SPACING_PS = 1000.0
WINDOW_PS = 150.0
GROUPS = 4

STRIPE = re.compile(r"^u_stripe(\d+)/")
# The shift clock generator's two flops run on the reference and make the group clocks, so they belong to no group.
GENERATOR = re.compile(r"^u_clock_hub\.u_shift_clock_gen\.")
REFERENCE_CLOCK = "scan_ref"


class Miss(Exception):
    pass


def read_session(folder):
    settings = {}
    inputs = []
    try:
        for line in open(os.path.join(folder, "timing.txt")):
            words = line.split()
            if len(words) == 2:
                settings[words[0]] = words[1]
            elif len(words) == 3 and words[0] == "input":
                inputs.append(f"{words[1]} {words[2]}")
    except OSError:
        raise Miss(f"no timing summary in {folder}")
    if "mode" not in settings or "corner" not in settings:
        raise Miss(f"{folder}: no mode or corner in the timing summary")
    path = os.path.join(folder, "arrivals.txt")
    arrivals = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"no clock arrivals in {folder}")
    for line in lines:
        words = line.split()
        if len(words) != 4:
            raise Miss(f"{path}: unparsed line {line}")
        pin, clock, early, late = words
        if early == "-":
            arrivals[pin].append((clock, None, None))
        else:
            arrivals[pin].append((clock, float(early), float(late)))
    if not arrivals:
        raise Miss(f"{path}: no flop")
    return settings["mode"], settings["corner"], inputs, arrivals


def group_of(pin):
    stripe = STRIPE.match(pin)
    return int(stripe.group(1)) % GROUPS if stripe else 0


def check_session(folder, spacing, window, misses):
    mode, corner, inputs, arrivals = read_session(folder)
    label = f"{mode} {corner}"
    print(f"group spacing inputs {label}: {', '.join(inputs)}")
    if mode not in ("shift", "capture"):
        raise Miss(f"{folder}: the groups are staggered in shift and capture, not in {mode}")
    members = defaultdict(list)
    generator = 0
    faults = defaultdict(list)
    for pin, entries in arrivals.items():
        if GENERATOR.match(pin) and [entry[0] for entry in entries] == [REFERENCE_CLOCK]:
            generator += 1
            continue
        group = group_of(pin)
        if len(entries) != 1:
            faults[group].append(f"{pin} has {len(entries)} clocks")
            continue
        clock, early, late = entries[0]
        if early is None:
            faults[group].append(f"{pin} has no rising arrival ({clock})")
        elif clock != f"scan_clk{group}":
            faults[group].append(f"{pin} is clocked by {clock}")
        else:
            members[group].append((early, late))
    if generator != 2:
        faults[0].append(f"{generator} shift clock generator flops on {REFERENCE_CLOCK}, expected 2")
    if not members[0]:
        raise Miss(f"{label}: group 0 has no flop")
    reference = sum((early + late) / 2 for early, late in members[0]) / len(members[0])
    print(f"group spacing {label}: group 0 mean {reference:.1f} ps, {generator} generator flops left out, "
          f"target group 0 mean + g x {spacing:.0f} ps within {window:.0f} ps")
    for group in range(GROUPS):
        target = reference + group * spacing
        flops = members[group]
        if not flops:
            print(f"group spacing {label} group {group}: no flop: MISS")
            misses.append(f"{label} group {group} empty")
            continue
        mean = sum((early + late) / 2 for early, late in flops) / len(flops)
        low = min(early for early, late in flops) - target
        high = max(late for early, late in flops) - target
        out = sum(1 for early, late in flops if early < target - window or late > target + window)
        wrong = faults.get(group, [])
        passed = out == 0 and not wrong
        print(f"group spacing {label} group {group}: mean {mean:.1f} ps, target {target:.1f} ps, offsets "
              f"{low:+.1f} to {high:+.1f} ps, {len(flops):,} flops, {out:,} out, {len(wrong):,} on a wrong or no clock: "
              f"{'pass' if passed else 'MISS'}")
        for fault in wrong[:5]:
            print(f"    {fault}")
        if not passed:
            misses.append(f"{label} group {group}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", default=[], help="folder of one flat session")
    parser.add_argument("--spacing", type=float, default=SPACING_PS, help="ps between groups")
    parser.add_argument("--window", type=float, default=WINDOW_PS, help="ps either side of the target")
    args = parser.parse_args()

    misses = []
    try:
        if not args.session:
            raise Miss("no flat session given")
        for folder in args.session:
            check_session(folder, args.spacing, args.window, misses)
    except Miss as miss:
        print(f"group spacing: {miss}")
        return 1

    print(f"group spacing: {len(misses)} misses" + (f" ({'; '.join(misses)})" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
