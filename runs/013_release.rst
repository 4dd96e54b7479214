013 release 1.1 closing run
===========================

Release 1.1 is commit afd42ff: the crossing fixes of run 011, the testbench at
four clock periods, the mirrored instance and flat timing in the read test, and
the hold margin of the post-route repair. ``make signoff SIGNOFF_FLAGS=--record``
ran from a clean clone of that commit in a folder outside the project's parent,
so the sign-off command had no lock to compare (lock N/A; the locked limits
file in signoff/ is the copy that the command read). It took 55 min 16 s and
ended SIGNOFF OPEN with 26 checks passed and one open, mutants. Excerpts are in
excerpts/013_signoff.txt.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 940 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN bfw_engine (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================================  =================  =================
figure                                    run 010 (0536208)  run 013 (afd42ff)
========================================  =================  =================
setup slack, SS (ps)                      +39.3              +39.4
hold slack, worst over modes (ps)         +10.2              +10.2
synthesized cells                         44,917             44,620
cell area (um2)                           7,218              7,186
timing exceptions (endpoints)             11 (36)            11 (40)
power (mW)                                48.7               48.7
insertion delay SS / FF (ps, own check)   225.8 / 141.0      228.6 / 142.8
SLVT share (own check)                    10.6%              11.9%
slice registers within 1 um               2,548 of 2,548     2,548 of 2,548
scan chains (own shift simulation)        8 pass             8 pass
read test                                 15 of 15           20 of 20
mutants, all / control                    24 / 17            25 / 17
CI from a clean clone                     13.7 min           15.3 min (ba10337)
========================================  =================  =================

Worst paths of the run:

.. code-block:: text

   func setup at SS
        39.4 ps  u_lanes.lane[0].u_lane.twiddle_i[2]$_DFFE_PP_ -> u_lanes.lane[0].u_lane.product_ii[24]$_DFF_P_
   func hold at FF
        10.2 ps  u_lanes.lane[0].u_lane.operand_q[11]$_DFFE_PP_ -> u_lanes.lane[0].u_lane.operand_q[12]$_DFFE_PP_

The read test compared the flat top with the views at both corners. On this
layout the worst difference was 7.5 ps at SS (input setup of ``apb_pwdata[5]``)
and 3.3 ps at FF, against the bound of 18 ps.

The mutant survivors of the default draw are 0, 1, 6, 27 and 29 (run 012 for
the proofs). The pending row was restated after the release commit, with the
figure of this run, in commit ceadd26; the row of afd42ff still
gives the release 1.0 figure in its text, which the check prints but does not
judge.

CI (``.ci/run``, empty HOME, clean clone of ba10337, whose sources equal
afd42ff's) passed in 15 min 21 s. Its mutant check took 508 s.

``signoff run --release`` on the same checkout took 25 min 50 s and ended
SIGNOFF FAIL with 27 checks passed, the record check among them (18 of 18
figures within 2% of the renewed runs/signoff.csv), and mutants failed at 25
of 30, as nothing may be open at a release. It read the static drop as 2.09%
on VDD and 1.98% on VSS, clock skew 14.0 ps, port skew 7.9 ps and clock slew
41.0 ps.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1056 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bfw_engine (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run: the draws of seeds 2 and 3 with this testbench.

