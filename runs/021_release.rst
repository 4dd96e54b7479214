021: release 1.5, all four configurations
==========================================

Release 1.5 is commit 1a57d09. ``make signoff`` ran on a clean clone of it
beside the lock (lock PASS), with ``build/`` empty, in 130.5 minutes on signoff
1.6d. It rebuilt both grades from the RTL, both revisions 2 by their ECO, and
signed off all four, then ran ``signoff run --release`` on each revision.
Lines of the reports are in runs/excerpts/021_signoff.txt.

- Bases: both final DEFs equal run 019's (``make check-base``: 8415013...
  and 5f48db4... OK), and each grade's sign-off is SIGNOFF OPEN with 28
  passed, record 18 of 18, mutants open, as in run 019.
- Revisions: each SIGNOFF OPEN with 29 passed, mutants open under the
  pending row; frozen, equiv, rtl, goals and record (18 of 18 against run
  020's rows) pass. The release runs end SIGNOFF FAIL on mutants alone, with
  the same 29 passed.
- The revisions' final DEFs equal run 020's (8bf4f9e... at 1.125 GHz,
  30235cb... at 1.25 GHz), so run 020's figures stand.
- Own checks of all four pass: insertion, SLVT, displacement, scan shift at
  each chain's length, reset states, exception lists, floorplan and scan
  check (61 of 61 on each revision), random starts, the revision bench at
  LANES 2, 4 and 8, and the read test 20 of 20 on each of the four hand-off
  sets in R0, MY, MX and R180. Each revision's abstract equals its grade's.

Before and after
----------------

====================================  =============  =============  =============  =============
figure                                1.125 GHz      revision 2     1.25 GHz       revision 2
====================================  =============  =============  =============  =============
setup (ps, SS)                        +34.1          +34.1          +21.9          +21.8
hold (ps, FF)                         +10.9          +10.9          +10.0          +10.0
logic cells, SLVT share               49,555, 11.6%  49,737, 11.6%  50,171, 21.6%  50,360, 21.5%
insertion delay, slow and fast (ps)   215.8, 138.9   216.7, 139.6   231.2, 140.2   231.7, 140.4
power at TT (mW)                      49.26          49.33          55.20          55.28
IR drop VDD, VSS                      2.09%, 1.98%   2.09%, 1.98%   2.32%, 2.20%   2.32%, 2.20%
cells added, removed, moved, resized  -              182, 0, 0, 0   -              189, 0, 0, 0
nets rerouted                         -              376            -              390
====================================  =============  =============  =============  =============

The worst setup path of each revision is its grade's (coefficient unit,
u_coeff.anchor_q_negated[10] to u_imag.slice[1][38] at 1.125 GHz and
u_coeff.pair_triple[3] to amplitude_bit at 1.25 GHz), and the second at
1.25 GHz is rpt_tready to rpt_tlast at +24.7 ps (+25.3 ps in run 019). The
worst hold paths are the base's scan links in the lanes.

Not run or not met: mutants (25 of 30 in all four, tool row), and the
CI run of commit 1a57d09 (15.3 min, passed) ran beside this run.
