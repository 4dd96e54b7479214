017 release 1.3 closing run
===========================

Release 1.3 is commit dd10c09: the register arrays packed so that the rtl
check pairs every register by name (run 016), the read test placing the block
in all four orientations that the integration notes release it for, and
runs/signoff.csv renewed for the new layout. Its testbench holds the reset
trials of the crossing review (commit 92582a6). ``make signoff`` ran from a
clean clone of that commit placed beside the lock, so the sign-off command
compared it (lock PASS, 2 of 2). It took 35 min 25 s and ended SIGNOFF OPEN
with 28 checks passed and mutants open, the one row of signoff/pending that
still fails. ``signoff run --release`` on the same clone took 12 min 2 s and
ended SIGNOFF FAIL on mutants alone, with the same 28 checks passed. Excerpts
are in excerpts/017_signoff.txt.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 736 s
   OPEN  mutants      1 of 2 items passed, 477 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN bfw_engine (not signed off): 28 passed; open: mutants; ...

rtl. In both runs every item passes. 101 of 101 outputs and 6,904 of 7,964
registers' next states are proved equal to the RTL, and the other 1,060
compare points, all in the lanes' and coefficient unit's multipliers, rest on
64 random runs of 20,000 cycles with no difference, as the check's note says.
The row for rtl left signoff/pending in commit 0ad4100.

Record. A first ``make signoff`` of commit b988e8d, the same design without
the renewed record, failed record alone: wire length 251,337 um against the
recorded 258,533 um, 2.8% lower where 2% is allowed. ``signoff run --only
bench,size,power,placement,routing,constrained,slack --record`` on that clone
(5 min 47 s) wrote 12 figures, commit dd10c09 holds them, and the runs above
pass record with 18 of 18 figures. The two layouts are the same: every figure
and the layout picture are identical.

==========================================  ===================  ===================
figure                                      run 015 (cdb725a)    run 017 (dd10c09)
==========================================  ===================  ===================
setup slack, SS (ps)                        +38.6                +34.1
hold slack, worst over modes (ps)           +10.4                +10.9
synthesized cells                           45,348               45,255
flip-flops                                  7,963                7,963
cell area (um2)                             7,375                7,347
wire length (um)                            258,533              251,337
timed endpoints                             40,757               40,757
timing exceptions (endpoints)               11 (40)              11 (40)
power, workload at TT (mW)                  49.4                 49.3
IR drop VDD / VSS                           2.09% / 1.98%        2.09% / 1.98%
port skew, clk (ps)                         6.6                  5.4
clock slew (ps)                             33.5                 39.5
insertion delay SS / FF (ps, own check)     225.1 / 141.4        215.8 / 138.9
SLVT share (own check)                      11.6%                11.6%
slice registers within 1 um                 2,548 of 2,548       2,548 of 2,548
scan shift, 8 chains                        pass                 pass
DRC violations, LVS                         0, pass              0, pass
coverage, lines / branches                  99.8% / 99.7%        99.8% / 99.7%
mutants all / control                       25 of 30 / 18/20     25 of 30 / 18/20
workload at 4 lanes (cycles)                17,971               17,971
rtl                                         FAIL                 PASS
read test                                   20 of 20, 2 copies   20 of 20, 4 copies
==========================================  ===================  ===================

The worst setup path moved from the lanes to the coefficient unit's imaginary
product (``u_coeff.anchor_q_negated[10]`` to ``u_coeff.u_imag.slice[1][38]``,
+34.1 ps, 17 stages), whose slices the new RTL declares packed. Synthesis
builds the same function with slightly different logic there (45,255 cells
against 45,348), and the path keeps 34 ps of margin.

Read test. Four copies (R0, MY, MX and R180) were placed with 1,204 pins on
their tracks, 278 nets routed to each copy with no DRC violation, and 2,192 arc
checks timed flat against the views at each corner. The worst difference is
+7.0 ps at SS (input hold, ``u_bfw1/apb_paddr[2]``) and +3.3 ps at FF,
against the bound of 18 ps. Alone on the machine the four-copy read test
took 15 min 50 s, against 7 min 1 s for two copies.

Mutants. The draw is release 1.2's. The check's proof of survivors 0, 1, 27
and 29 now ends at its limit of 8 time frames ('Reached limit on the number of
timeframes (8)'), and its set-aside analysis of survivor 5, the clock gate's
test enable, is cut after about 13 s of CPU time. The 'tool:' row in
signoff/pending is restated with the check's words from this run, and
Verification, Mutants gives each survivor's case, control survivors 94 and 95
included, from the check's own mutated netlist.

The testbench from random starts passed 48 of 48 runs, and CI from a clean
clone of commit 0ad4100, with the packed arrays, passed in 7.8 minutes.

Not run or not checked here: the layout at 8 lanes, which was synthesized
only (63,644 cells), and a rerun of the hand-edited survivor copies of
release 1.0, which the check's own mutant runs replace.
