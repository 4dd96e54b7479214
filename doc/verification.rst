Verification
============

The engine is checked against a bit-exact reference model written from the
specification. The model generates the stimulus and the expected reports, and
a self-checking testbench drives the RTL (and later the netlists) with them and
compares every report beat.

Reference model
---------------

``model/bfw_model.py`` follows the specification step by step with exact
integer arithmetic: the twiddle table, both projection stages with their
rounding and saturation, energies, search, coefficients, powers, the
quantization rules and the report beats. ``--dump CASE UE`` prints every
intermediate of one UE of a case and compares its report with the case's
expected beats. ``model/test_model.py`` checks the model itself against
hand-derived values (a plane wave on a known beam, an all-zero UE, the tie
rules).

Test vectors
------------

``model/gen_cases.py`` writes the cases under tests/cases with a fixed seed,
and ``--check`` regenerates them in memory and fails if a committed file
differs. Every file is read by ``$readmemh``, and entry 0 of each is the number
of entries that follow.

==========  =======  ============================================================
file        width    entry
==========  =======  ============================================================
ue.hex      64       [63:32] CONFIG value written before the UE, [16] malformed
                     (gets the error report), [15:0] beats of the UE in srs.hex
srs.hex     132      [128] ``srs_tlast``, [127:0] ``srs_tdata``
rpt.hex     68       [64] ``rpt_tlast``, [63:0] ``rpt_tdata``, UE numbers counted
                     from 0 at the case's first UE
==========  =======  ============================================================

===========  ====  ===============================================================
case         UEs   content
===========  ====  ===============================================================
directed     3     small UEs with one or two plane waves
random1      6     random G, L and alphabet, plane waves and noise
random2      6     as random1, another seed
framing      15    early, late and very late ``srs_tlast``, one-beat UEs, a G
                   change between UEs; 7 malformed
fullscale    6     coherent full-scale UEs at G = 32 and the extreme value in each
                   quadrant
ties         15    equal beam and group energies, phase decisions on their
                   boundaries, amplitude thresholds met with equality
workload     4     G = 32, L = 4, 8-PSK
small        8     G from 1 to 4, for the reset runs
crossing     6     three random channels (G = 1, 2 and 3), each listed twice
                   with the same beats under two values of L and the alphabet
sweep        36    every G from 1 to 6 with L = 2, 3 and 4 and both alphabets,
                   random channels in shuffled order
===========  ====  ===============================================================

The two entries of a crossing channel let the testbench check a UE whose
configuration changes at its first beat, because the report that arrives must
be the one of the configuration that the interface specification gives for
the edge of that beat.

Testbench runs
--------------

The testbench (tb/bfw_engine_tb.sv) drives the ports only and compares every
report beat with the case's expected beats. It also checks the AXI4-Stream
rules on both streams, the APB wait state and error responses, every register
value, and that ``srs_tready`` stays low during a core reset and for a new UE
while ENABLE is 0. The RTL asserts that at most one energy word and at most
one coefficient store access happen per cycle.

Outside a reset, the outputs are also checked in every cycle, beat or no beat,
against the rules of the interface specification:

- ``rpt_tlast`` is low while ``rpt_tvalid`` is low, ``rpt_tdata`` does not
  change without a new beat, and ``rpt_tvalid`` stays high from a report's
  first accepted beat to its last.
- ``srs_tready`` stays high within a UE and is low in the two cycles after its
  last beat. With nothing in flight, ENABLE = 1 in the core and the core's
  copy valid again after a core reset, it must be high whether or not a beat
  is offered.
- ``apb_pready`` and ``apb_pslverr`` are low, and ``apb_prdata`` is 0, in
  every ``pclk`` cycle except the last cycle of an access, and ``apb_prdata``
  is 0 in the last cycle of a write.

=================  =========  ================================================
run                case       what it adds
=================  =========  ================================================
``directed``       directed   small UEs of known content
``random1``        random1    random UEs back to back
``random2``        random2    ``rpt_tready`` held low until one UE waits in
                              normalization for the report buffer and the
                              next for re-projection, then random
                              back-pressure
``framing``        framing    malformed UEs, error reports, ERROR.FRAME, and
                              two UEs dropped back to back just before a
                              core reset
``fullscale``      fullscale  largest energies, extreme values in each quadrant
``ties``           ties       every tie rule
``core_reset``     small      core reset in mid-UE and mid-report, a beat
                              offered in the first cycle after the reset, a
                              CONFIG write during the reset; then, for every
                              UE, resets at nine points of its processing,
                              each followed at once by the same UE
``apb_reset``      small      APB reset in mid-UE, an access set up as
                              ``presetn`` rises, ENABLE = 0 afterwards, and
                              CONFIG writes set up as ``presetn`` rises and
                              as it falls
``short_resets``   small      resets of the minimum length, alone and
                              together, at each offset of a transfer, STATUS
                              polled through a core reset, frame errors on
                              both sides of a core reset, then all of it
                              again at three more ``clk`` periods
``workload``       workload   sustained G = 32, L = 4, 8-PSK; prints
                              ``FIGURE ue_cycles`` and ``FIGURE lanes``, and
                              fails above 74,000/LANES cycles
``crossing``       crossing   CONFIG writes against the first beat of a UE at
                              each ``clk`` edge of the transfer, ENABLE rising
                              and falling under a waiting beat, and an APB
                              reset at each ``pclk`` edge of a transfer while
                              a UE loads, with the next UE offered at once,
                              and all of it again at three more ``clk``
                              periods; at 16.3 ns also an APB reset that
                              ends while the core holds an error request
