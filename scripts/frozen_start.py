#!/usr/bin/env python3
"""Placed part of a floorplan DEF, the start of the final revision's [frozen] check"""
import argparse
import re
import sys


# Cells that the floorplan leaves unplaced belong to one revision's netlist, so they go with the
# nets, and so does the groups section, which names them as the members of the top's fence. The
# outline, pins, rows, regions, tracks, supply wires, macros, taps and end caps stay.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    out = []
    section = None
    kept = []
    entry = []
    count = 0
    for line in lines:
        if section is None and re.match(r"^COMPONENTS \d+ ;", line):
            section = "components"
            continue
        if section is None and re.match(r"^NETS \d+ ;", line):
            section = "nets"
            continue
        if section is None and re.match(r"^GROUPS \d+ ;", line):
            section = "groups"
            continue
        if section == "groups":
            if line.startswith("END GROUPS"):
                section = None
            continue
        if section == "components":
            if line.startswith("END COMPONENTS"):
                out.append(f"COMPONENTS {count} ;")
                out.extend(kept)
                out.append(line)
                section = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                if re.search(r"\+ (FIXED|PLACED|COVER) ", text):
                    kept.extend(entry)
                    count += 1
                entry = []
            continue
        if section == "nets":
            if line.startswith("END NETS"):
                out.append("NETS 0 ;")
                out.append(line)
                section = None
            continue
        out.append(line)

    if section is not None or not kept:
        sys.exit(f"frozen_start: {args.source} has no complete COMPONENTS and NETS sections")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"frozen_start: {count} placed instances kept in {args.out}")


if __name__ == "__main__":
    main()
