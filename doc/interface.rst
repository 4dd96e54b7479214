harlequin-BFW interface
=======================

``bfw_engine`` receives SRS channel estimates on one AXI4-Stream, sends one
Type-II report per UE on another, and is configured over APB. This document
gives everything that is seen at its ports and registers. The arithmetic that
turns the estimates into the report is in the specification.

Ports
-----

=================  =====  ======  ====================================================
port               dir    width   use
=================  =====  ======  ====================================================
``clk``            in     1       core clock, 1.125 GHz
``rst_n``          in     1       core reset, active low, asynchronous at the pin
``pclk``           in     1       APB clock, 200 MHz, asynchronous to ``clk``
``presetn``        in     1       APB reset, active low, asynchronous at the pin
``srs_tvalid``     in     1       SRS stream, on ``clk``
``srs_tready``     out    1
``srs_tdata``      in     128
``srs_tlast``      in     1       last beat of a UE
``rpt_tvalid``     out    1       report stream, on ``clk``
``rpt_tready``     in     1
``rpt_tdata``      out    64
``rpt_tlast``      out    1       last beat of a report
``apb_psel``       in     1       APB slave, on ``pclk``
``apb_penable``    in     1
``apb_pwrite``     in     1
``apb_paddr``      in     12
``apb_pwdata``     in     32
``apb_prdata``     out    32
``apb_pready``     out    1
``apb_pslverr``    out    1
``scan_en``        in     1       scan shift enable, 0 in functional use
``scan_mode``      in     1       scan test mode, 0 in functional use
``scan_in``        in     8       scan chain inputs (chain 7 on ``pclk``)
``scan_out``       out    8       scan chain outputs
=================  =====  ======  ====================================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk``
with valid and ready both high, and a valid beat is held unchanged until it
transfers. ``srs_tready``, ``rpt_tvalid`` and ``apb_pready`` come from
flip-flops, which the reset clears (``srs_tready`` and ``apb_pready`` one edge
early, as stated under Resets).

SRS stream
----------

A UE is a frame of beats closed by ``srs_tlast``. A well-formed UE has exactly
8·G beats, G being the group count in force for that UE. Beat 8·g + j carries
ports 4j to 4j+3 of group g, j in 0..7. Port 4j + f sits in bits
[32f+31:32f], with I in the low 16 bits and Q in the high 16 bits, both two's
complement Q1.15.

- A UE takes the configuration (G, L, alphabet) in force in the core when its
  first beat is accepted, and keeps it whatever is written later.
- ``srs_tready`` is high only when the core's configuration copy is valid, a
  channel buffer is free and, for the first beat of a UE, ENABLE is 1. Once a
  UE has started, its remaining beats are accepted whatever ENABLE becomes.
- ``srs_tready`` does not wait for ``srs_tvalid``. Between UEs it rises in the
  cycle after the conditions above are met, whether or not a beat is offered.
- Within a UE, ``srs_tready`` stays high from the first beat until the beat
  with ``srs_tlast`` has been accepted, so the beats of a UE are never held
  back. It is low in the two cycles after that beat.
- A UE whose beat count is not 8·G is dropped. Beats after the 256th are
  accepted and discarded. A dropped UE keeps its place in the report order: it
  produces a one-beat error report, and sets ERROR.FRAME.
- Two channel buffers hold UEs. While one UE is processed, the next one loads.
  A third waits at ``srs_tready`` low until re-projection of the first UE
  has made its last channel-buffer read, in the last slot of re-projection.
  A dropped UE holds its buffer until its error report is issued, after the
  previous report has left.

Report stream
-------------

Reports leave in the order in which their UEs were closed by ``srs_tlast``,
dropped UEs included. A report has 2 + S beats, with S = ceil(G/2) subbands,
so 3 to 18 beats. An error report has one beat. ``rpt_tlast`` is high
on the last beat. Bit 63 of a beat is 1 in a report's first beat and 0 in every
other. A receiver that sees bit 63 set while it holds an unfinished report
discards the unfinished one. This is how a report cut by a core reset is
recognized (see resets below).

Once the first beat of a report has been presented, ``rpt_tvalid`` stays high
until the beat with ``rpt_tlast`` has been accepted, so the beats of a report
follow each other without a gap. ``rpt_tlast`` is low whenever ``rpt_tvalid``
is low. Outside a core reset, ``rpt_tdata`` changes only when a new beat is
presented, so it keeps the last beat while ``rpt_tvalid`` is low.

Beat 0, the header:

=========  ==========================================================
bits       field
=========  ==========================================================
63         first beat, always 1
62         error: the UE was dropped, and this is its only beat
61:54      UE number, counting every UE closed since the core reset
           (mod 256), dropped ones too
