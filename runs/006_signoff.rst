006 sign-off: RTL freeze layout
===============================

The layout was rebuilt from synthesis on the frozen RTL, whose reset bypass
is a kit AND gate of its own (commits a6803a5 and bfa28cc), and the whole
sign-off ran on it. It ended SIGNOFF OPEN: 27 checks passed, and mutants and
the record are open. The report lines are in runs/excerpts/006_signoff.txt.

==================================  ===================
figure                              value
==================================  ===================
synthesized cells                   44,248
placed cells, cell area             48,009, 7,159 um2
utilization (cells, taps, macros)   56.9%
setup slack, func SS                +38.2 ps
hold slack, func FF                 +9.4 ps
shift setup and hold                +7.26 ns, +9.4 ps
clock latency (mean, SS)            185 ps
clock skew, port skew               22.6 ps, 13.1 ps
clock-pin slew at TT                43.3 ps
IR drop, worst rail                 2.09% (14.6 mV)
power at the workload               48.5 mW (30.9 mW macros)
router violations, DRC markers      0, 0
coverage, lines and branches        99.8%, 99.2%
mutants caught, all and control     80% (24 of 30), 85%
==================================  ===================

The own checks on the same layout (``make checks``): insertion delay
223.2 ps at the slow corner and 138.7 ps at the fast one, SLVT 11.9% of
48,009 cells, all 2,548 slice registers on their scripted sites (0.000 um),
scan shift through all eight chains and the four-state reset simulation
passed.

Mutants fell from 25 to 24 of 30 because the draw moved with the edits. The
six survivors change no port in reach of any input, each for the reason
given in signoff/pending. That was found by reading the mutated netlist and
the RTL. For two of them (0 and 27) a plain version of the change, made in
the RTL source (a lane 2 rank always inverted, and ``position >= 1``), was
caught by several runs, while the check's own version is a toggling register
and ``position >= -1``, which the netlist shows to be harmless.

Not run: the figures of the fakeram views are typical-only estimates with
a 10% derate, and no extraction of the SRAMs' own drop was made.
