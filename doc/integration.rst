Integration notes
=================

``bfw_engine``              is a hardened ASAP7 block of 173.34 x 115.56 um that runs on
``clk`` at 1.125 GHz and on ``pclk`` at 200 MHz. The radio unit top carries two
instances, one per carrier, and sees the block only through its hand-off set.
These notes give what the top must provide and what it can rely on.

Every figure below is taken from the hand-off file named with it, as
``make handoff`` built it from the routed layout of release 1.0 (commit
0536208, run record "010 closing and release runs"), unless the text names
another source.

Hand-off set
------------

``make handoff`` writes the set into ``$(OUT)/handoff``. ``manifest.txt``
lists every file with its size, its sha256 and its contents.

============================  ======================  ==============================================
file                          corner or mode          contents
============================  ======================  ==============================================
``bfw_engine.gds``            all                     layout, standard cells merged
``bfw_engine.lef``            all                     abstract: outline, pins, supply straps,
                                                      obstructions
``bfw_engine_SS.lib``         SS, 0.63 V, 100 C       timing view
``bfw_engine_FF.lib``         FF, 0.77 V, 0 C         timing view
``bfw_engine.v``              all                     netlist, without taps and fillers
``bfw_engine_SS.spef``,       SS, TT, FF              parasitics of the routed layout
``bfw_engine_TT.spef``,
``bfw_engine_FF.spef``
``bfw_engine_func.sdc``       func                    constraints, resolved on the routed layout
``bfw_engine_shift.sdc``      shift                   constraints, resolved on the routed layout
``port_timing.txt``           SS, FF                  setup, hold and clock-to-output of every pin
``scan_chains.txt``           shift                   scan chains
``displacement.txt``          all                     slice registers and their distance from
                                                      their sites
``slice/``                    all                     slice script, the files that it sources, and
                                                      its notes
============================  ======================  ==============================================

The kit has one RC set, so the three SPEF files hold the same extraction under
the names of the sign-off corners. The constraints of each mode were read on the
routed layout with propagated clocks and written back with the timer's
``write_sdc``. Their port delays therefore name the register clock pin that the
sign-off command's procedures (``/opt/signoff/sdc.tcl``) picked, and they read
in OpenSTA without those procedures.

``make read-test`` proves that a top reads the set as it stands. It builds a
small top with four copies of the block (tests/cases/top_read), one in each
orientation that the block is released for, and a top register on each of the
274 ports that the views time in each copy (top.v is written by make_top.py
from the set). It links the top with the kit's views
and the block's LEF and Liberty, places the copies, times the top's registers
on the block's ports at both corners, routes them to the pins and holds the
routed wires against the abstract placed by its own hand. It then times the
same top flat from the hand-off netlist and SPEF and compares every port arc
with the Liberty figure (Flat timing against the views, below). Last, it reads
the SPEF files onto the hand-off netlist, reads both SDC files there, finds the
block's cell and pin labels in the GDS, and runs the slice script's register
query on the hand-off netlist. Each step prints one PASS or FAIL line, and a
step that prints none fails.

Placement and pins
------------------

Signal pins lie on the block's edges, 0.024 um wide on M5 and 0.032 um wide
on M6 (``bfw_engine.lef``). The SRS pins span y = 52.4 to 99.2 um on the west
edge, the report pins y = 87.1 to 105.8 um on the east edge, and the clocks,
resets and APB pins x = 74.5 to 88.6 um on the north edge. The unread APB bits
are spread along the north edge and the scan pins along the south edge.

The block is released for the four orientations that the read test places,
R0, MY, MX and R180 (DEF N, FN, FS and S), and only for those. It is not
released rotated by 90 degrees. The origin of each copy, its lower left
corner (x0, y0) as placed, must follow the rule of its orientation below, with
the kit's track pattern at the top, so that the M5 and M6 pins sit on the top's
tracks. The block was routed on the same pattern laid from its own origin, so
its M5 pins are centred at x = 0.012 + 0.048·k um and its M6 pins at
y = 0.016 + 0.064·k um. A copy mirrored about the y axis (MY, R180) has its
M5 pins at x0 + 173.34 - x, on a track when x0 = 2·0.012 - 173.34 (mod 0.048):
173.34 um is 3611.25 pitches of 0.048 um, so x0 lies 0.012 um past a multiple
of 0.048 um. A copy mirrored about the x axis (MX, R180) has its M6 pins at
y0 + 115.56 - y, on a track when y0 = 2·0.016 - 115.56 (mod 0.064): 115.56 um
is 1805.625 pitches of 0.064 um, so y0 lies 0.056 um past a multiple of
0.064 um.

