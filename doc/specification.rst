harlequin-BFW specification
===========================

harlequin-BFW is the uplink Type-II beamforming-weight engine of the 32T32R
O-RAN radio unit. For one UE it takes the SRS channel estimates of 32 antenna
ports over up to 32 frequency groups of 8 PRBs, projects them onto the 4x
oversampled 2D DFT beam grid, selects the best orthogonal beam group and its L
strongest beams, and returns the quantized Type-II coefficients on a report
stream. The radio unit carries two copies, one per 100 MHz carrier.

The block is hardened flat as ``bfw_engine`` in ASAP7 at 1.125 GHz (0.889 ns),
with four SRAM macros. The port-level behaviour is in the interface
specification (doc/interface.rst). This document gives the arithmetic, the
schedule, the units, the clocking and the floorplan. The reference model in
model/ follows it bit for bit.

Arithmetic
----------

Antenna ports and samples
~~~~~~~~~~~~~~~~~~~~~~~~~

The 32 ports of a UE are numbered p = 16·pol + 8·n2 + n1, with n1 in 0..7
(horizontal), n2 in 0..1 (vertical) and pol in 0..1. A sample h is a complex
value with 16-bit two's complement I and Q (Q1.15). A UE has G frequency
groups, G from 1 to 32, numbered g = 0..G-1.

Beams
~~~~~

Beams lie on the 4x oversampled grid: b1 in 0..31 and b2 in 0..7, beam
b = 8·b1 + b2. The projection is separable. W(k) is the twiddle for
exp(-j·2πk/32), k taken mod 32.

- Stage one: X[b1][n2] = Σ over n1 of h[n1][n2] · W(b1·n1), for each group and
  polarization.
- Stage two: y[b1][b2] = Σ over n2 of X[b1][n2] · W(4·b2·n2).

Products are complex and kept at full width: 16 x 12 bits in stage one and
18 x 12 bits in stage two. They add into 40-bit accumulators, which cannot
overflow (stage one stays below 2^30).

Each stage ends with a rounding shift and a symmetric saturation, on I and Q
separately:

- stage one: X = sat18(floor((acc + 2^12) / 2^13))
- stage two: y = sat18(floor((acc + 2^11) / 2^12))

sat18 clips to ±131071, so a clipped beam is not ranked by its sign. The shifts
are chosen so that no legal input clips. A port sample has a magnitude of at
most 32768·√2 = 46341, and a twiddle at most 2048.4 (entry 1), so stage one's
accumulator stays below 8 · 46341 · 2048.4 = 7.60·10^8 in magnitude and X
below 92,701. Stage two adds two such terms, so y stays below 92,720 in
magnitude, well inside the 18-bit range. With a shift of 11 in both stages, as first planned,
a single strong path of 16250 on every port gave y = 259,700 and clipped.

Twiddles
~~~~~~~~

W(k) holds round(2048·cos(2πk/32)) and round(-2048·sin(2πk/32)), rounded to
nearest, as 12-bit two's complement with 11 fraction bits. The value +2048
does not fit and is stored as 2047. The gain error on those entries is
accepted because the model uses the same table. The table is:

==  =====  =====    ==  =====  =====
k   I      Q        k   I      Q
==  =====  =====    ==  =====  =====
0   2047   0        16  -2048  0
1   2009   -400     17  -2009  400
2   1892   -784     18  -1892  784
3   1703   -1138    19  -1703  1138
4   1448   -1448    20  -1448  1448
5   1138   -1703    21  -1138  1703
6   784    -1892    22  -784   1892
7   400    -2009    23  -400   2009
8   0      -2048    24  0      2047
9   -400   -2009    25  400    2009
10  -784   -1892    26  784    1892
11  -1138  -1703    27  1138   1703
12  -1448  -1448    28  1448   1448
13  -1703  -1138    29  1703   1138
14  -1892  -784     30  1892   784
15  -2009  -400     31  2009   400
==  =====  =====    ==  =====  =====

Energy
~~~~~~

Each projection y contributes e = floor((I² + Q²) / 2^10), the upper 26 bits of
the 36-bit squared magnitude. The energy of beam b is
E[b] = Σ over g and pol of e, kept in 32 bits.

The requirement asks for a saturating 32-bit sum. Saturation can never act: by
the bound above each term is below 92,720² / 2^10 < 2^24, so 64 terms stay
below 2^30. The adder is therefore a plain 32-bit unsigned add, which gives the
same result as a saturating one for every legal input. Even with y clipped at
±131071 a term stays below 2^25 and 64 terms below 2^31.

Orthogonal groups and search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write b1 = 4·i1 + q1 and b2 = 4·i2 + q2, with i1 in 0..7, i2 in 0..1 and q1, q2
in 0..3. The 16 beams that share (q1, q2) are mutually orthogonal and form
orthogonal group q = 4·q1 + q2.

- In each group the L strongest beams are selected greedily: the beam with the
  largest E first, then the largest of the rest, and so on. Among equal
  energies the lower beam index b is taken first.
- The group sum is the sum of its L selected energies, 34 bits wide.
- The selected group is the one with the largest sum. Among equal sums the
  lower q is taken.

The selected beams are numbered l = 0..L-1 in the order they were chosen, so
beam 0 is the strongest.

Coefficients
~~~~~~~~~~~~

A pair k = 2·l + pol names a selected beam and a polarization, k in 0..2L-1.
Subband s covers groups 2s and 2s+1, s in 0..S-1 with S = ceil(G/2). When G is
odd the last subband holds group G-1 alone.

- The coefficient c[s][k] is the sum of the stage-two values y of beam l and
  polarization pol over the groups of subband s. It is 19 bits wide in I and Q
  and equals the sum of the projection's own y values exactly.
- The subband power is Q[s][k] = cI² + cQ², and the wideband power
  P[k] = Σ over s of Q[s][k], 42 bits.
