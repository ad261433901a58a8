#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# BAD NETLISTS
# Each case changes a copy of a good netlist where the chain table puts a given flop, so that the
# scan check can be seen to fail on it.
STRIPE_CASES = {
    "si_swap": "flops 100 and 400 of chain 5 exchange their SI nets",
    "chain_cut": "flop 300 of chain 9 loses its SI net",
    "scan_enable_stuck": "every flop of chain 12 has SE tied high",
}
TOP_CASES = {
    "stripe_crossed": "scan_in bit 3 of stripes 1 and 2 exchange their nets",
}


def read_table(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "flop":
            chains.setdefault(int(words[1]), {})[int(words[2])] = words[6]
    return chains


def escaped(name):
    return "\\" + name + " "


def instance_span(text, name):
    """Start and end of an instance's statement, found by its escaped or plain name."""
    for form in (escaped(name), name + " "):
        found = re.search(r"^ \S+ " + re.escape(form) + r"\s*\(", text, re.M)
        if found:
            return found.start(), text.index(");", found.end()) + 2
    raise KeyError(f"instance {name} not in the netlist")


def replace_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    found = pattern.search(statement)
    if found is None:
        raise KeyError(f"{name} has no pin {pin}")
    changed = statement[:found.start()] + f".{pin}({value})" + statement[found.end():]
    return text[:start] + changed + text[end:], found.group(1)


def stripe_case(case, text, chains):
    if case == "si_swap":
        first = chains[5][100]
        second = chains[5][400]
        text, first_net = replace_pin(text, first, "SI", "SWAP_PENDING")
        text, second_net = replace_pin(text, second, "SI", first_net)
        text, _ = replace_pin(text, first, "SI", second_net)
        return text
    if case == "chain_cut":
        text, _ = replace_pin(text, chains[9][300], "SI", "")
        return text
    if case == "scan_enable_stuck":
        for position in sorted(chains[12]):
            text, _ = replace_pin(text, chains[12][position], "SE", "1'b1")
        return text
    raise KeyError(case)


def top_case(case, text):
    if case == "stripe_crossed":
        bits = {}
        for stripe in (1, 2):
            found = re.search(r"nae_stripe u_stripe" + str(stripe) + r" \(.*?\.scan_in\(\{([^}]*)\}\)", text, re.S)
            if found is None:
                raise KeyError(f"u_stripe{stripe}.scan_in is not a concatenation")
            bits[stripe] = (found.start(1), found.end(1), [net.strip() for net in found.group(1).split(",")])
        # Bit 3 is the fourth from the right of a [15:0] concatenation.
        first, second = bits[1][2][-4], bits[2][2][-4]
        for stripe, new in ((2, first), (1, second)):
            start, end, nets = bits[stripe]
            nets[-4] = new
            text = text[:start] + ",\n    ".join(nets) + text[end:]
        return text
    raise KeyError(case)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["nae_stripe", "nae_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", help="the good netlist's chain table, for the stripe's cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = STRIPE_CASES if args.level == "nae_stripe" else TOP_CASES
    try:
        chains = read_table(args.table) if args.level == "nae_stripe" else None
        for case, what in cases.items():
            changed = stripe_case(case, text, chains) if chains is not None else top_case(case, text)
            if changed == text:
                raise KeyError(f"case {case} changed nothing")
            (out / f"{case}.v").write_text(f"// written by scripts/scan_cases.py: {what}\n" + changed)
            print(f"CASE {case}: {what}")
    except (KeyError, IndexError, ValueError) as problem:
        print(f"CASE {args.level}: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
