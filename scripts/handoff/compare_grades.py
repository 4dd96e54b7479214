#!/usr/bin/env python3
import argparse
import re
import sys

from lef_shapes import Abstract

HEADER_KEYS = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE")


def header(abstract):
    found = {}
    for key in HEADER_KEYS:
        match = re.search(rf"^  {key} (.*?) ;", abstract.text, re.M)
        found[key] = match.group(1) if match else None
    return found


def shape_text(region, dbu):
    box = region.bbox()
    return f"{region.count()} shapes in ({box.left / dbu:.3f} {box.bottom / dbu:.3f}) ({box.right / dbu:.3f} {box.top / dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Compares two abstracts of the block: outline, macro header, pins "
                                                 "with their shapes on every layer, and the supply straps.")
    parser.add_argument("reference")
    parser.add_argument("other")
    arguments = parser.parse_args()
    reference = Abstract(arguments.reference)
    other = Abstract(arguments.other)
    differences = []

    # OUTLINE AND HEADER
    if reference.name != other.name:
        differences.append(f"macro {reference.name} against {other.name}")
    if (reference.width, reference.height) != (other.width, other.height):
        differences.append(f"size {reference.width} by {reference.height} against {other.width} by {other.height}")
    for key, value in header(reference).items():
        if header(other)[key] != value:
            differences.append(f"{key} {value} against {header(other)[key]}")

    # PINS AND SUPPLY STRAPS
    missing = sorted(set(reference.pins) - set(other.pins))
    added = sorted(set(other.pins) - set(reference.pins))
    if missing:
        differences.append(f"{len(missing)} pins only in {arguments.reference}, the first {missing[0]}")
    if added:
        differences.append(f"{len(added)} pins only in {arguments.other}, the first {added[0]}")
    compared = 0
    for name in sorted(set(reference.pins) & set(other.pins)):
        ours, theirs = reference.pins[name], other.pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {ours[key]} against {theirs[key]}")
        for layer in sorted(set(ours["layers"]) | set(theirs["layers"])):
            first = ours["layers"].get(layer)
            second = theirs["layers"].get(layer)
            if first is None or second is None or not (first ^ second).is_empty():
                differences.append(f"pin {name} on {layer}: "
                                   f"{shape_text(first, reference.dbu) if first is not None else 'no shape'} against "
                                   f"{shape_text(second, other.dbu) if second is not None else 'no shape'}")
        compared += 1

    for line in differences:
        print(f"FAIL {line}")
    supplies = [name for name in reference.pins if reference.pins[name]["use"] in ("POWER", "GROUND")]
    summary = (f"{reference.name} {reference.width} by {reference.height} um, {compared} pins compared "
               f"({len(supplies)} supply pins with their straps)")
    print(f"{'PASS' if not differences else 'FAIL'} {summary}")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
