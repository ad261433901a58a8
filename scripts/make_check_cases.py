#!/usr/bin/env python3

import argparse
import os
import re
import sys

import cell_shares

STAMP = "written by scripts/make_check_cases.py"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


def component_lines(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return range(start + 1, end)


def logic_master(master, masters):
    lef = masters.get(master)
    return lef is not None and not lef["class"].startswith("BLOCK") and lef["class"] not in cell_shares.PHYSICAL_CLASSES


# CELL SHARE CASES
def make_def_cases(args):
    masters = cell_shares.read_lefs(args.lef)
    lines = open(args.stripe_def).read().splitlines(keepends=True)
    header = f"# {STAMP}: {{}}\n"
    parsed = cell_shares.read_def(args.stripe_def)
    counts = cell_shares.count_level(parsed, masters)

    # Just enough threshold swaps for an SLVT share 2 points over the limit or over its own.
    slvt = list(lines)
    share = max(cell_shares.SLVT_LIMIT, counts["slvt"] / counts["logic"]) + 0.02
    wanted = int(share * counts["logic"]) - counts["slvt"] + 1
    swapped = 0
    for i in component_lines(slvt):
        if swapped >= wanted:
            break
        words = slvt[i].split()
        if len(words) > 2 and logic_master(words[2], masters) and re.search(r"_ASAP7_75t_(R|L)$", words[2]):
            slvt[i] = slvt[i].replace(f" {words[2]} ", " " + re.sub(r"_(R|L)$", "_SL", words[2]) + " ", 1)
            swapped += 1
    if swapped < wanted:
        sys.exit(f"only {swapped} of {wanted} cells could be swapped to SLVT")
    write(os.path.join(args.out, "slvt", "nae_stripe.def"),
          header.format(f"{swapped} cells swapped to SLVT") + "".join(slvt))

    # Every hold buffer or delay cell made a BUFx12f of its threshold.
    hold = list(lines)
    grown = 0
    for i in component_lines(hold):
        words = hold[i].split()
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", words[2]) if len(words) > 2 else None
        if flavour and cell_shares.HOLD_NAME.match(words[1]):
            hold[i] = hold[i].replace(f" {words[2]} ", f" BUFx12f_ASAP7_75t_{flavour.group(1)} ", 1)
            grown += 1
    if grown == 0:
        sys.exit("no hold buffer to grow")
    write(os.path.join(args.out, "hold", "nae_stripe.def"),
          header.format(f"{grown} hold buffers grown to BUFx12f") + "".join(hold))

    # Rows taken off the top of the core until the utilization reads 5 points over the target or over its own.
    rows = [i for i, line in enumerate(lines) if line.startswith("ROW ")]
    rows.sort(key=lambda i: -float(lines[i].split()[4]))
    free = cell_shares.core_area(parsed, masters) - counts["macro_area"]
    wanted = max(cell_shares.UTILIZATION_TARGET, counts["logic_area"] / free) + 0.05
    dropped = set()
    for i in rows:
        if counts["logic_area"] / free >= wanted:
            break
        words = lines[i].split()
        free -= int(words[7]) * float(words[11]) / parsed["dbu"] * masters[words[2]]["size"][1]
        dropped.add(i)
    utilization = [line for i, line in enumerate(lines) if i not in dropped]
    write(os.path.join(args.out, "utilization", "nae_stripe.def"),
          header.format(f"{len(dropped)} rows taken off the top of the core") + "".join(utilization))


# TIMING CASES
def make_sdc_cases(args):
    text = open(args.sdc).read()
    tightened, count = re.subn(r"^set core_period 677\.9$", "set core_period 500.0", text, flags=re.M)
    if count != 1:
        sys.exit(f"{args.sdc}: no single core period to tighten")
    write(os.path.join(args.out, "period", "nae_top.func.sdc"), f"# {STAMP}: core period 500 ps\n" + tightened)

    limited = text + "\n# CLOCK-PATH SLEW\nset_max_transition -clock_path 5 [all_clocks]\n"
    write(os.path.join(args.out, "slew", "nae_top.func.sdc"), f"# {STAMP}: clock-path slew limited to 5 ps\n" + limited)

    os.makedirs(os.path.join(args.out, "missing"), exist_ok=True)


# SPACING CASE
def make_netlist_case(args):
    text = open(args.top_netlist).read()
    clocks = {}
    for match in re.finditer(r"\bnae_stripe\s+(u_stripe\d)\s*\((.*?)\);", text, flags=re.S):
        net = re.search(r"\.clk\(([^()]+)\)", match.group(2))
        if net:
            clocks[match.group(1)] = (match, net)
    if "u_stripe1" not in clocks or "u_stripe2" not in clocks:
        sys.exit(f"{args.top_netlist}: no clock net on u_stripe1 or u_stripe2")
    match, net = clocks["u_stripe1"]
    other = clocks["u_stripe2"][1].group(1)
    start = match.start(2) + net.start(1)
    end = match.start(2) + net.end(1)
    moved = text[:start] + other + text[end:]
    write(os.path.join(args.out, "clock_moved", "nae_top.v"),
          f"// {STAMP}: u_stripe1 takes the clock of u_stripe2 ({other} for {net.group(1)})\n" + moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--stripe-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sdc", help="the top's functional constraints")
    parser.add_argument("--top-netlist")
    args = parser.parse_args()
    try:
        if args.stripe_def:
            make_def_cases(args)
        if args.sdc:
            make_sdc_cases(args)
        if args.top_netlist:
            make_netlist_case(args)
    except (cell_shares.Miss, OSError, StopIteration) as error:
        sys.exit(f"no cases written: {error}")


if __name__ == "__main__":
    main()
