022: the eight-lane derivative, floorplan to sign-off
====================================================

``bfw_engine_lanes8`` was synthesized from revision 2's patched sources at
eight lanes and laid out at its locked outline, 197.64 x 131.76 um. Eight
floorplan attempts were judged at global placement and global route, each
in under two minutes of flow, and the last went through detailed routing,
the ECO stage and GDS to a whole ``signoff run``. The layouts were built in a
working tree whose scripts landed as commits 8ae6e09 and 07b733f, and the
last attempt's settings are those of commit 07b733f.

Synthesis gives 62,780 cells, 11,019 flip-flops and 10 clock gates, and
``make outline`` prints the locked outline, at which the netlist fills
53.9% of the core.

Floorplan attempts
------------------

Every attempt keeps the west and east ends of the four-lane block and sets
the lanes' slice blocks before global placement, in two rows of four regions
in chain order. Slacks are the flow's, at global route (clock tree built,
placement estimate of the routes). The middle is the die between the channel
buffers' halo and the energy store's, and its density is the cell area over
it at the stitched placement. The four-lane block reads 0.575 there, with
its lanes placed freely, and 1 track of overflow with 0.0% of the die above
capacity at global route.

==  ==========================================  ==========  =========  ========  ==========
#   change                                      setup (ps)  overflow   middle    chain hops
==  ==========================================  ==========  =========  ========  ==========
1   two tiers of ten columns, energy store at   +18.6       36         0.596     13.7-39.3
    0.70, density 0.62 as at four lanes
2   density 0.58                                +19.5       27         0.595     13.7-38.8
3   energy store at 0.709, density 0.55         +29.4       15         0.583     16.3-43.0
4   columns two sites apart                     +24.4       65         0.584     13.7-40.4
5   one site apart again, density 0.50          +25.4       21         0.555     15.8-35.8
6   chain register as a column of each block    +25.7       46         0.568     21.8-22.2
7   blocks at the west of their regions         +19.6       56         0.563     21.8-22.1
8   centred again, energy unit's words in one   +19.7       63         0.564     21.8-22.2
    block beside the energy store
==  ==========================================  ==========  =========  ========  ==========

- Attempts 1 and 2 put more cells over the middle than the four-lane block
  does (0.596 against 0.575): the density target hardly moved it, because
  the lanes' logic is held by its columns. Attempt 3 widens the middle by
  the whole margin that the east units' four-lane area allows (energy store
  at x = 139.21 um, east strip 7,171 against 7,143 um2).
- Attempt 4 lowers the density of the column bins (peak 0.93 against 0.97)
  but raises the overflow, so the columns went back to one site apart.
- Attempt 5 reaches a middle density under the four-lane block's, but the
  lanes' chain registers, free until then, follow the sample stream west:
  63 of lane 0's 67 sit in the channel, and the hops 0 to 1 and 4 to 5 are
  35.8 and 31.7 um against a region width of 21.8 um.
- Attempt 6 sets each lane's chain register as a column beside its tiers,
  so every hop is one region wide (21.8 to 22.2 um between the centres of
  neighbouring chain columns), and every lane keeps 93 to 99% of its
  registers inside its region.
- In attempts 6 to 8 the overflow sits in the top rows of the lane 0 block
  (tightest gcell 104 to 108% of what detailed routing can fill) and along
  the east ends of lanes 3 and 7, all of it horizontal. Moving the blocks
  west (7) did not help. In attempt 8 the energy unit's twelve columns, which
  the slice step had put between the two rows at the lanes' centre, stand
  beside the energy store, so its read-modify-write loop stays at the macro.
  The overflow left after the router's repair is 44 gcell edges over the
  adjusted capacity, every one with free tracks, and 0.1% of the die above
  capacity, so detailed routing was started.

Placed timing
-------------

