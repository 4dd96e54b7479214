Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added cases S1 to S4. Every case below held for the plan
as written, and the plan or the specification was changed. The last column
names the testbench run (``+test=NAME``) or flow run that covers it.

The first two tables are grouped by severity, and in the later reviews each
case carries its own. A case is serious where the fault as found would give a
wrong result at a port, lose or double a transfer, hang an interface, miss a
locked target or sign-off, or keep a top from taking the hand-off set. It is
minor where it costs only margin, a figure in a document, test strength or an
estimate.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - R1
     - Stage two read X of the last n2 before it was rounded, two or three
       cycles after its last product, so every beam with b2 = 0 was wrong.
       Stalling instead broke the cycle bound at eight lanes.
     - Two X register sets per lane; stage two of a b1 runs in the next
       period, in projection and re-projection. One period per UE.
     - Bit-exact comparison with the model in every run at LANES = 4, and
       at LANES = 2 and 8 by ``make bench-lanes``; ``ue_cycles`` of the
       workload run.
   * - R2
     - A unit whose clock gate was closed at the reset edge kept its random
       start state and gave a wrong first report.
     - The synchronized reset is ORed into every clock gate enable, and the
       minimum reset length counts the gate's latch.
     - Gate-level runs of sign-off from three random starts and all ones;
       ``short_resets`` from a state left by random traffic.
   * - R3
     - A core reset alone returned the core's configuration to defaults
       while the APB registers still read the programmed values.
     - The core copy has a valid bit that resets to 0, the core requests the
       word again, and ``srs_tready`` stays low until it is valid.
     - ``core_reset``: reset in mid-UE, a beat offered in the first cycle
       after the reset ends, the next UE checked against its G and L.
   * - R4
     - With no rule for ``srs_tlast`` against 8·G, a UE cut by a reset
       shifted every later UE, and a late ``srs_tlast`` wrapped the buffer
       address.
     - Frames end at ``srs_tlast``; writes stop at 256 words; a UE whose
       beat count is not 8·G is dropped, reported and flagged.
     - ``framing`` (early, late and very late ``srs_tlast``, one-beat UE,
       G change between UEs); ``core_reset`` in mid-UE and mid-report.
   * - R5
     - The reset synchronizers delay each reset by two or three cycles,
       so ``srs_tready`` stayed high after the pin fell and an APB access
       just after ``presetn`` rose was never answered.
     - The interface specification states the latency of each reset and
       counts every rule from the internal edge; ``apb_pready`` is low
       while the APB side is in reset, so the access waits.
     - ``apb_reset`` and ``core_reset`` with an access in the first cycle
       after each reset ends; ``short_resets`` at the minimum length.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - case
     - failing case
     - fix
     - covered by
   * - R6
     - Lanes that finished a subband together sent two coefficients to the
       single-port store in one cycle.
     - In re-projection the lane row forms one chain, so lane j runs j
       cycles behind lane 0 and completes in its own cycle.
     - Assertion of at most one store access per cycle in the coefficient
       unit, active in every run.
   * - R7
     - The energy store was never cleared, so the second UE added to the
       first one's sums and the first UE after power-up to random contents.
     - The first pass of each UE writes without reading.
     - Back-to-back UEs in ``random1``, ``random2`` and ``workload``;
       gate-level runs with random memory contents.
   * - R8
     - The per-UE bound had no stated measure, and from the first accepted
       beat a waiting UE took twice the bound.
     - ``ue_cycles`` is defined at the ports, from the first UE's last SRS
       beat to its last report beat and between successive last report
       beats.
     - ``workload``, which prints ``FIGURE ue_cycles`` and ``FIGURE lanes``.
   * - R9
     - Lanes that held only their own twiddles could not re-project a beam
       outside their b1 set, and at four lanes all selected beams share q1.
     - Every lane holds the whole 32-entry table.
     - Selected groups with q1 = 0 to 3 in ``random1``, ``random2`` and
       ``ties``.
   * - R10
     - A free ``scan_mode`` in ``func`` failed the reset crossing, a
       ``scan_en`` held at 1 hid gated registers from hold repair, and
       location stitching could end a chain on a synchronizer's first stage.
     - ``func`` holds both at 0, ``shift`` holds ``scan_mode`` at 1 and
       leaves ``scan_en`` free, the flow leaves ``scan_en`` free, and the
       stitch script keeps synchronizer stages together.
     - Sign-off in both modes; the scan shift simulation of every chain.
   * - R11
     - The 32-bit energy saturation can never act, so its branch was
       unreachable and its mutants uncatchable.
     - The specification derives the bound and the adder is a plain
       unsigned add.
     - ``fullscale``: a coherent full-scale UE at G = 32 that reaches the
       largest energy.
   * - R12
     - Asymmetric 18-bit saturation ranked a beam clipped at
       (-131072, -131072) above one clipped at (131071, 131071).
     - Symmetric saturation to ±131071. With the scaling of S1 no legal
       input clips, so the saturation is a guard only.
     - ``fullscale``: extreme inputs in each quadrant.
   * - R13
     - The outline assumed the smallest cell areas; with scan flip-flops
       the core is larger.
     - The outline is sized from the synthesized area with scan
       flip-flops.
     - Utilization of the first placement, held by the floorplan check.
   * - R14
     - M5 and M7 are vertical and M4 is blocked by the macro, so SRS wires
       on those layers could not cross the west channel buffer.
     - SRS and report pins on M6.
     - Floorplan check of pin sides and layers; global route overflow.
   * - S1
     - One strong path of 16250 on every port gave y = 259,700, which
       clipped to 131,071, so a weaker unclipped beam was reported as the
       strongest. Every bit-exact test still passed.
     - Shifts of 13 after stage one and 12 after stage two. Full-scale
       input then stays below 92,682, so nothing clips.
     - ``fullscale``, whose coherent UE would clip with the old shifts.
   * - S2
     - A dropped UE gave no report, so the weight generator, which matches
       reports to UEs by order, gave every later UE its successor's weights.
     - A dropped UE keeps its place and sends a one-beat report with the
       error bit and ``rpt_tlast``; the header carries the UE number.
     - ``framing``.
   * - S3
     - After a core reset cut a report, the next report's first beat was
       taken as the next beat of the cut one, joining two UEs.
     - Bit 63 of every beat marks a report's first beat; the receiver
       discards an unfinished report when it sees it.
     - ``core_reset`` in mid-report, and the bench's check of bit 63.
   * - S4
     - The plan did not say which configuration the core uses after an APB
       reset alone, so register, core and testbench could each choose
       differently.
     - After every APB reset the APB side sends its reset word with
       ENABLE = 0; the core starts no new UE until it is reprogrammed, and
       a started UE keeps its configuration.
     - ``apb_reset``.