``sweep``          sweep      every G from 1 to 6, L and alphabet, the
                              configuration written between UEs or while the
                              previous one loads, and ``rpt_tready`` held low
                              for one to four cycles on beat 0 to 5 of the
                              reports in turn, the last beat included
=================  =========  ================================================

The resets of ``core_reset`` are placed by the latency of an undisturbed run of
the same UE, so for UEs of one to four groups they land in the projection, the
search, the re-projection and each step of the normalization. The ``crossing``
run writes CONFIG from a ``pclk`` edge chosen so that the write does not
complete within 2 ps of a ``clk`` edge, where the order of the two clocks is
not defined, and checks the edge at which the first beat is accepted as well as
the configuration that its report carries.

Clock ratios
~~~~~~~~~~~~

The interface specification states the transfer, reset and frame-error rules
for any ratio of ``clk`` to ``pclk``, counting rising edges of each clock in
turn. Every run starts at period_ns, and ``crossing`` and ``short_resets`` then
move ``clk`` to three more periods in turn. ``pclk`` stays at 5 ns. The period
changes at a falling edge of ``clk`` once no UE, report, APB access or
transfer is in flight.

==========  ==================  ========================================
clk (ns)    clk / pclk period   runs
==========  ==================  ========================================
0.8         0.16                all twelve in the 1.25 GHz grade, and the
                                first phase of the two below
0.889       0.178               all twelve, and the first phase of the two
                                below
4.97        0.994               ``crossing``, ``short_resets``
7.3         1.46                ``crossing``, ``short_resets``
16.3        3.26                ``crossing``, ``short_resets``
==========  ==================  ========================================

The periods near 1 and far from an integer ratio make the edges of the two
clocks slide past each other from trial to trial, so the trials meet every
phase. ``+clk_phases=`` gives another list of periods, or ``none``, for a run
by hand.

At 0.889 ns a rising ``pclk`` edge lands at every picosecond offset into the
``clk`` cycle in turn, because 5,000 and 889 have no common factor. At 0.8 ns
it meets ``clk`` at only four offsets, 200 ps apart, since 5 ns is 6.25 cycles.
The testbench starts ``pclk`` at an odd picosecond that the seed sets, so one
seed reaches 4 of the 400 offsets that its 1 ps grid allows.
``make GRADE=bfw_engine_1g25 crossing-phases`` therefore repeats
``core_reset``, ``apb_reset``, ``short_resets`` and ``crossing`` with seeds 1
to 100, whose phases cover all 400 offsets (scripts/phase_seeds.py lists them
and checks that the testbench still sets the phase by the same formula). It
passes only if each of the 400 runs exits 0 and ends in BENCH PASS. CI runs it.
The seed also changes each run's random traffic. Run 018 gives the result.

The testbench's waits and bounds count edges as the specification does. Where
it waits for a rule to have acted, it takes four edges of the receiving clock
for each synchronizer leg and for a reset pin to act, which is the three of
the rule plus the one that a setup window may add. So the pulses and waits
hold at any ratio:

- ``rst_n`` is low for at least four ``clk`` cycles and ``presetn`` for at
  least four ``pclk`` cycles. Both resets together, at power-up and in
  ``short_resets``, keep both pins low together for four cycles of the slower
  clock.
- Before a timed CONFIG write, STATUS.SYNCED has read 1 outside the window of
  a core reset (below). No further margin is added, because no transfer is
  under way once SYNCED has read 1, so the timed trials of ``crossing`` also
  test that SYNCED rises no earlier than the end of a transfer.
- ERROR is read as soon as ERROR.FRAME must be set, after the ``clk`` edge
  that raises the request and four ``pclk`` edges.

The bounds that the specification states are checked where the ports show
them. After a core reset with no CONFIG write or APB reset since ``rst_n``
fell, the core must hold CONFIG by the sixth ``clk`` edge after four ``pclk``
edges after four ``clk`` edges from the rise of ``rst_n``. From there on
``srs_tready`` must be high while ENABLE is 1 and both channel buffers are
free. Where a transfer may be under way as ``rst_n`` falls, four ``clk`` edges
and four ``pclk`` edges are added before the last count. The copy also counts
as valid once a first beat has been accepted, or once STATUS.SYNCED reads 1
outside the window of the reset. After an APB reset the core must show the
reset word, ENABLE = 0, on ``srs_tready`` from the bound of the specification
on, unless software writes CONFIG first. The exact edges are checked at every
period: a UE whose first beat is accepted at the fourth ``clk`` edge after the
completing ``pclk`` edge takes the old value and at the fifth the new one, and
``srs_tready`` is low up to the sixth ``clk`` edge after ``rst_n`` rises, so
that it can rise at the seventh at the earliest.

STATUS.SYNCED is judged at the first ``pclk`` edge of each read's access phase,
where the register is sampled. The window of a core reset runs from the fall
of ``rst_n`` to the fourth ``pclk`` edge after four ``clk`` edges from its rise,
by when the core's ask has reached the APB side. Reads in that window are not
judged, because SYNCED may still show a transfer from before the reset.
Outside it:

- After a write that changes CONFIG, SYNCED must read 0 up to the second
  ``pclk`` edge of the last leg of the shortest transfer (three ``clk`` edges,
  three ``pclk`` edges, three ``clk`` edges and then two ``pclk`` edges),
  unless ``rst_n`` has fallen since the write.
- A read of 1 shows that the core holds CONFIG again, so ``srs_tready`` is held
  to the copy from two ``clk`` edges later. The core reset trials of
  ``short_resets`` poll STATUS from the end of the reset, so that a SYNCED
  that rises before the core holds CONFIG meets this check.

