# harlequin-BFW

harlequin-BFW is the uplink Type-II beamforming-weight engine of a 32T32R
O-RAN radio unit. For each UE it projects the SRS channel estimates of 32
antenna ports onto the 4x oversampled 2D DFT beam grid, selects the strongest
orthogonal beam group and its L beams, and reports quantized Type-II
coefficients. It is hardened as one flat ASAP7 block, `bfw_engine`, with four
SRAM macros and four projection lanes, in two speed grades from the same RTL
and netlist: `bfw_engine` at 1.125 GHz and `bfw_engine_1g25` at 1.25 GHz. The
radio unit carries two instances, one per carrier. Revision 2 of each grade
(`bfw_engine_eco1`, `bfw_engine_1g25_eco1`) adds the selected group's sum to
report beat 1 and reads ID 0x4246_5702; it is a functional ECO on the grade's
routed layout, and revision 1 stays buildable beside it. The eight-lane
derivative `bfw_engine_lanes8` carries revision 2's function with eight
projection lanes at 1.125 GHz, laid out anew at its own outline, and takes a
UE in half the time.

![Layout of bfw_engine, 1.125 GHz grade](doc/layout.png)

The picture shows the routed block, 173.34 x 115.56 um: the two channel
buffers in the west, the lanes in the middle, the energy store in the centre
and the coefficient store in the south-east. The 1.25 GHz grade has the same
floorplan (doc/layout_1g25.png). In doc/layout_eco1.png the cells of revision
2's ECO are highlighted: the sum's hold gates at the search in the middle and
the new registers and output terms in the report area in the north-east.

![Layout of bfw_engine_lanes8](doc/layout_lanes8.png)

The eight-lane derivative, 197.64 x 131.76 um: the lanes stand in two rows
of four, one row for each sample chain, each with its slice block at the
centre of its region, and the energy unit's columns beside the energy store
(doc/layout_lanes8_placed.png shows the placement before routing). Each
picture is drawn by flow/picture.tcl from its configuration's layout.

## Targets and results