Crossing review
---------------

The change that made the configuration and frame-error crossings hold at any
ratio of ``clk`` to ``pclk`` was reviewed in the same way, by a reader who had
only the requirements, the interface specification's sections on registers,
transfers, resets and frame errors, and the RTL of the two crossing halves.
C1 and C2 were found by the testbench at other clock periods before the
review, C3 to C11 by the review. About 60,000 random episodes from 10 MHz to
3.3 GHz and 22 worked cases came out right, among them power-up from a random
state, both resets together and two APB resets within one echo round trip.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - At ``clk`` slower than about 150 MHz an APB reset dropped a request
       that the core then took, and its acknowledge came back after the reset
       and was taken for the answer to the reset word's send. The core kept
       the old configuration with ENABLE = 1 while SYNCED read 1.
     - After an APB reset a link level makes a round trip through the core
       before the first send, and the core takes no word while it sees the
       level high.
     - ``crossing`` at 16.3 ns, which fails on the RTL before the fix.
   * - C2
     - serious
     - A core reset during a send, with a second CONFIG write made during
       the send, let the core take the first send's word on its first edge
       out of reset, and a UE offered at once ran with it.
     - The core takes no word from a send that began before its reset. It
       answers such a request without the word and asks again.
     - ``short_resets`` decoy trials at 4.97, 7.3 and 16.3 ns, which fail on
       the RTL before the fix.
   * - C3
     - serious
     - Between 227 and 385 MHz a core reset that cut an acknowledged send let
       the core take the held word at its first edge out of reset while the
       APB side started the next send and changed it, so a mixed word was
       valid for two or three cycles. In a variant the re-acknowledge was
       taken for the answer to the next send, and SYNCED rose early.
     - The fix of C2, and SYNCED rises only at the end of a transfer, with
       the core's ask for a word settled.
     - ``short_resets``, core resets at each edge of a transfer at four
       periods.
   * - C4
     - serious
     - A core reset of 4 ``clk`` cycles dropped a frame-error request that
       the APB side had already sampled. Its acknowledge arrived after the
       reset and knocked down the request of the next error after one or two
       cycles, before any ``pclk`` edge sampled it. A W1C of ERROR in that
       window lost the second error.
     - ``rst_n`` must stay low for 4 ``pclk`` cycles plus 5 ``clk`` cycles,
       so that the acknowledge has come and gone before the reset ends.
     - ``short_resets``, sixteen phases at each of the four periods. It fails
       with ``rst_n`` held for 4 ``clk`` cycles (Verification, Reset and error
       trials).
   * - C5
     - serious
     - SYNCED read 1 during a core reset and for about three ``pclk`` edges
       after it, while the core's copy was invalid.
     - The specification states the lag; SYNCED reads 0 from the core's ask
       until the core holds CONFIG again.
     - ``short_resets``, STATUS polled through a core reset at each period.
   * - C6
     - minor
     - A second APB reset within the echo round trip of the first let the
       first send start earlier than the specification stated.
     - The figure is stated as the latest edge, with the earlier case named.
       The send is correct either way.
     - ``crossing``, APB resets of four to eight cycles at each edge.
   * - C7
     - minor
     - The first send after an APB reset carries CONFIG as it then stands,
       not always the reset word.
     - Reworded.
     - ``apb_reset``, a CONFIG write set up as ``presetn`` rises.
   * - C8
     - minor
     - After an APB reset the core could keep the word of the dropped send,
       not its previous copy.
     - Reworded; the testbench accepts either outcome where the reset may
       have dropped the send.
     - ``crossing``.
   * - C9
     - serious
     - An error already reported before an APB reset set ERROR.FRAME again
       when the core still held its request.
     - Stated in the specification. A repeated report is safer than a lost
       one.
     - ``crossing`` at 16.3 ns, the only period at which the core surely
       still holds its request when the APB reset ends.
   * - C10
     - serious
     - The loss window of a frame error under a core reset was stated too
       narrowly: errors waiting behind an earlier request are lost as well.
     - Reworded.
     - ``framing``, an error waiting behind another when a core reset comes.
   * - C11
     - serious
     - A write whose last access cycle ends on the edge where the APB side
       enters reset completes on the bus and is then discarded.
     - The reset is registered once more behind its synchronizer, and
       ``srs_tready`` and the APB response are cleared from the second stage
       one edge before the domain enters reset, so the access waits through
       the reset, completes after it and takes effect. An SRS beat at the
       core reset's entry edge was accepted and discarded in the same way,
       and is now held back.
     - ``apb_reset``, a CONFIG write and two reads whose last access cycle
       ends at the fourth ``pclk`` edge after ``presetn`` falls, where the
       APB side enters reset, with CONFIG checked after the reset.
       ``core_reset``, core resets whose fourth ``clk`` edge, where the core
       enters reset, falls while a UE loads, with ``srs_tready`` checked at
       that edge and at the edge where a held report is cut.

