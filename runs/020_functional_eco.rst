020: revision 2 as a functional ECO
===================================

Revision 2 adds the selected group's sum to report beat 1 and reads ID
0x4246_5702, as an ECO on the routed and filled layout of each grade of
release 1.4 (Specification, Revision 2). This run made the patches, the ECO
script and its stage, and the sign-off configurations ``bfw_engine_eco1`` and
``bfw_engine_1g25_eco1``, on signoff 1.6d, from commits 710c688 to the
commit that records it. The bases were the build folders of release 1.4,
whose final DEFs equal those of run 019 (8415013... and 5f48db4...). The
whole ``make signoff`` of all four configurations and the release runs are
run 021.

Patched synthesis
-----------------

Synthesis of the patched RTL at 889 ps gives 45,530 cells with 7,997
registers (45,259 and 7,963 unpatched). The 34 new registers are
``u_report.group_sum[32:0]$_DFFE_PP_`` and ``u_sequencer.search_held$_DFF_P_``.
Two registers of the base change only the suffix of their cell name
(``u_apb_regs.synced`` and ``u_cfg_core.err_req``, ``$_DFF_P_`` to
``$_DFFE_PP_``); equivalence pairs them by name, as the checks below show.

Layout, in four steps
---------------------

The ECO script builds 152 cells on both grades. The repair afterwards, with
every cell of the base locked and kept, showed three causes in turn, each
mended in the script before the next run:

.. list-table::
   :header-rows: 1

   * - step
     - 1.125 GHz: repair cells
     - 1.25 GHz: repair cells
     - what the 1.25 GHz repair or the views showed
   * - A: beat-1 select as a NAND3 of pointer, pending and port room, fanned
       out to 33 NOR2 and OR2 pairs
     - 30
     - 70
     - 32 endpoints (``rpt_tdata[56:24]``) missed setup from ``rpt_tready``
       through three gate levels and a fanout of 33; 33 buffers and 26
       inverters
   * - B: ``rpt_tready`` only in the last gate of each bit (AO21)
     - 30
     - 49
     - ``u_search.best_position[6]`` missed by 12.0 ps: the 33 sum bits'
       wires to the report area loaded the search's own comparison;
       12 buffers
   * - C: the hold gates at the search's registers
     - 30
     - 37
     - setup met without repair; in the hand-off views ``rst_n`` needed
       28.0 ps more setup and ``rpt_tvalid`` came 24.7 ps later, because the
       interlock's inverter on the core reset net and the room gate on
       ``rpt_tvalid``'s output sat far from their drivers
   * - D: every gate that taps a net of the base placed at its driver
     - 30
     - 37
     - ``rst_n`` within 0.5 ps of the base; ``rpt_tvalid`` 10.7 ps later
       (1.125 GHz views), the load of the room gate beside the register

The repair cells of step D are hold buffers (27 of the 28 at 1.125 GHz drive
the scan inputs of the new chain links) and two buffers for the slew of the
sum enable. The ECO stage's report, step D:

.. code-block:: text

   1.125 GHz                      base   revision
   setup slow                    29.02      29.02
   setup fast                   253.77     251.39
   hold fast                     11.19      11.19
   report port registers: clock pins, worst slew (ps), earliest and latest arrival (ps)
     slow base       73     42.1    200.7    203.2
     slow revision   73     47.7    202.9    205.9
     fast base       73     21.1    108.1    110.4
     fast revision   73     23.8    109.5    111.5
   cells: added 280, removed 976, resized 0, moved 0   (fill: 98 added, 976 displaced)
   nets routed again: 348, router violations: 0, unrouted nets: 0

   1.25 GHz                       base   revision
   setup slow                    17.55      17.47
   hold fast                     10.46      10.46
     slow base       73     45.4    197.9    200.3
     slow revision   73     48.7    201.2    204.2
     fast base       73     23.3    102.6    104.4
     fast revision   73     24.9    104.3    106.4
   cells: added 277, removed 992, resized 0, moved 0   (fill: 88 added, 992 displaced)
   nets routed again: 362, router violations: 0, unrouted nets: 0

The slacks are the flow's extraction. The new flops took two sinks on each of
16 report leaves and one on a seventeenth in both grades, and
``search_held`` one on a sequencer leaf. The largest leaf that took a new
flop has 37 sinks after the ECO at 1.125 GHz and 45 at 1.25 GHz, against the
tree builder's 64. No leaf buffer was added. At the 73 registers of the
report ports the worst clock slew rose by 5.6 ps (1.125 GHz) and 3.3 ps
(1.25 GHz), and the spread of arrivals from 2.5 to 3.0 ps and from 2.4 to
3.0 ps, against the 30 ps skew bound of the tree.

The scan chains, traced again from each scan input through the buffers and
inverter pairs that repair left on them (``scripts/trace_chains.tcl``, which
gives the base's lengths exactly), grow by the 34 new flops: chains 2, 5 and 6
at 1.125 GHz go from 1,128, 1,127 and 1,124 flops to 1,129, 1,140 and 1,144.

Sign-off configuration
----------------------

Three first runs of the checks failed on the configuration or the bench, and
were mended:

- ``frozen`` failed with "2 frozen.except names that match no change:
  eco1_*, FILLER_*". The check counts only cells of the base that moved or
  were removed and leaves fill out, so only the new registers, as clock
  sinks, are listed.
- The frozen check could not read the first netlist, where each new gate and
  its output net had one name. Nets now end in ``_y`` or ``_qn``.
- The 1.25 GHz revision's bench failed all runs: the sign-off bench runs from
  the project's root, where ``tests/cases`` holds the locked cases of
  revision 1, and the design check allows twelve runs, not thirteen. The
  patched bench now reads its cases from ``+cases`` and ends ``random2`` with
  the held rounds, so the revision keeps the twelve runs.

With those, on the step-C layout of the 1.125 GHz revision: equiv passes
(7,998 registers and 101 outputs proved equal to the patched synthesis),
frozen passes (7 of 7, with the 34 listed registers as its only changes:
cells_added 182, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 373), and rtl passes (7 of 7, 766 s).

Not done in this run
--------------------

- The 33-bit field's bits 56:53 are never 1 for a legal input (Verification,
  Revision 2), so no test covers them.
- ``rpt_tvalid``'s clock-to-output grows by 10.7 ps at SS in the 1.125 GHz
  views, within its budget, because its register's QN also feeds the room
  gate of the beat-1 select.
