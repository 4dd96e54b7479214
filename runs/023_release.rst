023: release 1.6, all five configurations
=========================================

Release 1.6 is commit dc0c1b8. ``make signoff`` ran on a clean clone of it
beside the lock (lock PASS), with ``build/`` empty, in 221 minutes on
signoff 1.6d. It rebuilt both grades from the RTL, both revisions 2 by their
ECO and the eight-lane derivative from its own synthesis, signed off all
five, and ran ``signoff run --release`` on both revisions and the
derivative. Lines of the reports are in runs/excerpts/023_signoff.txt.

- Bases and revisions: both bases' final DEFs equal run 019's
  (``make check-base``) and both revisions' equal run 020's
  (``make check-revisions``), so the figures of runs 020 and 021 stand.
  Each grade is SIGNOFF OPEN with 28 passed and each revision with 29 passed, mutants open, as in run 021.
- Release runs: SIGNOFF FAIL on mutants alone for both revisions (29
  passed) and the derivative (28 passed). ``make signoff`` exits 2, because
  the derivative's read test fails one step.
- Derivative: SIGNOFF OPEN with 28 passed, record 16 of 16 against the rows renewed in run 022, mutants open under its own pending row.
- Own checks of all five pass, but the derivative's read test: insertion,
  SLVT, displacement, scan shift at each chain's length, reset states,
  exception lists, floorplan and scan check (61 of 61 on the revisions and
  the derivative), random starts, the revision bench at LANES 2, 4 and 8, and
  the read test 20 of 20 on each four-lane set. The derivative's read test
  passes 19 of 20 steps and fails the SS comparison of views and flat timing
  with 19.6 ps against 18 ps, as in run 022 (pending row
  ``read-test-lanes8``).
- CI of commit dc0c1b8 from a clean clone with an empty HOME passed in 19.0
  minutes beside this run.

Derivative against the four-lane block
--------------------------------------

==========================================  ==============  ==============
figure                                      bfw_engine      lanes8
                                            (this run)      (this run)
==========================================  ==============  ==============
die (um)                                    173.34x115.56   197.64x131.76
synthesized cells                           45,255          62,780
placed cells, utilization                   49,555, 57.9%   69,208, 56.5%
setup, hold (ps)                            +34.1, +10.9    +35.3, +10.8
placed worst setup, before repair (ps)      -48.9           -10.0 (run 022)
overflow at global route (tracks)           1               35
insertion delay, slow and fast (ps)         215.8, 138.9    251.3, 156.8
clock skew, worst clock slew (ps)           14.5, 39.5      17.9, 42.5
SLVT share                                  11.6%           16.6%
IR drop VDD, VSS                            2.09%, 1.98%    2.23%, 2.06%
feed points a rail                          80              108
power at TT on the workload (mW)            49.26           63.42
wire length (um)                            251,337         468,323
per-UE cycles, time                         17,971, 16.0us  9,209, 8.19us
scan chains on clk                          1,124 to 1,129  1,558 to 1,568
slice registers                             2,548           5,216
coverage, lines and branches                99.8%, 99.7%    99.8%, 99.5%
mutants, all and control                    25/30, 18/20    25/30, 17/20
read test                                   20 of 20        19 of 20
==========================================  ==============  ==============

The derivative's worst setup paths run in the coefficient unit
(``u_coeff.anchor_q_negated[2]`` to ``u_coeff.u_imag.slice[1][24]``, +35.3 ps,
781 ps of data path launched 42 ps after capture), as the 1.125 GHz grade's
do; the lane product paths that led run 022's attempt 8 are met by more. The
worst hold paths are short register-to-register hops in the search unit and
the crossing's synchronizer (+10.8 and +11.0 ps at FF). Global routing left
35 tracks of overflow on 35 gcell edges, and 15 edges over the adjusted
capacity after the router's repair, every one with free tracks (tightest
gcell 108%, at the top of lane 1's block); detailed routing ended with 0
violations, and the ECO stage added 217 cells and resized 28. The derivative's
final DEF equals attempt 9's of run 022 in every figure that the record holds.

Not run or not met: mutants (all five, each under its pending row), the
derivative's read-test comparison at SS. The chain hops, lane extents and
middle density were read in run 022 on the same settings, not again here.
