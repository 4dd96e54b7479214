# harlequin-BFW

harlequin-BFW is the uplink Type-II beamforming-weight engine of a 32T32R
O-RAN radio unit. For each UE it projects the SRS channel estimates of 32
antenna ports onto the 4x oversampled 2D DFT beam grid, selects the strongest
orthogonal beam group and its L beams, and reports quantized Type-II
coefficients. It is hardened as one flat ASAP7 block, `bfw_engine`, at
1.125 GHz with four SRAM macros and four projection lanes. The radio unit
carries two instances, one per carrier.

![Layout of bfw_engine](doc/layout.png)

The picture shows the routed block, 173.34 x 115.56 um: the two channel
buffers in the west, the lanes in the middle, the energy store in the centre
and the coefficient store in the south-east.

## Targets and results

Figures come from run 013, `make signoff` from a clean checkout of commit
afd42ff (runs/013_release.rst), except where a row names another source.

| target | requirement | measured | state |
|---|---|---|---|
| clock `clk` | 1.125 GHz (889 ps), SS 0.63 V 100 C, 5% OCV | setup slack +39.4 ps | met |
| hold, FF | 10 ps uncertainty | +10.2 ps worst over modes and corners | met |
| `pclk`, scan shift | 200 MHz; 100 MHz | met in both modes | met |
| insertion delay | at most 350 ps | 228.6 ps slow, 142.8 ps fast (own check) | met |
| SRS, report, APB budgets | 356 ps, 445 ps, 2.5 ns | within the slack above | met |
| per-UE bound at 4 lanes | 18,500 cycles | 17,970 (`workload` run) | met |
| function | bit-exact against the model | 12 runs pass, also from three random starts and at LANES 2 and 8 | met |
| clock ratios | `pclk` asynchronous to the core | crossings tested at `clk` of 0.889, 4.97, 7.3 and 16.3 ns (run 011) | met |
| static IR drop | under 3% per rail | 2.09% (VDD), 1.98% (VSS), release run of afd42ff | met |
| SLVT share | at most 35% of cells | 11.9% (own check) | met |
| slice registers | within 1 um of their sites | 2,548 of 2,548 at 0.000 um (own check) | met |
| outline | 3:2 at 54% start, fixed at RTL freeze | 173.34 x 115.56 um (20,031 um2) | met |
| routing layers | M1 to M7 | M2 to M7 used, none above | met |
| cells | about 50,000 (estimate) | 44,620 synthesized | - |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS passes | met |
| coverage | 90% lines and branches | 99.8%, 99.7% | met |
| mutants | 85% all, 70% control | 83% (25 of 30), 85% (17 of 20) | open |
| hand-off read by a top | without change | 20 of 20 read-test steps, a mirrored copy and flat timing within 7.5 ps of the views | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN | open |

## Status

The design is not signed off. The whole `make signoff` of run 013 ended
SIGNOFF OPEN, and `signoff run --release` on the same checkout ended
SIGNOFF FAIL, because one sign-off item, mutants, is open.

- Closed: every other sign-off check passes on the routed layout, in both
  modes, at the slow, typical and fast corners, among them gate-level
  simulation from random starts, equivalence, crossings, timing, DRC, LVS,
  IR drop and power. The project's own checks pass: insertion delay, SLVT
  share, displacement, scan shift through all eight chains, the four-state
  reset simulation, the testbench from random start states and the read test
  of the hand-off set.
- Fixed in release 1.1: the configuration crossing failed at other ratios of
  `clk` to `pclk`. After an APB reset at a slow `clk` the core could keep an
  enabled configuration while STATUS.SYNCED read 1, and after a core reset it
  could run a UE with a word older than CONFIG. A review of the fix found a
  frame error that a 4-cycle core reset could lose, so the minimum of `rst_n`
  is now 4 `pclk` plus 5 `clk` cycles (runs/011_crossings.rst). That case has
  no testbench trial of its own yet.
- Open: mutants. The all-module draw catches 25 of 30 against a bar of 26.
  Its five survivors change no output for any input that the interface
  specification allows. Two of them are held by the check itself: its proofs
  are cut at 20 s of CPU time, which `patience` does not extend, and given
  900 s the same prover shows survivor 27 equivalent and survivor 6 visible
  only through a clock gate's test enable, which the check's own rule should
  set aside (runs/012_mutants.rst). The row in signoff/pending starts with
  'tool:'.
- The timing exceptions cover 40 endpoints (11 exceptions).
- The ECO stage runs in the flow, and on this layout it added 192 cells to
  keep 8 ps of hold in hand.
- Figures that rest on the SRAMs' typical-only views are estimates with a
  10% derate.

Known limitation: at LANES = 8 the design is bit-exact but misses its per-UE
bound, 9,780 against 9,250 cycles (`make bench-lanes` in the CI run of commit
ba10337). Re-projection would need a second sample stream for the second
polarization and normalization would have to overlap the next UE's
projection, and neither is built (specification, Cycle budget). LANES = 2
meets its bound with 35,503 against 37,000 cycles.

RTL freeze is declared at commit a6803a5. Since then the RTL has changed in
its assertions (commit d9ce928, netlist unchanged) and in the crossing fix of
commit afd42ff, which a failing testbench run gave as its reason.

## Releases

Each release is named by its commit. The hand-off set is built by
`make handoff` into `build/bfw_engine/handoff` (doc/integration.rst).

| release | commit | `make signoff` | `signoff run --release` | record |
|---|---|---|---|---|
| 1.0 | 0536208 | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/010_release.rst |
| 1.1 | afd42ff | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/013_release.rst |

Neither is a signed-off release.

## Use

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the testbench at LANES 2 and 8, the flow through global placement and
scan stitching, the equivalence proof of that netlist against the RTL, the
early sign-off on the placed layout and the floorplan and scan check. From a
clean clone with an empty HOME it passed in 15.3 minutes at commit ba10337.

`make signoff` rebuilds everything from a clean checkout to GDS, the ECO
stage included, runs the project's own checks, lists the endpoints of every
timing exception (`make exceptions`), runs the testbench from random starts,
builds and reads the hand-off set, then runs the whole sign-off and prints
the three worst setup and hold paths of each mode. A later ECO starts from
the routed database with `ECO_PATCH=script make eco`, whose edits the ECO
stage places, routes and reports with its own repair.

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