- The strongest pair k* has the largest P. Among equal powers the lower k is
  taken.

Wideband amplitude. Each pair gets a 3-bit index a[k]. Index 7 stands for
power ratio 1, index 7-n for 2^-n (n = 1..6) and index 0 for zero. The
decision thresholds lie halfway between adjacent levels in power, and P* is
the power of k*. The first rule that holds gives the index:

=====  ==========================
a[k]   rule
=====  ==========================
7      4·P[k] ≥ 3·P*
6      8·P[k] ≥ 3·P*
5      16·P[k] ≥ 3·P*
4      32·P[k] ≥ 3·P*
3      64·P[k] ≥ 3·P*
2      128·P[k] ≥ 3·P*
1      128·P[k] ≥ P*
0      otherwise
=====  ==========================

With P* = 0 every rule holds, so every pair gets index 7 and every subband bit
is 1.

Subband amplitude. One bit per subband and pair, 1 for amplitude 1 and 0 for
amplitude √0.5. The bit is 1 when 4·S·Q[s][k] ≥ 3·P[k], that is when the
subband power is at least three quarters of the pair's mean.

Phase. The phase of c[s][k] is taken relative to the strongest pair in the same
subband through z = c[s][k] · conj(c[s][k*]):

- zr = cI[k]·cI[k*] + cQ[k]·cQ[k*]
- zi = cQ[k]·cI[k*] - cI[k]·cQ[k*]

The phase index is the constellation point with the largest projection of z.
With 1/√2 taken as 181/256, the eight scaled projections are:

===  ==================
i    d[i]
===  ==================
0    256·zr
1    181·(zr + zi)
2    256·zi
3    181·(zi - zr)
4    -256·zr
5    -181·(zr + zi)
6    -256·zi
7    181·(zr - zi)
===  ==================

For 8-PSK the index is the i with the largest d[i]. For QPSK only the even i
compete and the reported index is i/2. Among equal projections the lower i is
taken, so z = 0 gives index 0. The strongest pair always gets index 0.

All decisions are comparisons of exact integers. The widest is the phase
projection, 50 bits signed.

Schedule
--------

Lane count
~~~~~~~~~~

``bfw_pkg::LANES`` sets the number of projection lanes, 2, 4 or 8. We build 4,
the count whose synthesized size came nearest the planned 50,000 cells (see
runs/). Lane k owns the b1 values k, k + LANES, k + 2·LANES and so on.

The synthesized size of release 1.3's RTL is below, counted without the four
macros and with buffers. Eight lanes were synthesized only, for a later
derivative, and neither their timing nor their layout was examined.

=====  ======  ==========  ==========  ===========
LANES  cells   flip-flops  area (um2)  clock gates
=====  ======  ==========  ==========  ===========
4      45,255  7,963       6,388.5     6
8      63,644  10,987      9,048.6     10
=====  ======  ==========  ==========  ===========

Projection
~~~~~~~~~~

Projection visits the (group, polarization) passes in the order g = 0..G-1,
and within each g pol = 0 then 1. Every lane works in 32-cycle periods: 16
cycles of stage one for one of its b1 values (8 samples for n2 = 0, then 8 for
n2 = 1), then 16 cycles of stage two (8 beams of 2 MACs each) for the b1 of the
period before. Stage one writes one of two sets of X registers while stage two
reads the other. The last X of a b1 is rounded two to three cycles after its
last product, so stage two must not read it in the same period. The deferral
costs one period per UE, not per pass, because passes follow each other
without a gap.

The sample stream of the current pass lists h[n1][n2] with n2 = 0 first and n1
ascending, 16 samples, and repeats every 16 cycles for the whole pass. The
lanes form two halves, lanes 0..LANES/2-1 and LANES/2..LANES-1. Within a half
the stream and its control are registered once per lane, so lane j of a half
runs j cycles behind the first lane of that half. The upper half runs 16 cycles
behind the lower half. Because the stream repeats every 16 cycles, a single
stream serves both halves.

Energy words pair beams 2m and 2m+1 (b2 even and odd), so a lane completes one
word every 4 cycles of stage two. Lane j of the lower half and lane j of the
upper half complete words in the same cycle of the 4-cycle pattern, but their
stage-two windows never overlap, and lanes of one half sit in different
cycles of that pattern. At most one energy word is written per cycle at every
legal LANES, which the testbench asserts. A pass touches each energy word once,
so a read never meets a write of the same word in flight. The first pass of a
UE (g = 0, pol = 0) writes without reading, which clears the previous UE and
the random contents after power-up.

Search
~~~~~~

Search reads one energy word a cycle. Eight passes of 16 words cover the 16
groups: pass t takes q1 = t/2 and the groups q2 = 2·(t mod 2) and
2·(t mod 2) + 1. The two beams of a word belong to those two groups, so two
top-L trackers run side by side, each taking one beam a cycle. Within a pass
the words are read with i1 ascending and then i2 ascending, which is ascending
beam index, so a strict comparison gives the lower beam on a tie.

Re-projection
~~~~~~~~~~~~~

Re-projection runs the same lane arithmetic for the selected beams. The lower
half works on pol = 0 and the upper half on pol = 1. Lane j of either half
takes beam l = j + (LANES/2)·r in round r, for ceil(2L/LANES) rounds, and
idles in a round where l ≥ L. A job is one group of the round's beams: 16
cycles of stage one for b1 of the beam and 2 cycles of stage two for its b2,
an 18-cycle slot in all. Stage two of a job runs in the two cycles after stage
one of the next job, so the X deferral holds here too. The jobs of a round run
g = 0..G-1, and the slots follow each other without a gap.

