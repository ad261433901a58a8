#!/usr/bin/env python3
"""Writes the pin limits into a level's timing model of one corner.

The session report of scripts/view_limits.tcl, from the level's routed layout, SPEF and full functional constraints
at the model's corner, gives each limit:

* a clock input: max_transition, the transition at the port (worse edge) under the constraints' driving cell, which
  is what the level's clock tree was built behind. No margin is added.
* a data input: max_transition, the lowest over the cell inputs that the port's net reaches of that pin's Liberty
  max_transition less the wire's slew degradation from the port to the pin, so that no cell input behind the port is
  driven past the limit that the level's repair held it to.
* an output: max_capacitance, the Liberty max_capacitance of the cell that drives the port, less the level's own
  load on the net (extracted wire and cell input pins), which is what the level above may add.

The model is rewritten in place, with each input's max_transition and each output's max_capacitance replaced, and a
table of the limits and their sources is written to --table.
"""

import argparse
import gzip
import math
import os
import re
import sys

TOKEN = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})|(\{)')


class Failure(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def unquote(value):
    return value.strip().strip('"')


class Library:
    """The units, defaults and pin limits of a Liberty file."""

    def __init__(self, path):
        self.path = path
        self.attributes = {}
        self.pins = {}
        text = strip_comments(read_text(path)).replace("\\\n", " ")
        stack = []
        for match in TOKEN.finditer(text):
            group, args, name, value, close, bare = match.groups()
            if group:
                stack.append((group, unquote(args)))
            elif close:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
            elif bare:
                stack.append(("", ""))
            elif name:
                kinds = [kind for kind, _ in stack]
                if kinds == ["library"]:
                    self.attributes[name] = unquote(value)
                elif len(kinds) == 3 and kinds[:2] == ["library", "cell"] and kinds[2] == "pin":
                    key = (stack[1][1], stack[2][1])
                    self.pins.setdefault(key, {})[name] = unquote(value)
        if stack:
            raise Failure(f"{path}: unbalanced braces")
        time_unit = self.attributes.get("time_unit")
        if time_unit != "1ps":
            raise Failure(f"{path}: time unit {time_unit}, not 1ps")

    def limit(self, cell, pin, attribute):
        if (cell, pin) not in self.pins:
            raise Failure(f"{self.path}: no pin {cell}/{pin}")
        own = self.pins[(cell, pin)]
        if attribute in own:
            return float(own[attribute]), f"{cell}/{pin} {attribute}"
        default = f"default_{attribute}"
        if default in self.attributes:
            return float(self.attributes[default]), f"{os.path.basename(self.path)} {default}"
        raise Failure(f"{self.path}: {cell}/{pin} has no {attribute} and the library no {default}")


def capacitance_unit(text, path):
    found = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not found or float(found.group(1)) != 1 or found.group(2).lower() != "ff":
        raise Failure(f"{path}: capacitance unit is not 1 fF")


def floor4(value):
    return math.floor(value * 1e4) / 1e4


def derive(session_path):
    """{pin: (attribute, value, kind, source)} from the session report."""
    libraries = {}

    def library(path):
        if path not in libraries:
            libraries[path] = Library(path)
            capacitance_unit(read_text(path), path)
        return libraries[path]

    limits = {}
    header = None
    with open(session_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "clock":
            port, rise, fall = words[1], float(words[2]), float(words[3])
            value = floor4(max(rise, fall))
            limits[port] = ("max_transition", value, "clock",
                            f"transition at the port under the driving cell, rise {rise:.4f} fall {fall:.4f}, no margin")
        elif kind == "load":
            port, pin, path, cell, port_slew, pin_slew = words[1:7]
            pin_name = pin.rsplit("/", 1)[1]
            limit, origin = library(path).limit(cell, pin_name, "max_transition")
            degradation = max(0.0, float(pin_slew) - float(port_slew))
            value = floor4(limit - degradation)
            if port not in limits or value < limits[port][1]:
                limits[port] = ("max_transition", value, "data",
                                f"{pin} {origin} {limit:g} less {degradation:.4f} of wire")
        elif kind == "driver":
            port, pin, path, cell, wire, pins = words[1:7]
            pin_name = pin.rsplit("/", 1)[1]
            limit, origin = library(path).limit(cell, pin_name, "max_capacitance")
            own = float(wire) + float(pins)
            value = floor4(limit - own)
            if value <= 0:
                raise Failure(f"{session_path}: output {port}: own load {own:.4f} fF is over {origin} {limit:g}")
            limits[port] = ("max_capacitance", value, "output",
                            f"{pin} {origin} {limit:g} less {float(wire):.4f} of wire and {float(pins):.4f} of pins")
        elif kind == "unloaded":
            raise Failure(f"{session_path}: input {words[1]} reaches no cell, so the level's closure set no limit")
        else:
            raise Failure(f"{session_path}: unknown line: {line}")
    if header is None:
        raise Failure(f"{session_path}: no header")
    return limits, header


GROUP_OPEN = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s*:\s*(.*?)\s*;\s*$")


def patch(model_path, limits, header, table_lines):
    text = read_text(model_path)
    capacitance_unit(text, model_path)
    if not re.search(r'^\s*time_unit\s*:\s*"1ps"\s*;', text, re.M):
        raise Failure(f"{model_path}: time unit is not 1ps")
    lines = text.splitlines()
    out = []
    stack = []
    pending = None  # (name, own lines) of a pin whose own attributes are being read
    seen = set()

    def flush():
        nonlocal pending
        name, own = pending
        pending = None
        direction = None
        for line in own[1:]:
            found = ATTRIBUTE.match(line)
            if found and found.group(2) == "direction":
                direction = found.group(3)
        if name not in limits:
            raise Failure(f"{model_path}: pin {name} has no limit in the session report")
        attribute, value, kind, _ = limits[name]
        wanted = {"input": "max_transition", "output": "max_capacitance"}.get(direction)
        if wanted != attribute:
            raise Failure(f"{model_path}: pin {name} is {direction}, but its limit is {attribute}")
        seen.add(name)
        indent = "      "
        kept = [own[0]]
        for line in own[1:]:
            found = ATTRIBUTE.match(line)
            if found and found.group(2) == attribute:
                continue
            if found:
                indent = found.group(1)
            kept.append(line)
        where = next(i for i, line in enumerate(kept) if ATTRIBUTE.match(line) and ATTRIBUTE.match(line).group(2) == "direction")
        kept.insert(where + 1, f"{indent}{attribute} : {value:.4f};")
        out.extend(kept)

    for number, line in enumerate(lines, 1):
        if line.count("{") + line.count("}") > 1:
            raise Failure(f"{model_path}:{number}: more than one brace on a line")
        opened = GROUP_OPEN.match(line) if "{" in line else None
        if "{" in line and not opened:
            raise Failure(f"{model_path}:{number}: unparsed group: {line.strip()}")
        if pending is not None and ("{" in line or "}" in line):
            flush()
        if opened:
            stack.append(opened.group(1))
            if opened.group(1) == "pin" and "cell" in stack:
                pending = (opened.group(2), [line])
                continue
        elif "}" in line:
            if not stack:
                raise Failure(f"{model_path}:{number}: unbalanced brace")
            stack.pop()
        if pending is not None:
            pending[1].append(line)
        else:
            out.append(line)
    if stack or pending is not None:
        raise Failure(f"{model_path}: unbalanced braces")
    missing = sorted(set(limits) - seen)
    if missing:
        raise Failure(f"{model_path}: no pin for the limits of {', '.join(missing[:5])}")
    # A note under the library's name says where the limits came from.
    note = [f"  /* Pin limits by scripts/view_limits.py from the session {header}.",
            "     Clock inputs: the transition at the port under the constraints' driving cell, no margin. Data inputs:",
            "     the Liberty max_transition of the cells behind the port less the wire's degradation. Outputs: the",
            "     driver's max_capacitance less the level's own wire and pin load. */"]
    # A note of an earlier run on the same model is replaced.
    start = next((i for i, line in enumerate(out) if line.lstrip().startswith("/* Pin limits by scripts/view_limits.py")), None)
    if start is not None:
        end = next(i for i in range(start, len(out)) if out[i].rstrip().endswith("*/"))
        del out[start:end + 1]
    for index, line in enumerate(out):
        if re.match(r"^\s*library\s*\(", line):
            out[index + 1:index + 1] = note
            break
    else:
        raise Failure(f"{model_path}: no library group")
    temporary = model_path + ".limits"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(temporary, model_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the level's model of the corner, rewritten in place")
    parser.add_argument("--session", required=True, help="the report of scripts/view_limits.tcl at that corner")
    parser.add_argument("--table", required=True, help="the limits and their sources, one pin a line")
    args = parser.parse_args()
    try:
        limits, header = derive(args.session)
        table = [f"# pin kind attribute value source; from {args.session}"]
        for pin in sorted(limits):
            attribute, value, kind, source = limits[pin]
            table.append(f"{pin} {kind} {attribute} {value:.4f} {source}")
        patch(args.model, limits, header, table)
        with open(args.table, "w") as handle:
            handle.write("\n".join(table) + "\n")
    except Failure as failure:
        print(f"view limits: {failure}", file=sys.stderr)
        return 1
    counts = {}
    for attribute, value, kind, _ in limits.values():
        low, high = counts.get(kind, (value, value))
        counts[kind] = (min(low, value), max(high, value))
    print(f"view limits: {args.model}: " + ", ".join(f"{kind} {low:.2f} to {high:.2f}" for kind, (low, high) in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
