#!/usr/bin/env python3

import argparse
import re
import sys

FLOP_CELL = re.compile(r"^(DFFHQN|SDFH)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"(?m)^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="text of the flop's instance name")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # FIND THE FLOP
    chosen = None
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.group(1), match.group(2), match.group(3)
        if FLOP_CELL.match(cell) and args.flop in instance:
            chosen = match
            break
    if chosen is None:
        sys.exit(f"cut_reset: no flop named like '{args.flop}' in {args.netlist}")
    pins = dict(PIN.findall(chosen.group(3)))
    if "D" not in pins or "QN" not in pins or not pins["QN"]:
        sys.exit(f"cut_reset: {chosen.group(2)} has no connected D and QN pins")

    # REWIRE ITS D PIN
    # The D pin takes the flop's own output through an added inverter, so the flop keeps its
    # start state. With idle inputs that is its next state apart from the reset.
    body = chosen.group(3)
    d_pin = re.search(r"\.D\s*\(\s*.*?\s*\)", body, re.S)
    new_body = body[:d_pin.start()] + ".D(reset_cut_d)" + body[d_pin.end():]
    new_instance = text[chosen.start():chosen.start(3)] + new_body + text[chosen.end(3):chosen.end()]

    # The inverter goes at the end of the module that holds the flop.
    module_end = text.index("endmodule", chosen.end())
    added = ("  wire reset_cut_d;\n"
             f"  INVx1_ASAP7_75t_R reset_cut_inv (.A({pins['QN']}), .Y(reset_cut_d));\n")
    out = (f"// written by tests/reset/cut_reset.py from {args.netlist}: {chosen.group(2)} holds its state\n"
           + text[:chosen.start()] + new_instance + text[chosen.end():module_end]
           + added + text[module_end:])

    with open(args.output, "w") as handle:
        handle.write(out)
    print(f"cut_reset: {chosen.group(2)} ({chosen.group(1)}) takes its own output, was D = {pins['D']}")


if __name__ == "__main__":
    main()