===========  =====================================  =====================================
orientation  x0                                     y0
===========  =====================================  =====================================
R0 (N)       multiple of 0.048 um                   multiple of 0.064 um
MY (FN)      0.012 um past a multiple of 0.048 um   multiple of 0.064 um
MX (FS)      multiple of 0.048 um                   0.056 um past a multiple of 0.064 um
R180 (S)     0.012 um past a multiple of 0.048 um   0.056 um past a multiple of 0.064 um
===========  =====================================  =====================================

OpenROAD's ``place_macro`` moves a copy given off these origins onto one of
them: asked for an MX copy at y0 = 168.0 um, it placed it at 168.056 um, which
the read test's place step reports as a misplaced copy. The supply straps
of an R0 or MX copy stand at x0 + 5.66 + 10.8·k um (VDD) and
x0 + 4.86 + 10.8·k um (VSS), and those of an MY or R180 copy at
x0 + 167.68 - 10.8·k um (VDD) and x0 + 168.48 - 10.8·k um (VSS). They run from
2.151 to 113.409 um of the block's height, the same span in every orientation.

The read test places one copy in each orientation, in two rows that face each
other with their north edges (``read_test_top.tcl`` works the origins out from
the abstract's size and the top's tracks):

=========  ===========  ==========================  ==================================
instance   orientation  lower left corner (um)      checked
=========  ===========  ==========================  ==================================
u_bfw0     R0 (N)       (30.0, 21.76)               pins on tracks, timing, routing
u_bfw1     MY (FN)      (240.012, 21.76)            pins on tracks, timing, routing
u_bfw2     MX (FS)      (30.0, 168.056)             pins on tracks, timing, routing
u_bfw3     R180 (S)     (240.012, 168.056)          pins on tracks, timing, routing
=========  ===========  ==========================  ==================================

In all four, every signal pin's centre lies on a top track (1204 pins), the
router's pin shapes are where the abstract puts them, all 278 nets of each copy
route to their pin shapes with no DRC violation, and no routed metal lies over
the copy's 127 metal obstruction rectangles or its 32 M7 straps. Each copy's
274 port arcs are timed, through the view and flat (2192 arc checks at each
corner over the four copies). The counts are those of the read test of
release 1.3 (run 017).

The abstract closes M1 to M7 over the whole block but for a notch of two
routing pitches round each pin, so the top routes over the block only on M8
and M9. A cover without the notches leaves the router no access point on any
pin (DRT-0073), which the read test rules out by routing to all four copies.

Budgets are the input or output delay that the block's constraints leave to
the top, counted from the mean clock arrival at the block's registers. The
constraints assume a BUFx2_ASAP7_75t_R driving each input, 5 fF on the stream
and scan outputs and 10 fF on the APB outputs, so the top must stay within
those.

=================  =====  =====  =====  =====  ======  ==========================================
port               dir    width  edge   layer  clock   budget
=================  =====  =====  =====  =====  ======  ==========================================
``clk``            in     1      north  M5     clk     period 889 ps
``rst_n``          in     1      north  M5     clk     asynchronous, 889 ps to the synchronizer
``pclk``           in     1      north  M5     pclk    period 5 ns
``presetn``        in     1      north  M5     pclk    asynchronous, 5 ns to the synchronizer
``srs_tvalid``     in     1      west   M6     clk     356 ps
``srs_tready``     out    1      west   M6     clk     356 ps
``srs_tdata``      in     128    west   M6     clk     356 ps
``srs_tlast``      in     1      west   M6     clk     356 ps
``rpt_tvalid``     out    1      east   M6     clk     445 ps
``rpt_tready``     in     1      east   M6     clk     445 ps
``rpt_tdata``      out    64     east   M6     clk     445 ps
``rpt_tlast``      out    1      east   M6     clk     445 ps
``apb_psel``       in     1      north  M5     pclk    2.5 ns
``apb_penable``    in     1      north  M5     pclk    2.5 ns
``apb_pwrite``     in     1      north  M5     pclk    2.5 ns
``apb_paddr``      in     12     north  M5     pclk    2.5 ns, bits 1:0 unread
``apb_pwdata``     in     32     north  M5     pclk    2.5 ns, 21 bits unread
``apb_prdata``     out    32     north  M5     pclk    2.5 ns
``apb_pready``     out    1      north  M5     pclk    2.5 ns
``apb_pslverr``    out    1      north  M5     pclk    2.5 ns
``scan_en``        in     1      south  M5     both    0 in functional use
``scan_mode``      in     1      south  M5     none    0 in functional use
``scan_in[6:0]``   in     7      south  M5     clk     178 ps
``scan_in[7]``     in     1      south  M5     pclk    1 ns
``scan_out[6:0]``  out    7      south  M5     clk     178 ps
``scan_out[7]``    out    1      south  M5     pclk    1 ns
=================  =====  =====  =====  =====  ======  ==========================================

