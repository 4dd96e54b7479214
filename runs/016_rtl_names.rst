016: register names and the RTL check
=====================================

Release 1.2 (commit cdb725a) failed the sign-off check rtl in both runs of
run 015: 430 of 7,176 registers' next states differed from the RTL, and 788
registers on each side were unpaired. Release 1.1 (commit afd42ff) had passed
it. This run finds out why and changes the RTL so that the registers pair by
name. It was made on a replaced machine with the same signoff 1.6d.

Release 1.1 and release 1.2 again
---------------------------------

Each layout was built from a clean checkout with ``make finish`` and judged
with ``signoff run --only rtl``, each with its own output folder, side by
side.

.. code-block:: text

   afd42ff  PASS  rtl  7 of 7 items passed, 670 s
                  note: not a full proof: 1062 of 23696 compare points rest on 20000 random cycles
   e9c4233  PASS  rtl  7 of 7 items passed, 1186 s
                  note: not a full proof: 781 of 24521 compare points rest on 20000 random cycles
                  note: nothing fails under the pending row bfw_engine:rtl:registers

Commit e9c4233 holds the RTL, synthesis script, constraints and flow of
cdb725a unchanged (only the floorplan check and documents changed after it),
and its synthesis gives the same 45,348 cells. So on this machine release
1.2 passes the check that it failed in run 015, and the failure of run 015
cannot be reproduced here.

What the check reads
--------------------

The check's folder holds two readings of the RTL, ``read_slang-written`` and
``read_verilog-written``. The second stops on ``import`` with a syntax error,
as expected. The first runs yosys with ``-q``, so its empty log is a finished
reading and not a failed one, and the account in run 015 (a failed first
reading followed by a second one) was wrong. The check uses that first
reading.

Running the same script by hand (8 s) and listing the flip-flops of its
result by output net name shows how the two sides name the bits of arrays.
The reading folds every dimension after the first into the bit index
(``u_search.top_position[1][14]``), while synthesis names every index
(``u_search.top_position[0][3][2]``).

=====================================  ========  ========================
netlist                                 paired   unpaired by name
=====================================  ========  ========================
release 1.2 RTL, synthesis as before    7,175    788: top_energy 256, the
                                                  three products' slice
                                                  468, top_position 32,
                                                  beam_index 32
same RTL, synthesis with bit names      7,580    381: the delay line, the
of arrays (scratch trial)                        lane step flags and 12
                                                  other small arrays
RTL of this run                         7,963    none
=====================================  ========  ========================

The 788 unpaired registers are the ones that run 015 reported. They belong to
the search and coefficient units, which release 1.1 had too, so the names
alone do not decide the check. They only leave those registers to be paired
by behaviour, which succeeded in both runs above and failed twice in run 015.
What made it fail there was not found.

The synthesis option that names array bits by first index and bit pairs the
four arrays, but it joins rows of small arrays that only constant indexes
reach (the re-projection delay line, the lanes' step flags, the search's
partial sums), which then lose their names. It also drops two registers of
the phase unit and adds the step flags to the slice script's columns (2,616
registers instead of 2,548), so it was not taken.

Fix
---

Commit 26c6f49 packs the inner dimension of the four arrays
(``top_energy``, ``top_position``, ``slice`` and ``beam_index``). Both sides
then give every register bit the same name. A slice now reads as a
part-select, which is unsigned, so its three uses are cast back to signed.

No function changed. The synthesized netlist of the new RTL was proved equal
to the RTL of cdb725a by the equivalence checker, with ``scan_en`` held at 0
and registers not paired one to one (EQUIVALENT, 22 s). The same proof
without the three casts ends NOT-EQUIVALENT at ``rpt_tdata[11]``, so it does
see a sign error in the slices.

Result
------

The new RTL was laid out again from a clean checkout of 26c6f49.

==========================================  ==============  ==============
figure                                      cdb725a         26c6f49
==========================================  ==============  ==============
synthesized cells                           45,348          45,255
flip-flops                                  7,963           7,963
cell area at synthesis, scan flops (um2)    6,980.4         6,969.0
cells at 8 lanes (synthesis only)           63,228          63,644
setup / hold slack, flow's report (ps)      +26.4 / +11.0   +29.0 / +11.2
insertion delay SS / FF (ps, own check)     225.1 / 141.4   215.8 / 138.9
slice registers within 1 um                 2,548 of 2,548  2,548 of 2,548
rtl check                                   PASS, 1186 s    PASS, 652 s
==========================================  ==============  ==============

The project's floorplan, scan, SLVT, displacement, scan shift and reset
checks pass on the new layout. The mutant draw is unchanged: 25 of 30 with
survivors 0, 1, 5, 27 and 29, and 18 of 20 in control logic with survivors
94 and 95, 169 s. The testbench passes all 16 runs (workload 17,971 cycles).
The full sign-off of this RTL is the release run 017.

Not run here: the sign-off checks other than rtl, mutants, design and bench,
which run 017 covers.
