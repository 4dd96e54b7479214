027: release 1.8, all six configurations
========================================

Release 1.8 is commit 0547311. It adds revision 3 (``bfw_engine_lowpower``,
run 026) and changes no layout of the five configurations of release 1.7.
``make signoff`` ran on a clean clone of it beside the lock (lock PASS), with
``build/`` empty, in 184 minutes on signoff 1.6d. It rebuilt both
grades from the RTL, both revisions 2 by their ECO, the derivative and
revision 3 from their own synthesis, built and read every hand-off set,
compared revisions 2 and 3 at the ports, signed off all six, and ran
``signoff run --release`` on both revisions, the derivative and revision 3.
This is the first release whose sign-off runs go two at a time. Lines of
the reports are in runs/excerpts/027_signoff.txt.

- Layouts: both bases' final DEFs equal run 019's (``make check-base``),
  both revisions' equal run 020's (``make check-revisions``) and the
  derivative's equals release 1.6's (``make check-derivative``). The
  clock tree stage now hangs an SRAM's own gate in place of its buffer,
  and the five layouts without such gates came out bit for bit. Revision
  3's final DEF equals run 026's (e8f8bbf...), and ``make check-lowpower``
  holds it from here on.
- Sign-off: each grade SIGNOFF OPEN with 28 passed, each revision with 29
  passed and the derivative with 28 passed, mutants open under their
  pending rows, with the figures of run 025. Revision 3 SIGNOFF PASS with
  29 passed, its record included.
- Release runs: SIGNOFF FAIL on mutants alone for both revisions (29
  passed) and the derivative (28 passed). Revision 3 SIGNOFF PASS with 29
  passed and record 18 of 18, the first configuration to pass the release
  bars.
- Port comparison of revisions 2 and 3: all twelve runs equal. The own
  checks of all six pass (insertion, SLVT, displacement, scan shift,
  reset states, exception lists, random starts, floorplan and scan check,
  revision benches at LANES 2, 4 and 8, the read test of every set in R0,
  MY, MX and R180, and ``compare-base`` of the three revisions).
- ``make signoff`` exits 2, because of the three release runs that fail on
  mutants and one fault of the Makefile: with the inputs built two at a
  time, revision 3's ``compare-base`` in its input list ran before its own
  abstract existed and stopped on the missing LEF. The same comparison,
  run again by ``make signoff`` once every set was built, passed for all
  three revisions. Commit baab8f1 takes it out of the input list and makes
  the target wait for its abstract. Nothing else failed.
- CI of commit 0547311 from a clean clone with an empty HOME passed in 19
  minutes beside this run, at a lower priority.

Figures
-------

Setup at SS, hold at FF, power at TT on the workload, from the sign-off
runs:

==========================  ========  =======  =======  ===================================
configuration               setup     hold     power    clock, registers, logic, macros
==========================  ========  =======  =======  ===================================
``bfw_engine``              +34.1 ps  +10.9    49.26    2.70, 8.28, 7.37, 30.91
``bfw_engine_1g25``         +21.9 ps  +10.0    55.20    2.82, 9.16, 8.92, 34.31
``bfw_engine_eco1``         +34.1 ps  +10.9    49.33    2.73, 8.32, 7.37, 30.91
``bfw_engine_1g25_eco1``    +21.8 ps  +10.0    55.28    2.85, 9.20, 8.92, 34.31
``bfw_engine_lanes8``       +35.3 ps  +10.8    63.42    4.06, 13.96, 14.44, 30.96
``bfw_engine_lowpower``     +21.2 ps  +10.8    38.41    2.17, 6.70, 7.37, 22.18
==========================  ========  =======  =======  ===================================

The five earlier configurations repeat run 025's figures. Revision 3
repeats run 026's, 22.1% below revision 2 and 3.5 mW under its goal, with
the macros' Liberty part at 0.546, 0.547, 2.909 and 0.177 mW (channel
buffers, energy store, coefficient store) against 3.160, 3.161, 6.199 and
0.385 mW for revision 2. The tables of run 026 give the groups and banks.

Mutants: the four-lane draw catches 25 of 30 and 18 of 20 in control and the
derivative's 25 of 30 and 17 of 20, the same survivors as in run 024, so the
four rows of signoff/pending stand. Revision 3's own draw catches 26 of 30
and 16 of 20 and meets both bars.

Not run or not met: mutants of the five earlier configurations, each under
its pending row. The derivative's chain hops, lane extents and middle
density were read in run 022 on the same settings, not again here.
