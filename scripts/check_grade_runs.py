#!/usr/bin/env python3
import argparse
import json
import os
import sys

# The grades differ only in the core clock period and the constraints file that sets it.
DIFFERING = {"clocks", "flow"}


def load(path):
    """A revision's description names its own build folder, which is read as a common one."""
    name = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        return json.loads(handle.read().replace(f"build/{name}/", "build/GRADE/"))


def lane_defines(path, description):
    """A derivative builds the design and the bench with the same defines, which are then set aside."""
    design = description.pop("defines", [])
    bench = description.get("bench", {}).pop("defines", [])
    if design != bench:
        print(f"FAIL {path}: the design's defines {design} differ from the bench's {bench}")
        return None
    return design


def main():
    parser = argparse.ArgumentParser(description="Holds every grade's design description to the first one's: the same "
                                                 "sources, bench, runs and resets, with only the period and its "
                                                 "constraints file changed.")
    parser.add_argument("reference")
    parser.add_argument("others", nargs="+")
    parser.add_argument("--defines", action="store_true",
                        help="the others are derivatives, whose design and bench take the same defines")
    arguments = parser.parse_args()
    reference = load(arguments.reference)
    failed = False
    for path in arguments.others:
        other = load(path)
        if arguments.defines:
            defines = lane_defines(path, other)
            if defines is None:
                failed = True
                continue
            print(f"     {path}: design and bench defines {defines}")
        differences = [key for key in sorted(set(reference) | set(other))
                       if key not in DIFFERING and reference.get(key) != other.get(key)]
        ports = [clock["port"] for clock in reference["clocks"]], [clock["port"] for clock in other["clocks"]]
        if ports[0] != ports[1]:
            differences.append("clock ports")
        if reference["clocks"][1:] != other["clocks"][1:]:
            differences.append("clocks other than the core clock")
        if reference["flow"]["sdc"][1:] != other["flow"]["sdc"][1:]:
            differences.append("mode constraints")
        runs = other.get("bench", {}).get("plusargs", [])
        for key in differences:
            print(f"FAIL {path}: {key} differs from {arguments.reference}")
            if key == "bench":
                missing = [run for run in reference["bench"]["plusargs"] if run not in runs]
                added = [run for run in runs if run not in reference["bench"]["plusargs"]]
                print(f"     runs only in {arguments.reference}: {missing or 'none'}, only in {path}: {added or 'none'}")
        if differences:
            failed = True
        else:
            print(f"PASS {path}: {len(runs)} bench runs and every other entry as in {arguments.reference}, "
                  f"clk at {other['clocks'][0]['period_ns']} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
