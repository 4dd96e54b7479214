015 release 1.2 closing run
===========================

Release 1.2 is commit cdb725a: re-projection with a sample stream for each
polarization (run 014), the lane sweep held to the bound at every lane count,
and the design review of the change. ``make signoff`` ran from a clean clone of
that commit placed beside the lock, so the sign-off command compared it (lock
PASS, 2 of 2). It took 56 min 2 s and ended SIGNOFF FAIL with 26 checks
passed, mutants open and two checks failed, rtl and record. Excerpts are in
excerpts/015_signoff.txt.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1597 s
           fail registers: 430 of 7176 registers' next states differ from the RTL: u_coeff.report_wdata[0], ...
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 7374.8, recorded as 7186.4 (within 144)
   OPEN  mutants      1 of 2 items passed, 940 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL bfw_engine (not signed off): 26 passed; failed: rtl, record; open: mutants; ...

Record. The figures of runs/signoff.csv were those of release 1.1, and the
second sample stream moves cell area, timed endpoints and wire length by more
than 2%, as expected. The command renews the record only in a run of its own
(it refuses ``--record`` together with ``--release``), see below.

rtl. The check pairs the final netlist's registers with the RTL's by name.
Its first read of the RTL left an empty log after 23 minutes, while builds of
the testbench and other simulations shared the machine, and the
check then read the RTL in another way whose names of two-dimensional arrays
(``u_search.top_energy``, ``u_search.top_position``, ``u_coeff.beam_index``,
the ``slice`` registers of the three products) did not pair with the netlist's,
788 on each side. Every difference that it reports comes through those
registers, as its note says. The same netlist passed equiv (7,964 of 7,964
registers proved against the synthesized netlist), gate-level simulation of all
twelve runs from four start states, and the equivalence proof of the placed
netlist against the RTL in CI. The release run below, alone on the machine,
repeats the check.

==========================================  =================  =================
figure                                      run 013 (afd42ff)  run 015 (cdb725a)
==========================================  =================  =================
setup slack, SS (ps)                        +39.4              +38.6
hold slack, worst over modes (ps)           +10.2              +10.4
synthesized cells                           44,620             45,348
flip-flops                                  7,688              7,963
cell area (um2)                             7,186              7,375
wire length (um)                            250,720            258,533
timed endpoints                             39,400             40,757
timing exceptions (endpoints)               11 (40)            11 (40)
power, workload at TT (mW)                  48.7               49.4
IR drop VDD / VSS                           2.09% / 1.98%      2.09% / 1.98%
clock skew / port skew (ps)                 14.0 / 7.9         12.8 / 6.6
clock slew (ps)                             41.0               33.5
insertion delay SS / FF (ps, own check)     228.6 / 142.8      225.1 / 141.4
SLVT share (own check)                      11.9%              11.6%
slice registers within 1 um                 2,548 of 2,548     2,548 of 2,548
scan shift, 8 chains                        pass               pass
DRC violations, LVS                         0, pass            0, pass
coverage, lines / branches                  99.8% / 99.7%      99.8% / 99.7%
mutants all / control                       25 of 30 / 17/20   25 of 30 / 18/20
workload at 4 lanes (cycles)                17,970             17,971
read test (steps, flat minus views SS)      20 of 20, 7.5 ps   20 of 20, 7.0 ps
==========================================  =================  =================

Every figure is back at release 1.1's level or better but setup slack, 0.8 ps
lower, and the area, wire and endpoint counts that the extra read word and the
upper stream's registers add. The worst setup path is still a lane's product
stage (lane 0, twiddle to product). The outline is unchanged, and the placed
utilization at the floorplan rises from 54% to 55.5% of the core, which the
project's floorplan check now allows up to 56% (commit 55a19ae).

Mutants. The draw of this RTL keeps the five survivors of release 1.1 with the
same causes (0, 1, 5, 27 and 29; 5 is the clock-gate test enable that release
1.1 drew as 6), and one other mutant was proved equivalent. The control draw
catches 18 of 20. Its survivors 94 and 95 act on lane 1's beam_active and on
the coefficient unit's hold enable. A hand-made copy of 94 as we read it (the
load of beam_active inverted) fails nine of twelve runs, so the check's mutant
is not the one we built, and it was not studied further. The 'tool:' row in
signoff/pending is restated with these figures.

Release run
-----------

``signoff run --release`` on the same clone took 22 min 57 s and ended
SIGNOFF FAIL with 26 checks passed, the lock among them, and three failed:
mutants (a release admits nothing open), rtl and record, with the same items
and figures as above. No other heavy job ran during this run, and the rtl
check again left its first reading and took the second one, so the failure
does not come from the load. The same yosys script as its first reading, run
by hand on that checkout, ends in 23 s with exit status 0. The pairs it misses
carry the same names with one index fewer on the RTL side
(``u_search.top_position[1][14]`` against ``u_search.top_position[0][0][0]``),
so the item stands in signoff/pending with a reason that starts with 'tool:',
and the equivalence checker's proof of the final netlist against the RTL
stands in for it (``make equivalence EQ_STAGE=final``: EQUIVALENT, with ``scan_en`` held at 0, in about a minute).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 899 s
   FAIL  rtl          5 of 6 items passed, 1362 s
           fail registers: 430 of 7176 registers' next states differ from the RTL
   FAIL  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL bfw_engine (not signed off): 26 passed; failed: mutants, rtl, record; ...

runs/signoff.csv was then renewed by ``signoff run --only
placement,routing,constrained,slack --record`` on the same clone (9 min 13 s, 8 figures written: die and core area, cell area, wire length, period, setup and hold slack and timed endpoints).

Not run or not checked here: the reset trials of the crossing review (commit
92582a6) came after the release commit, so the release runs used the
testbench of commit b7555d4. They were run with the simulator at four lanes,
and CI from a clean clone of commit ab00634 passed with them in 12.0 minutes
(bench 16 of 16, coverage passed, mutants 25 of 30 with the same survivors).
