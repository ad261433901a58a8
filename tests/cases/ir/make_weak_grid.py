import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a routed DEF without the supply straps of one layer over the middle of the die.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="M6")
parser.add_argument("--keep", type=float, default=0.125, help="share of the die height kept at each edge")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")

# DIE AND BAND
units = None
height = None
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if match:
        height = int(match.group(4)) - int(match.group(2))
        bottom = int(match.group(2))
        break
if units is None or height is None:
    sys.exit("no units or die area in " + args.def_file)
low = bottom + args.keep * height
high = bottom + (1 - args.keep) * height


def in_band(y):
    return low < y < high


layer = args.layer
below = "M%d" % (int(layer[1:]) - 1)
via_name = re.compile(r"via%s_%s_" % (below[1:], layer[1:]))
wire = re.compile(r"^\s*(\+ ROUTED|NEW) %s \d+ .*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer)
via = re.compile(r"^\s*(\+ ROUTED|NEW) %s \d+ .*\( (-?\d+) (-?\d+) \) (\S+)\s*$" % below)
pin_rect = re.compile(r"^\s*\+ LAYER %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer)
pin_place = re.compile(r"^\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")

# SUPPLY PINS AND WIRES
section = None
kept = []
pin_lines = []
dropped = {"wires": 0, "vias": 0, "pins": 0}
for line in lines:
    if line.startswith("PINS "):
        section = "pins"
    elif line.startswith("SPECIALNETS "):
        section = "special"
    elif line.startswith("END "):
        section = None

    if section == "pins" and re.match(r"^\s*- (VDD|VSS) ", line):
        pin_lines = [line]
        continue
    if pin_lines:
        pin_lines.append(line)
        match = pin_place.match(line)
        if match:
            y0 = int(match.group(3))
            for pin_line in pin_lines:
                rect = pin_rect.match(pin_line)
                if rect and in_band(y0 + (int(rect.group(2)) + int(rect.group(4))) / 2):
                    dropped["pins"] += 1
                    continue
                kept.append(pin_line)
            pin_lines = []
        elif re.match(r"^\s*\+ (FIXED|PLACED)", line):
            sys.exit("supply pin placed with an orientation this copy does not handle: " + line.strip())
        continue

    if section == "special":
        match = wire.match(line)
        if match and match.group(3) == match.group(5) and in_band(int(match.group(3))):
            if match.group(1) != "NEW":
                sys.exit("a net begins with a strap of " + layer + ": " + line.strip())
            dropped["wires"] += 1
            continue
        match = via.match(line)
        if match and via_name.match(match.group(4)) and in_band(int(match.group(3))):
            if match.group(1) != "NEW":
                sys.exit("a net begins with a via to " + layer + ": " + line.strip())
            dropped["vias"] += 1
            continue
    kept.append(line)

if min(dropped.values()) == 0:
    sys.exit("nothing of %s was dropped: %s" % (layer, dropped))
open(args.out, "w").write("\n".join(kept))
print("WEAK GRID: %d straps, %d vias and %d pin shapes of %s dropped between %.1f and %.1f um, written to %s"
      % (dropped["wires"], dropped["vias"], dropped["pins"], layer, low / units, high / units, args.out))