SYNCED is not judged during the transfer of the reset word after an APB reset.

At each period, ``crossing`` repeats all of its trials. For the APB reset
trials it takes the shortest UE that, offered with gaps, still loads for
about as long as a transfer (the longest UE at period_ns), and the resets
last four to eight ``pclk`` cycles. A reset that may enter before the fourth
``clk`` edge after the write may drop the request, so there the UE may start at
the fifth edge or only after ENABLE is written again. After every reset the
next UE waits at the port, and no UE may start until software writes ENABLE =
1. Where three ``clk`` cycles outlast five ``pclk`` cycles (at 16.3 ns here),
the core can take a dropped request after the APB reset has ended, so twenty
more trials put resets of each length from four to eight cycles against
writes that complete at four phases of ``clk``.

At each period, ``short_resets`` pulls the pin at each falling edge of its
clock from before the write completes to the end of the transfer. A transfer
takes Tc = 6 + ceil(30 ns / clk) ``clk`` edges and Tp = 6 + ceil(6 clk / 5 ns)
``pclk`` edges, three of each clock for each leg. The APB reset and both resets
together fall from 2 ``pclk`` edges before the completing edge to Tp + 1 after
it, and the core reset, with and without a decoy write, from 4 ``clk`` edges
before to Tc after. The decoy is a write of another value just before the
timed one, so that a send carrying the decoy can be under way as the core
enters reset while CONFIG already reads the timed value. The CONFIG writes
made while the core asks after its reset cover Tp ``pclk`` edges. At
period_ns, Tc is 40 and Tp is 8, the fixed counts of the earlier testbench.
In ``short_resets`` some trials see ``srs_tready`` rise at exactly the seventh
edge after ``rst_n`` (seven resets at 0.889 ns and eight at 0.8 ns, counted by
a copy of the testbench).

Reset and error trials
~~~~~~~~~~~~~~~~~~~~~~

The cases of the crossing review (Design review, Crossing review) that were
not run on their own each have a trial now. Every outcome is the one that the
interface specification states, and where a rule holds only for some timing,
the testbench measures the edges and fails the trial as a testbench fault if
they do not give that timing.

.. list-table::
   :header-rows: 1
   :widths: 6 14 45 35

   * - case
     - run
     - trial
     - check
   * - C4
     - ``short_resets``, each period
     - A UE is dropped about one ``pclk`` period before ``rst_n`` falls, so
       that its error request is crossing. ``rst_n`` stays low for the
       minimum length in whole ``clk`` cycles. A CONFIG write completes at
       the first ``pclk`` edge after the first ``clk`` edge after ``rst_n``
       rises, so that the core can take the word at once and accept the next
       UE at the seventh ``clk`` edge. That UE is dropped too, and a W1C of
       ERROR follows the write at once. Sixteen trials put that ``pclk`` edge
       in each sixteenth of a ``pclk`` period.
     - ERROR.FRAME reads 1 after the second error, and again after a third
       error that follows another W1C.
   * - C5
     - ``short_resets``, each period
     - STATUS read back to back through a core reset, with ENABLE = 1 and
       nothing in flight, twice.
     - SYNCED reads 0 at every read sampled after the window of the reset
       and more than two ``clk`` edges before ``srs_tready`` rises, and 1 at
       the first read sampled after the fetch's transfer has ended (four
       edges a leg).
   * - C7
     - ``apb_reset``
     - A UE waits with ENABLE = 0 through an APB reset, and a CONFIG write
       with ENABLE = 1 is set up as ``presetn`` rises. It completes at the
       second ``pclk`` edge out of reset, before the link can be up.
     - The UE starts within the bound of the reset word.
   * - C9
     - ``crossing``, 16.3 ns
     - A UE is dropped with its error request 0.5 to 2.5 ns ahead of a
       ``pclk`` edge, so FRAME is set at the third ``pclk`` edge, and an APB
       reset of four cycles enters at the sixth. The core cannot drop the
       request before the third ``clk`` edge after the second ``pclk`` edge,
       which comes after the reset has ended only where three ``clk``
       cycles outlast 9.5 ``pclk`` cycles.
     - ERROR.FRAME reads 1 after the reset, and 0 after a W1C.
   * - C10
     - ``framing``
     - Two UEs dropped back to back, then a core reset at once and a W1C
       that completes at the fifth ``pclk`` edge after the first request.
       The reset must enter before the fourth ``pclk`` edge after that
       request, before which the second request cannot rise.
     - ERROR.FRAME reads 0 after the reset.
   * - C11
     - ``apb_reset``, ``core_reset``
     - A CONFIG write, a read of CONFIG and a read of an unmapped address
       are each set up one ``pclk`` cycle after ``presetn`` falls, so that
       the last access cycle falls on the fourth rising edge, where the APB
       side enters reset. In ``core_reset``, ``rst_n`` falls after beat 1,
       2, 3, 64, 190 or 252 of a UE offered back to back, and after beat 1,
       2, 3, 14 or 28 of a UE loading while the report before it is held.
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low at that
       edge and through the reset, and each access ends at the fifth
       ``pclk`` edge after ``presetn`` rises. CONFIG then holds the written
       value and a UE waiting with it starts, and the reads give the reset
       value and the error. ``srs_tready`` is low at the fourth ``clk`` edge
       after ``rst_n`` falls, and at the edge where the held report is cut,
       which the testbench finds at the ports and which must also be the
       fourth.

C9 is run only where its timing holds. At the faster periods the core may
have seen the acknowledge before the APB reset ends, and the specification
then allows FRAME to read either value.

``+short_error_reset`` holds ``rst_n`` low for only four ``clk`` cycles in the
C4 trials, as in the review's worked case. It is off by default, so the runs of
sign-off use the minimum length.

