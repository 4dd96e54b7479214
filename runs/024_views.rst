024: timing views in the sign-off timer's delay calculation
===========================================================

Release 1.6 left one step of the derivative's hand-off open. Its read test
compares the Liberty views with flat timing of the same top, and at SS the
hold of ``apb_pwdata[0]`` had 19.6 ps less slack through the view than flat,
against the bound of 18 ps. This run finds the cause in the delay calculation
of the session that writes the views, changes the view generation at that
cause and builds the hand-off sets of all five configurations again, with no
layout changed. Figures are on the release 1.6 layouts in the working build,
and the ``before`` read tests use release 1.6's view generation.

Layouts
-------

The derivative was rebuilt from a clean clone of release 1.6 (commit dc0c1b8)
and from commit 41ca52d, whose flow files are the same. Both final DEFs have
the checksum 9be0d1b..., which ``runs/derivative_layout.sha256`` now holds and
``make check-derivative`` checks (a copy with one digit changed fails it).
The read test of the rebuilt set with the old views repeats run 023's line
exactly, so this is release 1.6's layout:

::

    FAIL compare SS: 2192 arc checks of 4 copies matched, flat minus Liberty slack worst input setup +12.1
      (u_bfw0/apb_paddr[7]), input hold +19.6 (u_bfw3/apb_pwdata[0]), output max +0.4 (u_bfw0/scan_out[6]),
      output min +0.2 (u_bfw1/scan_out[0]); worst 19.6 ps against the bound of 18 ps

``make check-base`` and ``make check-revisions`` pass on the four-lane
layouts of the same build.

Diagnosis
---------

The block was timed alone in both timers from the same files: the routed
netlist, the hand-off SPEF and the views' SDC (without driving cells), at SS
with 5% OCV. The place and route tool read its database and the open timer
the hand-off netlist. Both annotate every loaded net (344 drivers of unloaded
nets have no wire in either). The hold path from ``apb_pwdata[0]`` to
``u_apb_regs.config_reg[10]`` with no edge at the pin:

::

    place and route tool
         4    4.64   32.85   33.13   69.53 v input10463/Y (BUFx2_ASAP7_75t_R)
         3    1.22   17.71   28.09   99.59 v _081720_/Y (AO32x1_ASAP7_75t_R)
         1    0.86   12.16   29.44  129.08 v _081721_/Y (AND2x2_ASAP7_75t_R)
                                     71.53   slack (MET)
    open timer
         4    4.64   32.87   33.15   69.55 v input10463/Y (BUFx2_ASAP7_75t_R)
         3    1.22   19.71   43.21  114.73 v _081720_/Y (AO32x1_ASAP7_75t_R)
         1    0.86   12.16   30.11  144.89 v _081721_/Y (AND2x2_ASAP7_75t_R)
                                     87.35   slack (MET)

The port buffer, the load (1.22 fF), the input edge at the AO32 and the
parasitics are the same in both, and so is the table value (Ceff 1.218 fF,
52.58 ps before derate). The difference is one line of the place and route
tool's delay calculation report for that arc:

::

    A2 v -> Y v
    Pi model C2=0.061 Rpi=0.038 C1=1.160, Ceff=1.218
    Table value = 52.583
    Inputs that switch together: delay -16.002, slew -3.722

The AO32's inputs A2 and A3 are both on the port buffer's output net, so the
place and route tool times them as switching together, a multi-input
switching speed-up of 16.0 ps (15.2 ps after the early derate). The open
timer times each input alone, and so do the sign-off command's timer and the
read test's flat session. The same correction slows some late arcs by up to
5.5 ps, which is why the APB inputs' setup through the views was 12 to 13 ps
pessimistic as well.

The views carry the input edge as flat timing does. The session that writes
them sets no input transition and no driving cell, and the model's checks are
tables over the edge at the pin, from 0 to 319 ps at SS (317 ps at FF). The
hold table of ``apb_pwdata[0]`` (falling data, ideal clock edge) goes from
-41.37 ps at 0 ps to -55.6 ps at the read test's 43.6 ps edge, 14.3 ps, and
the port buffer slows from 33.15 to 47.46 ps between the same edges, also
14.3 ps. Run 022 put that movement at about 4 ps, which was wrong; the whole
miss is the delay calculation. The layout had no part in it, which is why
three layouts (26.7, 19.6 and 19.6 ps) could not bring it under the bound.

Fix
---

