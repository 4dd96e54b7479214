030: the 1.125 GHz grade on release 1.8's pins
==============================================

Run 029 showed that the 1.125 GHz grade's pin placer, run again on the
netlist of c885a65, had moved 266 of the grade's 303 pins by up to 12.3 um
(``rpt_tdata[21]`` the furthest), on every edge. The 1.25 GHz grade and
revision 3 take release 1.8's pins from flow/pin_table.tcl, so ``make
compare-grades`` and revision 3's ``compare-base`` failed, and a top built
for release 1.8 would have had to route to the block again.

Fix
---

Commit c68002c sets ``pin_table`` for the 1.125 GHz grade too, so every
four-lane configuration takes release 1.8's pins. Only that grade and its
revision 2 change. The development build gave the new checksums, and the
abstract of that build already equalled the 1.25 GHz grade's and revision 3's
of run 029 (compare_grades.py PASS on both).

Run
---

On a clean clone of c68002c beside the lock, with ``build/`` empty, from
19:59 to 21:16: ``signoff-inputs`` of ``bfw_engine`` and
``bfw_engine_eco1`` (flow, own checks, random starts, hand-off and read
test), the other four layouts to their abstracts, ``check-base``,
``check-revisions``, ``check-lowpower``, ``compare-grades``, the three
``compare-base`` and the sign-off of both changed configurations with
``--record``. Their release runs and the derivative were not run, since
neither the derivative's inputs nor the release bars' outcome (mutants)
change. Lines are in runs/excerpts/030_signoff.txt.

- Checksums: all five rebuilt layouts OK, the two new ones equal to the
  development build's.
- ``compare-grades`` and ``compare-base`` of both revisions 2 and of
  revision 3: PASS, 303 pins compared.
- ``bfw_engine`` SIGNOFF OPEN, 27 passed; ``bfw_engine_eco1`` SIGNOFF OPEN,
  28 passed; mutants open in both with the draw and survivors of run 029.
- Own checks and read test (20 of 20) pass on both.

==========================  ==================  ==================  ==================
figure                      ``bfw_engine``,     ``bfw_engine``,     ``bfw_engine_eco1``,
                            run 029             run 030             run 030
==========================  ==================  ==================  ==================
setup at SS                 +33.9 ps            +34.2 ps            +34.2 ps
hold at FF                  +11.0 ps            +10.2 ps            +10.0 ps
insertion, SS and FF        245.2, 146.3 ps     222.1, 142.0 ps     222.1, 142.0 ps
power at TT                 49.18 mW            49.30 mW            49.36 mW
SLVT share                  8.6%                10.8%               10.8%
IR drop, VDD and VSS        2.09%, 1.98%        2.09%, 1.98%        2.09%, 1.98%
pins against 1.8            266 moved           equal               equal
ECO cells added, nets       -                   -                   189, 377
==========================  ==================  ==================  ==================

The worst setup path is in the coefficient unit's phase stage
(``u_coeff.u_phase.sum_128[0]`` to ``rise_negative[3]``, +34.2 ps), and the
worst hold at FF is +10.0 ps. The ECO on the new base found 14 report
leaves with room and put at most three flops on each. The report port
registers' worst clock slew grew from 57.3 to 62.9 ps at SS with the ECO.
