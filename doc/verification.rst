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
===========  ====  ===============================================================

Testbench runs
--------------

The testbench (tb/bfw_engine_tb.sv) drives the ports only and compares every
report beat with the case's expected beats. It also checks the AXI4-Stream
rules on both streams, the APB wait state and error responses, every register
value, and that ``srs_tready`` stays low during a core reset and for a new UE
while ENABLE is 0. The RTL asserts that at most one energy word and at most
one coefficient store access happen per cycle.

=================  =========  ================================================
run                case       what it adds
=================  =========  ================================================
``directed``       directed   small UEs of known content
``random1``        random1    random UEs back to back
``random2``        random2    random ``rpt_tready`` back-pressure
``framing``        framing    malformed UEs, error reports, ERROR.FRAME
``fullscale``      fullscale  largest energies, extreme values in each quadrant
``ties``           ties       every tie rule
``core_reset``     small      core reset in mid-UE and mid-report, a beat
                              offered in the first cycle after the reset, a
                              CONFIG write during the reset
``apb_reset``      small      APB reset in mid-UE, an access set up as
                              ``presetn`` rises, ENABLE = 0 afterwards
``short_resets``   small      resets of the minimum length, alone and
                              together, at each offset of a transfer
``workload``       workload   sustained G = 32, L = 4, 8-PSK; prints
                              ``FIGURE ue_cycles`` and ``FIGURE lanes``
=================  =========  ================================================

All ten runs take about 3 s in the simulator used by sign-off. ``make
bench-lanes`` runs the data runs again at LANES = 2 and 8, where the design is
bit-exact too. The workload gives 35,503 cycles at two lanes (bound 37,000),
17,970 at four (bound 18,500) and 9,780 at eight, over its bound of 9,250 as
the specification states.

The core_reset run found that a CONFIG write made during a core reset reached
the core only after the first UE had started with the old value; the core now
asks for its configuration only once its reset has ended.