The figures below are from the RTL of commit d516495. Built as sign-off
builds it, the simulator used by sign-off runs the twelve runs in 12.1 s one
after another, against 11.2 s before the reset and error trials, of which
``short_resets`` takes 3.8 s, ``crossing`` 3.0 s and ``core_reset`` 2.0 s. That simulator compiles each process of the testbench
into one function, and the build time of that function grows much faster than
its size. With the trials inside the main process the build took 14 minutes
instead of 4, so they run in a process of their own. On the RTL of commit
cdb725a the sign-off bench check passes, with 18.1 s of simulation counted
against its limit of 40 s.

In the simulator of the Makefile the twelve runs take 31.6 s one after
another before the trials and 31.3 s after, the least of three runs each.
Single runs on the shared machine spread by up to half, so the difference is
within the noise.

================  ==========  ==========
run               before (s)   after (s)
================  ==========  ==========
``directed``            0.30        0.29
``random1``             1.21        1.16
``random2``             1.48        1.27
``framing``             0.90        1.36
``fullscale``           1.74        1.68
``ties``                1.19        1.75
``core_reset``          5.22        5.09
``apb_reset``           0.37        0.55
``short_resets``        8.96        9.12
``workload``            1.90        1.82
``crossing``            5.91        5.03
``sweep``               2.43        2.21
total                   31.6        31.3
================  ==========  ==========

Before these trials the runs reached 99.8% of the RTL's lines and 99.7% of
its branches. What is left is the default arm of the normalization state
machine, which no state code reaches.

``make bench-lanes`` runs the data runs again at LANES = 2 and 8, where the
design is bit-exact too, and the workload at 2, 4 and 8 lanes. The workload run
fails at any lane count where a UE takes more than 74,000/LANES cycles.

Re-projection runs one sample stream in each half of the lanes (specification,
Re-projection). The ``sweep`` run covers every G from 1 to 6 with L = 2, 3 and
4, so both streams run at odd and even G, at one and several rounds, at the
built count in the sign-off bench and at eight lanes in ``make bench-lanes``
(at two lanes as well). ``directed`` and ``sweep`` caught the first version of
the change at G = 1, where a round is a single job. The RTL asserts in every run
that the two streams never read the channel buffer in one cycle and that the
coefficient store takes one write a cycle. ``core_reset`` resets the core at
nine points of each UE's processing, some of them in re-projection, at the
built count only.

===========  ===========  =========================  =========================
lanes        bound        workload, commit d516495   workload, commit cdb725a
===========  ===========  =========================  =========================
2            37,000       35,503                     35,504
4            18,500       17,970                     17,971
8            9,250        9,780 (fails)              9,209
===========  ===========  =========================  =========================

With one re-projection sample stream (commit d516495) the target fails at
eight lanes::

    LANES=8 workload failed
    BENCH FAIL: 1 errors, the first: [test=workload, clk cycle 38989] a UE took 9780 cycles, over the bound of 9250 at 8 lanes

With a stream for each polarization (commit cdb725a) every run passes at 2, 4
and 8 lanes, the reset and error trials included.

Fault runs
~~~~~~~~~~

The core_reset run found that a CONFIG write made during a core reset reached
the core only after the first UE had started with the old value. The core
now asks for its configuration only once its reset has ended.

Two later changes to the configuration transfer came from the runs at several
``clk`` periods. The first added the link level and echo of the APB reset.
The second made the core take no word from a send that began before its
reset, and moved the rise of SYNCED from the acknowledge to the end of the
transfer.

Both RTL versions before the second change raise SYNCED when the APB side
sees the acknowledge, one ``clk`` leg and one ``pclk`` leg before the transfer
ends. With this testbench, eleven of the twelve runs fail on either version
at the first STATUS read that falls in that gap, and only ``workload``
passes. In the simulator used by sign-off, where a run stops at its first
error:

========================  ================  ==========================
RTL                       run               first error at clk cycle
========================  ================  ==========================
before the second change  ``short_resets``  1176
before both changes       ``crossing``      9076
========================  ================  ==========================

Both stop with the same message::

    [test=short_resets, clk cycle 1176] STATUS.SYNCED read 1 at pclk edge 5 after a CONFIG write, before its transfer can have ended
    [test=crossing, clk cycle 9076] STATUS.SYNCED read 1 at pclk edge 5 after a CONFIG write, before its transfer can have ended

The faults behind the two changes are still caught on their own. We showed
each on copies of the RTL outside the project that differ from the version
in question only where named below.

The crossing run at 16.3 ns is the written reason for the link level and echo
of the APB reset. The RTL before that change, with SYNCED moved to the end of
the transfer as now, fails it. An APB reset of four to eight ``pclk`` cycles
from one of the first ``pclk`` edges after a CONFIG write let the core answer
the dropped request after the reset. The APB side took that answer for its
reset word, and the core kept ENABLE = 1 while STATUS.SYNCED read 1::

    [test=crossing, clk cycle 165804] srs_tready is high for a new UE while the core holds ENABLE = 0

Let go on past its errors, the run also fails nine of the twenty trials at
four phases of ``clk``. A copy of the current RTL without the link level fails
``short_resets`` too, at 7.3 ns, with an APB reset that begins two ``pclk``
edges before the write completes.

The short_resets run is the written reason for the second change. The
current RTL with the capture condition of the version before, which takes
the word at the first edge out of reset, fails the check on the sixth edge at
0.889 ns::

    [test=short_resets, clk cycle 23039] srs_tready rose 5 edges after rst_n, before the configuration could be fetched

