#!/usr/bin/env python3

import argparse
import gzip
import re
import statistics
import sys

ROLES = ("slow", "typical", "fast")
# Each corner's clock-to-output must stand at least this far below the next slower one.
MIN_STEP = 0.05


class Miss(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError:
        raise Miss(f"cannot read {path}")


def nominal(text, path):
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*(-?[0-9.]+)\s*;", text, re.M)
        if not found:
            raise Miss(f"{path}: no {key}")
        values[key] = float(found.group(1))
    return values


# The first entry of every late rising_edge arc's cell_rise table. The early arcs carry an sdf_cond.
def clock_to_output(text, path):
    firsts = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        head = group.split("cell_rise", 1)[0]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", head) or "sdf_cond" in head:
            continue
        found = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"\s*(-?[0-9.eE+-]+)", group)
        if not found:
            raise Miss(f"{path}: a rising_edge arc without a cell_rise table")
        firsts.append(float(found.group(1)))
    if not firsts:
        raise Miss(f"{path}: no clock-to-output arc")
    return statistics.median(firsts), len(firsts)


# PIN LIMITS
# Each input pin must carry a max_transition and each output pin a max_capacitance, at the pin group's own level, and
# each clock pin its max_transition. With the table of scripts/view_limits.py, every such limit must be the one that
# the level's session derived, so that a model written without the limits step, which carries the tool's own values,
# fails too.
def pin_groups(text):
    """(name, own attributes) of every pin group of the model's cell, bus members included."""
    pins = []
    stack = []
    for match in re.finditer(r'([A-Za-z_]\w*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})',
                             re.sub(r"/\*.*?\*/", " ", text, flags=re.S)):
        group, args, name, value, close = match.groups()
        if group:
            stack.append((group, args, {}))
            continue
        if close:
            if not stack:
                raise Miss("unbalanced braces")
            kind, args, own = stack.pop()
            if kind == "pin" and any(outer == "cell" for outer, _, _ in stack):
                pins.append((args, own))
            continue
        if stack:
            stack[-1][2][name] = value.strip().strip('"')
    if stack:
        raise Miss("unbalanced braces")
    return pins


def read_table(path):
    limits = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4:
            raise Miss(f"{path}: unparsed line: {line}")
        limits[words[0]] = (words[2], float(words[3]))
    if not limits:
        raise Miss(f"{path}: no limits")
    return limits


def pin_misses(text, path, clocks, table):
    misses = []
    pins = pin_groups(text)
    names = {name for name, _ in pins}
    for clock in clocks:
        if clock not in names:
            misses.append(f"{path}: no clock pin {clock}")
    counts = {"input": 0, "output": 0, "clock": 0}
    for name, own in pins:
        direction = own.get("direction")
        is_clock = own.get("clock") == "true" or name in clocks
        if direction in ("input", "output"):
            counts[direction] += 1
        if is_clock:
            counts["clock"] += 1
            if direction != "input":
                misses.append(f"{path}: clock pin {name} is not an input")
            elif "max_transition" not in own:
                misses.append(f"{path}: clock pin {name} has no max_transition")
                continue
        if name in clocks and own.get("clock") != "true":
            misses.append(f"{path}: clock pin {name} is not marked as a clock")
        if direction == "input":
            attribute = "max_transition"
        elif direction == "output":
            attribute = "max_capacitance"
        else:
            misses.append(f"{path}: pin {name} is {direction}, neither input nor output")
            continue
        kind = "clock pin" if is_clock else f"{direction} pin"
        if attribute not in own:
            if not is_clock:
                misses.append(f"{path}: {kind} {name} has no {attribute}")
            continue
        if table is None:
            continue
        if name not in table:
            misses.append(f"{path}: {kind} {name} has no limit in the limits table")
            continue
        wanted_attribute, wanted = table[name]
        value = float(own[attribute])
        if wanted_attribute != attribute or abs(value - wanted) > 1e-3:
            misses.append(f"{path}: {kind} {name} {attribute} {value:g} is not its limit from the level's session, "
                          f"{wanted_attribute} {wanted:g}")
    if table is not None:
        for name in sorted(set(table) - names):
            misses.append(f"{path}: no pin {name} for its limit in the limits table")
    return misses, counts


def check_sdc(path):
    text = read_text(path)
    commands = [line for line in text.splitlines() if re.match(r"^\s*set_driving_cell\b", line)]
    if commands:
        raise Miss(f"{path} sets a driving cell: {commands[0].strip()}")
    if not re.search(r"^\s*create_clock\b", text, re.M):
        raise Miss(f"{path}: no clock")
    print(f"views SDC {path}: no driving cell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lib", action="append", default=[], help="ROLE=PATH of the level's model")
    parser.add_argument("--kit-lib", action="append", default=[], help="ROLE=PATH of a cell library of that corner")
    parser.add_argument("--sdc", required=True, help="the constraints that the views were written from")
    parser.add_argument("--clock", action="append", default=[], help="a clock port of the level")
    parser.add_argument("--limits", action="append", default=[],
                        help="ROLE=PATH of the table of pin limits that scripts/view_limits.py wrote for the model")
    args = parser.parse_args()

    misses = []
    try:
        libs = dict(item.split("=", 1) for item in args.lib)
        kit = dict(item.split("=", 1) for item in args.kit_lib)
        tables = dict(item.split("=", 1) for item in args.limits)
        for role in ROLES:
            if role not in libs or role not in kit:
                raise Miss(f"no {role} model or cell library given")
        check_sdc(args.sdc)
        medians = {}
        for role in ROLES:
            text = read_text(libs[role])
            name = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
            if not name or name.group(1) != f"{args.level}_{role}":
                raise Miss(f"{libs[role]}: library {name.group(1) if name else 'unnamed'}, not {args.level}_{role}")
            model = nominal(text, libs[role])
            cells = nominal(read_text(kit[role]), kit[role])
            if model != cells:
                raise Miss(f"{libs[role]}: {model} against the {role} cells' {cells}")
            medians[role], arcs = clock_to_output(text, libs[role])
            print(f"{args.level}_{role}: {model['nom_voltage']:.2f} V, {model['nom_temperature']:.0f} C, "
                  f"median clock-to-output {medians[role]:.1f} over {arcs} arcs")
            table = read_table(tables[role]) if role in tables else None
            found, counts = pin_misses(text, libs[role], args.clock, table)
            misses.extend(found)
            print(f"{args.level}_{role}: {counts['input']} input pins, {counts['clock']} of them clocks, and "
                  f"{counts['output']} output pins, {len(found)} without their limits"
                  + ("" if table is None else f" (against {tables[role]})"))
        # With several corners loaded in one session every view takes the slow clock-to-output.
        for slower, faster in zip(ROLES, ROLES[1:]):
            if medians[faster] > (1 - MIN_STEP) * medians[slower]:
                raise Miss(f"{faster} clock-to-output {medians[faster]:.1f} is not {MIN_STEP:.0%} under {slower} "
                           f"{medians[slower]:.1f}, as when one session loads several corners")
    except Miss as miss:
        misses.append(str(miss))
    for miss in misses:
        print(f"views check: {miss}: MISS")
    if misses:
        return 1
    print(f"views check: {args.level} models of three corners, one each, with their pin limits: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
