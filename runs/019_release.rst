019 release 1.4 closing run
===========================

Release 1.4 is commit cc936bc: both speed grades from release 1.3's RTL and
netlist, the 1.125 GHz grade as released and the 1.25 GHz grade closed in run
018. ``make signoff`` ran from a clean clone of that commit placed beside the
lock, so the sign-off command compared it (lock PASS, 3 of 3). It built and
checked both grades side by side, compared their abstracts, and signed each
off in turn. It took 55 min 13 s and ended with both grades SIGNOFF OPEN,
28 checks passed and mutants open, the one row of signoff/pending. Excerpts
are in excerpts/019_signoff.txt.

.. code-block:: text

   PASS bfw_engine 173.34 by 115.56 um, 303 pins compared (2 supply pins with their straps)
   SIGNOFF OPEN bfw_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bfw_engine_1g25 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` then ran on the same clone for each grade, each
with its own output folder. Both ended SIGNOFF FAIL on mutants alone, with
the same 28 checks passed: the release bars allow no open row.

.. code-block:: text

   SIGNOFF FAIL bfw_engine (not signed off): 28 passed; failed: mutants; ...        (about 16 min, partly beside the other)
   SIGNOFF FAIL bfw_engine_1g25 (not signed off): 28 passed; failed: mutants; ...   (12 min 46 s, alone)

Both grades
-----------

The 1.125 GHz grade's layout in this run equals release 1.3's (final DEF
sha256 8415013...), and every figure matches run 017, so record passes with
18 of 18. The 1.25 GHz grade's layout equals the one of run 018 (5f48db4...),
and record passes against the rows written there.

==========================================  ===================  ===================
figure                                      1.125 GHz            1.25 GHz
==========================================  ===================  ===================
period (ps)                                 889                  800
setup slack, func SS (ps)                   +34.1                +21.9
hold slack, worst over modes, FF (ps)       +10.9                +10.0
synthesized cells                           45,255               45,255
logic cells in the layout                   49,555               50,171
SLVT share (own check)                      11.6%                21.6%
cell area (um2)                             7,347                7,418
wire length (um)                            251,337              256,185
power, workload at TT (mW)                  49.26                55.20
leakage at TT (mW)                          0.584                0.632
IR drop VDD / VSS                           2.09% / 1.98%        2.32% / 2.20%
macro power for the drop (mW)               6 and 3              6.67 and 3.34
mean clk arrival at SS (ps)                 187.1                189.7
insertion delay SS / FF (ps, own check)     215.8 / 138.9        231.2 / 140.2
port skew, clk (ps)                         7.9                  6.8
clock slew (ps)                             39.5                 41.0
rtl: registers proved, random points        6,904; 1,060         6,903; 1,061
coverage, lines / branches                  99.8% / 99.7%        99.8% / 99.7%
mutants all / control                       25 of 30 / 18 of 20  25 of 30 / 18 of 20
DRC violations, LVS                         0, pass              0, pass
read test (four orientations)               20 of 20             20 of 20
flat minus views, worst SS / FF (ps)        7.0 / 3.3            6.9 / 3.2
workload at 4 lanes (cycles)                17,971 (16.0 us)     17,971 (14.4 us)
==========================================  ===================  ===================

The own checks passed for both grades in the same run: insertion delay, SLVT
share, slice displacement (2,548 registers at 0.000 um), scan shift through
eight chains, the four-state reset simulation, the exception list, the
testbench from the normal start and three random starts at each grade's
period (96 runs), the hand-off set and its read test. ``make compare-grades``
found the abstracts equal. doc/layout_1g25.png is the picture that
``make finish`` (flow/picture.tcl) drew of the 1.25 GHz grade in this run, and
the 1.125 GHz grade's picture is unchanged from doc/layout.png.

The worst setup path of the 1.25 GHz grade is the coefficient unit's amplitude
decision, 720 ps of data path in 27 stages:

.. code-block:: text

   func setup at SS
        21.9 ps  u_coeff.pair_triple[3]$_DFF_P_ -> u_coeff.amplitude_bit$_DFF_P_
                launch clock 205 ps, capture clock 168 ps, largest stage SDFHx1_ASAP7_75t_R
                u_coeff.pair_triple[3]$_DFF_P_/QN 104 ps of 720 ps data path (27 stages)
   func hold at FF
        10.0 ps  u_lanes.lane[3].u_lane.operand_q[14]$_DFFE_PP_ -> u_lanes.lane[3].u_lane.operand_q[15]$_DFFE_PP_

Its capture clock reads 37 ps before the launch clock here, before the credit
for the tree that both share (run 018 gives the credited figure, 16.7 ps).

What failed or went unchecked
-----------------------------

- Mutants, in both grades: 25 of 30 against a bar of 26, with survivors 0, 1,
  5, 27 and 29, and 18 of 20 in control logic. The row in signoff/pending
  starts with 'tool:' and now names both grades.
- The first ``--release`` run of the 1.25 GHz grade was started beside the
  1.125 GHz grade's and was killed by the kernel's out-of-memory killer after
  its equiv check (exit 137). It was run again alone.
- Eight lanes are still synthesized only. Synthesis at 800 ps was not taken
  and was never run through the whole sign-off (run 018).