The decoy trials catch the fault as well. With the sixth-edge check set back
to the fifth edge and the SYNCED check taken out of a copy of the testbench,
the RTL before the second change fails them at 4.97 ns. The send of the decoy
value was under way as the core entered reset, and the timed write, made
during that send, completed while ``rst_n`` was low. The core still took the
decoy's word at its first edge out of reset, so the UE offered at once ran
with the decoy's alphabet::

    [test=short_resets, clk cycle 155399] report of UE 6 of case small (number 0), beat 0: expected 8001f800be7e9e3a last 0, seen 8001b800be7e9e3a last 0

Each reset and error trial was seen to fail once. The C4 trials fail with
``+short_error_reset`` at 0.889 ns in six of their sixteen phases. At the other
periods four ``clk`` cycles already outlast the acknowledge. The other trials
were shown on copies of the RTL of commit d516495 outside the project, each
with one fault:

======  ====================================================  ==============
case    fault                                                 run
======  ====================================================  ==============
C5      the core's ask does not clear SYNCED                  short_resets
C7      the first send after an APB reset always carries the  apb_reset
        reset word, and the written value follows
C9      the APB reset does not clear the frame-error          crossing
        acknowledge
C10     the core reset does not clear an error that waits     framing
        behind a request
C11     the ready and response flip-flops cleared only by     core_reset,
        the reset, at the edge where it acts (the RTL of      apb_reset
        release 1.8)
======  ====================================================  ==============

The first error of each trial, in the simulator of the Makefile::

    [test=short_resets, clk cycle 2495] ERROR reads 00000000 after a UE dropped at once after a core reset of 4 clk cycles, its frame error was lost
    [test=short_resets, clk cycle 192246] STATUS.SYNCED read 1 45.888 ns after rst_n rose, before the core held CONFIG again
    [test=apb_reset, clk cycle 5726] a UE waiting through an APB reset did not start with the CONFIG written before the first send
    [test=crossing, clk cycle 242328] ERROR.FRAME after an APB reset that ended while the core held an error request: read of 008 gave 00000000 with apb_pslverr 0, expected 00000001 with 0
    [test=framing, clk cycle 36308] ERROR.FRAME after a core reset that drops an error waiting behind another: read of 008 gave 00000001 with apb_pslverr 0, expected 00000000 with 0
    [test=core_reset, clk cycle 18747] srs_tready is 1 at the clk edge where the core reset cut a held report, after 3 beats of UE 5 of case small (number 0)
    [test=apb_reset, clk cycle 7649] apb_pready is 1 at pclk edge 4 after presetn rose in an access to 000 open as the APB reset acted, which must end at the fifth edge after the rise

The C5 copy fails at 7.3 and 16.3 ns. At 0.889 ns the core takes its word
within the margins of the window of the reset, so no read is judged there. The
testbench before these trials passes the C7 and C10 copies in all twelve runs
and catches the C5 copy only at 16.3 ns, through ``srs_tready``. A copy of the
testbench whose bound for the end of the fetch's transfer stops at the ask
fails the second check of C5::

    [test=short_resets, clk cycle 1162] STATUS.SYNCED read 0 26.894 ns after rst_n rose, after the transfer that fetches CONFIG has ended

The C11 trials ran on the RTL of release 1.8, in which the reset cleared the
ready and response flip-flops only at the edge where it acts, then the third.
The core trials find that edge at the ports, where the held report is cut, so
they fail on ``srs_tready`` whatever the reset's latency, in all five trials.
The entry edge of an APB reset cannot be seen at the ports, so the APB trials
count it from the pin. On that RTL the held access ends one edge early,
because its reset also ends one edge sooner, and the check of the completing
edge fails as above. The RTL of commit 4d4e49d, which cleared ``apb_pready``
early but not the response, fails the held reads::

    [test=apb_reset, clk cycle 7632] apb_prdata is 00000323 outside the last cycle of a read

RTL assertions and random starts
--------------------------------

The RTL carries concurrent assertions that the testbench cannot make from the
ports: at most one energy word and one coefficient store access per cycle,
each gated clock pulsing exactly when its enable, the core reset or
``scan_en`` allows (specification, Clock gates), and every energy store
write at its scheduled cycle and address and nowhere else (specification,
Energy store writes). Each assertion waits for its domain's first reset and,
where it looks back across a pipeline, for the reset to have left it, so that
it holds only where the specification says the property holds.

``make bench-random-start`` runs all twelve runs in the simulator from the
normal start and from random start states 1, 2 and 3 of the design (48
runs), and needs both BENCH PASS and a clean exit. Before the assertions
waited for the reset, starts 1, 2 and 6 failed every run at the first edge.

Each new assertion was seen to fail once, on a copy of the RTL outside the
project with one fault planted: a lane, search or coefficient gate held open
or shut, a lane's word address wrong or a word dropped, a spurious energy
write after reset, a word never written, a read in the first pass, and a
shortened coefficient drain. All twelve faults failed the ``directed`` run on
the assertion that names them. These assertions act only where the RTL is
simulated as written. The netlist runs and the sign-off's mutant runs drop
them.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs every testbench run on each. A mutant is caught when a run fails or hangs.
Besides the default draw, which sign-off judges, we run the draws of seeds 2
and 3. They are not held out: both were first run before the every-cycle
output checks and the ``crossing`` and ``sweep`` runs were written, and the
testbench has changed since, so it may have been shaped by their survivors.
The figures below for seeds 2 and 3 are from the testbench of release 1.0 and
were not run again.