Each of these trials was seen to fail once, C4 with the short reset, C11 on
the RTL of release 1.8 and the others on copies of the RTL with one fault each
(Verification, Fault runs).

Re-projection review
--------------------

Release 1.2 splits re-projection by polarization, the lower half of the lanes
on pol = 0 and the upper half on pol = 1, each half with its own sample
stream, so that eight lanes meet the per-UE bound (specification,
Re-projection and Cycle budget). The change was reviewed in the same way, by
a reader who had only the requirements, the specification and the changed
RTL. The reader worked L = 2, 3 and 4 at LANES = 2, 4 and 8, G = 1, 2, 3, 5 and
32, a core reset at every cycle from the start of re-projection to 20 cycles
after its end, a core reset while the next UE loads, and the next UE's load
and projection overlapping the normalization and report of the one before. A
scratch testbench recomputed every re-projection result from a copy of the
channel buffer and checked that each group and pair arrives exactly once, in
54 runs without an error. P1 was found by the project's testbench before the
review, P2 to P5 by the review. No functional fault of the RTL was found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - With G = 1 a round is a single job. The lane copied its beam for
       stage two at the first step of the next job, and the last job of a UE
       has none, so its stage two used the beam of the round before. At four
       lanes a UE with G = 1 and L = 4 reported wrong wideband amplitudes and
       unknown phases.
     - The sequencer marks the start of every slot in the chain, and the
       lane copies the beam there, whether a job follows or not.
     - ``directed`` and ``sweep``, which failed on the first version of the
       change at G = 1.
   * - P2
     - minor
     - The clock-gate table of the specification still ran lane k in
       re-projection when k < L. At LANES = 4 and L = 2 a gate model written
       from it would close lanes 2 and 3, which carry pol = 1 of beams 0
       and 1.
     - The rule is k mod (LANES/2) < L, as the RTL and its assertion have
       it.
     - ``lane_gate_on_schedule`` in the RTL, in every run at 2, 4 and 8
       lanes.
   * - P3
     - minor
     - The RTL comment on the upper stream's lag said that any lag other
       than a multiple of 4 keeps the two streams' reads apart. A lag of 6
       at eight lanes meets the lower read in slot cycle 15, the assertion
       fires and lanes 4 to 7 return wrong values.
     - The comment lists the lags that collide. The built lags 2, 3 and 5
       do not.
     - ``streams_read_apart`` in the RTL. The lag of 6 was run only in the
       review's scratch copy.
   * - P4
     - minor
     - The interface specification said a third UE waits until the first
       UE's re-projection has ended. The buffer is released after the last
       channel-buffer read, about 30 cycles before the end at eight lanes.
     - Reworded. The earlier release is safe, because no stream reads the
       buffer after it.
     - ``sweep`` and ``workload``, which offer UEs back to back.
   * - P5
     - minor
     - The specification said a stream reads a word every 4 cycles. The
       reads are at slot cycles 1, 5, 9 and 15, gaps of 4, 4, 6 and 4.
     - Reworded.
     - Nothing to run.

