#!/usr/bin/env python3

import argparse
import bisect
import collections
import os
import re
import sys

CLASSES = [("input_register", "port to register"), ("register_output", "register to port"),
           ("input_output", "port to port")]
DATA_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
             "combinational", "recovery_rising", "removal_rising"}


class Miss(Exception):
    pass


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"no session summary {path}")
    paths = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "path":
            if len(words) == 4 and words[3] == "none":
                paths[(words[1], words[2])] = None
            elif len(words) == 6:
                paths[(words[1], words[2])] = (float(words[3]), words[4], words[5])
            else:
                raise Miss(f"{path}: unparsed line {line}")
    if len(paths) != 2 * len(CLASSES):
        raise Miss(f"{path}: {len(paths)} path classes, not {2 * len(CLASSES)}")
    return paths


# Timing groups of the model by related pin, the data arcs apart from the pulse and period checks.
def model_arcs(path):
    try:
        text = open(path).read()
    except OSError:
        raise Miss(f"cannot read {path}")
    counts = collections.Counter()
    owners = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)]
    starts = [start for start, _ in owners]
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        group = text[match.end():match.end() + 4000]
        group = re.split(r"\btiming\s*\(\s*\)", group)[0]
        related = re.search(r"related_pin\s*:\s*\"?([\w\[\]]+)", group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        kind = kind.group(1) if kind else "combinational"
        if related:
            pin = related.group(1)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            index = bisect.bisect(starts, match.start()) - 1
            if index < 0:
                raise Miss(f"{path}: a clock tree group outside any pin")
            pin = owners[index][1]
        else:
            raise Miss(f"{path}: a {kind} group without a related pin")
        counts[(pin, "data" if kind in DATA_ARCS else "other")] += 1
    return counts


def cell(found):
    return "none" if found is None else f"{found[0]:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--model", action="append", default=[], help="CORNER=PATH of the engine's model")
    args = parser.parse_args()

    try:
        models = dict(item.split("=", 1) for item in args.model)
        corners = args.corners.split()
        for corner in corners:
            if corner not in models:
                raise Miss(f"no model for {corner}")
            counts = model_arcs(models[corner])
            clocks = sorted({pin for pin, _ in counts})
            print(f"model {os.path.basename(models[corner])}: " + ", ".join(
                f"{pin} {counts[(pin, 'data')]} data arcs and {counts[(pin, 'other')]} others" for pin in clocks))
        print()
        print(f"{'mode':<8} {'corner':<6} {'path':<17} {'check':<6} {'flat':>8} {'model':>8} {'difference':>10} "
              f"{'model, arcs not derated':>24}  worst flat path")
        for mode in args.modes.split():
            for corner in corners:
                flat = read_summary(os.path.join(args.dir, f"flat.{mode}.{corner}.txt"))
                derated = underated = None
                if mode == "func":
                    derated = read_summary(os.path.join(args.dir, f"model.{corner}.derated.txt"))
                    underated = read_summary(os.path.join(args.dir, f"model.{corner}.underated.txt"))
                for name, label in CLASSES:
                    for side in ("setup", "hold"):
                        measured = flat[(name, side)]
                        if derated is None:
                            model_text, difference, bare = "no arc", "", ""
                        else:
                            model = derated[(name, side)]
                            model_text = cell(model)
                            difference = (f"{model[0] - measured[0]:+.1f}"
                                          if model is not None and measured is not None else "")
                            bare = cell(underated[(name, side)])
                        if measured is None and (derated is None or derated[(name, side)] is None):
                            continue
                        ends = f"{measured[1]} to {measured[2]}" if measured else ""
                        print(f"{mode:<8} {corner:<6} {label:<17} {side:<6} {cell(measured):>8} {model_text:>8} "
                              f"{difference:>10} {bare:>24}  {ends}")
    except Miss as miss:
        print(f"model against flat: {miss}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