Each half has its own sample stream, registered once per lane along the half
as in projection. The upper half repeats every step of the lower half
1 + LANES/2 cycles later, on the pol = 1 samples of the same group. A stream
reads four channel-buffer words in a slot, in slot cycles 1, 5, 9 and 15 for
the lower stream, so the two streams use 8 of the 18 cycles of the
single-port buffer. The upper stream reads at those cycles plus the lag,
modulo 18. A lag of 2, 3 or 5 never lands on a lower read, so the two streams
never read in the same cycle. Other lags can (0, 4, 6, 8, 10, 12 and 14). The channel buffer keeps one read
word for each stream.

Lane j of the lower half delivers its result j cycles after lane 0, and lane j
of the upper half 1 + LANES/2 + j cycles after lane 0. The 2·(LANES/2) results
of a job therefore leave in distinct cycles, all within 2·LANES/2 + 1 ≤ 9 of
the 18 cycles of a slot. A lane completes a coefficient every two jobs (one at
the end of an odd G), so the single-port coefficient store takes at most one
write a cycle. The RTL asserts this, and that the two streams never read in
one cycle.

A lane copies its beam for stage two at the start of every slot, whether a
job follows or not. With G = 1 a round is a single job, and the last job of a
UE is followed by no other, so a copy tied to the next job's first step would
give stage two the beam of the round before.

Normalization
~~~~~~~~~~~~~

The wideband powers are summed as the coefficients are written, so the
strongest pair and the wideband amplitudes are known when re-projection ends.
Normalization then reads, for each subband, the strongest pair's coefficient
and the 2L coefficients of that subband, and decides the subband amplitudes and
phases. It writes the report into the report buffer (a header word, the
wideband amplitudes and one 32-bit word per subband), which the report unit
sends. Normalization of a UE starts only when the previous report
has left the buffer.

Cycle budget
~~~~~~~~~~~~

The worst case is G = 32, L = 4 and 8-PSK. The bound is 74,000/LANES cycles per
UE, measured at the ports as the interface specification defines.

=================================================  ======  ======  ======
phase                                              2       4       8
=================================================  ======  ======  ======
projection periods (64·32/LANES + 1) x 32          32,800  16,416  8,224
upper-half offset, lane offsets, pipeline          31      32      35
search                                             140     140     140
re-projection rounds                               4       2       1
re-projection ((rounds x 32 + 1) x 18 + fill)      2,334   1,184   612
normalization and report                           180     180     180
total                                              35,485  17,952  9,191
bound                                              37,000  18,500  9,250
=================================================  ======  ======  ======

The fill of re-projection is 3 cycles before the first slot, 5 cycles of the
last slot, and the wait for the last result, which is the upper half's lag
plus the offset of its last active lane plus 2 (4, 6 and 10 cycles at 2, 4 and
8 lanes).

At two and four lanes the split by polarization takes as many cycles as
running both polarizations on one stream, because every lane is busy either
way. At eight lanes it halves re-projection. One stream there would take
(64 + 1) x 18 + fill, 1,185 cycles, for a total of 9,764 over the bound.

The workload run measures 35,504, 17,971 and 9,209 cycles at 2, 4 and 8 lanes,
about 19 cycles above the table, which leaves 1,496 (4.0%), 529 (2.9%) and 41
(0.4%) cycles under the bound. Eight lanes have the least margin, and every
figure in the table is fixed by G, L and LANES, so the margin does not depend
on the channel data. For smaller L the split also helps at four lanes: L = 2
takes one round of 18·G cycles instead of two.

The next UE loads into the other channel buffer throughout. Its projection
starts as soon as re-projection of the current UE has ended, so normalization
and the report of one UE overlap the projection of the next.

Units
-----

=================  =================  =====================================================
unit               module             job
=================  =================  =====================================================
ingress            ``bfw_ingress``    AXI4-Stream slave behind a registered skid buffer,
                                      framing, beat count check, buffer writes
channel buffer     ``bfw_chbuf``      two ``fakeram_256x128``, ping-pong ownership and the
                                      per-buffer UE descriptors
sequencer          ``bfw_sequencer``  UE order, projection and re-projection control, sample
                                      stream, clock gate enables
lanes              ``bfw_lane``       one complex MAC a cycle, two X sets, full twiddle table
energy             ``bfw_energy``     squared magnitudes and the read-modify-write of
                                      ``fakeregfile_128x64``, search read port
search             ``bfw_search``     two top-L trackers and the group comparison
coefficients       ``bfw_coeff``      subband sums into ``fakeram7_128x64``, wideband powers,
                                      normalization and quantization
report             ``bfw_report``     report buffer and AXI4-Stream master with a registered
                                      output stage
registers          ``bfw_apb_regs``   APB slave on ``pclk`` and its half of the crossings
configuration      ``bfw_cfg_core``   core copy of the configuration and the core half of the
                                      crossings
=================  =================  =====================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``bfw_sram_chbuf``,
``bfw_sram_energy``, ``bfw_sram_coeff``, ``bfw_clock_gate``, ``bfw_sync``,
``bfw_reset_sync``). The platform's models of the 128x64 macros are empty or
have the wrong ports, so rtl/models holds our own, written from the LEF pins.

Memories
~~~~~~~~

===============================  ======================  ============  =================================
instance                         macro                   size (um)     contents
===============================  ======================  ============  =================================
``u_chbuf/u_ram0``, ``u_ram1``   ``fakeram_256x128``     16.72 x 84.0  one UE each, word 8g + j
``u_energy/u_ram``               ``fakeregfile_128x64``  8.36 x 33.6   energies E[2m] (low) and E[2m+1]
``u_coeff/u_ram``                ``fakeram7_128x64``     16.72 x 21.6  coefficient of (s, k) at 8s + k
===============================  ======================  ============  =================================

The macros have typical timing views only, so every figure that rests on them
is an estimate and carries a 10% derate. Read data appears 218 ps after the
clock in those views, so every macro output is registered before use.

