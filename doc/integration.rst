Integration notes
=================

``bfw_engine`` is delivered as a hardened block with its GDS, LEF, Liberty,
netlist, SPEF and SDC, and with the slice script that placed its register
columns. The radio unit top instantiates it twice, once per carrier. These
notes list what the top must provide and what it must expect.

Clocks
------

- ``clk`` is the core clock at 1.125 GHz. The block's insertion delay from the
  ``clk`` pin to every flip-flop and SRAM clock pin is at most 350 ps at the
  slow corner, so the top can balance it against the channel estimator and
  the weight generator. The measured figure of each release is in the README.
- ``pclk`` is the 200 MHz APB clock and is asynchronous to ``clk``. No timing
  path between the two clocks needs balancing at the top.
- Port timing was closed against the mean clock arrival at the block's
  registers, with 356 ps of input and output delay on the SRS stream, 445 ps
  on the report stream and 2.5 ns on APB.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside. The
minimum pulse is 4 cycles of the reset's own clock. In scan mode the
synchronizers are bypassed. The behaviour of each reset alone is in the
interface specification (Resets).

Report stream
-------------

The weight generator matches reports to UEs by order. Every UE closed by
``srs_tlast`` gets a report, and a dropped UE gets a one-beat report with the
error bit set, so the order is never broken. A core reset can cut a report
without ``rpt_tlast``. The weight generator must discard an unfinished report
when a beat with bit 63 set arrives, because that beat starts a new report.
The header also carries an 8-bit UE number that restarts at 0 after a core
reset.

Power
-----

The block's supply pins are its M7 straps. The block uses no metal above M7,
and M8 and M9 are left to the top. The block's static drop figure assumes that
the top's M8 straps land on the M7 straps at least every 20 um in y. The
static drop limit of 3% per rail is shared between the levels, since their
drops add, so the top must keep its own share below 3% minus the block's
figure in the README.

Scan
----

Eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on ``clk`` and
``scan_in[7]`` to ``scan_out[7]`` on ``pclk``. Shift runs at 10 ns on both
clocks with ``scan_mode`` held at 1 and ``scan_en`` at 1. The chain lengths
and their order are in the hand-off netlist.
