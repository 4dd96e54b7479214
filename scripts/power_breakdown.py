#!/usr/bin/env python3
"""Power of a sign-off power report by group, unit, register bank and load rate."""
import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
# Cells that the tree builder and the flow's SRAM step add to the clock network
CLOCK_NET = re.compile(r"^(clkbuf|clkload|clknet|clk_)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
RATE_CLASSES = [(0.0, "never"), (0.001, "below 0.1%"), (0.01, "0.1 to 1%"), (0.1, "1 to 10%"), (0.5, "10 to 50%"),
                (float("inf"), "50% and more")]


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: not an instance power table")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unreadable line {line!r}")
            rows.append((fields[0], fields[1], float(fields[total]) * 1e3))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def read_output_rates(path, clock_hz):
    """Toggles a clock cycle of each register's output, from the activity annotation."""
    rates = {}
    with open(path) as annotation:
        for line in annotation:
            match = ACTIVITY.match(line.strip())
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            instance, _, name = pin.rpartition(".")
            if name in ("Q", "QN"):
                rates[instance] = float(match.group(2)) / clock_hz
    if not rates:
        sys.exit(f"{path}: no register outputs annotated")
    return rates


def group_of(name, cell):
    if MACRO.match(cell):
        return "macros"
    if GATE.match(cell) or CLOCK_NET.match(name):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_lanes" and len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) == 1:
        return "(top)"
    return parts[0]


def bank_of(name):
    """A register's bank: its name without bit indices and the synthesis suffix."""
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", re.sub(r"\[\d+\](?=[^\[]*$)", "", name))


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i])
                        for i, cell in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run, for load rates")
    parser.add_argument("--period-ns", type=float, default=0.889)
    parser.add_argument("--stated-mw", type=float, default=0.0,
                        help="macro power that the check adds beside the instances, for the total")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list, largest first")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    rates = read_output_rates(args.activity, 2e9 / args.period_ns) if args.activity else {}

    # GROUPS
    groups = collections.Counter()
    for name, cell, power in rows:
        groups[group_of(name, cell)] += power
    total = sum(groups.values())
    table = [[group, f"{groups[group]:.2f}"] for group in ("clock network", "registers", "logic", "macros")]
    table.append(["instances", f"{total:.2f}"])
    if args.stated_mw:
        table.append(["stated macro power", f"{args.stated_mw:.2f}"])
        table.append(["total", f"{total + args.stated_mw:.2f}"])
    print_table("Power by group (mW)", ["group", "mW"], table)

    # MACROS
    table = [[name, cell, f"{power:.3f}"] for name, cell, power in rows if MACRO.match(cell)]
    print_table("Macros from their Liberty (mW, stated power not included)", ["instance", "cell", "mW"], table)

    # UNITS
    units = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, cell, power in rows:
        group = group_of(name, cell)
        unit = "clock tree" if CLOCK_NET.match(name) else unit_of(name)
        units[unit][group] += power
        if group == "registers":
            counts[unit] += 1
    table = []
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        if sum(units[unit].values()) < 0.005:
            continue
        table.append([unit, counts[unit]] + [f"{units[unit][group]:.3f}" for group in
                                              ("clock network", "registers", "logic", "macros")]
                     + [f"{sum(units[unit].values()):.3f}"])
    print_table("Power by unit (mW)", ["unit", "registers", "clock gates and tree", "registers", "logic", "macros",
                                       "total"], table)

    if not rates:
        return

    # LOAD RATES
    classes = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for name, cell, power in rows:
        if group_of(name, cell) != "registers":
            continue
        if name not in rates:
            missing += 1
            continue
        rate = rates[name]
        label = next(label for bound, label in RATE_CLASSES if rate <= bound)
        classes[label][0] += 1
        classes[label][1] += power
    table = [[label, classes[label][0], f"{classes[label][1]:.3f}"] for _, label in RATE_CLASSES]
    print_table("Registers by output changes a clock cycle", ["changes", "registers", "mW"], table)
    if missing:
        sys.exit(f"{missing} registers have no annotated output")

    # BANKS
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, power in rows:
        if group_of(name, cell) != "registers":
            continue
        bank = banks[bank_of(name)]
        bank[0] += 1
        bank[1] += power
        bank[2] += rates[name]
    table = [[bank, count, f"{power:.3f}", f"{1000 * power / count:.2f}", f"{100 * changes / count:.2f}"]
             for bank, (count, power, changes) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]]
    print_table("Largest register banks", ["bank", "registers", "mW", "uW a register", "% changes a cycle"], table)


if __name__ == "__main__":
    main()
