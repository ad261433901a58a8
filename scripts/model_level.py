#!/usr/bin/env python3

import argparse
import bisect
import math
import os
import re
import sys

CLASSES = [("input_register", "port to register"), ("register_output", "register to port"),
           ("input_output", "port to port")]
HEAD = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
BRACE = re.compile(r"[{}]")


class Miss(Exception):
    pass


# SESSION SUMMARIES
def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Miss(f"{path}: unparsed line {line}")
    if not math.isfinite(value):
        raise Miss(f"{path}: unparsed line {line}")
    return value


# The port summary writes an unconstrained slack as inf, in any case.
def slack(text, path, line):
    return None if text.lower() == "inf" else number(text, path, line)


def read_session(path, kind):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"no session summary {path}")
    if not lines or lines[-1] != "end":
        raise Miss(f"{path}: the session did not reach its end")
    session = {"ports": {}, "paths": {}, "clock": {}}
    for line in lines[:-1]:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("kind", "level", "corner", "sdc") and len(words) == 2:
            session[key] = words[1]
        elif key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns") and len(words) == 2:
            session[key] = number(words[1], path, line)
        elif key == "port" and len(words) == 5:
            values = [slack(word, path, line) for word in words[3:]]
            session["ports"][words[2]] = (words[1], values[0], values[1])
        elif key == "path" and len(words) == 4 and words[3] == "none":
            session["paths"][(words[1], words[2])] = None
        elif key == "path" and len(words) == 6:
            session["paths"][(words[1], words[2])] = (number(words[3], path, line), words[4], words[5])
        elif key == "clock" and len(words) >= 3:
            session["clock"][words[1]] = words[2:]
        else:
            raise Miss(f"{path}: unparsed line {line}")
    if session.get("kind") != kind:
        raise Miss(f"{path}: a {session.get('kind', 'unnamed')} session, not {kind}")
    if len(session["paths"]) != 2 * len(CLASSES):
        raise Miss(f"{path}: {len(session['paths'])} path classes, not {2 * len(CLASSES)}")
    if not session["ports"]:
        raise Miss(f"{path}: no port")
    wanted = {"name": 2, "period": 1, "pulse_width": 2, "min_period": 2}
    wanted.update({"pin_early": 3, "pin_late": 3} if kind == "model" else
                  {"registers": 2, "register_early": 2, "register_late": 2})
    for name, count in wanted.items():
        if len(session["clock"].get(name, [])) != count:
            raise Miss(f"{path}: no clock {name} line of {count} fields")
    return session


def clock_figure(session, name, path):
    words = session["clock"][name]
    return number(words[0], path, " ".join(words))