In shift mode every port has 2 ns of its 10 ns period. The unread APB bits are
the ones that the interface specification leaves unused (Registers), and the
top may tie them.

Timing views
------------

Each timing view was written from the routed layout and its extraction in a
session with only its own corner loaded, so the fast view carries the fast
clock-to-output. The view check that writes ``port_timing.txt`` confirms that
every one of the 109 outputs is faster in ``bfw_engine_FF.lib`` than in
``bfw_engine_SS.lib``. The views were written from the functional constraints
without their port drivers, so the top's own drivers set the slews at the
pins.

- We read setup from the SS view and hold from the FF view, as the block's own
  sign-off does.
- Arcs run against ``clk`` and ``pclk``. In ``port_timing.txt``, ``scan_en``,
  ``scan_mode`` and the 23 unread APB bits have none, since functional mode
  holds the first two and the others reach no register.
- ``port_timing.txt`` gives the setup, hold and clock-to-output of every pin at
  both corners as OpenSTA reads the views. Its figures hold at zero input slew
  and no load, against the block's clock pin with the insertion delay counted.

Clock insertion delay
---------------------

The views carry the delay from each clock pin to the block's registers and
SRAM clock pins as clock tree path arcs. ``port_timing.txt`` of release 1.3
(run 017) gives it at zero slew on the clock pin.

=======  ===============  ===============
clock    SS (ps)          FF (ps)
=======  ===============  ===============
clk      160.5 to 191.9   99.2 to 125.2
pclk     37.2 to 43.2     24.9 to 27.4
=======  ===============  ===============

At 40 ps of slew on the clock pin the latest ``clk`` figure at SS rises by
about 10 ps (``max_clock_tree_path`` in ``bfw_engine_SS.lib``). The block's
own limit is 350 ps at the slow corner (specification, Timing budgets).

With ideal clocks the timer leaves the insertion delay out and takes the
block's registers at the ideal edge. This is how the read test's timing step
times the top, and both corners meet setup and hold on its 1,096 register
paths.
Once the top's tree is built and the clocks are propagated, the timer adds the
insertion delay at each block's clock pin. The top's tree must therefore reach
each copy's ``clk`` pin earlier than the top's registers that talk to it by the
mean insertion delay, which the sign-off run of release 1.3 gives as 187 ps at
SS and 117 ps at FF for ``clk`` and 59 ps and 35 ps for ``pclk``. Because the port budgets
count from the mean arrival at the block's registers, the spread inside the
block is already covered. OpenROAD's ``clock_tree_synthesis`` takes a macro's
insertion delay from these arcs unless it is given ``-no_insertion_delay``.
``pclk`` is balanced the same way. No path between ``clk`` and ``pclk`` needs
balancing at the top, since the crossings stay inside the block.

Flat timing against the views
-----------------------------

The read test times the same top twice at each corner, one corner a session:
through the timing views (the Liberty session, in OpenROAD) and flat (OpenSTA),
with the kit's cells at the corner, the SRAMs' views, ``bfw_engine.v`` for every
copy and the corner's SPEF read once a copy (``read_spef -path``). Both read
the top's wires from one file, the Liberty session's placement estimate, and
both take ``top.sdc``: the same clocks, uncertainty and derates. For each top
register and its block pin, it takes the worst slack of the paths from the
register through the pin (input setup, input hold) or through the pin to the
register (output max and min, the clock-to-output against the top register's
setup and hold), and compares flat with Liberty.

- Clocks are propagated in both, and the top's clock wires are ideal (a star of
  1 mOhm from the port), so the top's registers and the blocks' clock pins
  take the edge at the port with no slew. Each block's insertion delay then
  comes from the view's arcs in one session and from the block's tree, netlist
  and SPEF, in the other. With ideal clocks the two would not be alike: the
  timer takes one macro clock tree delay off every arc of the view (at SS,
  without derates, 164.5 ps on a setup check and 196.1 ps on a hold check),
  while flat it puts every block register at the edge, so the two differ by
  the block's own skew. The ideal figures also moved by about 100 ps with the
  parasitics on the top's clock net. The timing step keeps ideal clocks, as
  before the top's tree.