At the stitched placement, before the placement's repair, the worst setup
path is -122.2 ps in the search unit (``u_search.partial_front[1][31]``,
941 ps of data path, 1% of it wire, 40% of the cell delay in RVT cells),
against -48.9 ps in the same unit at four lanes. The 100 worst paths are all
in the search unit with at most 3% of wire, so Vt and sizing, not the
floorplan, close them: after the repair and detailed placement the slack is
+23.5 ps, after the clock tree +22.5 ps. The chain hops have 432 to 568 ps of
setup at placement, and 24.3 to 32.8 ps of hold at FF after the clock tree
(``make chain-hops``), against 12.0 and 21.2 ps for the two hops of the
four-lane block.

Routed layout and sign-off
--------------------------

Detailed routing ended with 0 violations. The ECO stage added 225 cells and
resized 47 for hold, setup +27.5 ps and hold +10.5 ps by the flow. The
whole ``signoff run`` passed 27 checks and ended SIGNOFF FAIL on record
alone, with mutants open: the derivative had no rows in runs/signoff.csv
yet, so the release run writes them (run 023).

========================================  =============  ================
figure                                    four lanes     eight lanes
                                          (run 019)      (this run)
========================================  =============  ================
die (um)                                  173.34x115.56  197.64x131.76
synthesized cells                         45,255         62,780
placed cells, cell area (um2)             -, -           69,423, 10,359
setup, hold (ps)                          +34.1, +10.9   +35.1, +10.3
insertion delay, slow and fast (ps)       215.8, 138.9   246.4, 155.6
SLVT share                                11.6%          16.4%
IR drop VDD, VSS                          2.09%, 1.98%   2.23%, 2.06%
power at TT on the workload (mW)          49.26          63.23
wire length (um)                          -              456,268
per-UE cycles (workload)                  17,971         9,209
coverage, lines and branches              99.8%, 99.7%   99.8%, 99.5%
mutants, all and control                  25/30, 18/20   25/30, 17/20
========================================  =============  ================

The worst setup paths are lane 7's and lane 6's twiddle to product
registers (+35.1 ps, 787 ps of data path, launched 42 ps after capture), and
the worst hold paths the scan links between neighbouring bits of a lane's
operand and twiddle columns (+10.3 ps). The drop peaks at the energy store
on both rails, fed at 108 points a rail.

The own checks pass: every flop and SRAM clock pin clocked, insertion delay
246.4 ps slow and 155.6 ps fast; SLVT 16.4%; 5,216 slice registers at
0.000 um from their sites; scan shift through the eight chains (1,568,
1,564 x 5, 1,558 and 73 flip-flops); no control output unknown after reset;
11 exceptions over 40 endpoints in the two modes.

The lane report and the floorplan and scan check (61 of 61) pass, and the
testbench passes all twelve runs from the normal start and random starts 1
to 3 (48 of 48). The clock tree's root buffer stands at x = 100.17 um, under
the ``clk`` pin and 1.35 um from the centre line (four lanes: 2.86 um).

Mutants
-------

The check's draw at eight lanes differs from the four-lane draw: 25 of 30
(survivors 0, 1, 6, 21, 25) and 17 of 20 in control (97, 100, 107). Each
survivor was rebuilt by hand in a copy of the patched RTL and run through the
twelve runs from five start states. Five are four-lane survivors at the same
lines, 25 and control 107 change no port, and 21 passes only because the
check starts every mutant from all ones; its copy fails 12 of 12 runs from
the four-state start and 36 of 36 from random starts 1 to 3. The reasons are
in Verification, Eight-lane derivative, and the derivative has a pending row
of its own. ``signoff run --only mutants`` then ended OPEN under that row.

Hand-off and read test
----------------------

The hand-off set passes its own checks (abstract of 197.64 x 131.76 um with
18 straps a rail, views at SS and FF with ``clk`` insertion 175.8 to 221.3 ps
and 111.7 to 141.2 ps). The read test passes 19 of 20 steps: four copies in
R0, MY, MX and R180 placed on tracks, 1,106 nets routed to their pins with no
DRC violation, metal clear of the obstructions and straps, the GDS labels,
the slice query (5,216 registers), the SPEF and SDC files, and timing through
the views at both corners. It fails the comparison of the views with flat
timing at SS:

