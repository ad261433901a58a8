#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys

# TARGETS
# Edges, orientations and limits as the plan gives them for each level.
TARGETS = {
    "nae_stripe": {
        "chains": 16,
        "max_chain": 700,
        "routing_layer": "M6",
        "supply_layer": "M6",
        "utilization": 0.63,
        "placed_utilization_min": 0.48,
        "routed_utilization_window": 0.02,
        "pin_rows_um": 8.0,
        "macro_orients": {"fakeram_256x64": {"N", "FN"}},
        "pin_edges": {
            "north": ["in_*", "out_*", "clk", "rst", "stripe_id*"],
            "south": ["scan_*", "mbist_*", "test_mode"],
        },
        "own_chains": {},
    },
    "nae_top": {
        "chains": 16,
        "max_chain": 700,
        "routing_layer": "M7",
        "supply_layer": "M9",
        "utilization": None,
        "pin_rows_um": None,
        "channel_um": 12.0,
        "macro_orients": {},
        "stripe_orients": {"u_stripe0": "FS", "u_stripe1": "FS", "u_stripe2": "FS", "u_stripe3": "FS",
                           "u_stripe4": "N", "u_stripe5": "N", "u_stripe6": "N", "u_stripe7": "N"},
        "pin_edges": {
            "west": ["query_*", "key_*", "value_*", "clk", "rst_n"],
            "north": ["result_*", "pix_out*", "status_error"],
            "south": ["pix_in*", "pix_clk", "pix_rst_n"],
            "east": ["scan_*", "mbist_*", "test_mode"],
        },
        "matched_pins": ("pix_in", "pix_out"),
        "own_chains": {"u_passthru*": 2},
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILL = re.compile(r"^(FILLER|DECAP)")
# The kit's buffers and inverters, clock inverters included, which repair may put on a chain.
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINVDC)")
SYNCHRONIZER_FIRST = re.compile(r"sync_reg\\?\[0\\?\]")
# The reset synchronizers, the shift clock generator and the reset registers that test mode holds set stay off
# the chains.
UNSCANNED = ["*reset_sync*", "*shift_clock_gen*", "u_egress.reset_reg*", "u_bus_stage*.reset_reg*", "rst_reg*"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)", line)
        if match:
            value = match.group(2).split(";#")[0].strip()
            settings[match.group(1)] = value.strip("{}").strip()
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None:
                if words[1] in ("POWER", "GROUND"):
                    pin = None
            elif words[0] == "RECT" and pin is not None:
                macros[name]["pins_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "routed_layers": set(), "routed": False}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    scale = design["dbu"]
    design["die"] = [v / scale for v in design["die"]]
    return design


def parse_statement(design, section, words):
    scale = design.get("dbu", 1000.0)
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = float(words[i + 2]) / scale
                entry["y"] = float(words[i + 3]) / scale
                entry["orient"] = words[i + 5]
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"layer": None, "x": None, "y": None, "net": words[4] if words[3] == "NET" else None}
        for i, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[i + 1]
            if word in ("PLACED", "FIXED"):
                entry["x"] = float(words[i + 2]) / scale
                entry["y"] = float(words[i + 3]) / scale
        design["pins"][words[1]] = entry
    elif section == "NETS":
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][words[1]] = [c for c in connections if not re.match(r"^-?\d+$|^\*$", c[0])]
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                design["routed"] = True
                design["routed_layers"].add(words[i + 1])
    elif section == "SPECIALNETS":
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words) and words[i + 1] in LAYERS:
                design["special_layers"].add(words[i + 1])


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def placed_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.failures = []
        self.results = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        if text not in self.results:
            self.results.append(text)


