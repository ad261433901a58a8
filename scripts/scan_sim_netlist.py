#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# SIMULATION COPY
# The kit has behavioural models for RVT cells only, and each threshold has the same function,
# so the copy names the RVT cell. Every flop's output also gets a delay of 50 ps: with the
# cells' own delays off, a flop behind a deeper branch of the clock tree would otherwise take
# its neighbour's new bit in the same time step. Instance names and connections stay as they are.
FLOP = re.compile(r"^( (?:SDFH|DFFHQN)x\d_ASAP7_75t_R \S+\s*\(.*?\);)", re.S | re.M)
OUTPUT = re.compile(r"\.QN\(([^()]+)\)")
FLOP_DELAY = "50ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    text = re.sub(r"_ASAP7_75t_(?:L|SL)(?=\s)", "_ASAP7_75t_R", text)

    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        print(f"{args.netlist}: expected one module")
        return 1

    declarations = []
    delays = []

    def delay_output(found):
        instance = found.group(1)
        output = OUTPUT.search(instance)
        if output is None:
            return instance
        net = output.group(1).strip()
        raw = "\\" + net.lstrip("\\") + "$flop "
        declarations.append(f" wire {raw};\n")
        delays.append(f" assign #{FLOP_DELAY} {net} = {raw};\n")
        return instance.replace(output.group(0), f".QN({raw})")

    copy = FLOP.sub(delay_output, text)
    if not delays:
        print(f"{args.netlist}: no flops found")
        return 1
    # Wires are declared after the port list, and the delays close the module.
    header_end = copy.index(");", copy.index("module")) + 2
    end = copy.rindex("endmodule")
    copy = copy[:header_end] + "\n" + "".join(declarations) + copy[header_end:end] + "".join(delays) + copy[end:]
    Path(args.copy).write_text(copy)
    print(f"{args.copy}: RVT cells, {len(delays)} flop outputs delayed by {FLOP_DELAY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
