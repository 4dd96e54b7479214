031: revision 2's hold repair, and all six configurations signed off again
==========================================================================

Run 029 left the 1.25 GHz revision 2 at SIGNOFF FAIL on two own goals of its
ECO: 207 cells added against 200 and 404 nets rerouted against 400. The
ECO's hold repair had found no end under its 8 ps margin, yet inserted 53
buffers. The place and route tool also pads ends that meet the margin but
that it judges too narrow for coupling and variation, and on a routed base
these ends lie all over the block. We listed every padding buffer of run 029
(1.25 GHz) and run 030 (1.125 GHz, 35 buffers) with its driver and loads.
All 88 sit on nets of the base that the patch neither made nor rewired:
scan inputs of the report, coefficient and lane registers, lane chain
registers and the write data of a channel buffer. Each split a net of the
base, so each counted once as a cell added and once more as a net rerouted.

Fix
---

The functional ECO's hold repair now runs from a hook of the tools
(tools/README.rst), which repairs only ends that miss the margin (commits
7933dee and 812b56a). The margin stays 8 ps, and an end of the patch that
misses it is still repaired. Nothing else of the ECO changed: the same
script, patches, leaf quota and repair of slew and setup. Both revisions
take the change, since they share the flow. On the development build both
added 154 cells and met every goal, so runs/revision_layouts.sha256 took
their new checksums and the two goal rows left signoff/pending.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
812b56a beside the lock, with ``build/`` empty, from 22:39 to 01:43 (3 h
04 min). It rebuilt all six configurations, built and read every hand-off
set, compared revisions 2 and 3 at the ports, signed off all six and ran
``signoff run --release`` on both revisions, the derivative and revision 3.
Nothing else ran beside it but short partial sign-off runs of the
development build, which had ended before its sign-off step. Lines of the
reports are in runs/excerpts/031_signoff.txt.

- Layouts: all six final DEFs OK against the checksum lists. The bases,
  the derivative and revision 3 are those of runs 028 and 030, and the two
  revisions equal the development build's.
- ``compare-grades`` and the three ``compare-base``: PASS, 303 pins each.
  Ports of revisions 2 and 3: twelve of twelve runs equal.
- Sign-off: revision 3 SIGNOFF PASS (28 passed). The grades, both revisions
  2 and the derivative SIGNOFF OPEN on mutants alone. Both revisions pass
  goals 8 of 8 and frozen 7 of 7.
- Release runs: revision 3 SIGNOFF PASS (29 passed). Both revisions 2
  SIGNOFF FAIL on mutants alone (29 passed), and the derivative likewise
  (28 passed). The 1.25 GHz revision 2's release run, killed in run 029,
  ran to its end here.
- Mutants: the same draws and survivors as in run 029 (four-lane 25 of 30
  and 18 of 20, derivative 25 of 30 and 17 of 20, revision 3 26 of 30 and
  16 of 20).
- Own checks of all six pass, and every read test passes 20 of 20 steps.

=============================  ==============  ==============  ==============  ==============
figure                         1.25 GHz rev 2  1.25 GHz rev 2  1.125 GHz rev   1.125 GHz rev
                               run 029         run 031         2, run 030      2, run 031
=============================  ==============  ==============  ==============  ==============
cells added (script, repair)   207 (152, 55)   154 (152, 2)    189 (152, 37)   154 (152, 2)
padding buffers of the repair  53              0               35              0
nets rerouted                  404             300             377             311
setup at SS                    +11.2 ps        +11.6 ps        +34.2 ps        +34.2 ps
hold at FF                     +10.6 ps        +10.6 ps        +10.0 ps        +10.0 ps
insertion, SS and FF           247.9, 150.8    247.3, 150.5    222.1, 142.0    222.1, 142.0
report port clock slew (SS)    64.5 ps         64.2 ps         62.9 ps         63.1 ps
power at TT                    55.52 mW        55.52 mW        49.36 mW        49.36 mW
sign-off                       FAIL (goals)    OPEN (mutants)  OPEN (mutants)  OPEN (mutants)
release run                    killed          FAIL (mutants)  FAIL (mutants)  FAIL (mutants)
=============================  ==============  ==============  ==============  ==============

The worst hold at FF in both revisions is an end of the base, as before,
so dropping the padding cost no hold slack at sign-off. The 1.25 GHz
revision's worst setup path is still ``rpt_tready`` into beat 1's sum bits
(``u_report.rpt_tdata[51]``, +11.6 ps).

Not run here: CI of commit 812b56a (the landing runs it), and the model
check, which no change touched.