Energy store writes
~~~~~~~~~~~~~~~~~~~

Only projection writes the energy store. Word 4·b1 + m holds the energies of
beams b2 = 2m and 2m + 1 of b1, and each pass writes each of the 128 words
exactly once, from the lane j = b1 mod LANES that owns b1. We count the cycles
of pass n = 2·g + pol with t, which is 0 when the sequencer's position counter
reaches the pass's first stage-one step, n·1024/LANES. With k = ⌊b1/LANES⌋,
m = ⌊b2/2⌋ and H = LANES/2, the write enable of the macro is high for word
4·b1 + m in exactly one cycle of the pass:

=====================  ==================================
lane                   cycle t of the write
=====================  ==================================
j < H (lower half)     32·k + 62 + 4·m + j
j ≥ H (upper half)     32·k + 78 + 4·m + j − H
=====================  ==================================

The times follow from the schedule above. Stage two of b1 runs in period
k + 1, and the sequencer issues its step that completes beam 2m + 1 at
t = 32·(k + 1) + 19 + 4·m. Lane j of the lower half holds that step j + 2
cycles later, its y and word tag follow five cycles after that, and the energy
unit takes four more (input, squares, terms and write registers). The upper
half runs 16 cycles later. At four lanes, for example, lane 0 writes word 0 at
t = 62 and lane 3 writes word 127 at t = 315. The last write of a pass falls
57 + H cycles into the next one, and the last write of a UE in the last cycle
of ``PROJECT``, when the position counter reaches ``last_position``.

The first pass of a UE (g = 0, pol = 0) writes every word without reading it.
Every later write adds to the word that was read three cycles before, at
t − 3. No other write happens. In particular the store is not written during
a core reset, between a reset and the next projection, or during search,
re-projection, normalization and idle.

The RTL asserts this in every cycle. ``bfw_lanes`` checks that each lane
delivers a word, with its address, exactly at the scheduled distance from the
stage-two step that its chain head carried and at no other time, and
``bfw_energy`` checks that each macro write is such a word of the owning lane
four cycles later, that first-pass words are written without a read and that
nothing is written in a reset or the four cycles after it. These assertions
act only where the RTL is simulated as written, not in the netlist runs or the
sign-off's mutant runs, which drop assertions, and the testbench cannot look
inside the design to stand in for them.

Clocks and resets
-----------------

``clk`` (0.889 ns) drives all data path logic and the four SRAMs. ``pclk``
(5 ns, asynchronous) drives only ``bfw_apb_regs``. Each reset pin is
synchronized into its own domain by two flip-flops and registered once more
behind them, and every other flip-flop uses a synchronous reset from that
register, except the stages of the synchronizers between the clocks and the
core's echo of the link level, which must keep passing the far side's value
through a reset of their own side. The ``srs_tready`` flip-flop and the APB
response flip-flops (``apb_pready``, ``apb_pslverr``, ``apb_prdata``) are also
cleared one edge before their domain enters reset, from the second stage
through one gate, so that neither port accepts a transfer at the edge where
the domain enters reset. The first stage feeds only the second, as a
synchronizer must, and the reset always follows one cycle after the early
clear. In ``scan_mode`` the reset and the early clear both follow the pin
directly. The synchronized core reset is ORed into every clock gate enable, so
a gated unit sees the reset edge whatever state it starts in.

The configuration crosses from ``pclk`` to ``clk`` as a held word qualified by
a four-phase request and acknowledge, each through a two-flop synchronizer.
The frame error crosses back the same way. Both are built to hold at any
ratio of the two clocks. After an APB reset the APB side sends nothing until a
link level has made a round trip through the core, and after a core reset the
core takes a word only once it has seen the request low, so that neither side
acts on a request or acknowledge left over from before its reset. The rules
that follow from the resets are in the interface specification.