53:49      G - 1
48:47      L - 1
46         alphabet: 0 QPSK, 1 8-PSK
45:44      q1 of the selected orthogonal group
43:42      q2 of the selected orthogonal group
41:39      k*, the strongest pair
38:32      0
31:0       beam index b = 8·b1 + b2 of selected beam l in bits
           [8l+7:8l], 0 for l ≥ L
=========  ==========================================================

In an error report, bits 45:0 are 0, and G, L and the alphabet are those the
UE took at its first beat.

Beat 1: bits [3k+2:3k] hold the wideband amplitude a[k] of pair k, for
k = 0..7, and are 0 for k ≥ 2L. The upper bits depend on the revision:

=========  ==========================================================
bits       field
=========  ==========================================================
63:57      0
56:24      revision 1: 0. Revision 2: the selected group's sum, the sum
           of the L energies of the selected beams, exactly the value
           that group selection compared (below 2^33)
23:0       wideband amplitudes a[7] to a[0]
=========  ==========================================================

In revision 2 the sum in beat 1 belongs to the UE of that report, however long
``rpt_tready`` holds the report before it or the report itself.

Beat 2 + s, for s = 0..S-1, holds subband s in bits 31:0, and bits 63:32 are
0. Within those 32 bits pair k uses bits [4k+3:4k], with the subband amplitude
bit at 4k+3 and the phase index at [4k+2:4k] (0 to 3 for QPSK, 0 to 7 for
8-PSK). Fields of pairs k ≥ 2L are 0. One subband a beat keeps bit 63 free in
every beat but the first.

Registers
---------

The APB slave decodes ``apb_paddr[11:2]``. ``apb_paddr[1:0]`` are ignored.
Outside resets, every access takes exactly one wait state: ``apb_pready`` is
low in the first cycle of the access phase and high in the second.
``apb_pready`` is also low at the edge where the APB side enters reset and
stays low while it is in reset, so an access that is under way at that edge,
or whose setup phase falls in reset, waits and completes at the first ``pclk``
edge after the one at which the APB side leaves reset. Outside the last cycle
of an access, ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is
0. ``apb_prdata`` is also 0 in the last cycle of a write. A read returns the
value that the register holds just before the first rising edge of ``pclk`` in
its access phase, so a change made at that edge shows only in a later read. A
read that waits through a reset returns the value held just before the edge at
which the APB side leaves reset.

==========  ========  ======  ==============================================================================
address     name      access  fields
==========  ========  ======  ==============================================================================
0x000       CONFIG    RW      [0] ENABLE, [1] PSK8, [6:4] L, [13:8] G
0x004       STATUS    RO      [0] SYNCED
0x008       ERROR     RW1C    [0] FRAME
0x00C       ID        RO      0x4246_5701 (revision 1), 0x4246_5702 (revision 2), 0x4246_5703 (revision 3)
==========  ========  ======  ==============================================================================

- CONFIG resets to ENABLE = 0, PSK8 = 1, L = 4 and G = 32. A write whose L is
  not 2, 3 or 4, or whose G is not 1 to 32, leaves CONFIG unchanged and ends
  with ``apb_pslverr`` high.
- STATUS.SYNCED is 1 when the core holds the value that CONFIG reads. It falls
  on the completion edge of a write that changes CONFIG, and rises at the end
  of the transfer that takes the value to the core. Around a core reset it
  lags, as stated under Resets. An APB reset clears it until the first send
  after the reset has ended.
- ERROR.FRAME is set when the core drops a UE and stays set until software
  writes 1 to it. A set and a clear that meet in one cycle leave it set.
- A read of an unmapped address returns 0 with ``apb_pslverr`` high. A write to
  an unmapped address, to STATUS or to ID changes nothing and ends with
  ``apb_pslverr`` high. Bits not listed read as 0 and ignore writes.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The APB side sends CONFIG to the core after every write that changes it, after
every APB reset (with its reset value, so ENABLE = 0) and whenever the core
asks for it. The core asks once a core reset has ended, because its copy is
then invalid, and takes no word from a send that began before the reset.
Sends that meet an ongoing transfer are
merged, and the core always ends with the last value written. The core copy
of the configuration takes effect at a UE boundary only, as stated above.