The views are written in the same session as before, with the place and route
tool, the SPEF of the hand-off set and the SDC without driving cells, but the
session now times each input of a gate alone (``tools/view_timer.tcl``,
sourced by ``scripts/handoff/timing_model.tcl``; each Liberty file depends on
it). The delay calculation of the views is then that of the sign-off timer
and of a top's flat timing. The layout stages keep the tool's default, which
is the more cautious one for hold inside the block. The same hold table of
``apb_pwdata[0]`` now starts at -61.24 ps. The read test, its bound of 18 ps,
its arcs and its steps are unchanged.

Results
-------

Worst flat-minus-view difference over the 2192 arc checks of the four copies
(R0, MY, MX, R180), in ps, positive where the view is the more pessimistic,
as the largest and the smallest value at each corner:

==========================  =============  =============  =============  =============
set                         SS, 1.6 views  FF, 1.6 views  SS, 1.7 views  FF, 1.7 views
==========================  =============  =============  =============  =============
``bfw_engine``              +7.0 / -2.3    +3.3 / -1.1    +2.5 / -2.3    +1.3 / -1.1
``bfw_engine_1g25``         +6.9 / -2.3    +3.2 / -1.2    +2.6 / -2.3    +1.4 / -1.2
``bfw_engine_eco1``         +6.5 / -2.3    +3.1 / -1.1    +2.5 / -2.3    +1.3 / -1.1
``bfw_engine_1g25_eco1``    +6.6 / -2.3    +3.1 / -1.2    +2.6 / -2.3    +1.4 / -1.2
``bfw_engine_lanes8``       +19.6 / -3.2   +10.1 / -1.6   +3.6 / -3.2    +1.7 / -1.6
==========================  =============  =============  =============  =============

The 1.6 columns are the read tests of this run with release 1.6's
generation, and the derivative's 1.7 columns the read test of this run with
the new one, which passes 20 of 20 steps:

::

    PASS compare SS: 2192 arc checks of 4 copies matched, flat minus Liberty slack worst input setup +3.6
      (u_bfw2/srs_tdata[7]), input hold -3.2 (u_bfw0/srs_tdata[7]), output max +0.4 (u_bfw0/scan_out[6]),
      output min +0.2 (u_bfw1/scan_out[0]); worst 3.6 ps against the bound of 18 ps
    PASS compare FF: 2192 arc checks of 4 copies matched, flat minus Liberty slack worst input setup +1.7
      (u_bfw0/srs_tdata[7]), input hold -1.6 (u_bfw1/srs_tdata[7]), output max +0.4 (u_bfw0/scan_out[0]),
      output min +0.1 (u_bfw3/rpt_tdata[43]); worst 1.7 ps against the bound of 18 ps
    read test: 20 passed, 0 failed

On the derivative the APB inputs now differ by -1.7 to +1.8 ps at SS (-1.4
to +19.6 ps before) and -0.7 to +0.9 ps at FF, and the largest difference
left is on ``srs_tdata[7]``. The most optimistic arc is the same arc with the
same figure as with release 1.6's views (-3.2 ps at SS and -1.6 ps at FF, an
SRS input hold). The APB inputs' most optimistic arc moved from -1.4 to
-1.7 ps at SS, inside that figure, so no view became more optimistic than
release 1.6's most optimistic arc. The views' ``clk`` insertion moved from 175.8 to
221.3 ps to 176.6 to 222.7 ps at SS, since the clock buffers' arcs are now
timed as sign-off times them, and the four-lane views keep theirs. The four-lane sets' 1.7 figures are those of
release 1.7's ``make signoff`` (run 025), which builds every set with the new
generation from a clean clone.

Bad sets
--------

The read test was run on two copies of the derivative's new set with one
fault each, with the manifest written again so that only the fault differs:

- The FF view renamed as the SS view. It fails, as on release 1.0's set:

  ::

      FAIL compare SS: 2192 arc checks of 4 copies matched, flat minus Liberty slack worst input setup
        -368.2 (u_bfw1/apb_paddr[11]), input hold +72.1 (u_bfw1/apb_paddr[11]), output max -260.5
        (u_bfw3/scan_out[2]), output min +225.2 (u_bfw0/scan_out[2]); worst 368.2 ps against the bound of 18 ps
      read test: 19 passed, 1 failed

- The SS view written from the grade's SDC with its ``set_driving_cell``
  line (a BUFx2 on every input, the clocks included) left in. The place and
  route tool writes exactly the same Liberty file from it as without the
  line (equal but for the tool's header), so the set has no fault to find and
  the read test passes it, 20 of 20. This case had never been run on this
  design: the 25 ps that the read test's comments and the integration notes
  gave for it came from another tool's behaviour, and those sentences are
  corrected. The SDC of the views still drops the line, which costs nothing.

What was not run: the hand-off sets of release 1.7 are built again by its
``make signoff`` (run 025), whose read tests give the release's figures.