- The views carry the block's 5% derate inside their setup and hold checks but
  not in their clock-to-output arcs, so ``top.sdc`` derates cells and wires by
  5% as the block's constraints do. Without it the inputs came out up to 43 ps
  more pessimistic through the view than flat (5% of the path inside the block
  and the insertion delay); derating the block alone in the flat run left the
  outputs 8 to 24 ps apart instead.
- Both sessions and the views time each input of a gate alone, as the
  sign-off timer does. The place and route tool, which writes the views, by
  default lets inputs that share one net switch together, which took 16 ps
  off an AO32 behind an APB input of the derivative. Its views were then up
  to 19.6 ps more pessimistic than flat, so from release 1.7 the views are
  written with that correction off (run 024).
- Each input check of a view is a table over the edge at the block pin, from
  0 to 319 ps at SS and 0 to 317 ps at FF, and the views are written with no
  input transition and no driving cell. A top's drivers must give every block
  input an edge inside that range, beyond which the timer extrapolates. The
  read test compares views and flat timing at its own top's edges, about
  44 ps at SS and 20 ps at FF (``DFFHQNx1_ASAP7_75t_R`` a few microns from
  each pin).
- The propagated slacks have no meaning of their own: there is no top tree, so
  some input holds fail in both sessions alike. Only the difference counts.