A send is a four-phase handshake. The APB side holds the word and raises a
request, the core takes the word and raises its acknowledge, the APB side
drops the request and the core drops the acknowledge. Each level passes a
two-flop synchronizer, so each leg takes three rising edges of the receiving
clock, or four where the sending edge meets the setup window of the first
synchronizer flip-flop. The rules below hold at any ratio of ``clk`` to
``pclk``. Either clock may stop while the other runs, and a transfer or frame
error then waits for it. ``pclk`` runs while ``rst_n`` is low, because the core
reset's minimum counts ``pclk`` cycles. The rules count edges of each clock in
turn. In this section "three clk edges" means the third rising edge of ``clk``
after the edge named before it, and likewise for ``pclk``. Each count can be
one edge longer where an edge meets a setup window.

- A CONFIG write that changes the value, made while no transfer is under way,
  starts a send at the ``pclk`` edge that completes the write. The core takes
  the word three clk edges later. A UE whose first beat is accepted at the
  fourth ``clk`` edge after that ``pclk`` edge or earlier takes the previous
  value, and a UE whose first beat is accepted at the fifth edge or later
  takes the written one. A written ENABLE likewise acts on ``srs_tready`` from
  the fifth edge on.
- A transfer ends when the APB side sees the acknowledge low again. SYNCED
  rises at that edge, so no transfer is under way once SYNCED has read 1,
  unless the core has been reset since.
- A write made during a transfer is sent when the transfer has ended, in the
  same way. Two or more writes within one transfer give one further send,
  with the last value. A write that completes at the edge where a transfer
  ends starts the next send at that edge, and SYNCED stays 0.

Resets
------

