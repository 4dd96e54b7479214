002 placement: trial netlist through detailed placement
=======================================================

The four-lane netlist went through floorplan, macro and pin placement, power
grid, scan flip-flop swap, global placement, bit-slice placement, scan
stitching, repair and detailed placement.

- Die 173.34 x 115.56 um (3:2), core 169.02 x 111.24 um. Cells with scan
  flip-flops and macros take 10,154 um2, 54.0% of the core.
- 45,897 cells (6,909 um2) after repair, SLVT 15.1%.
- Seven chains on ``clk`` of 1,086 to 1,089 flip-flops and one on ``pclk``
  of 69.

An earlier pass with repair_design alone ended between -2 and -70 ps of
setup slack, depending on the seed of the placement, and legalization took
30 to 40 ps of it. Setup repair was added between two legalizations in the
detailed placement stage, and the repaired netlist was proved equal to the
RTL.

=================================  ==========  ========
figure                             before fix  after
=================================  ==========  ========
setup WNS, slow corner (ps)        -2.8        +39.8
setup TNS (ps)                     -3.1        0
hold WNS, fast corner (ps)         -8.2        -6.8
=================================  ==========  ========

The worst setup path runs from ``u_coeff.scaled_power[0]`` to
``u_coeff.amplitude_bit`` through 26 levels of a ripple comparison, followed
by the lanes' twiddle-to-product paths at +46.6 and +50.7 ps. Hold misses are
on the SRAM data inputs, which need about 50 ps of hold and are repaired
after the clock tree.

Not checked in this run: global routing (the placer's estimate of the busiest
1% of edges was 0.92 of capacity after the bit-slice step), shift-mode hold.
