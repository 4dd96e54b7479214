001 sizing: lane count from the first synthesis
===============================================

The full RTL was synthesized at each legal lane count, with all three Vt
flavours at the slow corner and the macros as black boxes. The requirement
plans about 50,000 cells and asks for the lane count that comes nearest.

=====  ======  ==============  ======  =====
LANES  cells   area (um2)      flops   SLVT
=====  ======  ==============  ======  =====
2      34,253  4,853.5         6,202   9.1%
4      43,599  6,143.2         7,680   9.8%
8      61,089  8,731.0         10,633  12.5%
=====  ======  ==============  ======  =====

Four lanes come nearest, so ``bfw_pkg::LANES`` stays at 4. Cells are counted
without the four macros and include buffers (52 at four lanes). The synthesis
timing estimate met the 889 ps clock with 1 ps to spare, with the lane's
18 x 12 product stage as the longest path.

The other two counts were built with ``make synth LANES=2`` and ``LANES=8``
into their own folders. Their timing was not examined.