Figures of revision 1 come from run 019, `make signoff` of both grades from a
clean clone of commit cc936bc, release 1.4 (runs/019_release.rst), except
where a row names another source. The 1.125 GHz grade's layout there equals
release 1.3's bit for bit. Figures of revision 2 come from run 021, `make
signoff` of all four configurations from a clean clone of commit 1a57d09,
release 1.5 (runs/021_release.rst), whose bases and revision layouts equal
those of runs 019 and 020 bit for bit.

Revision 2 keeps every target of its grade, and its bases rebuild bit for bit
as run 019's final DEFs (`make check-base`).

| target | requirement | 1.125 GHz, revision 2 | 1.25 GHz, revision 2 | state |
|---|---|---|---|---|
| setup, hold | as revision 1 | +34.1 ps, +10.9 ps | +21.8 ps, +10.0 ps | met |
| beat 1's sum, ID | bit-exact against the patched model | 12 runs pass, also from three random starts, and at LANES 2, 4 and 8 (`make eco-bench`) | the same at 800 ps | met |
| order under back-pressure (review E2) | the sum of the report's own UE | held rounds in `random2` pass at LANES 2, 4 and 8; a copy without the interlock fails them | the same | met |
| per-UE cycles | unchanged | 35,504; 17,971; 9,209 at 2, 4, 8 lanes | the same | met |
| equivalence | against the patched RTL's netlist; rtl against the patched RTL | 7,998 registers and 101 outputs proved; rtl 6,935 proved, the rest without a difference in 64 random runs | rtl 6,933 proved | met |
| frozen base | ports, pins, pin order, outline, placement, clock tree | 7 of 7, the 34 new registers listed as clock sinks | 7 of 7 | met |
| ECO size (own goals) | at most 200 cells added, 0 removed, resized or moved, 400 nets rerouted | 182 added (152 of the script, 30 of repair), 0, 0, 0, 376 nets | 189 added (152, 37), 0, 0, 0, 390 nets | met |
| clock at the `rpt_*` port registers (review E3) | reported before and after | worst slew 42.1 to 47.7 ps, arrivals 200.7-203.2 to 202.9-205.9 ps (SS) | 45.4 to 48.7 ps, 197.9-200.3 to 201.2-204.2 ps | - |
| insertion delay | at most 350 ps | 216.7 ps slow, 139.6 ps fast | 231.7 ps, 140.4 ps | met |
| SLVT share | at most 35% | 11.6% | 21.5% | met |
| static IR drop | under 3% per rail | 2.09%, 1.98% | 2.32%, 2.20% | met |
| power at TT on the workload | none | 49.33 mW | 55.28 mW | - |
| own checks | displacement, scan shift at the new chain lengths, four-state reset, floorplan and scan, exceptions | pass (slice registers 0.000 um, chains 2, 5, 6 longer by 1, 13, 20) | pass | met |
| hand-off | LEF equal to the grade's, read by a top in four orientations | `make compare-base` passes, read test 20 of 20 | the same | met |
| mutants | 85% all, 70% control | 25 of 30, 18 of 20, the survivors of revision 1 | the same | open |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | open |

Eight-lane derivative (figures of run 023, `make signoff` of all five
configurations from a clean clone of commit dc0c1b8, release 1.6;
runs/023_release.rst and, for the floorplan, runs/022_lanes8.rst):

| target | requirement | `bfw_engine_lanes8` | state |
|---|---|---|---|
| clock `clk`, SS, 5% OCV | 889 ps | setup slack +35.3 ps | met |
| hold, FF | 10 ps uncertainty | +10.8 ps | met |
| per-UE bound at 8 lanes (built) | 9,250 cycles | 9,209 (`workload` run at eight lanes), 8.19 us | met |
| function | bit-exact against the patched model | 12 runs pass at eight lanes, also from three random starts | met |
| outline | the locked 197.64 x 131.76 um, 3:2 at 54% | 197.64 x 131.76 um, 53.9% of the core at synthesis | met |
| floorplan (review D1) | lanes in regions fitting their area, density over the lanes at most the four-lane block's | 93 to 95% of each lane's registers in its region, density over the middle 0.554 against 0.575 (run 022) | met |
| chain hops (review D3) | setup at placement, hold at FF after the tree | 343 to 583 ps; 26.7 to 39.7 ps (run 022) | met |
| insertion delay | at most 350 ps | 251.3 ps slow, 156.8 ps fast | met |
| static IR drop (review D2) | under 3% per rail, fed at its own 108 points a rail | 2.23% (VDD), 2.06% (VSS) | met |
| SLVT share | at most 35% | 16.6% | met |
| slice registers | within 1 um of their sites | 5,216 of 5,216 at 0.000 um | met |
| scan | seven `clk` chains and one `pclk` chain, shift through each | 1,558 to 1,568 and 73 flip-flops, all shift | met |
| cells (review D5) | at most 1.5 x 85,334 | 62,780 synthesized, 69,208 placed | met |
| DRC, LVS, equivalence, rtl, crossings | as the grades | pass | met |
| coverage | 90% lines and branches | 99.8%, 99.5% | met |
| power at TT on the workload | none | 63.42 mW | - |
| hand-off read by a top | without change, in four orientations | 19 of 20 read-test steps; the SS comparison of views and flat timing is 19.6 ps on an APB input hold against its bound of 18 ps (views pessimistic) | open |
| mutants | 85% all, 70% control | 25 of 30, 17 of 20, its own draw | open |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants); the release run fails on mutants alone | open |

Revision 1:

| target | requirement | 1.125 GHz grade | 1.25 GHz grade | state |
|---|---|---|---|---|
| clock `clk`, SS 0.63 V 100 C, 5% OCV | 889 ps; 800 ps | setup slack +34.1 ps | setup slack +21.9 ps | met |
| hold, FF | 10 ps uncertainty | +10.9 ps | +10.0 ps | met |
| `pclk`, scan shift | 200 MHz; 100 MHz | met in both modes | met in both modes | met |
| insertion delay | at most 350 ps | 215.8 ps slow, 138.9 ps fast (own check) | 231.2 ps slow, 140.2 ps fast (own check) | met |
| SRS, report, APB budgets | 356 ps, 445 ps, 2.5 ns | within the slack above | within the slack above | met |
| per-UE bound at 4 lanes (built) | 18,500 cycles | 17,971 (`workload` run), 16.0 us | 17,971 at 800 ps, 14.4 us | met |
| per-UE bound at 2 and 8 lanes | 37,000; 9,250 cycles | 35,504; 9,209 (`make bench-lanes`, CI of commit 0ad4100) | same RTL | met |
| function | bit-exact against the model | 12 runs pass, also from three random starts and at LANES 2 and 8 | the same 12 runs at 800 ps | met |
| layout equal to the RTL | sign-off check rtl | 101 of 101 outputs, 6,904 of 7,964 registers proved, the other 1,060 points without a difference in 64 random runs | 6,903 proved, 1,061 on random runs | met |
| resets and crossings | each reset at its minimum, alone and together, in each cycle of a transfer | trials of the crossing review's cases; `clk` of 0.889, 4.97, 7.3 and 16.3 ns (run 011) | the same, and `make crossing-phases`: 400 of 400 runs over every `pclk` offset (run 018) | met |
| static IR drop | under 3% per rail | 2.09% (VDD), 1.98% (VSS) at 6 and 3 mW a macro | 2.32%, 2.20% at 6.67 and 3.34 mW | met |
| SLVT share | at most 35% of cells | 11.6% (own check) | 21.6% (own check) | met |
| slice registers | within 1 um of their sites | 2,548 of 2,548 at 0.000 um (own check) | 2,548 of 2,548 at 0.000 um | met |
| outline, pins | 3:2 at 54% start, fixed at RTL freeze | 173.34 x 115.56 um (20,031 um2) | the same outline, pins and straps (`make compare-grades`) | met |
| routing layers | M1 to M7 | M2 to M7 used | M2 to M7 used | met |
| cells | about 50,000 (estimate) | 45,255 synthesized (63,644 at 8 lanes, synthesis only) | the same netlist | - |
| power at TT on the workload | none | 49.26 mW | 55.20 mW | - |
| DRC, LVS | no class beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | met |
| coverage | 90% lines and branches | 99.8%, 99.7% | 99.8%, 99.7% | met |
| mutants | 85% all, 70% control | 83% (25 of 30), 90% (18 of 20) | the same draw and result | open |
| hand-off read by a top | without change | 20 of 20 read-test steps in R0, MY, MX and R180; flat within 7.0 ps of the views | 20 of 20; flat within 6.9 ps; abstracts equal to the 1.125 GHz grade's | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants); the release run fails on mutants alone | SIGNOFF OPEN (mutants); the release run fails on mutants alone | open |

## Status

Release 1.6 (commit dc0c1b8) adds the eight-lane derivative and is not signed
off. In run 023, `make signoff` from a clean clone of it beside the lock
(lock PASS) built all five configurations and signed them off: both grades SIGNOFF OPEN
(28 passed), both revisions SIGNOFF OPEN (29 passed) and the derivative
SIGNOFF OPEN (28 passed, record included), mutants open in each under its
pending row. The whole run exits non-zero, because the derivative's read test
fails one step. `signoff run --release` ends SIGNOFF FAIL on mutants alone for both
revisions and the derivative (29, 29 and 28 checks passed). The run took 221
minutes.

- Closed for the derivative: every sign-off check but mutants, among them
  timing in both modes at the slow, typical and fast corners, equivalence,
  rtl, crossings, DRC, LVS, IR drop on its own 108 feed points a rail, size
  at the new planned cells and the record; the own checks (insertion, SLVT,
  displacement of 5,216 slice registers, scan shift through all eight
  chains, four-state reset, exceptions, random starts, floorplan and scan
  check, 61 of 61); the floorplan review's cases D1 to D5.
- Open for the derivative: mutants, with its own draw and pending row (21,
  which the check's all-ones start hides, is caught by the bench from every
  other start), and the read test's comparison of the views with flat timing
  at SS, 19.6 ps against 18 ps on an APB input hold, after three layouts
  (run 022). The views are the pessimistic side.
- The four configurations of release 1.5 rebuild bit for bit (both bases
  against run 019, both revisions against run 020), and their figures stand.

Earlier releases: the design is not signed off. The whole `make signoff` of run 019, from a
clean clone of release 1.4 (commit cc936bc) beside the lock, ended SIGNOFF
OPEN for both grades, each with 28 checks passed and mutants open.
`signoff run --release` on the same clone ended SIGNOFF FAIL for each grade
on mutants alone, with the same 28 checks passed.

- Closed, in both grades: every other sign-off check passes on the routed
  layout, in both modes, at the slow, typical and fast corners, among them
  the lock comparison, rtl, gate-level simulation from random starts,
  equivalence, crossings, timing, DRC, LVS, IR drop, power and record. The
  project's own checks pass: insertion delay, SLVT share, displacement, scan
  shift through all eight chains, the four-state reset simulation, the
  exception list, the testbench from random start states, the read test of
  each hand-off set in four orientations, and the comparison of the two
  grades' abstracts.
- Added in release 1.4: the 1.25 GHz grade `bfw_engine_1g25`. Release 1.3's
  layout misses 800 ps by 54.9 ps at sign-off. Its 100 worst paths are data
  paths in the coefficient unit, the lanes and the energy squares, with at
  most 20 ps of clock skew after the shared-tree credit, so the clock was not
  changed. Laid out at 800 ps from the same netlist, the flow's Vt and sizing
  repair closes it at +21.9 ps with 21.6% SLVT. No RTL changed, and the
  1.125 GHz grade still builds release 1.3 bit for bit
  (runs/018_speed_grade.rst, runs/019_release.rst). The reset, APB and
  crossing runs pass at 800 ps over every `pclk` offset, in CI.
- Open: mutants, in both grades. The all-module draw catches 25 of 30
  against a bar of 26, with the five survivors of release 1.1 and the same
  causes. None can be caught by an input that the interface specification
  allows, and two are held by the check itself: its proofs stop undecided
  (at 8 time frames in run 017, with empty logs when tried again in run 018),
  and its analysis of the clock gate's test pin is cut at 14 s of CPU time.
  The row in signoff/pending starts with 'tool:' and names both grades.
- The timing exceptions cover 40 endpoints (11 exceptions) in each grade.
- Figures that rest on the SRAMs' typical-only views are estimates with a
  10% derate.

Revision 2 (release 1.5): the design is not signed off either. In run 021,
`make signoff` from a clean clone of commit 1a57d09 ended SIGNOFF OPEN for all
four configurations (28 passed for each grade, 29 for each revision, mutants
open), and `signoff run --release` on each revision ended SIGNOFF FAIL on
mutants alone. Each revision passes every sign-off check but mutants: equivalence against the patched RTL's synthesis, rtl,
the frozen check, timing, DRC, LVS, IR drop and the record, with the same
mutant survivors as revision 1, which the pending row covers. The ECO adds
182 cells at 1.125 GHz and 189 at 1.25 GHz, moves, resizes and removes no
cell of the base, and routes 376 and 390 nets again. The base of each grade
rebuilds bit for bit.

Known limitations: eight lanes meet their bound by 41 cycles (0.4%). The
derivative's APB registers are held in a region under their pins, which
leaves about 370 um2 there empty. The block is released
in R0, MY, MX and R180 only, not rotated by 90 degrees. A core reset shorter
than the specified minimum can lose a frame error (crossing review case C4).
The 1.25 GHz grade has 21.9 ps of setup slack against 34.1 ps, and its scan
chains differ in length by a register or two from the 1.125 GHz grade's. In
revision 2 bits 56:53 of beat 1 (the sum's bits 32:29) are never 1 for a
legal input, since a group's beams are orthogonal, so no test covers them;
`rpt_tvalid`'s clock-to-output grows by 10.7 ps (SS, 1.125 GHz), because its
register also drives the beat-1 select; and chains 5 and 6 change parity.

RTL freeze is declared at commit a6803a5. Since then the RTL has changed in
its assertions (commit d9ce928, netlist unchanged), in the crossing fix of
commit afd42ff and in the two sample streams of commit cdb725a, each with a
failing testbench run as its reason, and in the declarations of commit
26c6f49, which the equivalence checker proves changes no function. Release
1.4 changes no RTL. Release 1.5 changes no file of `rtl/` either: revision
2's RTL is `rtl/` with the patch of `eco/eco1`, applied to a copy.

## Releases

Each release is named by its commit. The hand-off set of each grade is built
by `make handoff` into `build/GRADE/handoff` (doc/integration.rst).

| release | commit | grades | `make signoff` | `signoff run --release` | record |
|---|---|---|---|---|---|
| 1.0 | 0536208 | 1.125 GHz | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/010_release.rst |
| 1.1 | afd42ff | 1.125 GHz | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/013_release.rst |
| 1.2 | cdb725a | 1.125 GHz | SIGNOFF FAIL (rtl, record; mutants open) | SIGNOFF FAIL (mutants, rtl, record) | runs/015_release.rst |
| 1.3 | dd10c09 | 1.125 GHz | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/017_release.rst |
| 1.4 | cc936bc | 1.125 and 1.25 GHz | SIGNOFF OPEN (mutants), both grades | SIGNOFF FAIL (mutants), both grades | runs/019_release.rst |
| 1.5 | 1a57d09 | both grades, revisions 1 and 2 | SIGNOFF OPEN (mutants), all four | SIGNOFF FAIL (mutants), both revisions | runs/021_release.rst |
| 1.6 | dc0c1b8 | as 1.5, and the eight-lane derivative | SIGNOFF OPEN (mutants), all five; derivative read test 19 of 20 | SIGNOFF FAIL (mutants), both revisions and the derivative | runs/023_release.rst |

None is a signed-off release.

## Use

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the testbench at LANES 2 and 8 with the per-UE bound held at 2, 4
and 8 lanes, the flow through global placement and scan stitching, the
equivalence proof of that netlist against the RTL, the early sign-off on the
placed layout and the floorplan and scan check, all for the 1.125 GHz grade.
For the 1.25 GHz grade it then runs the bench at 800 ps, the same flow,
proof, early sign-off and floorplan check, and the reset, APB and crossing
runs over every `pclk` offset (`make crossing-phases`), and it holds the two
grades' run lists equal, and the two revisions' (`make check-grades`). For
each revision it applies the patches, generates the cases again and runs the
revision's twelve runs at LANES 2, 4 and 8 at its grade's period
(`make eco-bench`). Beside all of that it runs the eight-lane derivative's
bench, its flow through global placement and scan stitching, the equivalence
proof, the early sign-off, the floorplan and scan check and the lane report,
and prints each side's output when that side ends. From a clean clone with an
empty HOME it passed in 19.0 minutes at commit dc0c1b8, release 1.6, run
beside the release's `make signoff`.

`make signoff` rebuilds both grades from a clean checkout to GDS, the ECO
stage included, side by side, and then both revisions 2 from their grades'
final layouts and the eight-lane derivative from its own synthesis, two at a
time. For each it runs the project's own checks, lists the
endpoints of every timing exception (`make exceptions`), runs the testbench
from random starts, builds and reads the hand-off set; each revision also
runs its bench at LANES 2, 4 and 8 and the floorplan and scan check. It then
checks both bases against run 019's final DEFs (`make check-base`) and both
revisions against run 020's (`make check-revisions`), compares
the two grades' abstracts and each revision's with its grade's, runs the
whole sign-off of all five in turn, printing the three worst setup and hold
paths of each mode, and runs the release bars on each revision and on the
derivative. The derivative also runs its floorplan and scan check and its
lane report. `GRADE=bfw_engine_1g25`, `GRADE=bfw_engine_eco1`,
`GRADE=bfw_engine_1g25_eco1` or `GRADE=bfw_engine_lanes8` points any other
target at that configuration, in `build/GRADE`. The derivative builds from
the same patched copy of the sources as a revision, with `BFW_LANES=8` in
synthesis, equivalence and the bench. A revision's
sources are `rtl/`, `tb/`, `model/` and `tests/cases` with the patches of
`eco/eco1` applied in `build/GRADE/src` (`make eco-src`), and its layout is
the ECO script `eco/eco1/eco.tcl` run by `flow/functional_eco.tcl` on the
grade's final layout. A later hand edit of one layout can still go through
`ECO_PATCH=script make eco`, whose edits the ECO stage places, routes and
reports with its own repair.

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
