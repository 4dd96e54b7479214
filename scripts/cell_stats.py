#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_128x64.lef", "fakeram7_128x64.lef"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# OUTLINE
UTILIZATION = 0.54
CORE_MARGIN = 2.16
ROW_STEP = 0.54      # two rows, so that the 3:2 width is a whole number of sites
ASPECT = 1.5


def lef_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(PLATFORM, "lef", name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def instances(path, sizes):
    found = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match[1] in sizes:
                found[match[1]] += 1
    return found


def flavour(cell):
    return cell.rsplit("_", 1)[-1] if "_ASAP7_75t_" in cell else "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--outline", action="store_true", help="print the die for flow/settings.tcl")
    args = parser.parse_args()

    sizes = lef_sizes()
    cells = instances(args.netlist, sizes)
    if not cells:
        sys.exit(f"{args.netlist}: no cell of the kit found")
    area = {cell: sizes[cell][0] * sizes[cell][1] for cell in cells}

    macros = {cell: count for cell, count in cells.items() if flavour(cell) == "macro"}
    standard = {cell: count for cell, count in cells.items() if cell not in macros and not cell.startswith(PHYSICAL)}
    buffers = {cell: count for cell, count in standard.items() if cell.startswith(("BUF", "HB"))}
    flops = {cell: count for cell, count in standard.items() if cell.startswith(("DFF", "SDF"))}
    gates = {cell: count for cell, count in standard.items() if cell.startswith("ICG")}

    def total(group):
        return sum(count for count in group.values()), sum(count * area[cell] for cell, count in group.items())

    count, std_area = total(standard)
    buffer_count, buffer_area = total(buffers)
    macro_count, macro_area = total(macros)
    scan_area = std_area
    for cell, number in flops.items():
        base, _, vt = cell.rpartition("_ASAP7_75t_")
        if base in SCAN_TWINS:
            width, height = sizes[f"{SCAN_TWINS[base]}_ASAP7_75t_{vt}"]
            scan_area += number * (width * height - area[cell])
    by_flavour = Counter()
    for cell, number in standard.items():
        by_flavour[flavour(cell)] += number

    if args.outline:
        used = scan_area + macro_area
        margin = CORE_MARGIN
        height = (5 * margin + math.sqrt(25 * margin ** 2 - 6 * (4 * margin ** 2 - used / UTILIZATION))) / 3
        steps = (height - 2 * margin) / ROW_STEP
        outlines = []
        for core_height in (math.floor(steps) * ROW_STEP, math.ceil(steps) * ROW_STEP):
            die_height = core_height + 2 * margin
            core_area = (ASPECT * die_height - 2 * margin) * core_height
            outlines.append((abs(used / core_area - UTILIZATION), die_height, core_area))
        _, die_height, core_area = min(outlines)
        print(f"set die_width {ASPECT * die_height:.3f}")
        print(f"set die_height {die_height:.3f}")
        print(f"# {used:.1f} um2 of cells with scan flops and macros, {100 * used / core_area:.1f}% of a {core_area:.1f} um2 core")
        return

    print(f"cells               {count:8d}   area {std_area:10.1f} um2")
    print(f"without buffers     {count - buffer_count:8d}   area {std_area - buffer_area:10.1f} um2")
    print(f"flip-flops          {total(flops)[0]:8d}   cell area with scan flops {scan_area:8.1f} um2")
    print(f"clock gates         {total(gates)[0]:8d}")
    print(f"macros              {macro_count:8d}   area {macro_area:10.1f} um2")
    for name in ("R", "L", "SL"):
        print(f"{name + 'VT':<19} {by_flavour[name]:8d}   {100 * by_flavour[name] / count:5.1f}% of cells")


if __name__ == "__main__":
    main()
