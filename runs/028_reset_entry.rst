028: ready outputs low at the reset entry edge
==============================================

Up to release 1.8 the ``srs_tready`` and ``apb_pready`` flip-flops were
cleared only by the synchronized reset, at the edge where it acts. In the
cycle before that edge they held the value loaded one edge earlier, so a UE
beat, or the last cycle of an APB access, was taken at the very edge where
the logic behind the port entered reset. A CONFIG write that completed there
was acknowledged with ``apb_pslverr`` 0 and then lost to the same edge. This
run changed the RTL, the testbench and the documents, and built all six
layouts again, from commit 35450b2 to c885a65 on signoff 1.6d. The whole
``make signoff`` is the release run that follows (run 029).

First attempt: clear from the first stage
-----------------------------------------

Keeping the entry at the third edge needs the ready flops cleared at the
second, from the first synchronizer stage. That RTL passed the testbench,
but the sign-off crossing check failed it on the base layout
(``signoff run signoff/bfw_engine.toml --only crossings``)::

    FAIL  crossings    7 of 8 items passed, 86 s
            fail reset/rst_n: presetn to u_apb_reset_sync.stage1: stage 1 of 2 (u_apb_reset_sync.stage1) must feed one
            flip-flop of its own clock and nothing else, and feeds u_apb_regs.apb_pready, u_apb_reset_sync.stage2, rst_n to
            u_core_reset_sync.stage1: stage 1 of 2 (u_core_reset_sync.stage1) must feed one flip-flop of its own clock and
            nothing else, and feeds u_core_reset_sync.stage2, u_ingress.srs_tready

The check is right: a first stage that feeds logic spreads a metastable
sample beyond the synchronizer.

Fix
---

Each reset synchronizer now registers its output once more (``stage3``), and
the domain's reset comes from that register. ``reset_next``, taken from the
second stage through the scan bypass gate, clears ``srs_tready`` and the APB
response flops (``apb_pready``, ``apb_pslverr``, ``apb_prdata``) one edge
earlier. A domain is now in reset from the fourth edge after its pin falls
and leaves it at the fourth after the pin rises, and both ready outputs are
low from the third edge. The earliest ``srs_tready`` after a core reset moved
from the sixth to the seventh edge. The minimum reset lengths do not change,
because entry and exit move together. The crossing check on that layout:
``PASS crossings 8 of 8 items passed``.

The first version of the fix cleared ``apb_pready`` alone (commit 4d4e49d).
A read whose first access cycle ended at the edge before entry then loaded
``apb_prdata`` with ``apb_pready`` low, against the interface rule that read
data is 0 outside the last cycle of an access. No trial had a read there. A
held-read trial was added, fails on 4d4e49d and passes on 795acaf, where the
response flops take the same early clear.

Tests
-----

``core_reset`` checks ``srs_tready`` at the entry edge counted from the pin
in six trials of a UE offered back to back, and at the edge where a held
report is cut, which the testbench finds at the ports whatever the reset's
latency, in five. ``apb_reset`` holds a CONFIG write, a CONFIG read and an
unmapped read open at the entry edge. ``short_resets`` bounds the rise of
``srs_tready`` at the seventh edge.

=============================  ======================================  ==========================
RTL                            ``core_reset``                          ``apb_reset``
=============================  ======================================  ==========================
release 1.8 (35450b2)          fails: ``srs_tready`` 1 where the       fails: the held access ends
                               report is cut, cut at the third edge    at the fourth edge after the
                                                                       rise, one early
first stage, third-edge entry  passes (with third-edge counts)         passes (third-edge counts);
                                                                       crossings fails
4d4e49d                        passes                                  fails: ``apb_prdata`` and
                                                                       ``apb_pslverr`` set with
                                                                       ``apb_pready`` low
795acaf                        passes                                  passes
=============================  ======================================  ==========================

On 795acaf all twelve runs pass, and ``apb_reset``, ``core_reset``,
``short_resets`` and ``crossing`` pass at seeds 1 to 10 at 0.889 and 0.8 ns.
The sign-off bench passes in the sign-off simulator (16 of 16 items), and the
reset runs pass on the benches of revisions 2 and 3 and of the derivative.
The line numbers of the testbench patches in ``eco/eco1`` moved, so the patch
was written again with the same hunks. The APB trials count the entry edge
from the pin, because an APB reset's entry edge cannot be seen at the ports.

Revision 2's ECO on the new bases
---------------------------------

Every layout is new, so revision 2's ECO ran on new bases and stopped twice.
The tree of the 4d4e49d base gave the report area 14 clock leaves with room,
against 16 and a seventeenth before, so two new flops a leaf left five of
the 33 without one. The quota is now the even share, at least two. The
795acaf bases give 28 leaves at 1.125 GHz and 15 at 1.25 GHz, so two and
three a leaf. The core reset
no longer leaves the synchronizer at an OAI21 on ``stage2``, so the script now
takes the gate that joins the scan bypass with the last register and has the
largest fanout (an OR2 on ``stage3`` in both grades). On the 4d4e49d layouts
both revisions then passed ``frozen`` 7 of 7, ``electrical`` and ``slack``.

Figures on the 4d4e49d layouts
------------------------------

These layouts are superseded by 795acaf, whose figures come from run 029.
``--only slack,electrical,clocks``:

==========================  ========  =======
configuration               setup     hold
==========================  ========  =======
``bfw_engine``              +36.3 ps  +10.6 ps
``bfw_engine_lowpower``     +44.9 ps  +10.4 ps
==========================  ========  =======

The other four passed slack and electrical without their figures being
read here.

Layouts
-------

All six final DEFs of 795acaf were built in the development checkout, and
``make check-base``, ``check-revisions``, ``check-derivative`` and
``check-lowpower`` hold their checksums. The two bases of 4d4e49d, built
once in that checkout and once in a second clone, came out equal.

Not checked in this run: the full sign-off of any configuration, the
mutants, power, IR and the hand-off views, which run 029 covers.
