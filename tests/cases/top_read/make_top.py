#!/usr/bin/env python3
"""Writes top.v, the read test's top: four bfw_engine copies, one for each orientation that the read test places
(read_test_top.tcl), each with a top register on every port that the timing views time, so that each port arc is
timed register to register at the top.

The ports, their directions and their clocks come from the hand-off set (the abstract and port_timing.txt), so
the top follows the block's interface. scan_en and scan_mode are tied low as in functional use, and the inputs
that reach no register (the unread APB bits) are left open. Run it again when the block's ports change:

    python3 tests/cases/top_read/make_top.py --handoff HANDOFF > tests/cases/top_read/top.v
"""
import argparse
import os
import re
import sys

REGISTER = "DFFHQNx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIED_LOW = ("scan_en", "scan_mode")
CLOCKS = ("clk", "pclk")
# The radio unit carries two copies, one a carrier; the read test places four, to cover every orientation that a
# top may give the block (R0, MY, MX, R180).
COPIES = 4


def block_ports(handoff, design):
    """Ports of the block in the abstract's order: name -> (direction, width), buses by their bits."""
    text = open(os.path.join(handoff, f"{design}.lef")).read()
    bits = {}
    for name, direction, use in re.findall(r"^  PIN (\S+)\n\s*DIRECTION (\w+) ;\n\s*USE (\w+) ;", text, re.M):
        if use != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = bits.setdefault(base, [direction.lower(), set()])
        if index is not None:
            entry[1].add(index)
    return {name: (direction, max(indices) + 1 if indices else 0) for name, (direction, indices) in sorted(bits.items())}


def port_clocks(handoff):
    """Clock of every timed port bit in port_timing.txt; ports without arcs are left out."""
    clocks = {}
    for line in open(os.path.join(handoff, "port_timing.txt")):
        words = line.split()
        if len(words) >= 3 and words[1] in ("input", "output") and words[2] != "-":
            clocks[words[0]] = words[2]
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--design", default="bfw_engine")
    args = parser.parse_args()
    ports = block_ports(args.handoff, args.design)
    clocks = port_clocks(args.handoff)

    top_ports = [("input", name) for name in CLOCKS]
    body = []
    for copy in range(COPIES):
        prefix = f"c{copy}"
        wires, registers, connections = [], [], []
        for name, (direction, width) in ports.items():
            if name in CLOCKS:
                connections.append(f".{name}({name})")
                continue
            wire = f"{prefix}_{name}"
            wires.append(f"  wire {f'[{width - 1}:0] ' if width else ''}{wire};")
            connections.append(f".{name}({wire})")
            if name in TIED_LOW:
                registers.append(f"  {TIE_LOW} {wire}_tie (.L({wire}));")
                continue
            for index in range(width) if width else [None]:
                bit = name if index is None else f"{name}[{index}]"
                net = wire if index is None else f"{wire}[{index}]"
                stem = f"{wire}" if index is None else f"{wire}_{index}"
                clock = clocks.get(bit)
                if clock is None:
                    continue
                if direction == "input":
                    top_ports.append(("input", f"{stem}_in"))
                    registers.append(f"  {REGISTER} {stem}_reg (.CLK({clock}), .D({stem}_in), .QN({net}));")
                else:
                    top_ports.append(("output", f"{stem}_out"))
                    registers.append(f"  {REGISTER} {stem}_reg (.CLK({clock}), .D({net}), .QN({stem}_out));")
        body.append(f"  // COPY {copy}")
        body += wires
        body.append("")
        body += registers
        body.append("")
        body.append(f"  {args.design} u_bfw{copy} (")
        body.append(",\n".join(f"      {connection}" for connection in connections) + ");")
        body.append("")
    out = [f"// Top of the hand-off read test: {COPIES} bfw_engine copies, one an orientation, with a top register on",
           "// every port that the timing views time. Written by make_top.py from the hand-off set; do not edit by hand.",
           "module bfw_top ("]
    out.append(",\n".join(f"    {direction} {name}" for direction, name in top_ports))
    out.append(");")
    out.append("")
    sys.stdout.write("\n".join(out + body) + "endmodule\n")


if __name__ == "__main__":
    main()
