012 mutant check with patience
==============================

The default draw of release 1.0 left six survivors (0, 1, 6, 15, 27, 29) and
caught 24 of 30 against a bar of 26. The mutant check's proof logs
(``mutants/proofs/proofN.log``) of all six were empty. Each proof runs under
``prlimit --cpu=20`` (its ``.log.cmd``), so an empty log is a proof cut at
20 s of CPU time, and the mutant stays a survivor as undecided. The sign-off
command's overview says that ``patience = N`` multiplies every tool's
time-out on a large design.

We ran the mutant check alone (``signoff run ... --only mutants -j 4`` with
its own ``--out``) on the release 1.0 sources three times: without patience,
with ``patience = 4`` and with ``patience = 10``. The runs took 7 min 13 s,
7 min 13 s and 6 min 50 s. All three drew the same mutants, gave the same
verdicts (24 of 30 and 17 of 20), and wrote the same proof command, still
with ``--cpu=20``, and empty logs for the six survivors. Patience does not
reach the proof's limit.

To see what the proofs would decide, we copied each survivor's proof input
while a run was under way and ran the proof command of its ``.log.cmd`` by
hand with a CPU limit of 900 s. The inputs were those of the RTL with the
crossing fix of run 011, whose draw has the same survivors but 15.

==========  ===================================  ==========================  ===========================================
mutant      change                               verdict (no patience,       proof with 900 s of CPU
                                                 patience 4 and 10)
==========  ===================================  ==========================  ===========================================
0           lane 2 ``beam_rank[1]`` inverted     survived, log empty         no output failed in 7 frames, cut at 900 s
1           coefficient hold load without        survived, log empty         not run (the copied input was incomplete)
            ``lane_valid``
6           lane 3 clock gate, SE held at 1      survived, log empty         not equivalent, output 0 in frame 0, 55 s
15          capture without ``!cfg_ack``         survived, log empty         not in the new draw (the expression changed)
27          read position compared with -1       survived, log empty         networks are equivalent, after 865 s
29          lane 3 ``step[2]`` kept in reset     survived, log empty         no output failed in 7 frames, cut at 900 s
==========  ===================================  ==========================  ===========================================

- 27 is equivalent, and the check's own prover shows it given 865 s. With the
  time-out scaled by patience it would be replaced.
- 6 differs only through the test enable of lane 3's clock gate, which the
  check's rule should set aside because [[inserted]] holds ``scan_en`` at 0.
  Its proof ends in 55 s, beyond the 20 s it gets, so the rule never acts.
- 0 and 29 stay undecided within the prover's frame limit. They are the kind
  of redundancy the bar allows for (verification notes, Mutants).

The configuration keeps ``patience = 4`` with its reason, in case other tools'
time-outs need it at this size. The pending row of the mutant item starts with
'tool:' and names these runs. The mutant figures of the release candidate are
in run 013.