=======  ================  =====================  =========================
draw     all (bar 26)      control (bar 14)       result
=======  ================  =====================  =========================
default  25 of 30 (83%)    18 of 20 (90%)         all-module bar missed
seed 2   28 of 30 (93%)    17 of 20 (85%)         both bars met
seed 3   27 of 30 (90%)    19 of 20 (95%)         both bars met
=======  ================  =====================  =========================

The ``crossing`` run catches control mutant 106 of seed 3, which lets the core
copy follow the configuration word whenever no capture is due. The copy then
takes a new value two ``clk`` edges early, and a UE whose first beat arrives at
the third or fourth edge after the write reports the new configuration instead
of the old one.

The default figures are those of release 1.3's RTL and testbench (run 016).
Its draw is the one of release 1.2, with the survivors 0, 1, 5, 27 and 29 and
the control survivors 94 and 95. The check ran each of them through every run
of the testbench, the reset trials included, and every run passed. The changes
in the table follow the check's notes, and those of 94 and 95 were read from
its own mutated netlist (``mutants/mutated.v`` in its folder), where each is an
exclusive OR on one net. A hand-edited copy of the RTL can differ from the
check's mutant: our copy of 94 inverted only the loaded value and was caught,
while the check's mutant inverts the register's next state, hold path
included.

None of the survivors changes any port in any cycle for an input sequence
that the interface specification allows, so no better test exists for them.
Two are held by the check itself. Its proof of each survivor stops at a
limit of 8 time frames, and in run 012 the proof of that release gave 27 as
equivalent when given 865 s instead of the 20 s it had. Mutant 5 shows only
through a clock gate's test enable, which the check's rule should set aside,
but its analysis for that rule is cut at 14 s of CPU time without an answer
(run 017). Rows marked with an earlier release are survivors of that release's
draw that the present draw no longer holds.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why no port differs
   * - default 0
     - lane 2, ``beam_rank[1]`` read inverted
     - The inverted output feeds the hold path, so the bit toggles on every
       lane clock edge without a load, and a load stores the true rank
       behind the inversion. The rank is taken at the start of every
       re-projection job, 18 cycles apart, and the lane clock runs in every
       cycle from the load to the last job, so each taken value has toggled
       an odd number of times and is the true rank. The job that starts at
       the load edge takes the stale bit, but the next job replaces it before
       stage two copies it to the result.
   * - default 1
     - coefficient unit, lane 3's hold register loaded without
       ``lane_valid``
     - ``lane_y`` and ``lane_group`` change only at the edges that raise
       ``lane_valid``, so every extra load with an even group writes the
       value that the hold register already holds.
   * - default 5
     - lane 3 clock gate, test enable held at 1
     - Lane 3 is clocked while its enable is low. Its chain register then
       follows lane 2's, which carries no stage, word or result flag, except
       in re-projection at L = 3, where lane 3 runs jobs for rank 3 with
       ``beam_active`` 0 from its own load, so ``rp_valid`` stays low. Its
       accumulator drifts while idle, but every sum starts with a clear, and
       the X and y registers are written before they are read.
   * - default 27
     - sequencer, read position compared with -1 for 0
     - A read also needs position bits [1:0] to be 0, and -1 has them at 3,
       so the two expressions give the same value for every position.
   * - default 29
     - lane 3, ``step[2]`` keeps its value through a reset
     - A write flag held through the reset rewrites x, y and the even y from
       the accumulator during the reset and once more at the first lane edge
       of the next projection. That projection writes each of these
       registers before it reads it (x of set 1 in period 1, y at every
       stage-two step before a word completes), and the word flag itself
       comes from the chain register, which is reset.
   * - release 1.1, 92 (control)
     - sequencer, ``head_n2`` follows its input during a reset
     - ``head_n2`` matters only together with the stage flags, which the
       reset clears and which are issued with a fresh ``head_n2`` in every
       projection and re-projection cycle.
   * - default 94 (control)
     - lane 1, next state of ``beam_active`` inverted, so a load stores the
       inverse of ``round_active`` and every other lane edge inverts the bit
     - The bit is read only at slot starts, when ``job_active`` takes it,
       and loads fall on slot starts too. In re-projection slot starts come
       every 18 edges, so a read comes 18·m edges after the last load and
       sees the inverted load inverted 18·m - 1 more times, which is the
       true value. The count never slips, because lane 1's gate enable
       (k mod LANES/2 < L) is true at every L and lane count, so its clock
       runs in every cycle of re-projection. The first read of a UE falls on
       its first load, where the design also reads a stale value, and no
       stage two uses it.
   * - default 95 (control)
     - coefficient unit, ``lane_valid[1]`` inverted in the hold enable, so
       lane 1's hold register loads when ``lane_valid`` is low and the group
       is even, and never in the cycle that brings an even group's y
     - ``lane_y`` and ``lane_group`` change only at the edges that raise
       ``lane_valid``, and a lane delivers one y every 18 cycles, so in the
       next cycle ``lane_valid`` is low and the hold register takes the even
       y. It is read only when the odd group of the same pair completes, 18
       cycles later, and a last even group of an odd G completes without it.
   * - seed 2 1, seed 3 18
     - search clock gate never closes (drain counter stuck, enable at 1)
     - The search unit changes state only on ``search_start``, its read and
       insert flags and the pass flags, which are reset and stay low between
       searches. The pipeline registers that move on every edge are read only
       with those flags.
   * - seed 2 22
     - coefficient clock gate enabled by the reset value
     - The coefficient unit gets one more edge after the reset, with its
       state and every valid flag already cleared, so only registers that are
       read under a valid flag move.
   * - seed 2 90 (control)
     - ``sweep_subband[3]`` cleared while normalization waits for the report
       buffer
     - ``sweep_subband`` is set to 0 when the sweep starts and is read only
       during the sweep.
   * - seed 2 107 (control)
     - lane 1, ``result_rank`` loaded in every cycle but the designed one
     - At four lanes lane 1 always has rank 1, so ``result_rank`` holds 1
       from the second job of the UE on, long before the first result leaves.
   * - seed 2 108 (control)
     - ``lanes_running`` stuck at 1
     - The lane clock gates stay open after the first projection, and idle
       lanes change nothing that is read, as for default 5.
   * - seed 3 4
     - ``arriving[1]`` reads lane 0's ``lane_valid``
     - ``arriving`` serves only the drain test, which runs in DRAIN. That
       state begins one edge after the last lane's result has reached the
       intake, so every ``lane_valid`` is already low there, and the results
       in flight are held by ``sum_valid``, ``store_we`` and the accumulate
       pipeline.
   * - seed 3 22
     - ``last_position[3]`` set to 1 between UEs
     - Bit 3 is already 1 for every G: at four lanes the projection tail is
       59, and G enters above bit 8.
   * - seed 3 93 (control)
     - ``head_n2`` takes the re-projection value outside projection and
       re-projection
     - As release 1.1's 92: the stage flags are low in those states.

