#!/usr/bin/env python3
import argparse
import math
import re
import sys

LIMIT_UM = 1.0


def read_sites(path):
    sites = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3:
                raise SystemExit(f"{path}: cannot read '{line.strip()}'")
            sites[words[0].replace("\\", "")] = (float(words[1]), float(words[2]))
    if not sites:
        raise SystemExit(f"{path}: no sites")
    return sites


def read_placement(path, names):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise SystemExit(f"{path}: no units or components")
    scale = float(units.group(1))
    placed = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            if name in names:
                placed[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Distance of each slice register from its scripted site.")
    parser.add_argument("sites")
    parser.add_argument("layout_def")
    parser.add_argument("--report")
    args = parser.parse_args()

    sites = read_sites(args.sites)
    placed = read_placement(args.layout_def, sites)
    rows = []
    for name, (x, y) in sites.items():
        if name in placed:
            rows.append((math.hypot(placed[name][0] - x, placed[name][1] - y), name))
        else:
            rows.append((math.inf, name))
    rows.sort(reverse=True)

    lines = [f"{distance:8.3f} {name}" for distance, name in rows]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    far = [row for row in rows if row[0] > LIMIT_UM]
    missing = [row for row in rows if math.isinf(row[0])]
    print(f"slice registers: {len(rows)}, largest move {rows[0][0]:.3f} um, "
          f"over {LIMIT_UM} um: {len(far)}, missing: {len(missing)}")
    for line in lines[:10]:
        print(line)
    if far:
        print("FAIL displacement")
        sys.exit(1)
    print("PASS displacement")


if __name__ == "__main__":
    main()
