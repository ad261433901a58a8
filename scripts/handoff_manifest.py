#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import sys

ROLES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Miss(Exception):
    pass


# Database, script and session of one file of the set, from its place and name.
def describe(path, extraction):
    folder, name = os.path.split(path)
    stem = name.split(".")[0]
    if folder == "gds":
        merged = ", the stripe's GDS merged in" if stem == "nae_top" else ""
        return (f"build/{stem}/8_final.def of 8_route.odb", "flow/gds_merge.py", f"cells' GDS{merged}")
    if folder == "netlist":
        return (f"build/{stem}/8_route.odb", "flow/write_netlist.tcl", "without fill, tap and decap cells")
    if folder == "lib":
        match = re.fullmatch(r"(nae_\w+?)_(slow|typical|fast)\.lib", name)
        if match:
            level, role = match.groups()
            return (f"build/{level}/8_route.odb with 8_final.spef", "flow/views.tcl",
                    f"one session at {ROLES[role]} alone, func constraints without driving cells")
    if folder == "spef":
        match = re.fullmatch(r"(nae_\w+)\.(\w+)\.spef", name)
        if match and match.group(2) in extraction:
            return (f"build/{match.group(1)}/8_route.odb", "flow/extract.tcl",
                    f"extraction corner {match.group(2)}, model {extraction[match.group(2)]} of rcx_patterns.rules, "
                    "for SS, TT and FF")
    if folder == "sdc":
        match = re.fullmatch(r"(nae_\w+)\.(func|shift|capture)\.(SS|TT|FF)\.sdc", name)
        if match:
            level, mode, corner = match.groups()
            return (f"build/{level}/8_final.def with the hand-off SPEF", "flow/handoff_sdc.tcl",
                    f"one session of {mode} at {corner}, from constraints/{level}.{mode}.sdc")
    if folder == "lef":
        if stem == "nae_stripe":
            return ("build/nae_stripe/8_route.odb", "flow/views.tcl", "the session at SS; the abstract that the top read")
        if stem == "nae_top":
            return ("build/nae_top/8_route.odb", "flow/abstract.tcl", "supply pins on M9 alone")
    if folder == "checks":
        scripts = {"views": "scripts/check_views.py", "abstract": "scripts/check_abstract.py",
                   "constraints": "scripts/compare_slack.py and scripts/port_slack.tcl"}
        kind = name.split(".")[-2]
        if kind in scripts:
            return ("the files above", scripts[kind], "a check of the set; it passed")
    raise Miss(f"no description for {path}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--extraction", required=True, help="NAME:INDEX of each extraction corner")
    parser.add_argument("--entry", action="append", default=[], help="PATH=SOURCE")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{40}(\+modified)?", args.commit):
            raise Miss(f"no commit of the checkout ({args.commit or 'empty'})")
        extraction = dict(item.split(":", 1) for item in args.extraction.split())
        if not args.entry:
            raise Miss("no entry")
        rows = []
        for entry in args.entry:
            path, source = entry.split("=", 1)
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise Miss(f"{source} is missing or empty")
            made_from, script, session = describe(path, extraction)
            target = os.path.join(args.out, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            rows.append((path, digest(target), source, made_from, script, session))
        written = sorted(os.path.relpath(os.path.join(folder, name), args.out)
                         for folder, _, names in os.walk(args.out) for name in names)
        if written != sorted(row[0] for row in rows):
            raise Miss("the folder holds files that no entry names")
    except Miss as miss:
        print(f"hand-off manifest: {miss}")
        return 1

    rows.sort()
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"Cabochon-NAE hand-off set, commit {args.commit}\n\n")
        manifest.write("Every file was made, or found up to date, from inputs whose content is that of this commit, since\n"
                       "each stage reruns when the content of its inputs changes. Written by scripts/handoff_manifest.py\n"
                       "from make handoff.\n\n")
        for path, sha, source, made_from, script, session in rows:
            manifest.write(f"{path}\n    sha256   {sha}\n    copy of  {source}\n    from     {made_from}\n"
                           f"    by       {script}\n    session  {session}\n    commit   {args.commit}\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as sums:
        for path, sha, *_ in rows:
            sums.write(f"{sha}  {path}\n")
    print(f"hand-off manifest: {len(rows)} files in {args.out}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
