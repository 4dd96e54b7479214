018: the 1.25 GHz grade
=======================

The block gets a second speed grade, ``bfw_engine_1g25``, with ``clk`` at
800 ps and every other target of the 1.125 GHz grade. This run builds the
grade's files, times release 1.3's layout at 800 ps before any change, closes
the grade in the plan's order (clock, then Vt, then RTL) and checks that the
1.125 GHz grade still builds release 1.3. It was made on signoff 1.6d, from
commits 2c98c2d to 87a3ebd. The whole ``make signoff`` and the release runs of
both grades are run 019.

The 1.125 GHz grade in the new structure
----------------------------------------

Each grade now has its own sign-off configuration, design description, period
file (``constraints/grades``) and flow settings (``flow/grades``), and the
mode constraints read ``clk_period`` from the period file. Rebuilt from these
files, the 1.125 GHz grade gives release 1.3's synthesized netlist (sha256
eb6a903a...) and final DEF (8415013...) bit for bit, so its sign-off figures
and runs/signoff.csv rows stand.

Before any change
-----------------

Release 1.3's routed layout, timed at 800 ps with the grade's constraints:

.. code-block:: text

   signoff --only slack   fail setup/func/SS: -0.05494 ns, u_coeff.anchor_q_negated[10]$_DFFE_PP_/QN to
                          u_coeff.u_imag.slice[1][38]$_DFF_P_/D; 565 of 16285 endpoints miss, by 11.73 ns in all
   flow extraction        100 worst setup paths at the slow corner, period 800 ps, slack -60.0 to -40.6 ps

The miss is +34.06 ps less 89 ps, as the design review's case G3 expects, and
not the -90 ps that the plan first gave. ``make path-causes`` sorted the 100
worst paths (flow extraction) by the unit of their end point and by cause:

.. code-block:: text

   by unit: paths, worst slack, mean data path, mean skew (launch - capture), mean wire share, RVT/LVT/SLVT share of cell delay
     u_coeff.u_imag         11   -60.0   782.5    10.3   0.00  0.23  0.45  0.32
     u_coeff.u_phase         4   -59.4   785.6     7.2   0.00  0.50  0.38  0.12
     u_coeff.u_real         11   -59.1   783.9     7.2   0.00  0.19  0.37  0.44
     u_coeff                12   -56.9   780.9    10.2   0.01  0.18  0.50  0.32
     u_coeff.u_power         3   -56.6   775.4    14.9   0.00  0.37  0.31  0.32
     u_lanes.lane[n]        50   -54.3   779.7     7.7   0.01  0.07  0.42  0.51
     u_energy                9   -52.2   777.6     8.4   0.01  0.22  0.25  0.53
   by cause
     data path    85 worst   -59.1
     Vt           14 worst   -60.0
     clock         1 worst   -49.4

Every one of the 100 is a data path of 774 to 802 ps in the coefficient unit
(41), the lanes' products (50) or the energy squares (9). Wires carry about 1%
of them, RVT cells 7 to 50% of their cell delay. The skew column is the launch
clock's arrival less the capture clock's, after the reconvergence credit that
both share: 0.6 to 20.2 ps, 8.5 ps on average, and 3.6 ps on the worst path.

Closing
-------

- Clock. A tree balanced across these paths, or useful skew, could win each
  path at most its own skew, 20 ps at best, against misses of 41 to 60 ps.
  The plan's 39 ps between launch and capture in the coefficient unit is the
  figure before the credit: on ``u_coeff.u_imag.product[0][37]`` the capture
  clock arrives 42.2 ps before the launch clock, and 22.9 ps of that is
  pessimism of the shared tree, which leaves 19.3 ps. No clock change was made,
  and none was run.
- Vt. Release 1.3's netlist was laid out at 800 ps. The flow's setup repair
  before and after the tree swaps the critical cones to LVT and SLVT and sizes
  them. The grade met timing at every stage and at sign-off (+21.9 ps), with
  SLVT at 21.6% of the logic cells.
- RTL. Not needed, so both grades keep release 1.3's RTL and per-UE figures.
- Synthesis at 800 ps was tried as well, and not taken. Its netlist has 46,785
  cells (1,530 more) and 7,130.8 um2 with scan flops, which fills 56.3% of the
  fixed core at the floorplan, over the floorplan check's 56% and 2.3 points
  above the specification's 54%. Laid out, it also moved 259 of 301 pins,
  since the pin placer follows the netlist. The pins are now taken from
  ``flow/pin_table.tcl``, which records the 1.125 GHz grade's, and that layout
  was built once more with them before synthesis at 800 ps was set aside.

Sign-off figures of each step (slack at SS for setup and FF for hold, power
at TT on the workload, SLVT share of logic cells by the own check):

========================  ===========  =========  ======  =========  ==========  =============
layout                    setup (ps)   hold (ps)  SLVT    leakage    power       floorplan
========================  ===========  =========  ======  =========  ==========  =============
release 1.3 at 800 ps     -54.9        +10.9      11.6%   0.584 mW   49.26 mW    55.4%
                                                                     (889 ps)
Vt: 1.3 netlist at 800    **+21.9**    +10.0      21.6%   0.632 mW   55.20 mW    55.4%
synthesized at 800 ps     +31.2        +10.2      15.4%   0.608 mW   55.31 mW    56.3% (fails)
same, 1.125 GHz pins      +32.3        +10.2      16.6%   0.614 mW   55.33 mW    56.3% (fails)
========================  ===========  =========  ======  =========  ==========  =============

