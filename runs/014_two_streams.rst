014 two sample streams: the per-UE bound at eight lanes
=======================================================

The requirements accept 2 to 8 lanes and bound a UE at 74,000/LANES cycles,
but the workload run held only two and four lanes to that bound. With the
check made for every lane count (commit b7555d4), ``make bench-lanes`` fails
at eight lanes on the release 1.1 RTL:

.. code-block:: text

   LANES=2 workload: FIGURE ue_cycles 35503 FIGURE lanes 2 BENCH PASS
   LANES=4 workload: FIGURE ue_cycles 17970 FIGURE lanes 4 BENCH PASS
   LANES=8 [test=workload, clk cycle 38989] a UE took 9780 cycles, over the bound of 9250 at 8 lanes

This failing run is the reason for changing the RTL after its freeze. The miss
stood in signoff/pending as ``bench_lanes_8`` for that commit.

Cause and fix
-------------

At eight lanes re-projection took 1,185 cycles. Its 64 jobs (32 groups, two
polarizations) ran on one sample stream through all lanes, and at L = 4 lanes
4 to 7 held no beam. A job consumes one sample a cycle, and a channel-buffer
word carries four, so the single-port buffer was read in 4 cycles of 18 and
had room for a second stream.

The fix (commit cdb725a) gives each half of the lanes its own stream. The lower
half works on pol = 0 and the upper half on pol = 1, and lane j of either half
takes beam j + (LANES/2)·r in round r. The upper half repeats the lower half's
steps LANES/2 + 1 cycles later, which keeps the streams' reads and the lanes'
coefficient writes in distinct cycles. The channel buffer keeps one read word
per stream. The specification's Re-projection and Cycle budget sections give
the derivation, and at two and four lanes the split costs no cycles, because
every lane is busy either way.

The first version failed ``directed`` and ``sweep`` at G = 1. A round there is
a single job, and the lane copied its stage-two beam at the next job's first
step, which the last job of a UE never has. Lanes now copy at every slot
start. The review of the change (design review, Re-projection review) worked
L = 2 to 4 at every lane count, odd and even G, core resets at every cycle of
re-projection and the overlap with the next UE, and found no further fault in
the RTL. Its findings on the specification were applied.

Results
-------

All twelve runs pass at 2, 4 and 8 lanes with the simulator, on the RTL of
commit cdb725a. Workload figures are from ``make bench-lanes``, synthesis
figures from ``make synth`` with ``LANES=8`` for eight lanes (synthesis only,
timing and layout not examined), and layout figures from the flow's own
final reports, before sign-off, of a full run of the flow on that RTL.

==================================  =============  ==============
figure                              release 1.1    commit cdb725a
==================================  =============  ==============
workload, 2 lanes (bound 37,000)    35,503         35,504
workload, 4 lanes (bound 18,500)    17,970         17,971
workload, 8 lanes (bound 9,250)     9,780          9,209
re-projection at 8 lanes, L = 4     1,185          612
cells, 4 lanes                      44,620         45,348
flip-flops, 4 lanes                 7,688          7,963
cells, 8 lanes                      not built      63,228
flow setup slack (ps)               +31.7          +26.4
flow hold slack (ps)                +10.8          +11.0
design area (um2), utilization      10,720, 57%    10,908, 58%
==================================  =============  ==============

The eight-lane margin is 41 cycles (0.4%), fixed by G, L and LANES alone. The
4-lane netlist changes with the extra read word (128 flip-flops), the upper
stream's delay line and its chain head, so the block is laid out again and
signed off as release 1.2 (run 015). The netlist of the global placement was
proved equivalent to the RTL.

Not checked here: timing or layout at eight lanes, and the channel-buffer read
mux under the extra load beyond the flow's own timing.