::

    FAIL compare SS: 2192 arc checks of 4 copies matched, flat minus Liberty slack worst input setup +13.0
      (u_bfw1/apb_pwdata[6]), input hold +26.7 (u_bfw1/apb_pwdata[0]), output max +1.1, output min +0.2;
      worst 26.7 ps against the bound of 18 ps
    PASS compare FF: ... worst 13.5 ps against the bound of 18 ps

The view is the pessimistic side on every APB input (12 to 27 ps at SS). The
flat path of ``apb_pwdata[0]`` shows the cause: its port buffer stands at
x = 83.2 um under the pin, and the APB registers at about x = 36 um, so the
BUFx2 drives a 46 um wire with a 51 ps edge. On that net the place and route
tool, which writes the views, gives the AO32 behind the buffer 40.7 ps, and
the open timer of the flat top 57.8 ps. At four lanes the same register sits
8.5 um from its pin (x = 65.4 against 73.9 um) and the worst difference was 12.0 ps. The item
stands in signoff/pending (``read-test-lanes8``) with this figure; a
placement guide for the APB registers or larger port buffers would need a
new layout of the derivative and was not tried before release 1.6.

Attempt 9: the APB registers behind their pins
----------------------------------------------

The plan puts the APB registers and synchronizers under the APB pins, and
attempt 8 had them at x = 25 to 58 um, pulled towards the core's
configuration copy in the north-west. Attempt 9 holds the APB unit's 74
named instances (``u_apb_regs.*``, ``u_apb_reset_sync.*``) in a region under
the connected APB pins, 10.8 um deep and 12 um wider than the pins' span on
either side (``flow/unit_regions.tcl``, x = 69.6 to 106.9 um). Everything else
is attempt 8's.

==========================================  ============  ============
figure                                      attempt 8     attempt 9
==========================================  ============  ============
APB registers, x (um)                       24.7 to 57.8  69.6 to 94.2
worst setup at the stitched placement (ps)  -122.2        -10.0
setup, global route (flow, ps)              +19.7         +25.9
overflow at global route, after repair      63, 44        35, 15
density over the middle                     0.564         0.554
chain hops, hold at FF after the tree (ps)  24.3 to 32.8  26.7 to 39.7
setup, hold at the ECO stage (flow, ps)     +27.5, +10.5  +30.0, +10.8
read test, worst view against flat at SS    26.7          19.6
==========================================  ============  ============

The worst setup at placement is now a lane product path (-10.0 ps, 1.1% of
the period); the search paths that led attempt 8 by -122 ps come out of this
placement met. The read test still fails its comparison at SS, by 1.6 ps over
the bound, on the same arc, and the other APB inputs differ by 12 to 14 ps as
at four lanes. The region holds only the 74 instances, and global placement
keeps other cells out of it, so about 370 um2 under the APB pins stay empty
(1.5% of the core), which the layout picture shows. Release 1.6 builds
attempt 9, so its sign-off figures are those of run 023. Detailed routing
again ended with 0 violations.

Attempt 10, a tighter APB region (after release 1.6 was started, not in it):
a margin of 3 um and a depth of 5.4 um (x = 78.6 to 97.9 um) in place of 12
and 10.8 um. The read test's comparison gives 19.6 ps at SS again on the same
arc (10.4 ps at FF), so the length of the APB wires is not what is left. Flat
timing of that arc on attempt 10's hand-off set shows where the time goes:
the top's register drives the pin with a 44 ps edge, which slows the port
buffer by 14 ps against the ideal edge of the view's session, while the
view's hold table moves by only about 4 ps between those edges, and the AO32
behind the buffer takes 42.5 ps in the open timer against 27.6 ps in the
place and route tool at nearly the same input edge (27.6 against 27.3 ps).
The miss therefore lies in how the views carry the input edge and in the two
timers, not in the layout, and three layouts (26.7, 19.6 and 19.6 ps) have
not brought it under the bound. It stays listed with 19.6 ps.