Revision 2
----------

The testbench and cases of revision 1 are locked and stay its reference. The
revision's bench and cases are copies in ``build/<grade>_eco1/src``, made by
``make GRADE=<grade>_eco1 eco-src``, which applies the patches of
``eco/eco1`` to the locked sources (a patch that needs fuzz or an offset
fails) and generates every case again with the patched model. The model puts
the selected group's sum into beat 1 and refuses a sum of 2^33 or more. The
patched bench expects ID 0x4246_5702, reads its cases from the folder that
``+cases`` names, and ends ``random2`` with rounds on one more case, since the
sign-off command allows twelve runs:

=================  ============  ============================================
run                case          what it adds
=================  ============  ============================================
``random2``        random2,      after random2, eight G = 1 UEs whose sums
                   held_report   differ from the next UE's, in nine rounds of
                                 three UEs with ``rpt_tready`` low, three of
                                 them held for the whole per-UE bound after
                                 the last beat and six released after 0 to 1
                                 times one UE's latency, every beat checked
=================  ============  ============================================

``make GRADE=<grade>_eco1 eco-bench`` runs the twelve runs at LANES 2, 4 and
8, at the grade's period, and CI runs it for both revisions. All 36 runs pass
at 889 ps and at 800 ps, with workload cycles unchanged against revision 1
(35,504, 17,971 and 9,209 at 2, 4 and 8 lanes). The sign-off bench of each
revision runs the same twelve runs at 4 lanes, and ``bench-random-start``
runs them from three random start states as well.

Two checks of the bench were run on purpose against faulty designs:

- The locked RTL of revision 1, run with the patched bench and cases, fails
  ``directed`` on the ID read and ``random2`` on beat 1 (expected
  0x000008b065000bb7, seen 0x0000000000000bb7) at all three lane counts.
- A copy of the revision's RTL without the interlock (the search starts at the
  end of projection) fails ``random2`` at LANES 2, 4 and 8, once in the
  random2 part and three times in the held rounds, each time with the next
  UE's sum in beat 1 (0x0000414f837259f7 where 0x0000299c657259f7 was due).
  ``sweep`` and ``workload`` pass on it at LANES 2 and 8, and the other runs
  were not tried on it.

The largest sum in the cases is 536,330,368 (fullscale, G = 32, L = 4), and
bit 28 of the sum toggles. A group's beams are orthogonal, so its summed
energy cannot exceed about 2^29 for any legal input, and bits 29 to 32 of the
sum (bits 53 to 56 of the beat) are 0 in every case. They are kept because the
specification gives the field its bound of 2^33, and no stimulus can cover
them, so a mutant on them cannot be caught.

Eight-lane derivative
---------------------

The derivative runs revision 2's bench and cases (``build/bfw_engine_lanes8/src``)
with ``BFW_LANES=8`` in the design and the bench, so its sign-off bench,
coverage, gate-level runs and mutants are all at eight lanes, at 889 ps. All
twelve runs pass, also from three random starts (``make
GRADE=bfw_engine_lanes8 bench-random-start``), and the workload takes 9,209
cycles. Coverage is 99.8% of lines and 99.5% of branches (run 022).

Sign-off draws its mutants from the eight-lane netlist, so the draw is not
the four-lane one: 25 of 30 over all modules (bar 26) and 17 of 20 in control
(bar 14). Five survivors are four-lane survivors at the same lines, whose
reasons above hold at eight lanes, and three are new.

=============  ======================================  =======================
eight lanes    change                                  four lanes
=============  ======================================  =======================
0              lane 2, ``beam_rank[1]`` inverted       default 0
1              lane 3's coefficient hold register      default 1
               loaded without ``lane_valid``
6              lane 3 clock gate, test enable at 1     default 5
97 (control)   lane 1, ``beam_active`` next state      default 94 (control)
               inverted
100 (control)  ``lane_valid[1]`` inverted in the       default 95 (control)
               hold enable
=============  ======================================  =======================

