025: release 1.7, all five configurations
=========================================

Release 1.7 is commit d8b5ce2. It changes how the timing views of the
hand-off sets are written (run 024) and no layout. ``make signoff`` ran on a
clean clone of it beside the lock (lock PASS), with ``build/`` empty, in
212 minutes on signoff 1.6d. It rebuilt both grades from the RTL, both
revisions 2 by their ECO and the eight-lane derivative from its own
synthesis, built and read every hand-off set, signed off all five, and ran
``signoff run --release`` on both revisions and the derivative. Lines of the
reports are in runs/excerpts/025_signoff.txt.

- Layouts: both bases' final DEFs equal run 019's (``make check-base``),
  both revisions' equal run 020's (``make check-revisions``) and the
  derivative's equals release 1.6's (``make check-derivative``, new in this
  release). Every sign-off figure of the five equals run 023's.
- Sign-off: each grade SIGNOFF OPEN with 28 passed, each revision with 29
  passed and the derivative with 28 passed, mutants open under their pending
  rows.
- Release runs: SIGNOFF FAIL on mutants alone for both revisions (29
  passed) and the derivative (28 passed), record 18 of 18.
- Own checks of all five pass: insertion, SLVT, displacement, scan shift at
  each chain's length, reset states, exception lists, floorplan and scan
  check on the revisions and the derivative, random starts, the revision
  bench at LANES 2, 4 and 8, and the read test of every set, 20 of 20 in R0,
  MY, MX and R180.
- ``make signoff`` exits 2, because the three release runs fail on mutants;
  every other step of it passed.
- CI of commit d8b5ce2 from a clean clone with an empty HOME passed in 17.7
  minutes beside this run.

Read test
---------

Worst flat-minus-view difference in ps over the four copies, as the largest
and smallest value at each corner:

==========================  ============  ============  ============  ============
set                         SS, run 023   FF, run 023   SS, this run  FF, this run
==========================  ============  ============  ============  ============
``bfw_engine``              +7.0 / -2.3   +3.3 / -1.1   +2.5 / -2.3   +1.3 / -1.1
``bfw_engine_1g25``         +6.9 / -2.3   +3.2 / -1.2   +2.6 / -2.3   +1.4 / -1.2
``bfw_engine_eco1``         +6.5 / -2.3   +3.1 / -1.1   +2.5 / -2.3   +1.3 / -1.1
``bfw_engine_1g25_eco1``    +6.6 / -2.3   +3.1 / -1.2   +2.6 / -2.3   +1.4 / -1.2
``bfw_engine_lanes8``       +19.6 / -3.2  +10.1 / -1.6  +3.6 / -3.2   +1.7 / -1.6
==========================  ============  ============  ============  ============

Run 023 kept only the verdict lines of the four-lane sets, so their run 023
columns are the read tests of run 024 on the same layouts with release 1.6's
generation, whose derivative line equals run 023's. The largest difference
of each set is now an SRS data input (``srs_tdata[54]``, ``srs_tdata[80]``,
``srs_tdata[7]``), and the most optimistic arc keeps the figure it had.

Power
-----

Power at TT on the sustained workload, by group, from the sign-off power
report (``power`` check, activity of the ``workload`` run, macros at their
stated powers, so estimates). Each group includes its own leakage, and the
leakage row is the part of the total that leaks.

=========================  ===============  ===================
group (mW)                 ``bfw_engine``   ``bfw_engine_lanes8``
=========================  ===============  ===================
clock network              2.70             4.06
registers                  8.28             13.96
combinational logic        7.37             14.44
macros                     30.91            30.96
total                      49.26            63.42
of which leakage           0.58             0.65
=========================  ===============  ===================

The derivative adds 14.2 mW, all of it in the clock network, the registers
and the logic (eight lanes against four, 11,019 registers against 7,963),
while the macros stay within 0.05 mW. Over the workload's duration the
derivative uses 2,079 nJ against 3,150 nJ, because it finishes in half the
time.

Not run or not met: mutants (all five, each under its pending row). The
chain hops, lane extents and middle density of the derivative were read in
run 022 on the same settings, not again here.
