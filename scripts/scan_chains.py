#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# LIMITS
CHAINS_PER_LEVEL = 16
MAX_LENGTH = 700
STRIPES = 8
PASSTHRU_CHAINS = (0, 1)
PASSTHRU_PREFIX = "u_passthru."
# The reset synchronizers, the shift clock generator and the reset registers that test mode holds set stay off
# the chains.
NON_SCAN_FLOPS = ("u_test_ctrl.u_core_reset_sync.", "u_test_ctrl.u_pixel_reset_sync.",
                  "u_clock_hub.u_shift_clock_gen.", "u_egress.reset_reg$", "u_bus_stage0.reset_reg$",
                  "u_bus_stage1.reset_reg$", "u_bus_stage2.reset_reg$", "u_bus_stage3.reset_reg$", "rst_reg$")
STRIPE_NON_SCAN_FLOPS = ("rst_reg$",)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# Spare flops stay off the chains, so a change in metal alone can use one without breaking a chain.
SPARE = re.compile(r"^spare_\d+_")


class NetlistError(Exception):
    pass


def cell_kind(cell):
    if re.match(r"SDFH", cell):
        return "scan_flop"
    if re.match(r"DFF|DHL|DLL", cell):
        return "flop"
    if re.match(r"ICG", cell):
        return "gate"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"INV", cell):
        return "inverter"
    return "logic"


def rvt_name(cell):
    """The kit has behavioural models for RVT cells only, and each threshold has the same function."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def read_output_pins(model_files):
    """Output pins of every kit cell, from the behavioural models."""
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(",") if name.strip())
    return outputs


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [nets, msb first]})
        self.assigns = []      # (lhs, rhs)


def parse_net_list(tokens, position):
    """Reads one connection expression; returns its bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_net_list(tokens, position)
            bits.extend(more)
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        value = token.split("'")[1]
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            return [f"1'b{digit}" for digit in digits], position + 1
        raise NetlistError(f"constant {token} is not binary")
    net = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select on {net} is not supported")
        net = f"{net}[{index}]"
        position += 3
    return [net], position


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != "," and token != "wire":
                    module.ports[name_of(tokens[position])] = (token, msb, lsb)
                position += 1
            position += 1
        elif token == "assign":
            lhs, position = parse_net_list(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"{path}: assign without '=' near {lhs}")
            rhs, position = parse_net_list(tokens, position + 1)
            if len(lhs) != len(rhs):
                raise NetlistError(f"{path}: assign of {len(rhs)} bits to {len(lhs)}")
            module.assigns.extend(zip(lhs, rhs))
            position += 1
        elif module is not None:
            cell = name_of(token)
            instance = name_of(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise NetlistError(f"{path}: cannot read the statement at {cell} {instance}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{path}: {instance} connects pins by order")
                pin = name_of(tokens[position + 1])
                position += 3
                bits, position = parse_net_list(tokens, position)
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: {instance}.{pin} is not closed")
                pins[pin] = bits
                position += 1
            if instance in module.instances:
                raise NetlistError(f"{path}: instance {instance} appears twice")
            module.instances[instance] = (cell, pins)
            position += 2
        else:
            position += 1
    return modules


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Level:
    """One module's connectivity, with its blocks' scan chains taken from their own trace."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)     # net -> [(instance, pin, bit)]
        self.driver = {}                   # net -> (instance, pin, bit)
        self.port_loads = defaultdict(list)
        for instance, (cell, pins) in module.instances.items():
            if cell in blocks:
                cell_outputs = {port for port, info in blocks[cell].module.ports.items() if info[0] == "output"}
            elif rvt_name(cell) in outputs:
                cell_outputs = outputs[rvt_name(cell)]
            else:
                raise NetlistError(f"no model for cell {cell} of {instance}")
            for pin, bits in pins.items():
                for bit, net in enumerate(reversed(bits)):
                    if pin in cell_outputs:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin, bit)
                    else:
                        self.loads[net].append((instance, pin, bit))
        for lhs, rhs in module.assigns:
            self.loads[rhs].append(("=", lhs, 0))
            self.driver[lhs] = ("=", rhs, 0)
        for port, info in module.ports.items():
            if info[0] == "output":
                for net in port_bits(module, port):
                    self.port_loads[net].append(net)

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin, bit=0):
        bits = self.module.instances[instance][1].get(pin, [])
        if bit >= len(bits):
            return None
        return bits[len(bits) - 1 - bit]

    def next_element(self, net):
        """Follows buffers and inverters from a net to the one scan pin or scan output that it feeds."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_loads.get(current, []):
                if re.match(r"scan_out\[\d+\]$", port):
                    found.append(("out", port, parity))
            for instance, pin, bit in self.loads.get(current, []):
                if instance == "=":
                    pending.append((pin, parity))
                    continue
                cell = self.cell(instance)
                kind = cell_kind(cell) if cell not in self.blocks else "block"
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), parity ^ (kind == "inverter")))
                elif kind == "block" and pin == "scan_in":
                    found.append(("block", (instance, bit), parity))
        return found

    def clock_root(self, net):
        """Walks a clock net back through buffers and clock gates to its source."""
        gates = []
        parity = 0
        for _ in range(200):
            if net is None:
                return None, gates, parity
            if net in self.module.ports:
                return ("port", net), gates, parity
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), gates, parity
            instance, pin, _bit = driver
            if instance == "=":
                net = pin
                continue
            kind = cell_kind(self.cell(instance))
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = self.pin_net(instance, "A")
            elif kind == "gate":
                gates.append(instance)
                net = self.pin_net(instance, "CLK")
            else:
                return ("cell", instance), gates, parity
        raise NetlistError(f"clock net {net} does not end")


