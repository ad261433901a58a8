#!/usr/bin/env python3

import argparse
import re
import sys


class Miss(Exception):
    pass


def read_lef(path):
    try:
        return open(path).read()
    except OSError:
        raise Miss(f"cannot read {path}")


def macro_body(text, path):
    found = re.search(r"(?ms)^MACRO (\S+)\n(.*?)^END \1\s*$", text)
    if not found:
        raise Miss(f"{path}: no MACRO")
    return found.group(1), found.group(2)


def pins(body):
    return {match.group(1): match.group(2)
            for match in re.finditer(r"(?ms)^  PIN (\S+)\n(.*?)^  END \1\n", body)}


# Everything of the macro but the supply pins, blank lines and comments.
def signal_part(body, supplies):
    for name in supplies:
        body = re.sub(rf"(?ms)^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", body)
    return [line for line in body.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_supply(name, pin, layer, use):
    if not re.search(rf"^\s*USE {use} ;", pin, re.M):
        raise Miss(f"supply pin {name} is not USE {use}")
    layers = re.findall(r"^\s*LAYER (\S+) ;", pin, re.M)
    vias = re.findall(r"^\s*VIA ", pin, re.M)
    shapes = re.findall(r"^\s*(RECT|POLYGON) ", pin, re.M)
    others = sorted(set(layers) - {layer})
    print(f"{name}: {len(shapes)} shapes on {', '.join(sorted(set(layers))) or 'no layer'}, {len(vias)} vias")
    if others or vias:
        raise Miss(f"supply pin {name} has shapes off {layer}: {', '.join(others)}{' and vias' if vias else ''}")
    if not shapes:
        raise Miss(f"supply pin {name} has no shape on {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--layer", required=True, help="the only layer of the supply pins")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--reference", help="abstract whose signal pins and obstructions must be kept")
    args = parser.parse_args()

    try:
        name, body = macro_body(read_lef(args.lef), args.lef)
        found = pins(body)
        for supply, use in ((args.power, "POWER"), (args.ground, "GROUND")):
            if supply not in found:
                raise Miss(f"{args.lef}: no supply pin {supply}")
            check_supply(supply, found[supply], args.layer, use)
        if args.reference:
            reference_name, reference_body = macro_body(read_lef(args.reference), args.reference)
            if reference_name != name:
                raise Miss(f"macro {name} against {reference_name} in {args.reference}")
            kept = signal_part(body, (args.power, args.ground))
            expected = signal_part(reference_body, (args.power, args.ground))
            if kept != expected:
                first = next((index for index, (a, b) in enumerate(zip(kept, expected)) if a != b),
                             min(len(kept), len(expected)))
                raise Miss(f"signal pins or obstructions differ from {args.reference} from macro line {first + 1}")
            print(f"{len(pins(body)) - 2} signal pins and the obstructions as in {args.reference}")
    except Miss as miss:
        print(f"abstract check: {miss}: MISS")
        return 1
    print(f"abstract check: {name} has its supply pins on {args.layer} alone: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