Clock gates (the kit's ICG, test enable on ``scan_en``) cover each lane, the
search unit and the coefficient unit. The sequencer enables a lane's gate from
one cycle before its first control word until its pipeline has drained, and
the other gates likewise.

Clock gates
~~~~~~~~~~~

Each gate is a ``bfw_clock_gate``, whose ICG latches its enable, ORed with
``scan_en``, while ``clk`` is low. A gate therefore passes the rising edge at
the end of a cycle exactly when its enable or ``scan_en`` is high in that
cycle. Every enable includes the synchronized core reset, so gated registers
see the reset whatever state they start in.

=============================  ===================================  ================================
instance                       enable                               clocks
=============================  ===================================  ================================
``u_lanes/lane[k].u_gate``     ``lane_gate_en[k]`` or core reset    lane k and its chain register
``u_search_gate``              ``search_gate_en`` or core reset     ``bfw_search``
``u_coeff_gate``               ``coeff_gate_en`` or core reset      ``bfw_coeff`` and its store
=============================  ===================================  ================================

Revision 3 adds 41 gates on the SRAM clock pins and on banks that load seldom
(Revision 3, Gates).

The sequencer registers the three enables from its state. A unit runs in a
cycle in which the sequencer is in one of the states below.

===================  ===========================================================
enable               the unit runs in a cycle with
===================  ===========================================================
``lane_gate_en[k]``  ``PROJECT``, or ``REPROJECT`` or ``FINISH`` with
                     k mod (LANES/2) < L
``search_gate_en``   ``SEARCH``, or ``PROJECT`` with ``position`` at least
                     ``last_position`` − 4 (its last five cycles)
``coeff_gate_en``    ``SEARCH``, ``WAIT_COEFF``, ``REPROJECT`` or ``FINISH``,
                     or ``coeff_busy`` high
===================  ===========================================================

An enable is high in a cycle exactly when its unit ran in one of the
DRAIN + 1 = 9 cycles before it and the core reset has been low since that
cycle. The lane gates share one drain counter, which ``PROJECT``,
``REPROJECT`` and ``FINISH`` reload for all lanes. A lane with
k mod (LANES/2) ≥ L still closes nine cycles after ``PROJECT``, because search
lasts far longer than that. Each half has its own chain head in
re-projection, so a closed lane, always at the end of its half, feeds no other
lane. So
the gate of lane k passes the edge at the end of cycle c exactly when, in cycle
c, the core reset or ``scan_en`` is high, or the lane ran in one of the nine
cycles before c with no reset since. In functional use ``scan_en`` is low, and
only the shift mode raises it.

The RTL asserts both rules in every cycle. ``bfw_sequencer`` checks each
enable against the states, from nine cycles after a reset on.
``bfw_lanes`` and ``bfw_engine`` sample each gated clock on the falling edge
of ``clk`` and check that it is high in exactly those cycles whose enable, core
reset or ``scan_en`` was high, and ``bfw_engine`` checks that ``scan_en`` is low
while ``scan_mode`` is low. A gate held open or shut thus fails every bench run
on the RTL. These assertions act only where the RTL is simulated as written,
not in the netlist runs or the sign-off's mutant runs, which drop assertions,
and the testbench cannot look inside the design to stand in for them.

Test
----

Full scan with muxed-D scan flip-flops, swapped in after the floorplan and
stitched by location after global placement. Each clock domain has its own
chains: seven on ``clk`` and one on ``pclk``, so ``scan_in`` and ``scan_out``
are 8 bits wide. No chain needs a lockup latch, and the stitch script keeps the
stages of each synchronizer together so that no chain ends on a first stage.

=======  ===========================================================
mode     conditions
=======  ===========================================================
func     functional and capture: ``scan_mode`` = 0, ``scan_en`` = 0
shift    both clocks at 10 ns, ``scan_mode`` = 1 (reset synchronizers
         bypassed), ``scan_en`` free, so shift and slow capture are timed
=======  ===========================================================

The flow's own constraints leave ``scan_en`` free as well, because an ICG whose
test enable is held at 1 passes no edge in the timer, and its registers would
get no hold repair.

Floorplan
---------

The die is a 3:2 rectangle, wider west to east, sized at 54% utilization from
the synthesized area with scan flip-flops and fixed at RTL freeze. Data flows
west to east.

- West: SRS pins on M6. ``u_chbuf/u_ram0`` (mirrored) sits flush with the west
  core edge and ``u_chbuf/u_ram1`` (unmirrored) east of it, their pin edges
  facing a shared channel that holds the ingress registers, the write data
  fan-out, the read mux with one read word for each sample stream, and the
  sample stream registers.
- Middle: the lane row, lane 0 in the west. Each lane's accumulator, product
  and X registers stand in bit-ordered columns placed by the slice script.
- East: ``u_energy/u_ram`` with its pins facing the lanes, then search, then
  ``u_coeff/u_ram`` flush with the south core edge, and the report stage at the
  east edge with the report pins on M6.
- North: ``clk``, ``pclk``, resets and APB pins, with ``bfw_apb_regs`` and the
  synchronizers below them.
- South: scan ports.

Macros stay in R0 or mirrored orientations, on the placement grid, with halos
and soft blockages at the channel mouths.

Power and routing
~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 belong to the top, so the block's grid stops
at M7, where its supply pins are. Rails run on M1 and M2, straps on M5 and M6,
and a vertical M7 mesh receives the top's M8 straps. The static drop stays
under 3% per rail with each ``fakeram_256x128`` at 6 mW and each 128x64 macro
at 3 mW. Sign-off feeds the grid at points on the M7 straps every 20 um in y,
standing for the top's M8 straps, and the integration notes require that pitch
of the top.

Timing budgets
~~~~~~~~~~~~~~

All timing is at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
Uncertainty is 27 ps for setup and 10 ps for hold. Port delays count from the
mean clock arrival at the registers.

=============  ==============  ==================================================
interface      budget          internal time at the slow corner
=============  ==============  ==================================================
SRS            356 ps          889 - 356 - 27 = 506 ps less setup, so the first
                               flip-flop sits in the channel next to the pins
report         445 ps          889 - 445 - 27 = 417 ps, so ``rpt_*`` outputs come
                               straight from flip-flops
APB            2.5 ns on pclk  ample
=============  ==============  ==================================================

Insertion delay stays at or under 350 ps to every flip-flop and SRAM clock pin.
The tree root sits at the die's centre line, clock wiring is on M5 and M6, and
the SRAM clock pins hang on the register tree.

Speed grades
------------

The block is built in two speed grades from the same RTL, function, outline,
pins, memories, modes, corners, OCV, uncertainty, insertion cap, port budgets
in absolute time, Vt cap and IR limit. Both grades are synthesized at 889 ps,
so they share one netlist, and each is laid out at its own period, signed off
and handed off on its own. The faster grade closes its 89 ps by Vt and sizing
in the layout (run 018).

====================  ========  ===============
grade                 ``clk``   UE at 4 lanes
====================  ========  ===============
``bfw_engine``        889 ps    16.0 us
``bfw_engine_1g25``   800 ps    14.4 us
====================  ========  ===============

The UE times are the workload's 17,971 cycles at each period. The grade's name
names its sign-off configuration (``signoff/GRADE.toml``), design description
(``designs/GRADE.json``), period (``constraints/grades/GRADE.sdc``), flow
settings (``flow/grades/GRADE.tcl``) and build folder (``build/GRADE``). The module,
netlist, LEF macro, Liberty cell and GDS structure are ``bfw_engine`` in both
grades, so a top changes grade by its view paths alone. The period file sets
``clk_period``, which the mode constraints read, so it is the one place where a
grade's period is given. The flow settings that may differ between grades
(the synthesis period, the pin source, repair margins and any Vt restriction)
are in ``flow/grades/GRADE.tcl``. Today both grades use the same margins and
all three Vt flavours, and the 1.25 GHz grade takes its pins from
``flow/pin_table.tcl``, which records the 1.125 GHz grade's placed pins.

At 800 ps the port budgets leave less time inside the block.

=============  ==============  ==================================================
interface      budget          internal time at the slow corner, 800 ps
=============  ==============  ==================================================
SRS            356 ps          800 - 356 - 27 = 417 ps less setup, with the
                               first flip-flop in the channel as released
report         445 ps          800 - 445 - 27 = 328 ps, outputs straight from
                               flip-flops
APB            2.5 ns on pclk  unchanged
scan ports     160 ps          a fifth of the period, as 178 ps at 889 ps
=============  ==============  ==================================================

Power rises with the clock, so the drop analysis of the 1.25 GHz grade takes
each ``fakeram_256x128`` at 6.67 mW and each 128x64 macro at 3.34 mW, the
1.125 GHz figures scaled by 1.25/1.125 and rounded up. The limit stays 3% per
rail. At 800 ps ``pclk`` meets ``clk`` at only four offsets a cycle, so the
crossings are also run over seeds that move the ``pclk`` phase (Verification,
Clock ratios).

Revision 2
----------

Revision 2 adds the selected group's sum to report beat 1, so that the weight
generator can rank UEs for pairing without computing it again, and the ID
register reads 0x4246_5702 (Interface, Report stream and Registers). Nothing
else changes: ports, pins, outline, budgets and per-UE cycles stay those of
revision 1. Both grades are frozen, so the change is a functional ECO on each
grade's routed and filled layout, and each grade keeps its revision 1 as the
base that make still builds.

The sum is the value that group selection compared. Each energy is below
2^31 (Energy), so the sum of at most four is below 2^33 and takes bits 56:24
of beat 1. Bits 63:57 stay 0, so bit 63 still marks only first beats. By the
orthogonality of a group's beams the sum stays below about 2^29 for every
legal input (the largest in the cases is 536,330,368), so bits 56:53 are 0 in
practice, and no case can toggle them.

The report buffer takes the sum from the search with word 1, two cycles after
the coefficient unit opens the report. The search holds its sum from the end
of a UE's search until the next search replaces it, 22 cycles after that
search starts. Under back-pressure the report of UE n - 1 can hold UE n in
the coefficient unit's wait state while UE n + 1 projects (about 330 cycles
at eight lanes and G = 1) and searches (about 140), so without an interlock
UE n's beat 1 would carry UE n + 1's sum. The sequencer therefore starts a
search only while the coefficient unit is idle or has its report open
(``sum_taken = !coeff_busy || report_open``). A search that reaches its start
earlier waits in SEARCH with ``search_held`` set, and starts in the cycle
after ``sum_taken`` rises. Without back-pressure the previous UE's word 1 is
written within its normalization, long before the next search is due, so the
interlock costs no cycle (17,971 cycles at four lanes, 9,209 at eight, as in
revision 1).