Each survivor was rebuilt by hand in a copy of the patched RTL, checked
against the check's own mutated netlist, and run through the twelve runs at
eight lanes from five start states (four-state, all zeros, all ones and
random starts 1 to 3), with RTL assertions off as in the check. The
unmutated copy passes all of them. Survivor 6 also fails every run on the
RTL assertion ``lane_clock_follows_enable`` when assertions are on, which the
check's runs drop.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why the check does not catch it
   * - 21
     - lane 7, the load of ``result_active`` and ``result_rank`` never
       enabled, so both keep their power-up values
     - Neither register has a reset, because both are loaded before any
       use. The check starts every mutant from all ones
       (``+verilator+rand+reset+1``), which gives ``result_active`` = 1 and
       ``result_rank`` = 3, exactly what lane 7 needs: at eight lanes it runs
       one round a UE, always with rank 3, and only at L = 4. From any other
       start the bench catches it. The hand copy fails 12 of 12 runs from the
       four-state start, 11 of 12 from all zeros and 36 of 36 from random
       starts 1 to 3, for example beat 1 of a UE with L = 4 and G = 18 in
       ``random1``. Through the ports alone no test can set the two
       registers, so the check's start state holds it.
   * - 25
     - lane 6, ``result_rank`` loaded in every cycle
     - At eight lanes lane 6 runs one round a UE, always with rank 2, and
       only at L of 3 or more. ``job_rank`` holds 2 from the second slot
       start of the UE on, and the first result leaves at least 18 cycles
       later, so ``result_rank`` is 2 whenever a result leaves. This is seed
       2's control 107 of the four-lane block, which holds there for the
       same reason.
   * - 107 (control)
     - lane 4, ``step[2]`` keeps its value through a reset
     - Default 29's fault on the head of the upper half. A write flag held
       through the reset rewrites x, y and the even y from the accumulator,
       and the next projection writes each of them before it reads it. The
       word flag comes from lane 4's chain register, which is reset.

Revision 3
----------

Revision 3 runs revision 2's bench and cases from its own patched copy
(``build/bfw_engine_lowpower/src``), in which the bench expects ID
0x4246_5703 and nothing else changes. All twelve runs pass at LANES 2, 4 and
8 (``make GRADE=bfw_engine_lowpower eco-bench``) with the workload cycles of
revision 2 (35,504, 17,971 and 9,209), and from three random starts at four
lanes (run 026).

Passing the bench shows that the reports are right, not that they leave in
the same cycle as revision 2's. ``make compare-revisions`` therefore runs
every bench run on both revisions' copies with a trace module bound into the
bench (``scripts/port_trace.sv``), which writes each output port of
``bfw_engine`` whenever it changes, sampled just before each edge of its own
clock (``clk`` or ``pclk``). ``scripts/compare_ports.py`` compares the two
traces of a run in time order and reports the first difference. The read
data of an APB read at word address 3 (the ID register, which ignores the
byte bits) is written as ``id`` in both traces and is the only value left
out. A run fails on a difference, on a trace that is missing, empty or has
no end line, or on a bench run of either copy that does not end in BENCH
PASS with a zero exit. All twelve runs compare equal, from 143 lines
(``workload``) to 17,399 (``short_resets``). CI and ``make signoff`` run
it.

``make compare-late-gate`` holds the comparison to a faulty copy: revision
3's sources with the coefficient store gate's enable registered one cycle
late (``tests/cases/late_store_gate.patch``). The target passes only when
the comparison fails with a difference at a port. It does in all twelve
runs, each first on ``rpt_tdata`` (for example ``directed`` at 3,212,402 ps,
0x000000000000ba8b against 0x00000000000088XX), because the store then
misses the first write of every subband and writes each word one sum late.
CI runs it. A copy with the search gate's enable one cycle late leaves the
ports unchanged, because the sequencer opens that gate a cycle before the
search's first step, and fails only on the RTL assertion
``search_clock_follows_enable``.

The gates of the two channel buffer macros, of the energy store's two
clocks and of the report words are checked by RTL assertions of the same
form as the lane gates', sampled on the falling edge of ``clk``. The gates
behind another gate (the coefficient store, the X words) have none, because
a check sampled on their own unit's clock stops with it, and the two read
word gates of the channel buffer have none either. For these the port
comparison and the bit-exact runs stand in.

Sign-off draws its mutants from revision 3's own netlist and catches 26 of 30
(bar 26) and 16 of 20 in control (bar 14), so both bars are met (run 026).
The check proved one more mutant of each draw equivalent.
Six survivors are faults that earlier draws left at the same lines, with the
causes given above: 0 (lane 2's ``beam_rank[1]`` inverted, default 0), 2 and
control 96 (``lane_valid`` stuck at 1 and inverted in the coefficient hold
enable, default 1 and control 95), 28 (the read position compared with
another constant, default 27), 30 (lane 3's ``step[2]`` set to ones, not
zeros, by a reset, whose writes are overwritten before any read, as default
29) and control 95 (lane 1's ``beam_active`` next state inverted, control
94). Two are new, both in the enables of revision 3's gates, and both change
only when a clock passes, never a value at a port:

.. list-table::
   :header-rows: 1
   :widths: 12 32 56

   * - mutant
     - change
     - why no port differs
   * - 93 (control)
     - ``report_wen`` inverted in the enable of subband word 9's gate
     - The word misses the edge of its own write, but ``report_waddr`` and
       ``report_wdata`` hold until the next write, which comes at least one
       result later, so the gate opens in the next cycle and loads the same
       value. The word is loaded long before the report is committed.
   * - 101 (control)
     - ``read_pointer == i`` stuck at 1 in the channel buffers' ``ram_ce``
     - Every sequencer read also reads the other buffer, whose data no one
       takes, and a write still sees its own address, because
       ``ram_we`` selects it. Only power changes.

A hand copy of each new survivor in revision 3's RTL, run through the port
comparison against revision 2 (``make compare-revisions
COMPARE_SRC=...``), passes all twelve runs with every port equal, so no test
at the ports can catch either. Only the power check would see them.