# UTILIZATION
def check_utilization(check, design, macros, target):
    if target["utilization"] is None:
        return
    rows = design["rows"]
    if not rows:
        check.fail("utilization: no rows in the DEF")
        return
    scale = design["dbu"]
    xs, ys = [], []
    for row in rows:
        x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
        xs += [x, x + count * step]
        ys += [y, y + macros[row[2]]["size"][1] * scale if row[2] in macros else y + 270]
    core = (max(xs) - min(xs)) * (max(ys) - min(ys)) / scale / scale
    macro_area = 0.0
    cell_area = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            check.fail(f"utilization: no LEF for {component['master']}")
            return
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif not FILL.match(component["master"]):
            cell_area += area
    utilization = cell_area / (core - macro_area)
    check.note(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over {core - macro_area:.0f} um2)")
    if design["routed"]:
        if abs(utilization - target["utilization"]) > target["routed_utilization_window"]:
            check.fail(f"utilization {100 * utilization:.1f}% on the routed level, target {100 * target['utilization']:.0f}%")
    elif not target["placed_utilization_min"] <= utilization <= target["utilization"]:
        check.fail(f"utilization {100 * utilization:.1f}% at placement, outside "
                   f"{100 * target['placed_utilization_min']:.0f}% to {100 * target['utilization']:.0f}%")