# LIBERTY
# Immediate child groups of the text between start and end, as (name, argument, body start, body end).
def children(text, start, end):
    found = []
    position = start
    while True:
        head = HEAD.search(text, position, end)
        if not head:
            return found
        depth = 1
        index = head.end()
        while depth:
            brace = BRACE.search(text, index, end)
            if not brace:
                raise Miss(f"unbalanced group {head.group(1)}({head.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append((head.group(1), head.group(2).strip().strip('"'), head.end(), index - 1))
        position = index


def attributes(text, start, end):
    parts = []
    position = start
    for _, _, body_start, body_end in children(text, start, end):
        parts.append(text[position:body_start])
        position = body_end + 1
    parts.append(text[position:end])
    return {match.group(1): match.group(2).strip().strip('"')
            for match in re.finditer(r"(\w+)\s*:\s*([^;]+);", "".join(parts))}


def read_model(path):
    try:
        text = open(path).read()
    except OSError:
        raise Miss(f"cannot read {path}")
    libraries = children(text, 0, len(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise Miss(f"{path}: not one library group")
    _, _, start, end = libraries[0]
    templates = {}
    cells = []
    for name, argument, body_start, body_end in children(text, start, end):
        if name == "lu_table_template":
            body = text[body_start:body_end]
            index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
            variable = attributes(text, body_start, body_end).get("variable_1")
            templates[argument] = (variable, [float(value) for value in index.group(1).split(",")] if index else None)
        elif name == "cell":
            cells.append((body_start, body_end))
    if len(cells) != 1:
        raise Miss(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for name, argument, body_start, body_end in children(text, *cells[0]):
        groups = [(name, argument, body_start, body_end)]
        if name == "bus":
            groups = [group for group in children(text, body_start, body_end) if group[0] == "pin"]
        for _, pin, pin_start, pin_end in groups:
            if _ != "pin":
                continue
            direction = attributes(text, pin_start, pin_end).get("direction")
            arcs = []
            for group, _, timing_start, timing_end in children(text, pin_start, pin_end):
                if group != "timing":
                    continue
                kind = attributes(text, timing_start, timing_end).get("timing_type", "combinational")
                tables = {table: (template, text[table_start:table_end])
                          for table, template, table_start, table_end in children(text, timing_start, timing_end)}
                arcs.append((kind, tables))
            pins[pin] = (direction, arcs)
    if not pins:
        raise Miss(f"{path}: no pin")
    return {"pins": pins, "templates": templates, "path": path}


# The clock tree path delay of the clock pin at the given slew, by its rising table.
def tree_delay(model, clock_pin, kind, slew):
    if clock_pin not in model["pins"]:
        raise Miss(f"{model['path']}: no pin {clock_pin}")
    found = [tables for arc_kind, tables in model["pins"][clock_pin][1] if arc_kind == kind]
    if len(found) != 1 or "cell_rise" not in found[0]:
        raise Miss(f"{model['path']}: {len(found)} {kind} groups with a rising table on {clock_pin}, not one")
    template, body = found[0]["cell_rise"]
    variable, index = model["templates"].get(template, (None, None))
    values = re.search(r"values\s*\(\s*\"([^\"]*)\"\s*\)", body)
    if variable != "input_net_transition" or not index or not values:
        raise Miss(f"{model['path']}: unparsed {kind} table on {clock_pin}")
    values = [float(value) for value in values.group(1).split(",")]
    if len(values) != len(index) or len(index) < 2:
        raise Miss(f"{model['path']}: {kind} table on {clock_pin} does not fit its index")
    position = min(max(bisect.bisect(index, slew) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (slew - low) / (high - low)


def describe(names):
    names = sorted(names)
    return "none" if not names else ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def model_summary(model, clock_pin):
    inputs = {pin: {kind for kind, _ in arcs} for pin, (direction, arcs) in model["pins"].items()
              if direction == "input" and pin != clock_pin}
    outputs = {pin: {kind for kind, _ in arcs} for pin, (direction, arcs) in model["pins"].items()
               if direction == "output"}
    setup = [pin for pin, kinds in inputs.items() if "setup_rising" in kinds]
    hold = [pin for pin, kinds in inputs.items() if "hold_rising" in kinds]
    edge = [pin for pin, kinds in outputs.items() if "rising_edge" in kinds]
    bare = [pin for pin, kinds in list(inputs.items()) + list(outputs.items()) if not kinds]
    clock_kinds = sorted({kind for kind, _ in model["pins"][clock_pin][1]})
    return (f"model {os.path.basename(model['path'])}: {len(inputs)} inputs, {len(setup)} with a setup arc and "
            f"{len(hold)} with a hold arc (hold only: {describe(set(hold) - set(setup))}); {len(outputs)} outputs, "
            f"{len(edge)} with a clock-to-output arc; no arc at {describe(bare)}; {clock_pin}: {', '.join(clock_kinds)}")


# DERATES
# The constraints' global early and late derates, which a model's cell arcs take in the timer.
def global_derates(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"cannot read {path}")
    derates = {}
    for line in lines:
        match = re.match(r"^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$", line.strip())
        if match:
            if match.group(1) in derates:
                raise Miss(f"{path}: more than one global {match.group(1)} derate")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Miss(f"{path}: no global early and late derate")
    return derates


# COMPARISON
def text(value):
    return "none" if value is None else f"{value:.1f}"


def signed(value):
    return "0.0" if abs(value) < 0.05 else f"{value:+.1f}"


def port_differences(level, model, name, side):
    index = 1 if side == "setup" else 2
    optimistic = pessimistic = None
    one_side = []
    for port, figures in level["ports"].items():
        if figures[0] != name:
            continue
        measured, modelled = figures[index], model["ports"][port][index]
        if (measured is None) != (modelled is None):
            one_side.append(f"{port} ({'level' if modelled is None else 'model'} only)")
            continue
        if measured is None:
            continue
        difference = modelled - measured
        if difference > 0 and (optimistic is None or difference > optimistic[0]):
            optimistic = (difference, port)
        if difference <= 0 and (pessimistic is None or difference < pessimistic[0]):
            pessimistic = (difference, port)
    return optimistic, pessimistic, one_side


def compare(mode, corner, level_path, model_path, bare_path, model, derates, rows, notes):
    level = read_session(level_path, "level")
    derated = read_session(model_path, "model")
    underated = read_session(bare_path, "model")
    if set(level["ports"]) != set(derated["ports"]) or set(level["ports"]) != set(underated["ports"]):
        raise Miss(f"{mode} {corner}: the level and model sessions time other ports")
    for port, figures in level["ports"].items():
        if derated["ports"][port][0] != figures[0]:
            raise Miss(f"{mode} {corner}: {port} is of another class in the model session")

    for name, label in CLASSES:
        for side in ("setup", "hold"):
            measured = level["paths"][(name, side)]
            modelled = derated["paths"][(name, side)]
            bare = underated["paths"][(name, side)]
            optimistic, pessimistic, one_side = port_differences(level, derated, name, side)
            if measured is None and modelled is None and not one_side:
                continue
            worst = measured[1] if measured and measured[1] != "-" else (measured[2] if measured else "")
            model_worst = modelled[1] if modelled and modelled[1] != "-" else (modelled[2] if modelled else "")
            rows.append([mode, corner, label, side, text(measured and measured[0]), text(modelled and modelled[0]),
                         signed(modelled[0] - measured[0]) if measured and modelled else "",
                         text(bare and bare[0]), worst or "none", model_worst or "none",
                         f"{signed(optimistic[0])} {optimistic[1]}" if optimistic else "none",
                         f"{signed(pessimistic[0])} {pessimistic[1]}" if pessimistic else "none", str(len(one_side))])
            if one_side:
                notes.append(f"{mode} {corner} {label} {side}: timed on one side only at {len(one_side)} ports: "
                             f"{describe(one_side)}")

    # Clock pin
    clock_pin = derated["clock"]["name"][1]
    for key, label in (("pulse_width", "pulse width"), ("min_period", "minimum period")):
        measured = clock_figure(level, key, level_path)
        modelled = clock_figure(derated, key, model_path)
        bare = clock_figure(underated, key, bare_path)
        rows.append([mode, corner, "clock pin", label, text(measured), text(modelled), signed(modelled - measured),
                     text(bare), level["clock"][key][1], derated["clock"][key][1], "", "", ""])
    registers, unclocked = (int(word) for word in level["clock"]["registers"])
    if unclocked:
        notes.append(f"{mode} {corner}: {unclocked} of {registers} register clock pins have no rising arrival "
                     f"in the level session and are left out of its insertion")
    for side, kind in (("early", "min_clock_tree_path"), ("late", "max_clock_tree_path")):
        measured = clock_figure(level, f"register_{side}", level_path)
        figures = []
        for session, path, derate in ((derated, model_path, derates[side]), (underated, bare_path, 1.0)):
            arrival, slew = (number(word, path, "clock pin") for word in session["clock"][f"pin_{side}"][:2])
            figures.append(arrival + derate * tree_delay(model, clock_pin, kind, slew))
        rows.append([mode, corner, "clock pin", f"insertion {side}", text(measured), text(figures[0]),
                     signed(figures[0] - measured), text(figures[1]), level["clock"][f"register_{side}"][1],
                     f"{clock_pin} {kind}", "", "", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--model", action="append", default=[], help="CORNER=PATH of the level's model")
    parser.add_argument("--sdc", action="append", default=[], help="MODE.CORNER=PATH of the sessions' constraints")
    args = parser.parse_args()

    rows = []
    notes = []
    try:
        models = dict(item.split("=", 1) for item in args.model)
        constraints = dict(item.split("=", 1) for item in args.sdc)
        corners = args.corners.split()
        modes = args.modes.split()
        if not corners or not modes:
            raise Miss("no mode or corner given")
        for corner in corners:
            if corner not in models:
                raise Miss(f"no model for {corner}")
            model = read_model(models[corner])
            clock_pins = set()
            for mode in modes:
                key = f"{mode}.{corner}"
                if key not in constraints:
                    raise Miss(f"no constraints for {key}")
                base = os.path.join(args.dir, f"{{}}.{key}{{}}.txt")
                compare(mode, corner, base.format("level", ""), base.format("model", ".derated"),
                        base.format("model", ".underated"), model, global_derates(constraints[key]), rows, notes)
                clock_pins.add(read_session(base.format("model", ".derated"), "model")["clock"]["name"][1])
            for clock_pin in sorted(clock_pins):
                print(model_summary(model, clock_pin))
    except Miss as miss:
        print(f"model against level: {miss}")
        return 1

    header = ["mode", "corner", "class", "check", "level", "model", "difference", "model, not derated",
              "worst level", "worst model", "most optimistic port", "most pessimistic port", "one side"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    if not any(row[2] == "port to port" for row in rows):
        notes.append("port to port: no path in any session")
    for note in notes:
        print(note)
    print(f"model against level: {len(rows)} rows, {len(modes)} modes, {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