The reader also recomputed the re-projection rows of the cycle budget from the
RTL and found them exact (2,334, 1,184 and 612 cycles at 2, 4 and 8 lanes).
The other rows are estimates. Normalization and report take 198 cycles against
180 in the table, which with smaller differences in the projection offsets
makes up the 19 cycles that the workload measures above the table.

Speed grade review
------------------

The 1.25 GHz grade (``bfw_engine_1g25``, Specification, Speed grades) was
reviewed in the same way, by a reader given the requirements and the whole
plan, who worked the grade's section against its budgets and at limits and
mode changes. The grade needed no RTL change, so there was no RTL change to
review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - A grade whose views carry the name ``bfw_engine_1g25`` makes the top
       edit both instance lines and its lists of views to change grade.
     - The module, netlist, LEF macro, Liberty library and cell, and GDS
       structure stay ``bfw_engine`` in both grades. Only the sign-off
       configuration, the design description, the period and flow settings
       and the build and hand-off folders carry the grade's name.
     - The read test on the grade's hand-off set with the top's netlist
       unchanged, in four orientations. ``make compare-grades`` (outline,
       pins, supply straps), seen to fail on a moved pin.
   * - G2
     - minor
     - An RTL change for the faster grade gives ``bfw_engine`` a new
       netlist and per-UE figure, so release 1.3's records no longer describe
       what make builds.
     - Clock and Vt first. An RTL change makes a new release of both grades.
       None was needed, since the grade closes on release 1.3's RTL.
     - Run 018: the 1.125 GHz grade rebuilt in the new structure gives
       release 1.3's netlist and final DEF bit for bit. ``make signoff`` of
       both grades at the release, with the check record on each.
   * - G3
     - minor
     - The period drops by 89 ps, so +34.1 ps becomes about -55 ps, not
       -90 ps, and the larger figure pushed toward the RTL lever.
     - Each path is budgeted from its own slack at 889 ps less 89 ps.
     - Run 018: release 1.3's layout timed at 800 ps, its 100 worst setup
       paths listed by unit and cause before any change.
   * - G4
     - minor
     - The lock held the bench but not its run list, so a grade that drops
       a run also passes. At 800 ps ``pclk`` meets ``clk`` at only four
       offsets a cycle, and each reset run used one seed.
     - Both grades run the same twelve runs. The reset, APB and crossing
       runs are repeated at 800 ps over seeds that reach every offset.
     - ``make check-grades`` (seen to fail on a dropped run) and
       ``make crossing-phases``, both in CI.
   * - G5
     - minor
     - 3 x 1.25 / 1.125 = 3.333 mW was written as 3.33 mW for the 128x64
       macros.
     - 3.34 mW in the grade's locked limits.
     - The grade's drop analysis at 6.67 and 3.34 mW (run 018).

