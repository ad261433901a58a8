#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(rf"(?ms)^module {re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text)
    if not module:
        print(f"model wrapper: no module {args.top} in {args.netlist}")
        return 1
    ports = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    missing = [port for port in ports if port not in declared]
    if missing:
        print(f"model wrapper: no direction for {', '.join(missing[:5])}")
        return 1

    lines = [f"module {args.top}_model ({', '.join(ports)});"]
    for port in ports:
        direction, width = declared[port]
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {args.top} u_model (\n    {connections});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"model wrapper: {args.out} with {len(ports)} ports of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