Worst difference of flat minus Liberty slack in ps (positive where the view is
the more pessimistic), over both copies, from the read test on the release 1.0
hand-off set when the comparison was added (``flat_vs_liberty.tsv`` in the read
test's folder):

=============  =============  ====================  =============  ====================
arc            SS range       SS worst              FF range       FF worst
=============  =============  ====================  =============  ====================
input setup    -0.1 to +12.0  +12.0 apb_pwdata[6]   0.0 to +5.3    +5.3 apb_pwdata[6]
input hold     -3.1 to +10.5  +10.5 rpt_tready      -1.6 to +7.4   +7.4 rpt_tready
output max     0.0 to +0.3    +0.3 apb_pready       0.0 to +0.5    +0.5 scan_out[3]
output min     -0.1 to +0.3   +0.3 scan_out[6]      -0.1 to +0.1   +0.1 srs_tready
=============  =============  ====================  =============  ====================

The mirrored copy's differences stay within 0.25 ps of the other copy's. All
but six arc checks of a copy at SS (three at FF) agree within 3.5 ps. The six
are APB and handshake inputs (``apb_pwdata[5:6]``, ``apb_paddr[3:2]``,
``rpt_tready``, ``srs_tlast``; at FF ``apb_pwdata[4]``, ``apb_pwdata[6]`` and
``rpt_tready``), where the view is the more pessimistic, by up to 12.0 ps. The
view is nowhere more optimistic than flat by more than 3.2 ps. On the release
1.1 set (run 013) the worst differences were smaller: at SS +7.5 ps (input
setup, ``apb_pwdata[5]``), +7.0 ps (input hold, ``apb_paddr[2]``) and +0.4 ps
on outputs, and at FF +3.3 ps. On the release 1.3 set (run 017), with four copies, they are
+6.3 ps (input setup, ``apb_pwdata[5]``), +7.0 ps (input hold,
``apb_paddr[2]``) and +0.2 ps on outputs at SS, and +3.3 ps at FF.

The read test fails a corner whose worst absolute difference exceeds 18 ps
(``FLAT_BOUND_PS`` in ``read_test.py``): the worst measured, 12.0 ps, plus 6 ps
for the move of hold inside a block that a flat top has been seen to show
against the block timed alone. It also fails a corner where any arc of the view is missing from either session in
either copy, has no path, or runs between other clocks. Given a set whose SS
view was the FF view renamed, it failed compare SS with 318.9 ps (input setup of
``apb_pwdata[6]``), while the timing step with that view still passed, and on
release 1.7's derivative set with 368.2 ps (run 024). A view written from an
SDC that keeps the ``set_driving_cell`` line is the same file as one written
without it, with the place and route tool of tools/README.rst, so the read
test has nothing to find there and passes such a set.

Worst flat-minus-view difference in ps over the four copies, as the largest
and smallest value at each corner, with release 1.6's view generation and
with release 1.7's on the same layouts (run 024; the four-lane sets' 1.7
figures from release 1.7's ``make signoff``, run 025). A negative value is an
arc on which the view is the more optimistic.

==========================  ===============  ==============  ===============  ==============
set                         SS, 1.6          FF, 1.6         SS, 1.7          FF, 1.7
==========================  ===============  ==============  ===============  ==============
``bfw_engine``              +7.0 / -2.3      +3.3 / -1.1     +2.5 / -2.3      +1.3 / -1.1
``bfw_engine_1g25``         +6.9 / -2.3      +3.2 / -1.2     +2.6 / -2.3      +1.4 / -1.2
``bfw_engine_eco1``         +6.5 / -2.3      +3.1 / -1.1     +2.5 / -2.3      +1.3 / -1.1
``bfw_engine_1g25_eco1``    +6.6 / -2.3      +3.1 / -1.2     +2.6 / -2.3      +1.4 / -1.2
``bfw_engine_lanes8``       +19.6 / -3.2     +10.1 / -1.6    +3.6 / -3.2      +1.7 / -1.6
==========================  ===============  ==============  ===============  ==============

Resets
------

Both resets are asynchronous at the pins and are synchronized into their own
domain by two flip-flops and one register behind them. A domain is in reset
from the fourth rising edge of its clock after the pin falls and leaves it at
the same count after the pin rises. ``srs_tready`` and ``apb_pready`` are
already low at the edge where their domain enters reset, so no transfer is
taken at that edge. The behaviour of each reset alone is in the interface
specification (Resets).

===========  =======  ======================  =====================================
reset        clock    minimum low time        in scan mode
===========  =======  ======================  =====================================
``rst_n``    clk      4 ``pclk`` cycles plus  synchronous reset, synchronizer
                      5 ``clk`` cycles        bypassed
``presetn``  pclk     4 ``pclk`` cycles       synchronous reset, synchronizer
                                              bypassed
===========  =======  ======================  =====================================

When both are applied, as at power-up, they must be low together for at least
the minimum of ``rst_n``. The core's minimum counts ``pclk`` cycles because a
frame-error acknowledge that the APB side was already sending must arrive
within the reset (interface specification, Resets). A shorter pulse may be
missed. The block's constraints bound each pin's wire
to one period of its domain and check no hold on it, and the top should time
the pins the same way.

Supply
------

The block's VDD and VSS pins are its M7 straps (``bfw_engine.lef``), 16 of
each, 0.544 um wide and running north to south from y = 2.151 to 113.409 um.
VDD straps are centred at x = 5.66 + 10.8·k um and VSS straps at
x = 4.86 + 10.8·k um, k = 0 to 15. The block has no metal above M7.

The top's M8 straps must cross the M7 straps and land on each of them with V7
vias at least every 20 um in y over that span. The block's drop analysis feeds
every M7 strap at y = 20, 40, 60, 80 and 100 um to stand for them (the sign-off
configuration, [power]), so a coarser pitch voids the block's figure.

The requirement is a static drop under 3% per rail in total, and the drops of
the two levels add. The block's own drop in the sign-off run of release 1.3
(run 017) is 2.09% (14.6 mV) on VDD and 1.98% (13.9 mV) on VSS, both at the
energy store, at 49.3 mW for the workload (30.9 mW of it in the SRAMs, taken at the
specification's 6 mW and 3 mW). The top's grid, from the bumps to the landing
points on the M7 straps, must therefore stay under 0.91% on VDD and 1.02% on
VSS.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, seven on ``clk`` and
one on ``pclk`` (``scan_chains.txt``).

=====  =====  ======  ===============  ================
chain  clock  length  scan_in          scan_out
=====  =====  ======  ===============  ================
0      clk    1089    ``scan_in[0]``   ``scan_out[0]``
1      clk    1088    ``scan_in[1]``   ``scan_out[1]``
2      clk    1087    ``scan_in[2]``   ``scan_out[2]``
3      clk    1087    ``scan_in[3]``   ``scan_out[3]``
4      clk    1087    ``scan_in[4]``   ``scan_out[4]``
5      clk    1087    ``scan_in[5]``   ``scan_out[5]``
6      clk    1086    ``scan_in[6]``   ``scan_out[6]``
7      pclk   69      ``scan_in[7]``   ``scan_out[7]``
=====  =====  ======  ===============  ================

Shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns.
Every flip-flop passes QN to the next one, so a chain of odd length delivers
the complement of what entered it. In functional use the top ties
``scan_mode`` and ``scan_en`` to 0. No test patterns come with the hand-off.

Slice script
------------

``slice/`` holds the slice script with the settings, flow file and
constraints that it sources. A top that instantiates the hardened block never
runs it. It is needed only where the block's cells are placed again, as in a
flat implementation, and ``slice/README.rst`` says how to run it there and how
to list the registers that it places. ``displacement.txt`` lists 2,548 such
registers, each at 0.000 um from its scripted site, and the read test finds
exactly these with the script's query on the hand-off netlist.

1.25 GHz grade
--------------

The block also comes as the grade ``bfw_engine_1g25``, for ``clk`` at 800 ps.
It is the same module, built from the same RTL and synthesized netlist, and
laid out again at 800 ps. ``make GRADE=bfw_engine_1g25 handoff`` writes its
set into ``build/bfw_engine_1g25/handoff`` with the same file names. A top
changes grade by its view paths and its ``clk`` period alone, since the cell,
the Liberty libraries (``bfw_engine_SS``, ``bfw_engine_FF``), the GDS
structure and every port keep their names. ``make compare-grades`` finds the
two abstracts equal in outline, macro header, every pin's shapes and the
supply straps.

These stay the same:

- Outline, pins (positions, layers, widths), supply straps, orientation rules
  and the top's routing layers.
- Port budgets in absolute time (SRS 356 ps, report 445 ps, APB 2.5 ns), the
  resets' minimum low times, the scan ports and modes, and the 2,548 slice
  registers with their sites.
- The function, the per-UE cycle count (17,971 at four lanes, so 14.4 us in
  place of 16.0 us), and the testbench runs.

These differ, each from the grade's own run 018 unless named:

- Timing views. The setup, hold and clock-to-output figures of each port are
  in the grade's ``port_timing.txt``. Insertion delay in the views is 162.8 to
  205.4 ps at SS and 101.2 to 126.5 ps at FF for ``clk``, and 36.5 to 43.4 ps
  and 23.3 to 28.1 ps for ``pclk``. The mean arrivals for the top's tree are
  189.7 ps (SS) and 115.4 ps (FF) for ``clk``, and 52.3 ps and 32.2 ps for
  ``pclk``.
- Vt mix. 21.6% of the logic cells are SLVT (10,836 of 50,171), against 11.6%
  at 1.125 GHz and a cap of 35%, because the layout's repair closes the
  shorter period by Vt and sizing.
- Power. 55.2 mW on the workload at TT (49.3 mW at 1.125 GHz), 0.63 mW of it
  leakage. The drop analysis takes each ``fakeram_256x128`` at 6.67 mW and
  each 128x64 macro at 3.34 mW, and gives 2.32% on VDD and 2.20% on VSS, so
  the top's grid must stay under 0.68% and 0.80% for this grade.
- Scan chains are stitched by location, so their lengths differ by a register
  or two between grades (``scan_chains.txt`` of each set).
- Slack at sign-off: setup +21.9 ps and hold +10.0 ps, against +34.1 ps and
  +10.9 ps at 1.125 GHz.

The read test ran on the grade's set with the same top netlist and copies in
R0, MY, MX and R180 (run 018): 20 of 20 steps passed, and flat timing stayed
within 6.9 ps of the views at SS and 3.2 ps at FF.

Revision 2
----------

Revision 2 adds the selected group's sum to report beat 1 (bits 56:24) and
reads ID 0x4246_5702 (Interface, Report stream and Registers). It is an ECO on
each grade's routed layout, so ``make GRADE=bfw_engine_eco1 handoff`` and
``make GRADE=bfw_engine_1g25_eco1 handoff`` write its sets into
``build/bfw_engine_eco1/handoff`` and ``build/bfw_engine_1g25_eco1/handoff``,
with the same file names, cell and library names as revision 1.

A top swaps revision by these views alone:

- Netlist, GDS, Liberty (SS, FF) and SPEF (SS, TT, FF) of the revision, and
  the resolved SDC of each mode. The constraints are the same, but the port
  delays refer to another register near the mean clock arrival, which the
  sign-off command's helper picks on each layout.
- ``scan_chains.txt``: the 34 new flip-flops make chains 2, 5 and 6 longer
  by 1, 9 and 24 (1,129, 1,136 and 1,149 in both grades, run 031). Chains 2
  and 5 change parity, so chain 2 now delivers what entered it inverted and
  chain 5 no longer does, and test patterns must be written for the
  revision's lengths.

These stay as in revision 1:

- The abstract. ``make GRADE=<grade>_eco1 compare-base`` finds the revision's
  LEF equal to its grade's in outline, macro header, every pin's shapes and
  the supply straps, so placement, pins, routing blockages and the top's grid
  stay.
- Ports, budgets, resets, scan ports and modes, the per-UE cycle count, and
  the 2,548 slice registers on their sites (``displacement.txt``, 0.000 um).
- The clock tree. The new flip-flops hang on existing leaves, so the
  insertion delay in the views moves by less than a picosecond (run 031: 166.6
  to 195.1 ps at SS in both revisions at 1.125 GHz, and 170.9 to 222.0 ps
  against 221.5 ps at 1.25 GHz).

Software tells the revisions apart by the ID register: 0x4246_5701 for
revision 1, 0x4246_5702 for revision 2. Revision 1 gives 0 in beat 1's bits
56:24, so software that reads the sum must check the ID first.

Port timing moves a little (``port_timing.txt``, 1.125 GHz, SS, against
revision 1, run 031):

- ``rpt_tvalid``'s clock-to-output grows by 18.0 ps to 343.5 ps, because its
  register now also drives the beat-1 select.
- ``rpt_tready``'s setup time grows by 21.5 ps to 99.7 ps, because it now
  also enters the next state of beat 1's sum bits.
- ``rpt_tdata`` moves by -1.0 to +11.7 ps and ``rpt_tlast`` by +7.6 ps, from
  the later clock on the report area's leaves, and ``scan_out`` grows by up
  to 7.0 ps.
- ``apb_paddr``'s hold time falls by 15.4 to 26.8 ps, since ID bits 1:0 now
  pass one more gate. No other setup time moves by more than 2.4 ps.

Revision 3
----------

Revision 3 (``bfw_engine_lowpower``) is a drop-in for revision 2 at 1.125 GHz.
It has revision 2's function, ports, pins, outline, supply straps, budgets,
modes, per-UE cycles and report format, and every output moves in the same
cycle as in revision 2 on every bench run (Verification, Revision 3). It
reads ID 0x4246_5703 and takes 38.3 mW at TT on the workload against
revision 2's 49.3 mW (run 026). ``make GRADE=bfw_engine_lowpower handoff``
writes its set into ``build/bfw_engine_lowpower/handoff`` with the same file,
cell and library names as revision 2, so a top changes only its view paths.

What stays:

- The abstract. ``make GRADE=bfw_engine_lowpower compare-base`` finds the LEF
  equal to the 1.125 GHz grade's in outline, macro header, every pin's
  shapes and the supply straps, so placement, pins, routing blockages and
  the top's grid stay. The drop analysis is fed at the grade's 80 points a
  rail.
- Ports, budgets, resets, scan ports and modes, the register map and the
  report format. The 2,548 slice registers sit on their sites
  (``displacement.txt``, 0.000 um).

What differs, beside the ID and the power:

- The layout is new, so the netlist, GDS, SPEF and the views are the
  revision's own, and the slice script places its own registers.
- Clock: the views give ``clk`` 176.1 to 214.5 ps of insertion at SS and
  110.9 to 134.7 ps at FF, against 160.6 to 192.8 and 99.4 to 125.8 ps for
  revision 2. The SRAM clocks now pass a gate each, and the tree reaches
  the flip-flops about 16 to 22 ps later.
- Port timing (``port_timing.txt``, SS): the report outputs' clock-to-output
  grows to at most 355.8 ps (``rpt_tdata``, 324.7 ps in revision 2),
  363.3 ps (``rpt_tlast``, 313.7 ps) and 338.1 ps (``rpt_tvalid``,
  327.6 ps), and ``srs_tready``'s falls to 391.9 ps. Input setup and hold
  times move by at most 36 ps, scan ports aside. Sign-off times every budget
  with the revision's own clock, and a top re-times with the new views.
- Scan: ``scan_chains.txt`` gives 1,126 to 1,135 flip-flops on each ``clk``
  chain and 73 on ``pclk``, 7,995 in all. Chains 0, 1 and 7 have odd
  lengths and deliver what entered them inverted. Test patterns must be
  written for the revision's chains.

The read test places, routes and times four copies of the set in R0, MY, MX
and R180 and passes all 20 steps (run 026).

Eight-lane derivative
---------------------

``bfw_engine_lanes8``       is the block with eight projection lanes (Specification,
Eight-lane derivative). It has revision 2's function, ports, registers, ID
and report, and takes a UE in 9,209 cycles (8.19 us at 889 ps) against 17,971
(16.0 us) at four lanes. ``make GRADE=bfw_engine_lanes8 handoff`` writes its
set into ``build/bfw_engine_lanes8/handoff`` with the same file, cell and
library names as the four-lane block.

What a top changes from the four-lane block:

- Outline: 197.64 x 131.76 um (26,041 um2) in place of 173.34 x 115.56 um.
  The same four orientations are released, and the rule for the origins
  gives other offsets: 197.64 um is 4117.5 pitches of 0.048 um and 131.76 um
  is 2058.75 pitches of 0.064 um, so x0 of an MY or R180 copy lies on a
  multiple of 0.048 um and y0 of an MX or R180 copy 0.048 um past a multiple
  of 0.064 um (R0 as before).
- Pin positions: every edge keeps its pins, layers and order, but a pin's
  place along its edge is the four-lane place times 1.140, moved to the
  nearest track, and ``clk`` stays 1.95 um east of the centre line (100.764
  um). The SRS pins span y = 59.0 to 115.7 um, the report pins y = 102.0 to
  122.8 um, the APB, clock and reset pins x = 4.6 to 193.0 um and the scan
  pins x = 4.6 to 192.8 um.
- Straps: the M7 supply straps keep their width and 10.8 um pitch, so there
  are 18 a rail across the wider die, at x0 + 5.66 + 10.8·k um (VDD) and
  x0 + 4.86 + 10.8·k um (VSS) in R0 and MX, and at x0 + 191.98 - 10.8·k um
  and x0 + 192.78 - 10.8·k um in MY and R180, from 2.151 um to 129.609 um of
  the block's height. The top's M8 straps must cross them
  every 20 um up to y = 120 um (108 points a rail) to meet the drop of
  2.23% (VDD) and 2.06% (VSS) that sign-off gives with those feed points.
- Clock: the views give ``clk`` 176.6 to 222.7 ps of insertion at SS and
  111.6 to 141.3 ps at FF (release 1.7; 175.8 to 221.3 and 111.7 to 141.2 ps
  with release 1.6's views), and sign-off's mean arrival at the registers is
  206 ps at SS and 128 ps at FF, so the top's tree must reach the derivative's
  ``clk`` pin about 19 ps earlier than the four-lane block's at SS.
- Scan: ``scan_chains.txt`` gives 1,558 to 1,568 flip-flops on each ``clk``
  chain and 73 on ``pclk``, so a load takes 15.7 us at 100 MHz.
- Slice registers: 5,216 (``displacement.txt``), since the lane blocks also
  set each lane's chain register and the energy unit's words. The slice
  folder holds ``flow/lane_blocks.tcl``, which sets them before global
  placement, and its ``slice_registers.tcl`` lists all 5,216.
- Power: 63.4 mW at TT on the workload, against 49.3 mW (run 025).

The read test places, routes and times four copies of the derivative's set in
R0, MY, MX and R180 and passes all 20 steps. With release 1.6's views its
comparison at SS failed, with 19.6 ps on ``apb_pwdata[0]``'s hold against the
bound of 18 ps, because the views took a multi-input switching speed-up that
flat timing does not (Flat timing against the views). With release 1.7's
views the worst difference is 3.6 ps at SS and 1.7 ps at FF (run 024).

What stays: ports and their sides, budgets, resets, modes and scan ports,
the register map, the report format and the ID (0x4246_5702), the routing
layers (M1 to M7, supply pins on M7), the macro powers and the 3% drop
limit, and the released orientations.

A chip that holds both lane counts has two different layouts under the one
cell name ``bfw_engine``, which no netlist, LEF, Liberty or GDS library can
hold twice. One of them is renamed throughout its set before the top reads
it, for example ``bfw_engine_lanes8``: the module and every instance path
prefix in the netlist, the ``MACRO`` name in the LEF, the ``cell`` name in
both Liberty files, the ``*DESIGN`` name in the SPEF files, the ``current_design``
and any cell names in the SDC files, and the top structure in the GDS (with
KLayout, ``layout.rename_cell``). The SRAM macros and standard cells inside
keep their names, which both blocks share. Software tells the two apart by
nothing in the register map, so the chip's own configuration must say which
carrier holds which.

Limits of the views
-------------------

- The SRAMs have typical views only, which both corners take with a 10%
  derate. The views' insertion delay, whose latest sinks are SRAM clock pins,
  and their minimum period are therefore estimates. No port arc passes through
  an SRAM, as the header of each Liberty file states.
- There is no typical timing view. The TT SPEF serves flat timing only.
- The timing model leaves out the block's path exceptions that name their
  endpoints, so the views check ``rst_n`` and ``presetn`` as synchronous
  inputs with a hold check. That is tighter than the block's constraints.
- The extraction is the flow's. The sign-off command extracts afresh with its
  own via resistances, so flat timing on the hand-off SPEF can differ slightly
  from the sign-off figures.
- 368 driver pins of the netlist drive nets without a load. Those nets have no
  wire and no SPEF entry, and the read test finds every net with a load
  annotated.
- The SRAMs are empty cells in the GDS, because the kit gives them as LEF views
  only. The top's GDS merge must accept empty cells named ``fake*``, as the
  block's does.