Each reset pin is synchronized into its own domain by two flip-flops and
registered once more behind them. The domain is in reset from the fourth rising
edge of its clock after the pin falls (the fifth where the fall meets the first
flip-flop's setup window), and leaves reset at the same count after the pin
rises. All rules below count from those edges. ``srs_tready`` and
``apb_pready`` are cleared one edge before their domain enters reset, from the
synchronizer's second flip-flop, so both are low at the edge where it enters
reset and no port accepts a transfer at that edge. ``apb_pslverr`` and
``apb_prdata`` are cleared at the same edge as ``apb_pready``. A shorter pulse than the minimum below may be missed, or may
leave a transfer between the clocks in an undefined state.

- ``rst_n`` must stay low for at least 4 ``pclk`` cycles plus 5 ``clk``
  cycles. The core reset drops the core's frame-error request, and an
  acknowledge that the APB side was already sending for it arrives up to
  three ``pclk`` edges and three ``clk`` edges later. The reset must outlast
  it, or the core takes that acknowledge for the answer to its next request.
- ``presetn`` must stay low for at least 4 ``pclk`` cycles. The APB side
  checks its link to the core after the reset instead, so no ``clk`` count is
  needed.
- When both resets are applied, as at power-up, the two pins must be low
  together for at least the minimum of ``rst_n``, so that each domain is in
  reset before the other one leaves it.

In ``scan_mode`` the synchronizers are bypassed, so the pins act directly as
synchronous resets, and the early clear of ``srs_tready`` and ``apb_pready``
follows the pin as well.

Core reset alone (``rst_n``):

- Clears both channel buffers' ownership, the sequencer, the lanes, search,
  coefficients and the report stage. The partial UE is discarded, including
  beats accepted at the first three ``clk`` edges after ``rst_n`` falls.
- A report in progress stops with ``rpt_tvalid`` low and no ``rpt_tlast``. The
  next report starts with bit 63 set, so the receiver discards the remains.
- The configuration copy becomes invalid and ``srs_tready`` stays low until it
  has been fetched again from the APB side. The core never takes the word of a
  send that began before it entered reset, because a CONFIG write made while
  that send was under way follows only in the next send. It answers such a
  request without taking the word, and asks for a new one. A send that began
  during the reset carries the value that CONFIG read at its start and may be
  taken. The earliest edge at which ``srs_tready`` can rise is the seventh rising
  edge of ``clk`` after ``rst_n`` rises.
- When the core leaves reset it asks for the word, and the ask reaches the APB
  side three pclk edges later. If ENABLE is 1, no transfer is under way and
  CONFIG is neither written nor reset from the fall of ``rst_n`` on,
  ``srs_tready`` is high at the fifth clk edge after those three pclk edges.
  A transfer that is under way is first ended, which adds three clk edges and
  three pclk edges.
- SYNCED is left as it is during the reset, and a transfer that ends during
  the reset can still set it. It can therefore read 1 while the core is in
  reset and until the ask reaches the APB side. From then on it reads 0 until
  the core holds CONFIG again.
- The UE number restarts at 0. The APB registers are not touched.

APB reset alone (``presetn``):

- CONFIG and ERROR return to their reset values and the APB half of each
  transfer returns to idle. A request that the reset drops may still be taken
  by the core, so before its first send the APB side checks its link to the
  core. A link level, set by the reset, is echoed back by the core, and the
  APB side clears it once it sees the echo high and sends once it sees the
  echo low again. The core takes no word while it sees the link level high.
- The first send carries CONFIG as it then stands, which is the reset word
  unless software has written CONFIG since the reset. With the reset word the
  core takes ENABLE = 0 and starts no new UE until software writes
  ENABLE = 1. The link level is set at the edge where the APB side enters
  reset. The echo is high three clk edges and three pclk edges later, but is
  acted on no earlier than the first edge at which the APB side is out of
  reset (the fourth ``pclk`` edge after ``presetn`` rises). The echo is low
  again three clk edges and three pclk edges after that edge, and the first
  send starts there at the latest. It can start earlier where a second APB
  reset comes before the echo of the first has fallen, because the APB side
  then sees the earlier echo. The core takes the word three clk edges after
  the send starts. Until then the core keeps its copy, which can also be the
  word of a send that the reset dropped, and a UE started before that edge,
  or already running, keeps its configuration and completes with its report.
- A send whose request the reset drops may still be taken by the core, at
  the third clk edge after the send started as for any send, or not at all.
- A frame error raised in the core during the APB reset is kept by the core
  until the APB side acknowledges it, so ERROR.FRAME is set afterwards. So is
  an error whose request the core still holds when the APB reset ends, even
  if it had set ERROR.FRAME before the reset.
- An access in its last cycle when the APB side enters reset waits through
  the reset and completes after it, at the edge given under Registers. A
  write then takes effect, so CONFIG holds the written value.
- The core recovers from a transfer cut by the APB reset without losing or
  doubling a UE.

Both resets together clear everything. The APB side sends its reset word and
the core, whose copy is invalid, waits for it.

Frame errors
~~~~~~~~~~~~

A dropped UE raises a request from the core at the ``clk`` edge after the one
that accepts its beat with ``srs_tlast``. ERROR.FRAME is set three pclk edges
later, and the request is held until the APB side acknowledges it. A request
raised while the last one is still being acknowledged waits for the
acknowledge to fall, and errors that arrive meanwhile are merged into it. A
core reset drops every error that the APB side has not yet seen, including
errors that wait behind an earlier request. An error whose request has risen
is seen once one ``pclk`` edge has sampled it, or two where its rise meets that
edge's setup window. These rules hold at any ratio of the two clocks.

Where requests meet
-------------------

========================================  =====================================================
case                                      outcome
========================================  =====================================================
CONFIG write while a UE loads             the loading UE keeps its configuration, the next UE
                                          takes the new one if it has reached the core by its
                                          first beat, else the old one
two CONFIG writes within one transfer     the core ends with the second value
core reset while a send is under way      the core answers it without taking its word and
                                          asks again
APB reset while a send is under way       the core may take the word or not, and takes the
                                          reset word after the link is up
core asks and software writes at once     one transfer, carrying the written value
ERROR set and W1C in one ``pclk`` cycle   ERROR.FRAME stays 1
two UEs dropped close together            ERROR.FRAME is set once, and each gets its error
                                          report
energy word read and written by the       cannot occur: a pass touches each word once, and
same pass                                 the write ends before the next pass reads it
two lanes completing an energy word       cannot occur by the schedule, and asserted in the
in one cycle                              testbench
two coefficient writes in one cycle       cannot occur by the schedule, and asserted in the
                                          testbench
normalization ready while the previous    normalization waits until the report buffer is empty
report is still being sent
next UE's re-projection while             re-projection waits until normalization has ended
normalization still runs
========================================  =====================================================

Throughput
----------

A UE takes at most 74,000/LANES cycles, 18,500 at four lanes, with the worst
configuration (G = 32, L = 4, 8-PSK). The figure ``ue_cycles`` is measured at
the ports, with SRS beats offered back to back and the report always accepted,
as the larger of two intervals: from the first UE's last SRS beat to its last
report beat, and between the last report beats of successive UEs.

The lane count is fixed when the block is built. The four-lane block and the
eight-lane derivative (``bfw_engine_lanes8``) have the same ports, registers
and report, and differ only in time per UE. At 889 ps:

============================  =======  ================  =================
configuration                 lanes    bound (cycles)    UE at the bound
============================  =======  ================  =================
``bfw_engine`` and revision   4        18,500            16.4 us
``bfw_engine_lanes8``         8        9,250             8.2 us
============================  =======  ================  =================

The workload run gives 17,971 cycles (16.0 us) at four lanes and 9,209 cycles
(8.19 us) at eight lanes. The ID register does not tell the lane count, so
software that needs it takes it from the block it was built with.
