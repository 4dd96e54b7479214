004 closing: fixes after the first sign-off
===========================================

The fixes listed in run 003 went into the flow and the RTL, and the layout
was rebuilt from synthesis and signed off again.

- Each SRAM clock pin hangs on a clock buffer of its own, fed from the parent
  of its nearest leaf, which took the register file's 50 fF off a shared
  leaf. Clock-pin slew at TT fell from 104 ps to 43.9 ps.
- Hold is repaired once more under the shift constraints after global
  routing. Hold in shift mode went from -10.1 ps at FF to met.
- Detailed routing starts at M2, which removed the single V0.M1.AUX.3
  marker.

Sign-off on that layout (RTL de8b572) passed every check but mutants and
rtl, with crossings and the record listed as open:

==================================  ==========  ==========
figure                              run 003     run 004
==================================  ==========  ==========
setup slack, func SS                +37.3 ps    +36.6 ps
hold slack, worst mode and corner   -10.1 ps    +9.86 ps
clock-pin slew at TT                104 ps      43.9 ps
clock latency, mean at SS           n/a         190 ps
clock skew                          n/a         16 ps
port skew                           n/a         10 ps
IR drop, worst rail                 n/a         2.09%
power at the workload               48.7 mW     48.5 mW
cell area                           7,163 um2   7,107 um2
router violations, DRC markers      0, 1        0, 0
==================================  ==========  ==========

- rtl failed with 430 of 6,893 registers reported as differing, all through
  788 registers that the check could not pair between the RTL and the
  netlist (two-dimensional arrays in u_search and u_coeff, such as
  ``top_position``). The same check passed in runs 003 and 005 on the same
  kind of netlist, so it rests on the pairing and not on the design. The
  netlist was proved equal to the synthesized one (equiv) in every run.
- crossings still failed on ``rst_n``: the reset bypass was merged into the
  reset logic of 310 flip-flops and clock gates. The bypass is now a kit AND
  gate of its own (commit a6803a5), kept through synthesis.
- mutants: 25 of 30 caught, see the README's list of open items.
