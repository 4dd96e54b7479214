#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the logic cells of a layout.")
    parser.add_argument("layout_def")
    parser.add_argument("--limit", type=float, default=0.35)
    args = parser.parse_args()

    text = open(args.layout_def).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{args.layout_def}: no components")
    flavours = Counter()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if match and not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if not cells:
        sys.exit(f"{args.layout_def}: no standard cells")

    share = flavours["SL"] / cells
    print(f"logic cells {cells}: RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']} ({share:.1%})")
    if share > args.limit:
        print(f"FAIL SLVT share over {args.limit:.0%}")
        sys.exit(1)
    print(f"PASS SLVT share at most {args.limit:.0%}")


if __name__ == "__main__":
    main()