The change in the design is 34 scan flip-flops (``u_report.group_sum[32:0]``
and ``u_sequencer.search_held``), a hold gate on each sum bit for the word-1
write enable (the kit has no flip-flop with an enable, and a new clock gate
would change the frozen tree), 33 terms on the output register's next state,
and a few gates for the enables, the interlock and the ID bits.

========================  ===================  ===================================
configuration             grade                base
========================  ===================  ===================================
``bfw_engine_eco1``       1.125 GHz            ``bfw_engine``, run 030
``bfw_engine_1g25_eco1``  1.25 GHz             ``bfw_engine_1g25``, run 028
========================  ===================  ===================================

Each revision has its own sign-off configuration, design description, build
and hand-off folders under the names above. Its limits equal its grade's. The
RTL, model and testbench changes are patches in ``eco/eco1/``, which make
applies to a copy of the locked sources in the revision's build folder, and
the patched model generates the revision's cases there. The locked testbench
and cases stay the reference of revision 1.

The ECO script (``eco/eco1/eco.tcl``, run by ``flow/functional_eco.tcl``)
finds every object by name and builds the change bit by bit. New cells are put
beside their loads and only they are legalized, into the gaps that the fill
leaves; fill that a new cell covers is removed, the rest of the base's fill
stays under its own name, and the gaps left over are filled anew. No cell of
the base moves, changes size or is removed, and the repair that follows may
only buffer and size what the ECO made. Its hold repair acts only on ends that
miss the 8 ps margin, because padding ends that meet it would buffer nets of
the base that the ECO never touched. Only nets whose pins changed are routed
again. Every instance that the script or the repair makes is named
``eco1_*``, but for the new registers, which keep the names that synthesis of
the patched RTL gives them, so that equivalence pairs them.

The new flip-flops are spread evenly over the clock leaves of the report area,
two or three on a leaf as their number allows and never more than the 64 sinks
that the tree builder gave its largest leaves, and ``search_held`` on the leaf nearest the sequencer's
``search_start``. Each is stitched into the chain that passes the nearest flop
on its leaf, so the chains grow by the new flops and stay eight.

Eight-lane derivative
---------------------

``bfw_engine_lanes8`` is the block with eight projection lanes, for a radio
unit that must turn UEs around twice as fast. It carries revision 2's function
and is built from the same patched copy of the sources, with ``BFW_LANES`` set
to 8 in synthesis, in the RTL checks and in the testbench. It is a new layout
from synthesis at its own outline, not an ECO, and every figure that the
1.125 GHz grade holds stays: clocks, modes, corners, OCV, uncertainty, the
insertion cap, port budgets, Vt cap, IR limit and macro powers, routing
layers, pin sides and order, scan ports and the slice rule. The module and
every view stay ``bfw_engine``. The configuration, limits, design
description, period, flow settings and build and hand-off folders are named
``bfw_engine_lanes8``.

