#!/usr/bin/env python3

import argparse
import os
import re
import sys

REQUIRED = ["mode", "corner", "unannotated_drivers", "loaded_unannotated_drivers", "partially_annotated_drivers",
            "setup_wns", "setup_tns", "hold_wns", "hold_tns", "boundary_pins", "crossing_setup_paths",
            "crossing_hold_paths"]
# The timer gives an infinite slack where nothing is constrained.
UNCONSTRAINED = 1e20
SHOWN_PATHS = 5


class Miss(Exception):
    pass


def read_summary(folder):
    path = os.path.join(folder, "timing.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"no timing summary in {folder}")
    summary = {"crossing_setup": [], "crossing_hold": [], "inputs": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "input" and len(words) == 3:
            summary["inputs"].append(f"{words[1]} {words[2]}")
        elif words[0] in ("crossing_setup", "crossing_hold"):
            if len(words) != 5:
                raise Miss(f"{path}: unparsed line {line}")
            summary[words[0]].append((float(words[1]), words[2], words[3], words[4]))
        elif len(words) == 2:
            summary[words[0]] = words[1]
    missing = [key for key in REQUIRED if key not in summary]
    if missing:
        raise Miss(f"{path}: no {', '.join(missing)}")
    for key in REQUIRED[2:]:
        summary[key] = float(summary[key])
    return summary


def verdict(passed, misses, text):
    if not passed:
        misses.append(text)
    return "pass" if passed else "MISS"


def report_session(folder, misses):
    summary = read_summary(folder)
    label = f"{summary['mode']} {summary['corner']}"
    print(f"flat inputs {label}: {', '.join(summary['inputs'])}")
    for side in ("setup", "hold"):
        wns = summary[f"{side}_wns"]
        tns = summary[f"{side}_tns"]
        if abs(wns) > UNCONSTRAINED:
            print(f"flat {side} {label}: no constrained path: MISS")
            misses.append(f"{side} {label} unconstrained")
            continue
        print(f"flat {side} {label}: WNS {wns:.1f} ps, TNS {tns:.1f} ps: "
              f"{verdict(wns >= 0, misses, f'{side} {label}')}")
    print(f"flat parasitics {label}: {summary['loaded_unannotated_drivers']:.0f} drivers of a loaded net without "
          f"parasitics, {summary['unannotated_drivers']:.0f} drivers without in all, "
          f"{summary['partially_annotated_drivers']:.0f} in part: "
          f"{verdict(summary['loaded_unannotated_drivers'] == 0, misses, f'parasitics {label}')}")
    if summary["boundary_pins"] == 0:
        raise Miss(f"{label}: no stripe boundary pins found")
    for side in ("setup", "hold"):
        paths = sorted(summary[f"crossing_{side}"])
        if not paths:
            print(f"crossing {side} {label}: no constrained path crosses a stripe boundary: MISS")
            misses.append(f"crossing {side} {label} none")
            continue
        slack, start, end, owners = paths[0]
        print(f"crossing {side} {label}: worst {slack:.1f} ps, {start} to {end} ({owners}): "
              f"{verdict(slack >= 0, misses, f'crossing {side} {label}')}")
        for slack, start, end, owners in paths[1:SHOWN_PATHS]:
            print(f"    {slack:.1f} ps, {start} to {end} ({owners})")
    return summary


# CLOCK-PATH SLEW
def strip_comment(line):
    if line.lstrip().startswith("#"):
        return ""
    return re.sub(r";\s*#.*$", "", line)


def clock_path_limits(paths):
    limits = []
    for path in paths:
        name = os.path.basename(path)
        match = re.match(r"^(nae_top|nae_stripe)\.(\w+)\.sdc$", name)
        if not match:
            raise Miss(f"{path}: not named LEVEL.MODE.sdc")
        level, mode = match.groups()
        try:
            lines = open(path).read().splitlines()
        except OSError:
            raise Miss(f"cannot read {path}")
        variables = {}
        for number, raw in enumerate(lines, 1):
            line = strip_comment(raw).strip()
            assignment = re.match(r"^set\s+(\w+)\s+(-?[0-9.]+)$", line)
            if assignment:
                variables[assignment.group(1)] = float(assignment.group(2))
            if not re.match(r"^set_max_transition\b", line) or "-clock_path" not in line:
                continue
            words = re.sub(r"-(clock_path|rise|fall)\b", "", line[len("set_max_transition"):]).split(None, 1)
            if len(words) != 2:
                raise Miss(f"{path}:{number}: unparsed limit {raw.strip()}")
            value, objects = words
            if value.startswith("$") and value[1:] in variables:
                value = variables[value[1:]]
            else:
                try:
                    value = float(value)
                except ValueError:
                    raise Miss(f"{path}:{number}: unparsed limit value {words[0]}")
            if re.match(r"^\[all_clocks\]$", objects):
                clocks = None
            else:
                listed = re.match(r"^\[get_clocks\s+\{?([\w\s]+?)\}?\]$", objects)
                if not listed:
                    raise Miss(f"{path}:{number}: unparsed clocks {objects}")
                clocks = set(listed.group(1).split())
            limits.append({"source": f"{name}:{number}", "level": level, "mode": mode, "value": value,
                           "clocks": clocks})
    return limits


def check_clock_slew(limits, sessions, misses):
    for limit in limits:
        checked = [session for session in sessions if session[1]["mode"] == limit["mode"]]
        if not checked:
            print(f"clock-path slew {limit['source']}: no flat session of mode {limit['mode']}: MISS")
            misses.append(f"clock-path slew {limit['source']} unchecked")
            continue
        for folder, summary in checked:
            path = os.path.join(folder, "clock_slew.txt")
            try:
                lines = open(path).read().splitlines()
            except OSError:
                raise Miss(f"no clock slew list in {folder}")
            worst = None
            over = 0
            pins = 0
            for line in lines:
                words = line.split()
                if len(words) != 3:
                    raise Miss(f"{path}: unparsed line {line}")
                pin, clocks, slew = words[0], set(words[1].split(",")), float(words[2])
                if limit["level"] == "nae_stripe":
                    applies = pin.startswith("u_stripe")
                else:
                    applies = limit["clocks"] is None or bool(clocks & limit["clocks"])
                if not applies:
                    continue
                pins += 1
                if slew > limit["value"]:
                    over += 1
                if worst is None or slew > worst[0]:
                    worst = (slew, pin)
            label = f"{summary['mode']} {summary['corner']}"
            if worst is None:
                print(f"clock-path slew {label} ({limit['source']}): no clock pin found: MISS")
                misses.append(f"clock-path slew {label} empty")
                continue
            print(f"clock-path slew {label} ({limit['source']}): worst {worst[0]:.1f} ps at {worst[1]}, "
                  f"{over:,} of {pins:,} pins over {limit['value']:.1f} ps: "
                  f"{verdict(over == 0, misses, f'clock-path slew {label}')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", default=[], help="folder of one flat session")
    parser.add_argument("--sdc", action="append", default=[], help="constraints named LEVEL.MODE.sdc")
    args = parser.parse_args()

    misses = []
    try:
        if not args.session:
            raise Miss("no flat session given")
        if not args.sdc:
            raise Miss("no constraints given")
        sessions = [(folder, report_session(folder, misses)) for folder in args.session]
        limits = clock_path_limits(args.sdc)
        if not limits:
            print("clock-path slew: not limited by the SDC")
        else:
            check_clock_slew(limits, sessions, misses)
    except Miss as miss:
        print(f"flat timing: {miss}")
        return 1

    print(f"flat timing: {len(misses)} misses" + (f" ({'; '.join(misses)})" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
