Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner (setup) and the fast corner (hold) with 5% OCV and the
specification's uncertainty. Before the clock tree, clocks are ideal and hold
is not yet repaired. The record of each run is in the file named in the first
column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``001_sizing``
     - efca30b
     - synthesis at LANES = 2, 4, 8
     - (synthesis estimate +1)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,854 / 6,143 / 8,731
   * - ``002_placement``
     - 38f8524
     - detailed placement
     - +39.8
     - 0
     - -6.8 (not repaired)
     - 0.0998 (placer)
     - not run
     - 6,909
   * - ``003_first_signoff``
     - 845e412
     - GDS, sign-off FAIL
     - +37.3
     - 0
     - -10.1 (shift, FF)
     - 0
     - 1 marker
     - 7,163
   * - ``004_closing``
     - de8b572
     - GDS, sign-off FAIL (mutants, rtl)
     - +36.6
     - 0
     - +9.9
     - 0
     - 0
     - 7,107
   * - ``006_signoff``
     - bfa28cc
     - GDS, sign-off OPEN
     - +38.2
     - 0
     - +9.4
     - 0
     - 0
     - 7,159
   * - ``007_exceptions``
     - ca5fb34
     - GDS, timing checks only
     - +39.3
     - 0
     - +10.2
     - 0
     - not run
     - not run
   * - ``008_eco``
     - 8f0ff6d
     - GDS with the ECO stage (flow's own timing)
     - +31.0
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 7,218
   * - ``009_handoff``
     - 8200cd9
     - hand-off set and read test
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (top's router)
     - n/a
   * - ``010_release``
     - 0536208
     - GDS, clean checkout, sign-off OPEN, release run
     - +39.3
     - 0
     - +10.2
     - 0
     - 0
     - 7,218
   * - ``011_crossings``
     - afd42ff
     - GDS; sign-off without bench checks, at 2 ps hold repair
     - +39.4
     - 0
     - +1.7
     - 0
     - 0
     - 7,171
   * - ``012_mutants``
     - 0536208, afd42ff
     - mutant check alone, patience 0, 4 and 10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``013_release``
     - afd42ff
     - GDS, clean checkout, sign-off OPEN, release run
     - +39.4
     - 0
     - +10.2
     - 0
     - 0
     - 7,186
   * - ``014_two_streams``
     - b7555d4, cdb725a
     - lane sweep at 2, 4, 8; synthesis at 4 and 8; flow to GDS without sign-off
     - +26.4 (flow)
     - 0
     - +11.0 (flow)
     - 0
     - 0
     - n/a
   * - ``015_release``
     - cdb725a
     - GDS, clean clone beside the lock, sign-off FAIL, release run
     - +38.6
     - 0
     - +10.4
     - 0
     - 0
     - 7,375
   * - ``016_rtl_names``
     - afd42ff, e9c4233, 26c6f49
     - rtl check on release 1.1 and 1.2 again; RTL names; flow to GDS, rtl check
     - +29.0 (flow)
     - 0
     - +11.2 (flow)
     - 0
     - not run
     - n/a
   * - ``017_release``
     - b988e8d, dd10c09
     - GDS, clean clone beside the lock, sign-off OPEN, release run
     - +34.1
     - 0
     - +10.9
     - 0
     - 0
     - 7,347
   * - ``018_speed_grade``
     - 2c98c2d to 87a3ebd
     - 1.25 GHz grade: GDS, sign-off of 16 checks PASS (release 1.3 at 800 ps: -54.9)
     - +21.9
     - 0
     - +10.0
     - 4 tracks (global route)
     - 0
     - 7,418
   * - ``019_release``
     - cc936bc
     - both grades: GDS, clean clone beside the lock, sign-off OPEN, release runs
     - +34.1 / +21.9
     - 0
     - +10.9 / +10.0
     - 0
     - 0
     - 7,347 / 7,418
   * - ``020_functional_eco``
     - 710c688 to ef65de1
     - revision 2 of both grades: ECO on the final layouts, GDS, sign-off OPEN
     - +34.1 / +21.8
     - 0
     - +10.9 / +10.0
     - 0
     - 0
     - 7,373 / 7,446
   * - ``021_release``
     - 1a57d09
     - all four: GDS, clean clone beside the lock, sign-off OPEN, release runs of both revisions
     - +34.1 / +21.9 / +34.1 / +21.8
     - 0
     - +10.9 / +10.0 / +10.9 / +10.0
     - 0
     - 0
     - 7,347 / 7,418 / 7,373 / 7,446
   * - ``022_lanes8``
     - 07b733f
     - eight-lane derivative: eight floorplans to global route, the last to GDS and a whole sign-off run (record not yet written)
     - +35.1
     - 0
     - +10.3
     - 15 to 65 edges at global route (63 in the last, none short of tracks)
     - 0
     - 10,359
   * - ``023_release``
     - dc0c1b8
     - all five: GDS, clean clone beside the lock, sign-off OPEN, release runs of both revisions and the derivative
     - +34.1 / +21.9 / +34.1 / +21.8 / +35.3
     - 0
     - +10.9 / +10.0 / +10.9 / +10.0 / +10.8
     - derivative 35 tracks at global route, none short
     - 0
     - 7,347 / 7,418 / 7,373 / 7,446 / 10,383
   * - ``024_views``
     - 9cea258
     - hand-off views of all five on release 1.6's layouts (derivative rebuilt, DEF equal), read tests before and after
     - as run 023 (equal DEFs)
     - as run 023
     - as run 023
     - as run 023
     - as run 023
     - as run 023
   * - ``025_release``
     - d8b5ce2
     - all five: GDS, clean clone beside the lock, sign-off OPEN, release runs of both revisions and the derivative, every read test 20 of 20
     - +34.1 / +21.9 / +34.1 / +21.8 / +35.3
     - 0
     - +10.9 / +10.0 / +10.9 / +10.0 / +10.8
     - as run 023 (equal DEFs)
     - 0
     - 7,347 / 7,418 / 7,373 / 7,446 / 10,383
   * - ``026_lowpower``
     - 3337681
     - revision 3: GDS, sign-off PASS, 38.41 mW
     - +21.2
     - 0
     - +10.8
     - 4 tracks (global route)
     - 0
     - 7,283
   * - ``027_release``
     - 0547311
     - all six: GDS, clean clone beside the lock, sign-off OPEN (five, mutants) and PASS (revision 3), release runs of the three revisions and the derivative, revision 3's PASS
     - +34.1 / +21.9 / +34.1 / +21.8 / +35.3 / +21.2
     - 0
     - +10.9 / +10.0 / +10.9 / +10.0 / +10.8 / +10.8
     - as runs 023 and 026 (equal DEFs)
     - 0
     - 7,347 / 7,418 / 7,373 / 7,446 / 10,383 / 7,283
   * - ``028_reset_entry``
     - 4d4e49d to c885a65
     - all six to GDS on the reset-entry RTL; crossings FAIL with the first-stage clear, PASS with the third register
     - +36.3 (1.125 GHz) / +44.9 (revision 3), at 4d4e49d
     - 0
     - +10.6 / +10.4, at 4d4e49d
     - 1 / 2 / 33 / 2 tracks (global route, grades, derivative, revision 3)
     - 0
     - as run 029
   * - ``029_signoff``
     - c885a65
     - all six: GDS, clean clone beside the lock, sign-off OPEN (four, mutants), FAIL (1.25 GHz revision 2, own ECO goals), PASS (revision 3); abstracts of the 1.125 GHz grade differ
     - +33.9 / +35.1 / +33.9 / +11.2 / +39.6 / +41.1
     - 0
     - +11.0 / +10.6 / +11.0 / +10.6 / +10.1 / +10.5
     - as run 028 (equal DEFs)
     - 0
     - 7,373 / 7,498 / 7,401 / 7,527 / 10,375 / 7,326
   * - ``030_pins``
     - c68002c
     - 1.125 GHz grade and its revision 2 on release 1.8's pins: GDS, clean clone beside the lock, sign-off OPEN (mutants), every abstract comparison PASS
     - +34.2 / +34.2
     - 0
     - +10.2 / +10.0
     - 2 tracks (global route)
     - 0
     - 7,356 / 7,383
   * - ``031_signoff``
     - 812b56a
     - all six: GDS, clean clone beside the lock, revisions 2 with hold repair only at missed ends; sign-off OPEN (five, mutants), PASS (revision 3); release runs FAIL (mutants alone) and PASS (revision 3)
     - +34.2 / +35.1 / +34.2 / +11.6 / +39.6 / +41.1
     - 0
     - +10.2 / +10.6 / +10.0 / +10.6 / +10.1 / +10.5
     - as runs 028 and 030 (bases, derivative, revision 3)
     - 0
     - 7,356 / 7,498 / 7,381 / 7,523 / 10,375 / 7,326

runs/signoff.csv holds the main figures of the last whole sign-off run. It is
written by the sign-off command's ``--record`` option, not by hand, and the
check ``record`` holds later runs to it within 2%. The ``make signoff`` of run 013
(commit afd42ff, ``SIGNOFF_FLAGS=--record``) wrote all 16 figures, and after
the release run of run 015 ``signoff run --only
placement,routing,constrained,slack --record`` on the clone of commit cdb725a
renewed the 8 figures of those checks. The other 8 (bench, size and power
figures among them) passed their comparison in run 015. In run 017 ``signoff run --only
bench,size,power,placement,routing,constrained,slack --record`` on a clone of
commit b988e8d renewed 12 figures for the layout of release 1.3, and the
release runs of commit dd10c09 pass record with all 18.
The rows of the 1.25 GHz grade (name ``bfw_engine_1g25``) were written in run
018 by ``signoff run signoff/bfw_engine_1g25.toml --only ... --record`` on
commit 87a3ebd, 16 figures, and the release runs of commit cc936bc pass record
with all 18 for each grade.
The rows of the two revisions (``bfw_engine_eco1``, ``bfw_engine_1g25_eco1``)
were written in run 020 by whole ``signoff run ... --record`` runs on the
layouts of commit e42a82a's ECO, 16 figures each.
The rows of the eight-lane derivative (``bfw_engine_lanes8``) were written in
run 022 by ``signoff run signoff/bfw_engine_lanes8.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` on the layout built with the settings of commit 07b733f, 16
figures, and renewed the same way on the layout of commit 917d71f (attempt 9
of run 022, the APB region). Run 031 (``make signoff SIGNOFF_FLAGS=--record`` at commit 812b56a) wrote every configuration's rows again, and the release runs of that run pass record.

Status of earlier releases
--------------------------

No release has been signed off. The README gives the status of the current
release, 1.8 (run 027), and names the record of each release.

Release 1.2 (commit cdb725a, run 015) failed the checks rtl and record. The
record was renewed after the release run. The rtl check passed on a rebuild
of the same RTL in run 016, and what made it fail in run 015 was not found.
Commit 26c6f49 then made the registers of the RTL and the netlist pair by
name, and the check has passed in every release run since.

Release 1.4 (commit cc936bc, run 019) added the 1.25 GHz grade. The whole
``make signoff`` from a clean clone beside the lock ended SIGNOFF OPEN for
both grades, each with 28 checks passed and mutants open, and
``signoff run --release`` on the same clone ended SIGNOFF FAIL for each grade
on mutants alone, with the same 28 checks passed.

- Closed in both grades: every sign-off check but mutants, on the routed
  layout, in both modes, at the slow, typical and fast corners. Among them
  are the lock comparison, rtl, gate-level simulation from random starts,
  equivalence, crossings, timing, DRC, LVS, IR drop, power and the record.
  The own checks pass too: insertion delay, SLVT share, displacement, scan
  shift through all eight chains, the four-state reset simulation, the
  exception list, the testbench from random start states, the read test of
  each hand-off set in four orientations and the comparison of the two
  grades' abstracts.
- The 1.25 GHz grade: release 1.3's layout misses 800 ps by 54.9 ps at
  sign-off. Its 100 worst paths are data paths in the coefficient unit, the
  lanes and the energy squares, with at most 20 ps of clock skew after the
  shared-tree credit, so the clock was left as it was. Laid out at 800 ps
  from the same netlist, the flow's Vt and sizing repair closes it at
  +21.9 ps with 21.6% SLVT. No RTL changed, and the 1.125 GHz grade still
  builds release 1.3 bit for bit (runs 018 and 019). The reset, APB and
  crossing runs pass at 800 ps over every ``pclk`` offset, in CI.
- Open in both grades: mutants. The all-module draw catches 25 of 30 against
  a bar of 26, with the five survivors of release 1.1 and the same causes.
  None can be caught by an input that the interface specification allows,
  and two are held by the check itself. Its proofs stop undecided (at 8 time
  frames in run 017, with empty logs when tried again in run 018), and its
  analysis of the clock gate's test pin is cut at 14 s of CPU time. The row
  in signoff/pending starts with 'tool:' and names both grades.
- The timing exceptions cover 40 endpoints (11 exceptions) in each grade.
- Figures that rest on the SRAMs' typical-only views are estimates with a
  10% derate.

Release 1.5 (commit 1a57d09, run 021) added revision 2 of both grades and is
not signed off either. ``make signoff`` from a clean clone ended SIGNOFF OPEN
for all four configurations (28 checks passed for each grade and 29 for each
revision, mutants open), and ``signoff run --release`` on each revision ended
SIGNOFF FAIL on mutants alone. Each revision passes every sign-off check but
mutants, among them equivalence against the synthesis of the patched RTL,
rtl, the frozen check, timing, DRC, LVS, IR drop and the record. Its mutant
survivors are revision 1's, which the pending row covers. The ECO adds 182
cells at 1.125 GHz and 189 at 1.25 GHz, moves, resizes and removes no cell of
the base, and routes 376 and 390 nets again. The base of each grade rebuilds
bit for bit.

Release 1.6 (commit dc0c1b8, run 023) added the eight-lane derivative. All
five configurations ended SIGNOFF OPEN with mutants open (28 checks passed
for the grades and the derivative, 29 for the revisions), and
``signoff run --release`` ended SIGNOFF FAIL on mutants alone for both
revisions and the derivative. The derivative's read test passed 19 of 20
steps: at SS the views were 19.6 ps more pessimistic than flat timing on
``apb_pwdata[0]``'s hold, against the bound of 18 ps, after three layouts
(run 022). Run 024 traced that to the delay calculation of the views, which
release 1.7 changes.

Release 1.7 (commit d8b5ce2, run 025) wrote the timing views of every
hand-off set in the sign-off timer's delay calculation and changed no
layout. All five configurations ended SIGNOFF OPEN with mutants open, the
release runs of both revisions and the derivative SIGNOFF FAIL on mutants
alone, and every read test passed 20 of 20 steps.