Size and outline
~~~~~~~~~~~~~~~~

==========================================  ===============  ===============
figure                                      4 lanes          8 lanes
==========================================  ===============  ===============
cells (without buffers)                     45,202           62,732
flip-flops, clock gates                     7,963, 6         11,019, 10
cell area with scan flip-flops (um2)        6,969.0          9,817.4
cell and macro area (um2)                   10,420.0         13,268.4
die (um)                                    173.34 x 115.56  197.64 x 131.76
core (um2), starting utilization            18,801.8, 55.4%  24,636.7, 53.9%
==========================================  ===============  ===============

The eight-lane figures are the synthesis of the patched sources, and the
four-lane ones that of the locked sources. Four more lanes add 2,848 um2, so
a lane is about 710 um2 of cells with scan flip-flops. At 54% the cell and
macro area needs a core of 24,571 um2, and with the 2.16 um margins the 3:2
outline nearest to it on the two-row grid is 197.64 x 131.76 um, which the
derivative's limits lock. The synthesized netlist fills 53.9% of that core,
0.1 points under the target, because the outline was fixed from an earlier
synthesis (63,644 cells). The planned cells are 85,334, so that the size
check's ceiling, 1.5 times that, is twice the estimate of 64,000.

Floorplan
~~~~~~~~~

The west and east ends are those of the four-lane block, and the middle is
laid out for eight lanes.

- West: the two channel buffers as at four lanes, ``u_chbuf/u_ram0``
  mirrored at the west core edge and ``u_chbuf/u_ram1`` 12 um east of it,
  both at y = 23.76 um. Their halo ends at x = 49.77 um.
- East: at four lanes the energy store, search, coefficient store and
  report hold 64.21 x 111.24 = 7,143 um2 east of the store's west edge. On a
  core 127.44 um tall the same area needs 56.05 um, so the energy store
  stands at x = 139.21 um (``energy_share`` 0.709), which leaves
  56.27 x 127.44 = 7,171 um2. The coefficient store stays flush with the
  south edge, 21.6 um from the east edge, and the report stage at the east
  edge.
- Middle: from the channel buffers' halo to the energy store's, 87.28 um by
  the core's height, 11,123 um2 (6,123 um2 at four lanes). It is cut into
  two rows, one for each sample chain, and each row into four regions of
  21.82 x 63.72 um in chain order from west to east: lanes 0 to 3 in the
  north row and 4 to 7 in the south row, so that lanes 0 and 4 face the
  channel side by side and every hop of a chain is one region wide. A lane's
  710 um2 takes 51% of its region.

Slice blocks
~~~~~~~~~~~~

Each lane has 20 words of 8 or more bits (538 flip-flops). Side by side, one
column each at 1.404 um (a scan flip-flop and one site), they would be
28.08 um wide, more than a region. They therefore stand in two tiers of ten
columns: the twiddles, operands and products below (31 rows at most) and the
accumulators, X sets and results above (40 rows at most), so that a product
is one tier from its accumulator. The lane's chain register (61 to 67 bits,
since the last lanes of a chain forward fewer fields) stands in one more
column west of both tiers. A block is thus 15.44 x 19.17 um, and it is set at
the centre of its region before global placement, so the chain columns of
neighbouring lanes are exactly 21.82 um apart. The energy unit's twelve words
(396 flip-flops) stand in one tier at the east end of the middle, between the
two rows and level with the energy store, 16.85 um wide and 64 rows tall.
The slice script thus lists 5,216 registers: 8 x 538 lane words, 516 chain
registers and 396 of the energy unit.

Global placement spreads to a target density of 0.50 (0.62 at four lanes),
because the middle holds twice the lanes in 1.8 times the area. The placed
density over the middle is then at or below the four-lane block's (runs 022
and 023 give the figures).

North, the APB registers and the APB reset synchronizer stand in a region
under the APB pins, 10.8 um deep and 12 um wider than the span of the
connected APB pins on either side (x = 69.6 to 106.9 um). Left free, the wider
die let them drift 46 um west towards the core's configuration copy, so that
each APB port buffer drove a long wire (run 022).

Pins, clock and power
~~~~~~~~~~~~~~~~~~~~~

The pins are the 1.125 GHz grade's pin table, spread over the larger die. A
pin's place along its edge scales with the edge, by 197.64/173.34 on the north
and south edges and 131.76/115.56 on the west and east edges (1.140 both), and
moves to the nearest track of its layer. Every edge keeps its order, which the
pin step checks, and ``clk`` keeps its offset of 1.95 um from the centre
line, where the tree's root stands.

The clock tree has 11,019 flip-flop sinks, four macros and ten gates, on the
same buffers, layers and limits as at four lanes. The M7 straps keep their
10.8 um pitch, which gives 18 straps a rail, and the drop analysis is fed at
points on them every 20 um in y up to y = 120 um, 108 points a rail, generated
from the derivative's own grid and listed in its own sign-off configuration.
The macro powers and the 3% limit are those of the 1.125 GHz grade.

Scan keeps seven chains on ``clk`` and one on ``pclk``. The ``pclk`` chain
holds 74 flip-flops, as at four lanes, and each ``clk`` chain about
(11,021 - 74) / 7 = 1,564, a load of 15.6 us at 100 MHz.

A UE takes 9,209 cycles at eight lanes with ``rpt_tready`` high, 8.19 us at
889 ps, against the bound of 74,000 / 8 = 9,250 cycles (Cycle budget). Nothing
of the RTL changes, so a path that the layout cannot close stays listed with
its figure.

Revision 3
----------