Functional ECO review
---------------------

Revision 2 (Specification, Revision 2) was reviewed in the same way, by a
reader given the requirements and the whole plan, who worked the ECO at
limits, errors and mode changes and against its budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The frozen exceptions named only fill and added flip-flops. The kit
       has no enable flip-flop, so each bit needs a flip-flop, a hold gate
       and an output term, and buffers, ID gates, hold buffers of the
       repair, new fill and the new clock sinks are all changes against the
       start database.
     - Every instance that the ECO script or its repair makes is named
       ``eco1_*``, the new registers keep their synthesized names, and the
       exceptions are written as classes with their reasons. The frozen
       check counts only cells of the base that moved or were removed and
       leaves fill out, so the one class that it needs listed is the new
       registers as clock sinks. Listing ``eco1_*`` or the displaced fill
       as well fails, as names that match no change.
     - The frozen check of both revision configurations, with its figures
       (cells added, removed, resized and moved, nets rerouted) held to the
       revision's own goals.
   * - E2
     - serious
     - At eight lanes, with UE n-1's report held by ``rpt_tready``, UE n
       cannot write word 1, while UE n+1 (G = 1) projects and searches, so
       the sum in the search is UE n+1's when UE n's beat 1 leaves.
     - The interlock: the sequencer starts a search only while the
       coefficient unit is idle or has its report open, and holds a search
       that is due earlier (``search_held``). The flag is derived from
       ``coeff_busy`` and ``report_open``, which reset to idle, so the first
       UE after a reset is not held.
     - The held rounds that end the revision's ``random2`` run, at LANES 2,
       4 and 8 and at both periods: nine rounds of three G = 1 UEs with
       ``rpt_tready`` low, every beat checked. Seen to fail at all three lane
       counts on a copy without the interlock. Workload cycles unchanged
       (17,971 at four lanes).
   * - E3
     - serious
     - 33 flip-flops on the report buffer's clock leaf would more than
       double its sinks, so every sink on it, the report port registers
       among them, would see a later and slower edge that a frozen tree
       cannot mend.
     - The new flip-flops are spread evenly over the report area's leaves,
       two or three a leaf and never over the 64 sinks of the tree builder's
       largest leaves. One added leaf buffer would be allowed, and none was needed.
     - Clock slew and arrival at the 73 ``rpt_*`` port registers before and
       after the ECO, in the ECO report, and sign-off timing of both
       revisions.
   * - E4
     - minor
     - One reference DEF was named for two grades, though run 019's final
       DEF matches only one.
     - Each grade's base is compared with its own recorded final DEF.
     - The base rebuild of both grades in ``make signoff`` and its checksum
       check.
   * - E5
     - minor
     - A 34-bit field has a top bit that is always 0, which serves no
       function and hides a mutant.
     - A 33-bit field at bits 56:24, bits 63:57 zero, with the bound of
       2^33 stated in the specification.
     - The model's bound check and the fullscale case at L = 4. The
       orthogonality of a group keeps every legal sum below about 2^29, so
       bits 56:53 of the field are never 1 in any case, and no stimulus can
       cover them.

Eight-lane derivative review
----------------------------

