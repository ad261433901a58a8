#!/usr/bin/env python3
"""Holds a flow stage's reports to clean constraints and met setup, unless signoff/pending lists the miss."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not line.lstrip().startswith("#"):
                keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def judge_slack(args, pending, failures, kind, slack):
    key = f"{args.level}_{args.stage}_{kind}"
    print(f"{args.level} {args.stage}: worst {kind} slack {slack:.1f} ps")
    if slack < 0 and key not in pending:
        failures.append(f"worst {kind} slack {slack:.1f} ps is negative and not pending")
    if slack >= 0 and key in pending:
        failures.append(f"{key} is pending but {kind} is met")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--sdc")
    args = parser.parse_args()

    reports = Path(args.build) / args.level / "reports"
    pending = pending_keys(Path(args.pending))
    failures = []

    # UNCONSTRAINED ENDPOINTS AND UNMATCHED CONSTRAINTS
    check = reports / f"{args.stage}.check.rpt"
    if not check.exists():
        print(f"{args.level} {args.stage}: no constraint report {check}")
        return 1
    # Asynchronous inputs carry a set_max_delay instead of an input delay, and their only
    # endpoint is a synchronizer's first stage, so the timer's warnings about them are expected.
    sdc = Path(args.sdc or f"constraints/{args.level}.func.sdc")
    bounded = set(re.findall(r"set_max_delay[^\n]*-from \[get_ports (\w+)\]", sdc.read_text())) if sdc.exists() else set()
    problems = []
    for line in check.read_text().splitlines():
        name = line.strip()
        if not name or line.startswith("[INFO"):
            continue
        if name in bounded or re.fullmatch(r"\S*reset_sync\.sync_reg\[0\]\S*/D", name):
            continue
        if re.match(r"Warning: There are \d+ (input ports missing set_input_delay|unconstrained endpoints)", name):
            continue
        # Spare flops and clock gates have their clock pins tied off, and the timer lists each of them; any other
        # unclocked pin is still a problem.
        if re.match(r"Warning: There are \d+ unclocked register/latch pins", name) or re.fullmatch(r"spare_\d+_\w+/CLK", name):
            continue
        problems.append(name)
    key = f"{args.level}_{args.stage}_constraints"
    print(f"{args.level} {args.stage}: {len(problems)} lines of constraint warnings")
    if problems and key not in pending:
        failures.append(f"constraint warnings, first: {problems[0]}")
    if not problems and key in pending:
        failures.append(f"{key} is pending but nothing fails under it")

    # SETUP SLACK
    summary = reports / f"{args.stage}.summary.rpt"
    text = summary.read_text() if summary.exists() else ""
    match = re.search(r"^wns max (-?[\d.]+)", text, re.M)
    if not match:
        print(f"{args.level} {args.stage}: no worst slack in {summary}")
        return 1
    judge_slack(args, pending, failures, "setup", float(match[1]))

    # HOLD, AND THE ROUTED DESIGN
    # Hold and the routing counts are judged from the clock tree on, where the reports give them.
    if args.stage >= "6":
        match = re.search(r"^hold wns (-?[\d.]+)", text, re.M)
        if not match:
            print(f"{args.level} {args.stage}: no worst hold slack in {summary}")
            return 1
        judge_slack(args, pending, failures, "hold", float(match[1]))
    if args.stage.startswith("8"):
        route = reports / f"{args.stage}.route.rpt"
        counts = dict(re.findall(r"^(\w+) (\d+)$", route.read_text(), re.M)) if route.exists() else {}
        for name in ("router_markers", "wiring_faults", "unrouted_nets", "supply_faults"):
            if name not in counts:
                print(f"{args.level} {args.stage}: no {name} in {route}")
                return 1
            count = int(counts[name])
            key = f"{args.level}_{args.stage}_{name}"
            print(f"{args.level} {args.stage}: {count} {name.replace('_', ' ')}")
            if count and key not in pending:
                failures.append(f"{count} {name.replace('_', ' ')}, not pending")
            if not count and key in pending:
                failures.append(f"{key} is pending but there are none")

    for failure in failures:
        print(f"{args.level} {args.stage}: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