The grade is the second row (commit 87a3ebd). Its SLVT share rose from 11.6%
to 21.6% (10,836 of 50,171 logic cells), against the cap of 35%. Leakage at TT
rose by 8%, and power on the workload by 12%, most of it the 11% faster
clock. FF hold stayed at +10.0 ps, the repair's margin. Its layout equals, bit for bit,
the one built with the pin placer on the same netlist, so the pin table
changes nothing there and holds the pins if the netlists ever part.

Flow figures of the grade (flow extraction at the routed stage):

====================  ==========  =========  ==================================
stage                 setup (ps)  hold (ps)  overflow, router violations
====================  ==========  =========  ==================================
detailed placement    +6.0        -8.2       hold not yet repaired
clock tree            +17.6       +10.0
global route          +14.6       +10.1      4 tracks on 4 gcell edges
routed, after ECO     +17.6       +10.5      0 violations
====================  ==========  =========  ==================================

At the grade's first placement (detailed placement, ideal clocks) the 100
worst paths lie between +6.0 and +23.8 ps: 52 in the lanes, 29 in the
coefficient unit, 18 in the energy unit and one in the sequencer, 99 of them
data paths. excerpts/018_paths.txt holds the tables of each stage. The worst
100 paths of the routed grade lie between +17.5 and +37.5 ps. The
worst is the coefficient unit's amplitude decision
(``u_coeff.pair_triple[3]`` to ``u_coeff.amplitude_bit``, 724 ps of data path,
86% of it in SLVT cells), whose capture clock arrives 16.7 ps before its
launch clock. Sign-off reads it at +21.9 ps.

Checks of the grade
-------------------

``signoff run signoff/bfw_engine_1g25.toml --only ... --record`` on commit
87a3ebd (16 checks) passed
every check that it ran and wrote the grade's rows of runs/signoff.csv:

.. code-block:: text

   figures: bench_ue_cycles=17971 bench_lanes=4 synth_cells=45255 die_area_um2=20031 core_area_um2=18802
            cell_area_um2=7418.3 wire_length_um=2.5618e+05 power_mw=55.202 period_ns=0.8 setup_slack_ns=0.021875
            hold_slack_ns=0.010007 timed_endpoints=40757 exceptions=11 excepted_endpoints=40 max_delays_ns=5.8
   drop/VDD 2.3207 % (at most 3), 16.2 mV at u_energy.u_ram.u_macro (111.154, 55.824)
   drop/VSS 2.2019 % (at most 3), 15.4 mV at u_energy.u_ram.u_macro (111.154, 55.44)

The drop takes the grade's locked macro power, 6.67 mW for each 256x128 and
3.34 mW for each 128x64 macro. Clocks: mean arrival 189.7 ps at SS and
115.4 ps at FF, port skew 6.8 ps, clock-pin slew 41.0 ps.

The project's own checks of the grade's final layout (``make GRADE=bfw_engine_1g25
checks check-floorplan exceptions handoff read-test``) all passed:

===============================  ==================================================
check                            result
===============================  ==================================================
insertion delay                  231.2 ps slow, 140.2 ps fast, limit 350 ps
SLVT share                       21.6% (10,836 of 50,171 logic cells), cap 35%
slice displacement               2,548 of 2,548 registers at 0.000 um
scan shift                       8 chains, every bit through
four-state reset                 no control output unknown in 400 cycles
floorplan and scan               61 of 61 items
exceptions (func)                8 path exceptions cover 20 endpoints, bounds 800 ps
hand-off and read test           20 of 20 steps in R0, MY, MX and R180; flat within
                                 6.9 ps (SS) and 3.2 ps (FF) of the views
abstracts of both grades         equal (``make compare-grades``)
===============================  ==================================================

Crossings at 800 ps: ``make GRADE=bfw_engine_1g25 crossing-phases`` ran
``core_reset``, ``apb_reset``, ``short_resets`` and ``crossing`` with seeds 1
to 100, whose ``pclk`` phases put a rising edge at each of the 400 offsets
into the ``clk`` cycle that the testbench's 1 ps grid allows. 400 of 400 runs
passed (5.2 minutes, six at a time). Its report fails when a run does, seen on
a copy with one log ending in BENCH FAIL:

.. code-block:: text

   crossing       99 of 100 seeds passed
   FAIL crossing seed 37: exit 0, last line ['BENCH FAIL: 1 errors, the first: planted']
   FAIL 1 runs

``make check-grades`` holds the two design descriptions to the same sources,
bench and twelve runs. It failed on a copy of the grade's description without
``+test=crossing``. ``make compare-grades`` compares the two abstracts (outline,
macro header, every pin's shapes on every layer, the supply straps). It failed
on a copy of the LEF with ``srs_tdata[5]`` moved 0.432 um up:

.. code-block:: text

   FAIL pin srs_tdata[5] on M6: 1 shapes in (0.000 56.000) (0.069 56.032) against 1 shapes in (0.000 56.432) (0.069 56.464)
   FAIL bfw_engine 173.34 by 115.56 um, 303 pins compared (2 supply pins with their straps)

Mutants again
-------------

The 'tool:' row for mutants was tried again with 1.6d (``--only mutants`` on
the 1.125 GHz grade): 25 of 30 and 18 of 20, with the same survivors 0, 1, 5,
27 and 29. The proof logs of 0, 1, 27 and 29 were empty this time, where run
017's ended with 'Reached limit on the number of timeframes (8)'. The check
deletes each mutant's proof input afterwards, so the proofs could not be
repeated by hand. The row stays, and now reads ``bfw_engine*:mutants:all``,
because ``--only mutants`` on the 1.25 GHz grade's configuration gives the
same draw and result.

Not run here
------------

The whole sign-off of the grade (mutants, coverage, gatesim, rtl, equivalence,
crossings, DRC, LVS, antennas) and its read test on the final hand-off set are
in run 019. Synthesis at 800 ps was never run through the whole sign-off.
