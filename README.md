# harlequin-BFW

harlequin-BFW is the uplink Type-II beamforming-weight engine of a 32T32R
O-RAN radio unit. For each UE it projects the SRS channel estimates of 32
antenna ports onto the 4x oversampled 2D DFT beam grid, selects the strongest
orthogonal beam group and its L beams, and reports quantized Type-II
coefficients. It is hardened as one flat ASAP7 block, `bfw_engine`, at
1.125 GHz with four SRAM macros and four projection lanes.

![Layout of bfw_engine](doc/layout.png)

The picture shows the routed block, 173.34 x 115.56 um: the two channel
buffers in the west, the lane rows in the middle, the energy store and the
coefficient store in the east.

## Targets and results

Figures come from sign-off run 006 on commit bfa28cc (runs/006_signoff.rst),
except where a row names another source.

| target | requirement | measured | state |
|---|---|---|---|
| clock `clk` | 1.125 GHz (889 ps), SS 0.63 V 100 C, 5% OCV | setup slack +38.2 ps | met |
| hold, FF | 10 ps uncertainty | +9.4 ps worst over modes and corners | met |
| `pclk`, scan shift | 200 MHz; 100 MHz | met in every mode | met |
| insertion delay | at most 350 ps | 223.2 ps slow, 138.7 ps fast (`make checks`) | met |
| SRS, report, APB budgets | 356 ps, 445 ps, 2.5 ns | in slack above; port skew 13.1 ps | met |
| per-UE bound at 4 lanes | 18,500 cycles | 17,970 (`workload` run) | met |
| function | bit-exact against the model | 10 runs pass; also at LANES 2 and 8 (`make bench-lanes`) | met |
| static IR drop | under 3% per rail | 2.09% | met |
| SLVT share | at most 35% of cells | 11.9% | met |
| slice registers | within 1 um of their sites | 2,548 of 2,548 at 0.000 um | met |
| outline | 3:2 at 54% start | 173.34 x 115.56 um, 54.0% at the floorplan | met |
| routing layers | M1 to M7 | M2 to M7 used, none above | met |
| cells | about 50,000 | 44,248 synthesized, 48,009 placed | - |
| DRC, LVS | no class beyond a stock block's | 0 markers; LVS passes | met |
| coverage | 90% lines and branches | 99.8%, 99.2% | met |
| mutants | 85% all, 70% control | 80% (24 of 30), 85% | open |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN | open |

## Status

The design is not signed off: the last whole run of the sign-off command
ended SIGNOFF OPEN (run 006, confirmed by the run that wrote runs/signoff.csv). What is closed and what is open:

- Closed: every sign-off check except the one below passes on the routed
  layout, in both modes, at the slow, typical and fast corners, including
  gate-level simulation from random starts, equivalence, crossings, DRC, LVS,
  IR drop and power. The project's own checks pass.
- Open: mutants. 24 of 30 mutants of the all-module draw are caught, against
  85%. All six survivors change no port for any input that can reach them,
  as signoff/pending explains one by one from the mutated netlist, and the
  check's proof stayed undecided on them, so no test at the ports can catch
  them. The bar is not met and the item stays open.
- Not done: the ECO stage (no violation was left to fix), the hand-off views
  beyond GDS, netlist, SPEF and SDC (LEF and Liberty of the block are not
  built yet), and the scan pattern generation. Figures that rest on the
  SRAMs' typical-only views are estimates with a 10% derate.
- The testbench's poppy runs from a random start state stop on three RTL
  assertions that fire before the reset has acted. Sign-off's own gate-level
  runs from random starts pass, since netlists carry no assertions.

RTL freeze is declared at commit a6803a5: later RTL changes need a reason from
a report, a review or a failing test. The die outline is fixed at
173.34 x 115.56 um (20,031 um2), a 3:2 rectangle at 54% starting
utilization, with a core of 169.02 x 111.24 um.

## Use

The test command, which CI runs (`.ci/run`), is:

    make ci

From a clean clone with an empty HOME it passed in 19.6 minutes at commit
c1ab048. It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement and scan stitching, the
equivalence proof of that netlist against the RTL, the early sign-off on the
placed layout and the floorplan and scan check. `make signoff` rebuilds
everything from a clean checkout to GDS, runs the project's own checks
(insertion delay, SLVT share, displacement of the slice registers, scan
shift and four-state reset simulations) and the whole sign-off.

The project needs the installed sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout and Python 3. The synthesis, layout, simulation and equivalence
tools, and which step each one runs, are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache
folder; a fresh clone builds into a plain folder.

## Documents

- [Specification](doc/specification.rst): arithmetic, schedule, units,
  clocking and floorplan
- [Interface](doc/interface.rst): ports, registers, report format, resets
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
