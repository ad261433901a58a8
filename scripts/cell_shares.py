#!/usr/bin/env python3

import argparse
from pathlib import Path
import os
import re
import sys
import time
from collections import Counter

# TARGETS
SLVT_LIMIT = 0.28
HOLD_LIMIT = 0.07
UTILIZATION_TARGET = 0.63
UTILIZATION_WINDOW = 0.01

# Fill and decap cells are CORE SPACER in the kit's LEF, taps CORE WELLTAP, macros and the stripe BLOCK.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
# The timing repair names every hold buffer that it inserts holdN.
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")
VT_MASTER = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Miss(Exception):
    pass


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Miss(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                masters[name] = {"class": "SITE" if words[0] == "SITE" else "", "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def stamp(path):
    return time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(os.path.getmtime(path)))


def read_def(path):
    design = {"dbu": None, "rows": [], "components": []}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Miss(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    design["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "COMPONENTS":
                    section = words[0]
                    design["declared"] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Miss(f"{path}: unparsed component {' '.join(statement[:6])}")
            design["components"].append((statement[1], statement[2]))
            statement = []
    if design["dbu"] is None or not design["rows"] or not design["components"]:
        raise Miss(f"{path}: no units, rows or components")
    if design["declared"] != len(design["components"]):
        raise Miss(f"{path}: {len(design['components'])} components read, {design['declared']} declared")
    return design


def core_area(design, masters):
    scale = design["dbu"]
    xs, ys = [], []
    for row in design["rows"]:
        site = masters.get(row[2])
        if site is None or site["class"] != "SITE" or len(row) < 12:
            raise Miss(f"unparsed row {' '.join(row)}")
        x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
        xs += [x, x + count * step]
        ys += [y, y + site["size"][1] * scale]
    return (max(xs) - min(xs)) * (max(ys) - min(ys)) / scale / scale


def count_level(design, masters):
    counts = {"logic": 0, "slvt": 0, "physical": Counter(), "macros": Counter(), "logic_area": 0.0,
              "macro_area": 0.0, "hold": Counter(), "hold_area": 0.0, "hold_odd": [], "spares": 0, "spare_area": 0.0}
    for name, master in design["components"]:
        lef = masters.get(master)
        if lef is None or lef["size"] is None:
            raise Miss(f"no LEF size for master {master} of {name}")
        area = lef["size"][0] * lef["size"][1]
        if lef["class"].startswith("BLOCK"):
            counts["macros"][master] += 1
            counts["macro_area"] += area
            continue
        if lef["class"] in PHYSICAL_CLASSES:
            counts["physical"][lef["class"]] += 1
            continue
        if not VT_MASTER.search(master):
            raise Miss(f"master {master} of {name} has no threshold flavour in its name")
        counts["logic"] += 1
        counts["logic_area"] += area
        if SPARE_NAME.match(name):
            counts["spares"] += 1
            counts["spare_area"] += area
        if SLVT_MASTER.search(master):
            counts["slvt"] += 1
        if HOLD_NAME.match(name):
            counts["hold"][master] += 1
            counts["hold_area"] += area
            if not HOLD_MASTER.match(master):
                counts["hold_odd"].append(f"{name} {master}")
    return counts


def verdict(passed, misses, text):
    if not passed:
        misses.append(text)
    return "pass" if passed else "MISS"


def report_shares(label, counts, misses):
    if counts["logic"] == 0:
        raise Miss(f"{label}: no standard cells counted")
    print(f"{label} spare cells: {counts['spares']:,} cells, {counts['spare_area']:.1f} um2, "
          f"{100 * counts['spare_area'] / counts['logic_area']:.2f}% of cell area (counted in every share)")
    share = counts["slvt"] / counts["logic"]
    print(f"{label} SLVT share: {100 * share:.2f}% ({counts['slvt']:,} of {counts['logic']:,} instances), "
          f"limit {100 * SLVT_LIMIT:.0f}%: {verdict(share <= SLVT_LIMIT, misses, f'{label} SLVT share')}")
    hold_share = counts["hold_area"] / counts["logic_area"]
    masters = ", ".join(f"{master} {count:,}" for master, count in sorted(counts["hold"].items()))
    print(f"{label} hold buffers: {sum(counts['hold'].values()):,} cells ({masters or 'none'}), "
          f"{counts['hold_area']:.1f} of {counts['logic_area']:.1f} um2 of cell area, {100 * hold_share:.2f}%, "
          f"limit under {100 * HOLD_LIMIT:.0f}%: {verdict(hold_share < HOLD_LIMIT, misses, f'{label} hold buffers')}")
    for odd in counts["hold_odd"]:
        misses.append(f"{label}: {odd} carries a hold buffer's name but is no buffer")
        print(f"{label} hold buffer name on a cell that is no buffer: {odd}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stripe-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    misses = []
    try:
        masters = read_lefs(args.lef)

        # STRIPE
        stripe = read_def(args.stripe_def)
        print(f"nae_stripe layout: {args.stripe_def} {stamp(args.stripe_def)}")
        stripe_counts = count_level(stripe, masters)
        print(f"nae_stripe counted: standard cells without fill, decap and taps; left out "
              f"{sum(stripe_counts['physical'].values()):,} fill, decap and tap cells and "
              f"{sum(stripe_counts['macros'].values())} macros")
        report_shares("nae_stripe", stripe_counts, misses)
        free = core_area(stripe, masters) - stripe_counts["macro_area"]
        utilization = stripe_counts["logic_area"] / free
        within = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_WINDOW + 1e-9
        print(f"nae_stripe utilization: {100 * utilization:.2f}% ({stripe_counts['logic_area']:.1f} um2 of cells over "
              f"{free:.1f} um2 of core less macros), target {100 * UTILIZATION_TARGET:.0f}% within "
              f"{100 * UTILIZATION_WINDOW:.0f} point: {verdict(within, misses, 'nae_stripe utilization')}")
        print(f"nae_stripe utilization without spares: "
              f"{100 * (stripe_counts['logic_area'] - stripe_counts['spare_area']) / free:.2f}%")

        # TOP
        top = read_def(args.top_def)
        print(f"nae_top layout: {args.top_def} {stamp(args.top_def)}")
        top_counts = count_level(top, masters)
        stripes = top_counts["macros"].get("nae_stripe", 0)
        print(f"nae_top counted: its own standard cells without fill, decap and taps; left out "
              f"{sum(top_counts['physical'].values()):,} fill, decap and tap cells and {stripes} stripes")
        if stripes != 8:
            raise Miss(f"nae_top holds {stripes} stripes, not 8")
        report_shares("nae_top", top_counts, misses)

        # ENGINE
        engine = {key: top_counts[key] + stripes * stripe_counts[key]
                  for key in ("logic", "slvt", "logic_area", "hold_area", "spares", "spare_area")}
        engine["hold"] = Counter()
        for master, count in top_counts["hold"].items():
            engine["hold"][master] += count
        for master, count in stripe_counts["hold"].items():
            engine["hold"][master] += stripes * count
        engine["hold_odd"] = []
        print(f"engine counted: the top's own cells and {stripes} times the stripe's")
        report_shares("engine", engine, misses)
    except Miss as miss:
        print(f"cell shares: {miss}")
        return 1

    # A miss that signoff/pending lists is reported and passes; a listed one that is met fails.
    pending = set()
    if Path(args.pending).exists():
        pending = {line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip()}
    keys = {miss: miss.replace(" ", "_") for miss in misses}
    listed = [miss for miss in misses if keys[miss] in pending]
    unlisted = [miss for miss in misses if keys[miss] not in pending]
    stale = [key for key in ("nae_stripe_utilization", "nae_stripe_SLVT_share", "nae_stripe_hold_buffers",
                             "nae_top_SLVT_share", "nae_top_hold_buffers", "engine_SLVT_share", "engine_hold_buffers")
             if key in pending and key not in keys.values()]
    for miss in listed:
        print(f"cell shares: {miss} misses and is pending")
    for key in stale:
        print(f"cell shares: {key} is pending but met")
    print(f"cell shares: {len(unlisted)} misses not pending" + (f" ({'; '.join(unlisted)})" if unlisted else ""))
    return 1 if unlisted or stale else 0


if __name__ == "__main__":
    sys.exit(main())
