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
    args = parser.parse_args()

    try:
        libs = dict(item.split("=", 1) for item in args.lib)
        kit = dict(item.split("=", 1) for item in args.kit_lib)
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
        # With several corners loaded in one session every view takes the slow clock-to-output.
        for slower, faster in zip(ROLES, ROLES[1:]):
            if medians[faster] > (1 - MIN_STEP) * medians[slower]:
                raise Miss(f"{faster} clock-to-output {medians[faster]:.1f} is not {MIN_STEP:.0%} under {slower} "
                           f"{medians[slower]:.1f}, as when one session loads several corners")
    except Miss as miss:
        print(f"views check: {miss}: MISS")
        return 1
    print(f"views check: {args.level} models of three corners, one each: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
