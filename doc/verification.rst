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
