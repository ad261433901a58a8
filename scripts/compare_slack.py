#!/usr/bin/env python3

import argparse
import sys

FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
CLASSES = ["input_register", "register_output", "input_output"]
# The written delays carry four decimals of a picosecond.
TOLERANCE = 0.01


class Miss(Exception):
    pass


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"no slack summary {path}")
    summary = {"ports": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            if len(words) != 5:
                raise Miss(f"{path}: unparsed line {line}")
            summary["ports"][words[2]] = (words[1], number(words[3]), number(words[4]))
        elif words[0] == "path":
            if len(words) == 4 and words[3] == "none":
                summary[f"{words[1]} {words[2]}"] = None
            elif len(words) == 6:
                summary[f"{words[1]} {words[2]}"] = (float(words[3]), words[4], words[5])
            else:
                raise Miss(f"{path}: unparsed line {line}")
        elif len(words) == 2:
            summary[words[0]] = words[1]
        else:
            raise Miss(f"{path}: unparsed line {line}")
    wanted = FIGURES + [f"{name} {side}" for name in CLASSES for side in ("setup", "hold")]
    missing = [key for key in wanted if key not in summary]
    if missing:
        raise Miss(f"{path}: no {', '.join(missing)}")
    for key in FIGURES:
        summary[key] = float(summary[key])
    if not summary["ports"]:
        raise Miss(f"{path}: no port")
    return summary


def number(text):
    return None if text.lower() == "inf" else float(text)


# The lines that reading the constraints printed, between the session's markers.
def read_messages(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Miss(f"no session log {path}")
    starts = [index for index, line in enumerate(lines) if line.startswith("SDC START")]
    ends = [index for index, line in enumerate(lines) if line.startswith("SDC END")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Miss(f"{path}: the constraints were not read to their end")
    return [line for line in lines[starts[0] + 1:ends[0]]
            if line.startswith(("[WARNING", "[ERROR", "Error", "Warning"))]


def compare(label, committed_path, written_path, log_path, misses):
    committed = read_summary(committed_path)
    written = read_summary(written_path)
    messages = read_messages(log_path)
    if messages:
        print(f"{label}: reading {written['sdc']} printed {messages[0]}" +
              (f" and {len(messages) - 1} more" if len(messages) > 1 else "") + ": MISS")
        misses.append(f"{label} read")
    rows = []
    for key in FIGURES:
        rows.append((key, committed[key], written[key]))
    for name in CLASSES:
        for side in ("setup", "hold"):
            key = f"{name} {side}"
            if (committed[key] is None) != (written[key] is None):
                print(f"{label} {key}: a path on one side only: MISS")
                misses.append(f"{label} {key}")
                continue
            if committed[key] is None:
                continue
            rows.append((key, committed[key][0], written[key][0]))
    worst = 0.0
    if set(committed["ports"]) != set(written["ports"]):
        print(f"{label}: the two sessions time other ports: MISS")
        misses.append(f"{label} ports")
    port_worst = (0.0, "")
    for name in sorted(set(committed["ports"]) & set(written["ports"])):
        before, after = committed["ports"][name], written["ports"][name]
        for side, index in (("setup", 1), ("hold", 2)):
            if (before[index] is None) != (after[index] is None):
                print(f"{label} port {name} {side}: constrained on one side only: MISS")
                misses.append(f"{label} {name} {side}")
            elif before[index] is not None and abs(after[index] - before[index]) > port_worst[0]:
                port_worst = (abs(after[index] - before[index]), f"{name} {side}")
    flag = "" if port_worst[0] <= TOLERANCE else "  MISS"
    print(f"{label} every port: {len(committed['ports'])} ports, largest difference {port_worst[0]:.4f}"
          f"{' at ' + port_worst[1] if port_worst[1] else ''}{flag}")
    if flag:
        misses.append(f"{label} ports")
    worst = max(worst, port_worst[0])
    for key, before, after in rows:
        difference = after - before
        worst = max(worst, abs(difference))
        flag = "" if abs(difference) <= TOLERANCE else "  MISS"
        print(f"{label} {key:<24} committed {before:12.4f}  written {after:12.4f}  difference {difference:+.4f}{flag}")
        if flag:
            misses.append(f"{label} {key}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", default=[], nargs=4,
                        metavar=("LABEL", "COMMITTED", "WRITTEN", "WRITTEN_LOG"),
                        help="slack summaries of the committed and the written constraints, and the latter's log")
    args = parser.parse_args()

    misses = []
    try:
        if not args.pair:
            raise Miss("no pair of sessions given")
        worst = 0.0
        for label, committed, written, log in args.pair:
            worst = max(worst, compare(label, committed, written, log, misses))
    except Miss as miss:
        print(f"constraints check: {miss}: MISS")
        return 1
    print(f"constraints check: {len(args.pair)} pairs, largest difference {worst:.4f} ps, {len(misses)} misses" +
          (f" ({'; '.join(misses)})" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
