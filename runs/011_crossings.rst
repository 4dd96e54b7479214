011 crossings at other clock ratios
===================================

The interface specification now states the configuration transfer, the resets
and the frame errors at any ratio of ``clk`` to ``pclk`` (commit 8a4b2d9), and
the testbench repeats ``crossing`` and ``short_resets`` at ``clk`` periods of
4.97, 7.3 and 16.3 ns after their first phase at 0.889 ns (commit 11e9eaf).
Two faults of the RTL showed, and a review of the fix found two more. The fix
is commit afd42ff.

Faults and fixes
----------------

- APB reset at a slow ``clk``. The reset dropped a request that the core,
  three slow ``clk`` edges behind, still took. Its acknowledge came back after
  the reset and was taken for the answer to the reset word's send, so the core
  kept ENABLE = 1 while STATUS.SYNCED read 1. A scratch simulation of the two
  crossing halves found it from about 150 MHz down, more often the slower the
  clock. Fix: after a reset the APB side sends nothing until a link level has
  gone to the core and back (high, then low), and the core takes no word while
  it sees the level high.
- Core reset during a send with a CONFIG write made in that send. The core took
  the older word at its first edge out of reset and a UE offered at once ran
  with it, at every period but 0.889 ns. Fix: after a reset the core takes a
  word only once it has seen the request low, so a send that began before the
  reset is answered without its word and the core asks again.
- Review, between 227 and 385 MHz: a core reset that cut an acknowledged send
  let the core take the held word while the next send changed it. Covered by
  the fix above. Its variant, a re-acknowledge taken for the next send's
  answer with SYNCED rising early, is closed by raising SYNCED only at the end
  of a transfer, once the core's ask has settled.
- Review, at the nominal clocks: a core reset of 4 ``clk`` cycles dropped a
  frame-error request whose acknowledge arrived after the reset and knocked
  down the next error's request. Fix: ``rst_n`` must stay low for 4 ``pclk``
  cycles plus 5 ``clk`` cycles. No trial of the testbench targets it yet.

The first error lines on the older RTL, with the committed testbench:

.. code-block:: text

   release 1.0 RTL, crossing:      [test=crossing, clk cycle 6129] STATUS.SYNCED read 1 at pclk edge 5 after a CONFIG write, before its transfer can have ended
   link level only, short_resets:  [test=short_resets, clk cycle 2644] STATUS.SYNCED read 1 at pclk edge 5 after a CONFIG write, before its transfer can have ended

The SYNCED check now comes first. With it taken out of a copy of the testbench,
the faults themselves fail as described in the verification notes (Clock
ratios): ``crossing`` at 16.3 ns with "srs_tready is high for a new UE while
the core holds ENABLE = 0", and the decoy trials of ``short_resets`` with a
report of the older alphabet.

The scratch simulation of the crossing halves (not part of the project) ran
300 trials of writes, core resets and APB resets at each of 500 random
``clk`` periods from 0.3 to 40 ns. Before the fix the core held a word other
than CONFIG with SYNCED at 1 in up to 61 of 300 trials a period; after it, in
none, and no word was taken from a send older than the core's reset.

Layout and timing
-----------------

The fix adds four flip-flops and two synchronizers (synthesis: 44,624 cells
against 44,917). Their first stages get the crossing bounds of the other
synchronizers, and the crossing check lists the link level and its echo. On
the first layout of the new RTL the sign-off timing read setup +39.4 ps and
hold +1.7 ps, the latter on the ``scan_in[0]`` port path, where the flow's own
timing read +7.2 ps. The post-route repair now keeps 8 ps of hold in hand,
which brought the flow's figure to +10.8 ps for 192 added cells.

================================  =============  ======================
figure                            release 1.0    afd42ff
================================  =============  ======================
cells after synthesis             44,917         44,624
sign-off setup slack (ps)         +39.3          +39.4 (2 ps hold repair)
sign-off hold slack (ps)          +10.2          +1.7 (2 ps hold repair)
timing exceptions (endpoints)     11 (36)        11 (40)
crossings check                   pass           pass
================================  =============  ======================

The sign-off figures of afd42ff with the 8 ps repair are in run 013.

Not run: the C4 case as a testbench trial, MX and R180 placements in the
read test, and gate-level runs at the new periods (sign-off repeats every run
on the netlists only at the periods the testbench itself applies).