Revision 3 (``bfw_engine_lowpower``) is revision 2 at 1.125 GHz with less
power on the sustained workload. It is a drop-in for revision 2: the same
function, ports, pins, outline, supply straps, budgets, modes, corners and
per-UE cycles, and every output port moves in the same cycle as in revision
2. Only the ID register differs, 0x4246_5703 (Interface, Registers). Its
workload power must be at most 41.9 mW at TT, 15% below revision 2's 49.33 mW
(release 1.7).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Revision 2's sign-off power report (run 026) gives 49.33 mW: clock network
2.73, registers 8.32, logic 7.37 and macros 30.91 mW. Of the macros' figure,
18.00 mW is the stated power that the sign-off check adds to each instance for
the drop analysis, which no design change moves. The other 12.91 mW is the
macros' Liberty, in which every edge at a macro clock pin costs 1.345 pJ
whatever its enables say, 3.03 mW for a pin clocked in every cycle. Both
channel buffers and both clocks of the energy store ran on the ungated
register tree.

A pin needs an edge only for an access. At four lanes and G = 32 (17,971
cycles a UE) the loading channel buffer takes 256 writes, the projecting one
4,096 reads in projection and 512 in re-projection, and each energy store
clock is needed in about 8,192 cycles. Gating each pin to its accesses saves
about 5.2 mW at the channel buffers, 3.3 mW at the energy store and 0.2 mW at
the coefficient store, whose clock was already behind the coefficient gate.

Among the registers, the report words, the X words of the lanes and the
channel buffer's two read words load once a report, once a b1 period or after
a read of their own stream, and each took 1.2 to 1.4 uW a flip-flop on the
ungated clock.

Gates
~~~~~

Revision 3 adds 41 clock gates to the six of revisions 1 and 2. Each is a
``bfw_clock_gate`` written in the RTL, with ``scan_en`` as test enable and the
synchronized core reset ORed into its enable. Every enable comes from
registers in the cycle before the edge it passes, through at most a compare
and an AND. A bank behind a gate of its own loads on every edge that the gate
passes, so its load mux is gone. The X words and the subband words are
registers of their own in each gate's generate block, because an array
written on several clocks is taken for a memory by the sign-off command's
RTL reader.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - instance
     - enable (or core reset)
     - clocks
   * - ``u_chbuf.u_gate0``, ``u_chbuf.u_gate1``
     - ``ram_ce[i]``: an ingress write or a sequencer read of buffer i
     - channel buffer i's macro
   * - ``u_chbuf.stream[s].u_gate``
     - ``read_pending`` with ``read_stream`` = s
     - ``chbuf_rdata[s]`` (128)
   * - ``u_energy.u_read_gate``
     - ``ram_ren``: a search read or a projection read (not on a UE's first
       pass)
     - the energy store's ``rclk``
   * - ``u_energy.u_write_gate``
     - ``write_valid``
     - the energy store's ``wclk``
   * - ``u_coeff.u_store_gate``, behind ``u_coeff_gate``
     - ``store_ce``
     - the coefficient store's macro
   * - ``u_lanes/lane[k].u_lane.x_sets[s].x_words[n].u_gate``, behind the
       lane's gate
     - ``step[2].x_write`` with X set s and word n
     - X word n of set s, ``word_i`` and ``word_q`` in the gate's block
       (36)
   * - ``u_report.u_header_gate``
     - ``error_report``, or a write of word 0
     - ``header_word`` (64)
   * - ``u_report.u_wideband_gate``
     - a write of word 1
     - ``wideband_word``, ``group_sum`` (57)
   * - ``u_report.subband[k].u_gate``
     - a write of word k + 2
     - subband word k, ``word`` in the gate's block (32)

Our macro models update their read data only on an edge with ``ce_in`` or
``ren_in`` high, so a macro without an edge behaves as one with its enable
low, and no read word changes. A gated bank without a reset loads whatever its
data input holds while the core reset is high, and every such bank is written
again before a port can show it.

The banks below stay on their unit's clock or on the register tree:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bank
     - why it is not gated
   * - ``coeff_i``, ``coeff_q``, anchors
     - they launch the grade's worst setup paths (review L1)
   * - lane operands and twiddles, products, accumulators
     - they load in every active lane cycle, and the operands and twiddles
       launch paths near the worst slack (review L1)
   * - energy pipeline (``in_*`` to ``write_data``, ``read_data``)
     - they load in every cycle of projection and launch paths near the
       worst slack
   * - ``u_ingress.beat_data``, ``u_report.rpt_tdata``
     - port registers: a gate would move them against the port budgets and
       the other port registers
   * - ``u_sequencer.echo``
     - a delay line that shifts in every cycle, though it mostly holds zeros
   * - ``u_sequencer.head_sample``, lane chain registers
     - they load in every active cycle
   * - ``u_chbuf.desc``
     - two 19-bit descriptors, 0.05 mW in all

The search and coefficient units already sit behind their own gates, and the
configuration copy and APB registers take 0.05 mW together.

Layout
~~~~~~

The floorplan, macro places, pins, straps, slice columns and chain plan are
the 1.125 GHz grade's, from its scripts, with the pins from the pin table, so
the abstract equals the grade's (``make GRADE=bfw_engine_lowpower
compare-base``). The layout is built from a synthesis of the patched sources.

A gate in front of an SRAM clock pin takes the place of the buffer that drives
that pin in the grade's tree. The tree is built without the gate, which then
hangs on the net above the leaf nearest to the pin, next to the pin, and is
sized to a leaf buffer's drive (``ICGx4``, SLVT), so the SRAM's clock arrives
at the depth of the flip-flops around it and its read path keeps its budget.
A gate behind another gate (the coefficient store, the X words) is a sink of
that gate's tree.

The insertion cap, the Vt cap, the slice rule, the drop limit with the stated
macro powers and every port budget are the grade's. The sources are ``rtl/``
with the patches of ``eco/eco1`` and then those of ``eco/lowpower``, applied
to a copy in ``build/bfw_engine_lowpower/src``. The patched bench differs from
revision 2's only in the ID, and the model is revision 2's.