The derivative (Specification, Eight-lane derivative) was reviewed in the
same way, by a reader given the requirements and the whole plan, who worked
its floorplan, drop analysis, lane hazards and scan figures against a
synthesis of the RTL at eight lanes and against the locked files.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A lane's 20 words side by side are 28 um wide, so two rows of four
       need 112 um, while the four-lane energy share leaves 70 um between
       the channel buffers' halo and the energy store. The rows would run
       into the coefficient store and squeeze the east units into a 33 um
       strip.
     - The floorplan is laid out for eight lanes: the energy store moves
       east as far as the east units keep their four-lane area (7,171
       against 7,143 um2), the middle is cut into eight regions of
       21.82 x 63.72 um, each lane's words stand in two tiers, and
       placement spreads to a density of 0.50.
     - The lane report at global placement (lanes' extents against their
       regions and the energy store, density over the middle against the
       four-lane block's, the density map) and the layout picture, run 022.
   * - D2
     - serious
     - The shared sign-off settings list the four-lane die's 80 feed points
       a rail, and an including file cannot override them, so the
       derivative's east and north strips would be fed from one side.
     - Each configuration lists its own feed points, generated from its own
       grid: 108 a rail for the derivative, and the four-lane
       configurations keep their 80.
     - The derivative's IR check on 108 points a rail, and the four
       configurations' IR figures unchanged in release 1.6 (run 023).
   * - D3
     - minor
     - The lanes form two chains, 0 to 3 and 4 to 7, fed at lanes 0 and 4,
       and no bit drives all eight. A row in the energy unit's input order
       (0, 2, 1, 3) would make two hops two lanes long and crossing.
     - Lanes in chain order, 0 and 4 nearest the channel, with each lane's
       chain register in one column of its slice block, so every hop is one
       region wide.
     - Setup at global placement and hold at FF after the clock tree on the
       six hops (``make chain-hops``), and the hop lengths in the lane
       report, run 022.
   * - D4
     - minor
     - Seven chains on ``clk`` and one of 73 flip-flops on ``pclk`` give
       about 1,564 flip-flops a ``clk`` chain, not 1,375.
     - The figures are corrected in the plan.
     - The traced chain lengths and the scan shift through every chain of
       the derivative, run 022.
   * - D5
     - minor
     - The size check allows 1.5 times the planned cells, so 128,000 would
       let 192,000 cells pass, three times the estimate, and the four-lane
       limits' 100,000 would let 150,000 pass.
     - 85,334 planned cells for the derivative and 66,667 for the four-lane
       configurations, so each ceiling is twice its estimate.
     - The size check of all five configurations in release 1.6 (run 023).

Power recovery review
---------------------

Revision 3 (Specification, Revision 3) was reviewed in the same way, by a
reader given the requirements and the whole plan, who worked it in ordinary
operation, at limits and mode changes and against its budgets, and read the
released RTL and the macros' Liberty for facts. The reader held the rest
sound: macro models, gate enables from registers, the energy store's two
clocks, reset, frame error, back-pressure, scan, insertion, read timing, IR
and cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - The worst setup paths of the 1.125 GHz grade (+34.1 ps) end in the
       coefficient products, fed by ``coeff_i``, ``coeff_q`` and the
       anchors, which load only on a sum or a read-back. A gate on them
       would launch them one gate stage later (35 to 56 ps at SS for 40 to
       60 flip-flops of load), for -1 to -22 ps of slack and under 0.01 mW,
       since they clock only while the coefficient gate is open. Clocks are
       ideal at global placement, so nothing before the tree would show it.
     - A bank that launches a path within about 60 ps of the worst slack
       stays on its unit's gate: the coefficient sums and anchors, and the
       lane operand and twiddle registers. Setup on every path that a new
       gate launches and on every gate enable, and hold at FF, are read
       after the clock tree (``make gate-timing``).
     - The post-tree gate timing of all 47 gates in the record of run 026,
       where the least setup slack of a path that a new gate launches is
       264.3 ps and of a new enable 239.0 ps, and sign-off timing of the
       revision.
   * - L2
     - minor
     - The macro estimate counted five pins at 3.03 mW, 15.1 mW against
       12.91 mW measured, because the coefficient store already sits
       behind the coefficient gate (about 0.26 mW). The plan's 5.5 mW from
       the loading buffer and the coefficient store is about 3.2 mW, and
       it left out the projecting buffer (read at every fourth sample
       position, 4,608 reads a UE) and the energy store's two clocks (about
       8,192 cycles each).
     - The estimate is made per pin: about 5.2 mW for the channel buffers,
       3.3 mW for the energy store and 0.2 mW for the coefficient store,
       8.7 mW in all (about 40.6 mW). The sample-holding lever (at most
       0.65 mW, a change of the sequencer) is dropped.
     - Power by group and by macro, revision 2 against revision 3, from the
       sign-off power reports, in the record of run 026 (macros 12.91 to
       4.18 mW from their Liberty, 8.73 mW saved).