# MACROS
def check_macros(check, design, macros, target, halo):
    blocks = {n: c for n, c in design["components"].items()
              if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, component in blocks.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            check.fail(f"macro {name} is not placed")
            continue
        boxes[name] = placed_box(component, macros[component["master"]])
        allowed = target["macro_orients"].get(component["master"])
        if allowed is not None and component["orient"] not in allowed:
            check.fail(f"macro {name} is {component['orient']}, allowed {sorted(allowed)}")
        wanted = target.get("stripe_orients", {}).get(name.replace("\\", ""))
        if wanted is not None and component["orient"] != wanted:
            check.fail(f"stripe {name} is {component['orient']}, wanted {wanted}")
    if target.get("stripe_orients") and len(boxes) != len(target["stripe_orients"]):
        check.fail(f"{len(boxes)} stripes placed, wanted {len(target['stripe_orients'])}")

    for a in boxes:
        for b in boxes:
            if a < b and overlap(boxes[a], boxes[b]):
                check.fail(f"macros {a} and {b} overlap")

    if halo is None or halo <= 0:
        check.fail("no macro halo in the settings")
        halo = 0.0
    for name, component in design["components"].items():
        if name in blocks or component["x"] is None:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            continue
        box = placed_box(component, macro)
        for block, block_box in boxes.items():
            keepout = (block_box[0] - halo + 1e-3, block_box[1] - halo + 1e-3,
                       block_box[2] + halo - 1e-3, block_box[3] + halo - 1e-3)
            if overlap(box, keepout):
                check.fail(f"cell {name} lies in the keep-out of {block}")

    if target["pin_rows_um"] is None:
        return
    core = core_box(design, macros)
    for name, component in blocks.items():
        macro = macros[component["master"]]
        if not macro["pins_x"]:
            continue
        box = boxes[name]
        west_pins = sum(x < macro["size"][0] / 2 for x in macro["pins_x"]) > len(macro["pins_x"]) / 2
        mirrored = component["orient"] in ("FN", "S", "FS", "W", "FW")
        faces_west = west_pins != (component["orient"] in ("FN", "S"))
        depth = halo + target["pin_rows_um"]
        if faces_west:
            front = (box[0] - depth, box[1], box[0] - halo, box[3])
        else:
            front = (box[2] + halo, box[1], box[2] + depth, box[3])
        if front[0] < core[0] - 1e-3 or front[2] > core[2] + 1e-3:
            check.fail(f"pin edge of {name} has under {target['pin_rows_um']} um of rows before the stripe edge")
        for other, other_box in boxes.items():
            if other != name and overlap(front, other_box):
                check.fail(f"pin edge of {name} faces macro {other} within {target['pin_rows_um']} um")
        if not rows_cover(design, macros, front):
            check.fail(f"pin edge of {name} has no rows over {target['pin_rows_um']} um in front")
        del mirrored


def core_box(design, macros):
    scale = design["dbu"]
    xs, ys = [], []
    for row in design["rows"]:
        x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
        xs += [x / scale, (x + count * step) / scale]
        ys += [y / scale, (y + 270) / scale]
    return (min(xs), min(ys), max(xs), max(ys))


def rows_cover(design, macros, box):
    scale = design["dbu"]
    samples = 0
    covered = 0
    y = box[1] + 0.135
    while y < box[3]:
        x = box[0] + 0.05
        while x < box[2]:
            samples += 1
            for row in design["rows"]:
                rx, ry, count, step = float(row[3]) / scale, float(row[4]) / scale, int(row[7]), float(row[11]) / scale
                if rx <= x <= rx + count * step and ry <= y <= ry + 0.27:
                    covered += 1
                    break
            x += 1.0
        y += 2.7
    return samples > 0 and covered >= 0.95 * samples


# CHANNELS
def check_channels(check, design, macros, target):
    limit = target.get("channel_um")
    if limit is None:
        return
    boxes = sorted(placed_box(c, macros[c["master"]]) for c in design["components"].values()
                   if macros.get(c["master"], {}).get("class", "").startswith("BLOCK"))
    for a in boxes:
        for b in boxes:
            vertical = min(a[3], b[3]) - max(a[1], b[1])
            horizontal = min(a[2], b[2]) - max(a[0], b[0])
            if vertical > 0 and b[0] >= a[2] and b[0] - a[2] <= 3 * limit:
                gap = b[0] - a[2]
                if gap > limit + 1e-3:
                    check.fail(f"channel of {gap:.2f} um between stripe columns, limit {limit} um")
                check.note(f"column channel {gap:.2f} um")
            if horizontal > 0 and b[1] >= a[3] and b[1] - a[3] <= 3 * limit:
                gap = b[1] - a[3]
                if gap > limit + 1e-3:
                    check.fail(f"middle channel of {gap:.2f} um, limit {limit} um")
                check.note(f"middle channel {gap:.2f} um")


# PINS
def check_pins(check, design, target):
    die = design["die"]
    edges = target["pin_edges"]
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            check.fail(f"pin {name} is not placed")
            continue
        side = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
        edge = min(side, key=side.get)
        if side[edge] > 0.5:
            check.fail(f"pin {name} is not on the die edge")
        wanted = [e for e, patterns in edges.items() if matches(name, patterns)]
        if not wanted:
            check.fail(f"pin {name} has no edge in the targets")
        elif edge not in wanted:
            check.fail(f"pin {name} is on the {edge} edge, wanted {wanted[0]}")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(target["routing_layer"]):
            check.fail(f"pin {name} is on {pin['layer']}, above {target['routing_layer']}")
    pair = target.get("matched_pins")
    if pair:
        for name, pin in design["pins"].items():
            if name.startswith(pair[0] + "["):
                twin = design["pins"].get(pair[1] + name[len(pair[0]):])
                if twin is None or twin["x"] is None or pin["x"] is None or abs(twin["x"] - pin["x"]) > 0.5:
                    check.fail(f"pin {name} and its {pair[1]} twin are not at the same x")


# SCAN CHAINS
def check_chains(check, design, macros, target, settings):
    components = design["components"]
    loads = {}
    driver_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            if pin in ("SI",) or (PASS_CELLS.match(components.get(component, {}).get("master", "")) and pin == "A"):
                loads.setdefault(net, []).append((component, pin))
            if pin in ("QN", "Y"):
                driver_of[(component, pin)] = net
    port_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_net[pin] = net
    for name, pin in design["pins"].items():
        if pin["net"]:
            port_net.setdefault(name, pin["net"])

    # Spare flops stay off the chains, so a change in metal alone can use one without breaking a chain.
    spare_flops = {n for n, c in components.items() if c["master"].startswith("SDF") and re.match(r"^spare_\d+_", n)}
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")} - spare_flops
    plain_flops = {n for n, c in components.items() if re.match(r"^DFF|^DHL|^DLL", c["master"])}
    for name in sorted(plain_flops):
        if not matches(name.replace("\\", ""), UNSCANNED):
            check.fail(f"flop {name} is not a scan flop")
    for name in sorted(scan_flops):
        if matches(name.replace("\\", ""), UNSCANNED):
            check.fail(f"flop {name} is kept off the chains but was made a scan flop")

    in_port = settings.get("scan_port_in", "scan_in")
    out_port = settings.get("scan_port_out", "scan_out")
    out_nets = {}
    for i in range(target["chains"]):
        if f"{out_port}[{i}]" in port_net:
            out_nets[port_net[f"{out_port}[{i}]"]] = i
    on_chain = set()
    chains = []
    for i in range(target["chains"]):
        net = port_net.get(f"{in_port}[{i}]")
        flops = []
        ended = False
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            if net in out_nets:
                if out_nets[net] != i:
                    check.fail(f"chain {i} ends on {out_port}[{out_nets[net]}]")
                ended = True
                break
            found, out_net = next_stage(net, loads, driver_of, scan_flops, out_nets)
            if out_net is not None and not found:
                net = out_net
                continue
            if len(found) > 1:
                check.fail(f"chain {i} forks at net {net}")
                break
            if not found:
                break
            flop = found[0]
            if flop in on_chain:
                check.fail(f"flop {flop} is on two chains or a loop")
                break
            on_chain.add(flop)
            flops.append(flop)
            net = driver_of.get((flop, "QN"))
        if not ended:
            check.fail(f"chain {i} does not reach {out_port}[{i}]")
        chains.append(flops)
        if len(flops) > target["max_chain"]:
            check.fail(f"chain {i} has {len(flops)} flops, over {target['max_chain']}")
        if not flops:
            check.fail(f"chain {i} has no flop")
        elif SYNCHRONIZER_FIRST.search(flops[-1]):
            check.fail(f"chain {i} ends on the synchronizer stage {flops[-1]}")
    missing = scan_flops - on_chain
    if missing:
        check.fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for pattern, count in target["own_chains"].items():
        own = [c for c in chains if c and any(fnmatch.fnmatchcase(f.replace("\\", ""), pattern) for f in c)]
        for chain in own:
            strangers = [f for f in chain if not fnmatch.fnmatchcase(f.replace("\\", ""), pattern)]
            if strangers:
                check.fail(f"a chain of {pattern} also holds {strangers[0]}")
        if len(own) != count:
            check.fail(f"{pattern} fills {len(own)} chains, wanted {count}")
    lengths = [len(c) for c in chains]
    check.note(f"{len([c for c in chains if c])} chains, {sum(lengths)} flops, longest {max(lengths) if lengths else 0}")


# Finds the scan inputs and the chain output that a net reaches, directly or through
# buffers and inverters that repair put on it.
def next_stage(net, loads, driver_of, scan_flops, out_nets):
    found = []
    out_net = None
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, depth = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_nets and current != net:
            out_net = current
        for component, pin in loads.get(current, []):
            if pin == "SI" and component in scan_flops:
                found.append(component)
            elif pin == "A" and depth < 40:
                following = driver_of.get((component, "Y"))
                if following is not None:
                    pending.append((following, depth + 1))
    return found, out_net


# ROUTING LAYERS
def check_layers(check, design, target, settings):
    setting = settings.get("routing_layer_max")
    if setting != target["routing_layer"]:
        check.fail(f"routing_layer_max is {setting}, target {target['routing_layer']}")
    span = settings.get("routing_layers", "")
    if not span.endswith("-" + target["routing_layer"]):
        check.fail(f"routing_layers is {span}, target up to {target['routing_layer']}")
    for layer in design["routed_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(target["routing_layer"]):
            check.fail(f"signal wires on {layer}, above {target['routing_layer']}")
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(target["supply_layer"]):
            check.fail(f"supply wires on {layer}, above {target['supply_layer']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    check = Check()
    for path in [args.def_file, args.settings] + args.lef:
        if not os.path.exists(path):
            print(f"FLOORPLAN CHECK FAILED: {path} is missing")
            return 1
    target = TARGETS[args.level]
    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, "fakeram_256x64.lef"))
    lefs += args.lef
    for path in lefs:
        if not os.path.exists(path):
            print(f"FLOORPLAN CHECK FAILED: {path} is missing")
            return 1
    macros = read_lefs(lefs)
    design = read_def(args.def_file)
    halo = float(settings["macro_halo"]) if "macro_halo" in settings else None

    check_utilization(check, design, macros, target)
    check_macros(check, design, macros, target, halo)
    check_channels(check, design, macros, target)
    check_pins(check, design, target)
    check_chains(check, design, macros, target, settings)
    check_layers(check, design, target, settings)

    for line in check.results:
        print(f"{args.level}: {line}")
    for line in check.failures[:40]:
        print(f"{args.level}: FAIL {line}")
    if len(check.failures) > 40:
        print(f"{args.level}: and {len(check.failures) - 40} more failures")
    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} failures in {args.def_file}")
        return 1
    print(f"FLOORPLAN CHECK PASSED: {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
