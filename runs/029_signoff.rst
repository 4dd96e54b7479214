029: all six configurations on the reset-entry RTL
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c885a65 beside the lock (lock PASS), with ``build/`` empty, on signoff 1.6d,
from 16:52 to 20:34. It rebuilt all six configurations from the RTL of
run 028, built and read every hand-off set, compared revisions 2 and 3 at
the ports, signed off all six and ran ``signoff run --release`` on both
revisions, the derivative and revision 3. CI of c885a65 ran beside it from a
clean clone with an empty HOME at nice 19 and passed in 25 minutes. Lines of
the reports are in runs/excerpts/029_signoff.txt.

Results
-------

- Layouts: all six final DEFs equal those of run 028 (``check-base``,
  ``check-revisions``, ``check-derivative``, ``check-lowpower``: OK).
- Sign-off: revision 3 SIGNOFF PASS, 28 passed. Both grades, the 1.125 GHz
  revision 2 and the derivative SIGNOFF OPEN on mutants alone. The 1.25 GHz
  revision 2 SIGNOFF FAIL on two own goals of its ECO and mutants open.
- Mutants were drawn again on the new netlists, as signoff/pending asked. The
  four-lane configurations give 25 of 30 and control 18 of 20 with survivors
  0, 1, 5, 27 and 29, the derivative 25 of 30 and 17 of 20 with its own
  survivors, and revision 3 26 of 30 and 16 of 20. The draws and survivors
  are those of the earlier runs.
- Port comparison of revisions 2 and 3: all twelve runs equal.
- Own checks of all six pass: insertion, SLVT, displacement, scan shift
  through every chain, four-state reset, exception lists, random starts,
  floorplan and scan check, revision benches at LANES 2, 4 and 8, and the
  read test, 20 of 20 on every set.
- ``make compare-grades`` and revision 3's ``compare-base`` FAIL: 266 of the
  303 pins of the 1.125 GHz grade moved, by up to 12.3 um, against the
  1.25 GHz grade and revision 3, which take release 1.8's pins from the pin
  table. The 1.125 GHz grade's pin placer had placed its pins anew on the
  changed netlist. Run 030 mends it.
- Release runs: ``signoff run --release`` of the 1.25 GHz revision 2 was
  killed by the kernel's out-of-memory killer after its bench check, while
  development builds of run 030 ran beside the release runs. It was not run
  again at c885a65, whose release bars it fails anyway on the goals and
  mutants above. The 1.125 GHz revision 2 (29 passed) and the derivative
  (28 passed) SIGNOFF FAIL on mutants alone, and revision 3 SIGNOFF PASS
  with 29 passed, its record compared.
- ``make signoff`` exits 2, for the goals, both comparisons, the release
  runs that fail on mutants and the killed run.

Figures
-------

Setup at SS and hold at FF, power at TT on the workload, from the sign-off
runs. Insertion is the own check's largest at SS.

==========================  ========  =======  =======  ==========================  =========
configuration               setup     hold     power    clock, registers, logic,    insertion
                                               (mW)     macros (mW)
==========================  ========  =======  =======  ==========================  =========
``bfw_engine``              +33.9 ps  +11.0    49.18    2.61, 8.33, 7.33, 30.91     245.2 ps
``bfw_engine_1g25``         +35.1 ps  +10.6    55.45    2.90, 9.22, 9.03, 34.31     246.8 ps
``bfw_engine_eco1``         +33.9 ps  +11.0    49.25    2.63, 8.38, 7.34, 30.91     245.4 ps
``bfw_engine_1g25_eco1``    +11.2 ps  +10.6    55.52    2.92, 9.26, 9.03, 34.31     247.9 ps
``bfw_engine_lanes8``       +39.6 ps  +10.1    63.36    4.16, 13.98, 14.26, 30.96   242.9 ps
``bfw_engine_lowpower``     +41.1 ps  +10.5    38.63    2.13, 6.74, 7.59, 22.18     241.6 ps
==========================  ========  =======  =======  ==========================  =========

Insertion rose from 215.8 to 245.2 ps at 1.125 GHz against release 1.8. The
layouts are new, and the tree builder's result moves with the netlist. All
stay under 350 ps. The ``pclk`` scan chain holds 74 flip-flops, one more than
before, for the APB reset's third register.

ECO goals of the 1.25 GHz revision 2
------------------------------------

::

    FAIL  goals        6 of 8 items passed, 0 s
            fail cells_added: 207 (at most 200)
            fail nets_rerouted: 404 (at most 400)

The ECO script makes 152 cells as before. The repair added 2 buffers for
electrical rules and 53 for hold, although it found no hold violation at its
margin of 8 ps. The place and route tool pads endpoints that it judges to
meet hold too narrowly for coupling and variation, 72 here against 42 at
1.125 GHz, where the revision adds 187 cells and reroutes 380 nets. The
goal's allowance of 48 repair buffers did not foresee that padding. The two
misses are listed in signoff/pending with their cause. The worst setup path
of this revision is now ``rpt_tready`` into the beat-1 sum bits of the
output register (+11.2 ps), against +21.8 ps before. It stays within the
port budget.

Not done: the release run of the 1.25 GHz revision 2 (killed), and the power
breakdown by macro of revision 3, whose group figures above come from the
sign-off power check.
