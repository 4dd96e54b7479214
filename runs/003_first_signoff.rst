003 first sign-off: trial layout through routing and GDS
========================================================

The placed netlist of run 002 went through the clock tree, timing repair with
the constraints sourced again, global and detailed routing on M1 to M7, fill,
extraction and GDS. The SRAM clock pins were hung on the register tree after
it was built, and the bit-slice columns were legalized and locked before
global placement of the rest, so that detailed placement could not move them.
The whole sign-off command then ran on the result, in both modes.

==========================  =========
figure                      value
==========================  =========
setup WNS, slow corner      +31.7 ps
setup TNS                   0
hold WNS, fast corner       +10.6 ps
global route overflow       0
router violations           0
cell area                   7,163 um2
insertion delay, slow       249.5 ps
insertion delay, fast       153.9 ps
SLVT share                  11.6%
slice registers off site    0 of 2,548
power at the workload       48.7 mW
==========================  =========

Sign-off ended SIGNOFF FAIL. Passed: placement, size, design, grid, macros,
equiv, parasitics, electrical, corners, lvs, routing, power, ir, rtl,
constrained, exceptions, sdc and goals. The failures and what followed:

- bench, gatesim, coverage, mutants: the core_reset and short_resets runs
  failed. The bench's bound on the configuration fetch was too strict, and
  behind it the RTL raised the configuration request during the reset, so a
  CONFIG write made in the reset reached the core only in a second transfer.
  Both were fixed (commits 58df238 and e18ff40).
- crossings: synthesis built the scan-mode bypass of the core reset
  synchronizer with a consensus term, a structural path from ``rst_n`` around
  the synchronizer. The bypass is now two exclusive terms (commit 6707344).
- slack: hold in shift mode at TT (-5.4 ps) and FF (-10.1 ps) from ``rst_n``
  to the first synchronizer stage, because the flow repaired hold in func
  only. A hold repair under the shift constraints was added after global
  routing.
- drc: one V0.M1.AUX.3 marker at (154.56, 24.70) um on a router patch at an
  OR2x2 pin. Detailed routing now starts at M2.
- clocks: clock-pin slew of 104 ps at TT on the leaf that also carried the
  register file's two 25 fF clock pins. Each SRAM now has a clock buffer of
  its own, fed from the parent of its nearest leaf.
- structure: 23 APB data and address bits are read by nothing, by design
  (unused CONFIG bits and the byte address). They are listed with their
  reason.
- record: no runs/signoff.csv row yet.