def trace_level(level, chain_count, errors):
    module = level.module
    flops = [name for name, (cell, _pins) in module.instances.items()
             if cell_kind(cell) == "scan_flop" and not SPARE.match(name)]
    chains = []
    on_chain = {}
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        elements = []      # ("flop", name, in_parity) or ("block", instance, bit, length, parity)
        parity = 0
        length = 0
        net = port
        status = None
        while status is None:
            found = level.next_element(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                status = f"chain {chain} breaks after {length} flops: net {net} feeds {what}"
                break
            kind, name, hop_parity = found[0]
            parity ^= hop_parity
            if kind == "out":
                if name != f"scan_out[{chain}]":
                    status = f"chain {chain} ends at {name}"
                else:
                    status = "ok"
                break
            if kind == "flop":
                if name in on_chain:
                    status = f"chain {chain} meets {name} again, already flop {on_chain[name][1]} of chain {on_chain[name][0]}"
                    break
                length += 1
                on_chain[name] = (chain, length)
                elements.append(("flop", name, parity))
                parity ^= 1
                net = level.pin_net(name, "QN")
                if length > 4 * MAX_LENGTH:
                    status = f"chain {chain} runs past {4 * MAX_LENGTH} flops"
            else:
                instance, bit = name
                block = level.blocks[level.cell(instance)]
                inner = block.chains[bit]
                elements.append(("block", instance, bit, inner["length"], parity))
                length += inner["length"]
                parity ^= inner["parity"]
                net = level.pin_net(instance, "scan_out", bit)
        if status != "ok":
            errors.append(status)
        chains.append({"elements": elements, "length": length, "parity": parity, "ok": status == "ok"})
    for name in flops:
        if name not in on_chain:
            errors.append(f"scan flop {name} is on no chain")
    return chains


def clock_groups(level, errors):
    """Group of each flop and block at the top, read from the clock mux that drives it."""
    muxes = {}
    for group in range(4):
        muxes[f"u_clock_hub.u_group_clock_mux{group}.u_mux"] = group
    muxes["u_clock_hub.u_pixel_clock_mux.u_mux"] = "pixel"
    roots = {}
    for name, (cell, _pins) in level.module.instances.items():
        kind = "block" if cell in level.blocks else cell_kind(cell)
        if kind not in ("scan_flop", "block", "gate") or SPARE.match(name):
            continue
        pin = "clk" if kind == "block" else "CLK"
        root, gates, parity = level.clock_root(level.pin_net(name, pin))
        if parity:
            errors.append(f"{name} takes an inverted clock")
        if root is None or root[0] != "cell" or root[1] not in muxes:
            roots[name] = (None, gates, root)
        else:
            roots[name] = (muxes[root[1]], gates, root)
    return roots


def write_table(path, level_name, chains, flops, gates, blocks_line):
    with open(path, "w") as table:
        table.write(f"# written by scripts/scan_chains.py for {level_name}\n")
        table.write(f"level {level_name} {len(chains)} {len(flops)} {len(gates)}\n")
        table.write("blocks {} {} {} {}\n".format(*blocks_line))
        for index, chain in enumerate(chains):
            table.write(f"chain {index} {chain['length']} {chain['parity']} {chain['group']}\n")
        for gate_id, (name, group) in enumerate(gates):
            table.write(f"gate {gate_id} {group} {name}\n")
        for flop in flops:
            table.write("flop {chain} {position} {group} {out_parity} {gate} {name}\n".format(**flop))


def sv_net(scope, net):
    if net is None:
        return "1'bx"
    if net.startswith("1'b"):
        return net
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


def write_probe_module(probes, module, base, flop_pins, gate_pins):
    """One process per clock net samples the D and SE nets of the flops on it, each clock gate's
    clock and enables are sampled alike, and a snapshot reads every flop's QN net. Each process
    has one event control and no wait, which keeps it small when there are thousands."""
    by_clock = defaultdict(list)
    for index, (clock, data, enable, _output), _name in flop_pins:
        by_clock[clock].append((index, data, enable))
    probes.write(f"module {module};\n\n")
    if base:
        probes.write("    int flop_base;\n    int gate_base;\n\n")
        probes.write("    // After the bench has read the table at time 0.\n")
        probes.write("    initial #0.5 scan_tb.probe_base($sformatf(\"%m\"), flop_base, gate_base);\n\n")
    flop_base = "flop_base + " if base else ""
    gate_base = "gate_base + " if base else ""
    for clock, flops in by_clock.items():
        probes.write(f"    always @(posedge {clock}) begin\n        if (scan_tb.watching) begin\n")
        for index, data, enable in flops:
            probes.write(f"            scan_tb.flop_clocked({flop_base}{index}, {data}, {enable});\n")
        probes.write("        end\n    end\n\n")
    for index, (clock, enable, test_enable), _name in gate_pins:
        probes.write(f"    always @(posedge {clock}) begin\n        if (scan_tb.watching)\n")
        probes.write(f"            scan_tb.gate_clocked({gate_base}{index}, {enable} | {test_enable});\n    end\n\n")
    probes.write("    always @(scan_tb.take_snapshot) begin\n")
    for index, (_clock, _data, _enable, output), _name in flop_pins:
        probes.write(f"        scan_tb.snapshot_qn[{flop_base}{index}] = {output};\n")
    probes.write("    end\n\nendmodule\n\n")


def write_probes(path, level_name, top_flops, top_gates, stripe_flops, stripe_gates):
    """The top's own flops are reached from the bench. The stripe's probes are bound into the
    stripe module, so that its eight instances share one copy, and find their place in the table
    from their own path."""
    with open(path, "w") as probes:
        probes.write(f"// written by scripts/scan_chains.py for {level_name}\n`timescale 1ns/1ps\n\n")
        write_probe_module(probes, "scan_probes", False, top_flops, top_gates)
        write_probe_module(probes, "scan_stripe_probes", True, stripe_flops, stripe_gates)
        probes.write("bind nae_stripe scan_stripe_probes probes ();\n")


def local_rows(owner, chains, roots, scope):
    """Flops of a level's own chains in table order, and their clock gates in order of first use."""
    flops = []
    gates = []
    gate_index = {}
    for chain in chains:
        for element in chain["elements"]:
            if element[0] != "flop":
                continue
            name = element[1]
            gate_list = roots.get(name, (None, [], None))[1]
            if gate_list and gate_list[0] not in gate_index:
                gate_index[gate_list[0]] = len(gates)
                gates.append((len(gates), tuple(sv_net(scope, owner.pin_net(gate_list[0], pin))
                                                for pin in ("CLK", "ENA", "SE")), gate_list[0]))
            flops.append((len(flops), tuple(sv_net(scope, owner.pin_net(name, pin))
                                            for pin in ("CLK", "D", "SE", "QN")), name))
    return flops, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, choices=["nae_stripe", "nae_top"])
    parser.add_argument("--block-netlist", help="the stripe's netlist, for the top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--probes", required=True)
    args = parser.parse_args()

    errors = []
    try:
        outputs = read_output_pins(args.models)
        outputs["fakeram_256x64"] = {"rd_out"}
        blocks = {}
        if args.top == "nae_top":
            if not args.block_netlist:
                raise NetlistError("the top needs the stripe's netlist")
            stripe_module = parse_netlist(args.block_netlist).get("nae_stripe")
            if stripe_module is None:
                raise NetlistError(f"{args.block_netlist} holds no nae_stripe")
            stripe = Level(stripe_module, outputs, {})
            stripe.chains = trace_level(stripe, CHAINS_PER_LEVEL, errors)
            stripe.roots = {name: (0, gates, root) for name, (_g, gates, root) in clock_groups(stripe, []).items()}
            blocks["nae_stripe"] = stripe
        modules = parse_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} holds no {args.top}")
        level = Level(modules[args.top], outputs, blocks)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as problem:
        print(f"CHAINS {args.top}: netlist not read: {problem}")
        return 1

    chain_count = CHAINS_PER_LEVEL if args.top == "nae_stripe" else CHAINS_PER_LEVEL * (STRIPES + 1)
    chains = trace_level(level, chain_count, errors)

    # CLOCKS
    # The stripe has one clock port. At the top each flop, clock gate and stripe is traced to
    # the clock mux that drives it: group s mod 4 for stripe s, group 0 for the top's own flops,
    # and the pixel clock mux, which takes group 0's shift clock, for the pass-through.
    if args.top == "nae_stripe":
        roots = {}
        for name, (group, gates, root) in clock_groups(level, errors).items():
            if root != ("port", "clk"):
                errors.append(f"{name} is clocked from {root}, not from the clk port")
            roots[name] = (0, gates, root)
    else:
        roots = clock_groups(level, errors)
        for name, (group, _gates, root) in roots.items():
            number = re.fullmatch(r"u_stripe(\d)", name)
            if number:
                expected = int(number.group(1)) % 4
            elif name.startswith(PASSTHRU_PREFIX):
                expected = "pixel"
            else:
                expected = 0
            if group != expected:
                errors.append(f"{name} is clocked from {root}, expected group {expected}")

    # FLOP TABLE
    # Flops are listed by chain and by position from scan_in, with the number of inversions from
    # each flop's QN to the scan output, so that the bench knows what each unload bit must be.
    gate_ids = {}
    gates = []

    def gate_id(name, group):
        if name not in gate_ids:
            gate_ids[name] = len(gates)
            gates.append((name, group))
        return gate_ids[name]

    flops = []
    for index, chain in enumerate(chains):
        groups = set()
        position = 0
        for element in chain["elements"]:
            if element[0] == "flop":
                _kind, name, in_parity = element
                position += 1
                group, gate_list, _root = roots.get(name, (None, [], None))
                group = 0 if group == "pixel" else group
                groups.add(group)
                gate = gate_id(gate_list[0], group) if gate_list else -1
                out_parity = chain["parity"] ^ in_parity ^ 1
                flops.append({"chain": index, "position": position, "group": group, "out_parity": out_parity,
                              "gate": gate, "name": name})
            else:
                _kind, instance, bit, length, in_parity = element
                block = level.blocks[level.cell(instance)]
                group = roots[instance][0]
                groups.add(group)
                for inner_kind, inner_name, inner_in_parity in (e for e in block.chains[bit]["elements"]):
                    position += 1
                    gate_list = block.roots.get(inner_name, (0, [], None))[1]
                    gate = gate_id(f"{instance}.{gate_list[0]}", group) if gate_list else -1
                    out_parity = chain["parity"] ^ in_parity ^ inner_in_parity ^ 1
                    flops.append({"chain": index, "position": position, "group": group,
                                  "out_parity": out_parity, "gate": gate, "name": f"{instance}.{inner_name}"})
        chain["group"] = groups.pop() if len(groups) == 1 else -1
        if len(groups) > 1 or chain["group"] is None:
            errors.append(f"chain {index} mixes clock groups")
            chain["group"] = -1
        if chain["length"] > MAX_LENGTH:
            errors.append(f"chain {index} has {chain['length']} flops, over {MAX_LENGTH}")

    # CHAINS INSIDE ONE STRIPE OR THE TOP
    if args.top == "nae_top":
        for index, chain in enumerate(chains):
            kinds = {element[0] for element in chain["elements"]}
            if index < CHAINS_PER_LEVEL:
                if "block" in kinds:
                    errors.append(f"top chain {index} runs through a stripe")
            else:
                stripe = index // CHAINS_PER_LEVEL - 1
                bit = index % CHAINS_PER_LEVEL
                if [element[:3] for element in chain["elements"]] != [("block", f"u_stripe{stripe}", bit)]:
                    errors.append(f"chain {index} is not stripe {stripe}'s chain {bit} alone")
        passthru = [flop for flop in flops if flop["name"].startswith(PASSTHRU_PREFIX)]
        passthru_total = sum(1 for name, (cell, _p) in level.module.instances.items()
                             if name.startswith(PASSTHRU_PREFIX) and cell_kind(cell) in ("scan_flop", "flop"))
        if {flop["chain"] for flop in passthru} - set(PASSTHRU_CHAINS):
            errors.append("pass-through flops lie outside chains 0 and 1")
        if any(not flop["name"].startswith(PASSTHRU_PREFIX) for flop in flops if flop["chain"] in PASSTHRU_CHAINS):
            errors.append("chains 0 and 1 hold flops other than the pass-through")
        if len(passthru) != passthru_total:
            errors.append(f"{len(passthru)} of {passthru_total} pass-through flops are on chains")

    # FLOPS OFF THE CHAINS
    off_chain = [name for name, (cell, _p) in level.module.instances.items() if cell_kind(cell) == "flop"]
    for name in off_chain:
        if not name.startswith(NON_SCAN_FLOPS):
            errors.append(f"flop {name} ({level.cell(name)}) has no scan twin")
    if args.top == "nae_top":
        inner = [name for name, (cell, _p) in blocks["nae_stripe"].module.instances.items() if cell_kind(cell) == "flop"]
        for name in inner:
            if not name.startswith(STRIPE_NON_SCAN_FLOPS):
                errors.append(f"stripe flop {name} has no scan twin")

    # PROBES
    # The stripe's probes carry its own order, and each stripe of the top must take the same
    # place in the top's table: the top's flops and gates first, then each stripe's in turn.
    if args.top == "nae_stripe":
        top_flops, top_gates = [], []
        stripe_flops, stripe_gates = local_rows(level, chains, roots, "nae_stripe")
        blocks_line = (0, 0, len(stripe_flops), len(stripe_gates))
    else:
        top_flops, top_gates = local_rows(level, chains[:CHAINS_PER_LEVEL], roots, "scan_tb.dut.u_design")
        stripe = blocks["nae_stripe"]
        stripe_flops, stripe_gates = local_rows(stripe, stripe.chains, stripe.roots, "nae_stripe")
        blocks_line = (len(top_flops), len(top_gates), len(stripe_flops), len(stripe_gates))
        expected_flops = [name for _i, _p, name in top_flops]
        expected_gates = [name for _i, _p, name in top_gates]
        for number in range(STRIPES):
            expected_flops += [f"u_stripe{number}.{name}" for _i, _p, name in stripe_flops]
            expected_gates += [f"u_stripe{number}.{name}" for _i, _p, name in stripe_gates]
        if expected_flops != [flop["name"] for flop in flops] or expected_gates != [name for name, _g in gates]:
            errors.append("the table's order does not follow the top's flops and then each stripe's")

    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    write_table(args.table, args.top, chains, flops, gates, blocks_line)
    write_probes(args.probes, args.top, top_flops, top_gates, stripe_flops, stripe_gates)

    lengths = [chain["length"] for chain in chains]
    for error in errors[:40]:
        print(f"CHAINS {args.top}: {error}")
    if len(errors) > 40:
        print(f"CHAINS {args.top}: {len(errors) - 40} more faults")
    print(f"CHAINS {args.top}: {len(chains)} chains, {len(flops)} flops, longest {max(lengths)}, shortest "
          f"{min(lengths)}, {len(gates)} clock gates, {len(off_chain)} flops off the chains, {len(errors)} faults")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
