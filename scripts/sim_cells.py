#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
FLAVOURS = ["R", "L", "SL"]
CLOCK_TO_Q = "0.05"


def main():
    parser = argparse.ArgumentParser(description="Cell models for netlist simulation, in every flavour of the netlist.")
    parser.add_argument("models", help="the kit's folder of RVT cell models")
    parser.add_argument("out")
    args = parser.parse_args()

    primitives = {}
    modules = []
    for group in GROUPS:
        path = os.path.join(args.models, f"asap7sc7p5t_{group}.v")
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)
    if len(modules) < 200:
        sys.exit(f"{args.models}: only {len(modules)} cell models found")

    # The kit models only RVT. The other flavours share its logic, so each model is repeated under their names.
    # Flops get a small clock-to-output delay, because the tree's buffers delay the clock by delta cycles
    # only, and a later flop would otherwise take its neighbour's new value in the same edge.
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(primitives.values()) + "\n\n")
        for flavour in FLAVOURS:
            for module in modules:
                module = module.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                module = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #{CLOCK_TO_Q} (\1, \2);", module)
                out.write(module + "\n\n")
    print(f"wrote {args.out}: {len(modules)} cells in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
