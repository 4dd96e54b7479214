# harlequin-BFW

harlequin-BFW is the uplink Type-II beamforming-weight engine of a 32T32R
O-RAN radio unit, which carries two instances, one per carrier. For each UE it
projects the SRS channel estimates of 32 antenna ports onto the 4x
oversampled 2D DFT beam grid, selects the strongest orthogonal beam group and
its L beams, and reports quantized Type-II coefficients. It is hardened as one
flat ASAP7 block with four SRAM macros in six configurations. `bfw_engine`
(1.125 GHz) and `bfw_engine_1g25` (1.25 GHz) are two speed grades of the
four-lane block from the same RTL and netlist. Their revisions 2,
`bfw_engine_eco1` and `bfw_engine_1g25_eco1`, add the selected group's sum to
report beat 1 and read ID 0x4246_5702, by a functional ECO on the grade's
routed layout, and revision 1 stays buildable beside them. The eight-lane
derivative `bfw_engine_lanes8` carries revision 2's function at 1.125 GHz,
laid out anew at its own outline, and takes a UE in half the time. Revision
3, `bfw_engine_lowpower`, is revision 2 at 1.125 GHz with clock gates on
every SRAM clock pin and on the register banks that load seldom, laid out
anew on the grade's floorplan; it reads ID 0x4246_5703 and takes 22% less
power. The design is not signed off.

![Layout of bfw_engine, 1.125 GHz grade](doc/layout.png)

The picture shows the routed 1.125 GHz grade of run 031, 173.34 x 115.56 um, with the
channel buffers in the west, the lanes in the middle, the energy store in the
centre and the coefficient store in the south-east. The other pictures, each
drawn by flow/picture.tcl, show [the 1.25 GHz grade](doc/layout_1g25.png),
[revision 2 with its ECO cells highlighted](doc/layout_eco1.png),
[the eight-lane derivative](doc/layout_lanes8.png),
[its placement](doc/layout_lanes8_placed.png) and
[revision 3](doc/layout_lowpower.png), from run 031.

## Targets and results

The figures come from run 031, `make signoff` of all six configurations from
a clean clone of commit 812b56a beside the lock (runs/031_signoff.rst). A
cell that names another run takes its figure from there. Setup is timed at
SS 0.63 V 100 C and hold at FF, with 5% OCV, and a dash marks a target that
does not apply.

| target | requirement | `bfw_engine` | `bfw_engine_1g25` | `bfw_engine_eco1` | `bfw_engine_1g25_eco1` | `bfw_engine_lanes8` | `bfw_engine_lowpower` | state |
|---|---|---|---|---|---|---|---|---|
| setup, `clk` | 889 ps (800 ps at 1.25 GHz) | +34.2 ps | +35.1 ps | +34.2 ps | +11.6 ps | +39.6 ps | +41.1 ps | met |
| hold, FF | 10 ps uncertainty | +10.2 ps | +10.6 ps | +10.0 ps | +10.6 ps | +10.1 ps | +10.5 ps | met |
| `pclk`, scan shift | 200 MHz, 100 MHz | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met |
| SRS, report, APB budgets | 356 ps, 445 ps, 2.5 ns | within the slack above | within the slack above | within the slack above | within the slack above (the worst path is `rpt_tready` into beat 1's sum bits) | within the slack above | within the slack above | met |
| per-UE cycles, built lanes | 18,500 at 4 lanes, 9,250 at 8 | 17,971, 16.0 us (`workload`) | 17,971, 14.4 us | 17,971 | 17,971 | 9,209, 8.19 us | 17,971 | met |
| per-UE cycles, other lanes | 37,000 at 2 lanes, 9,250 at 8 | 35,504 and 9,209 (`make bench-lanes`, CI of commit c885a65) | same RTL | 35,504 and 9,209 | 35,504 and 9,209 | - | 35,504 and 9,209 | met |
| function | bit-exact against the model (patched model for revision 2 and the derivative) | 12 runs, also from three random starts and at LANES 2 and 8 | the same 12 runs at 800 ps | 12 runs, also from three random starts and at LANES 2, 4 and 8 (`make eco-bench`) | the same at 800 ps | 12 runs at 8 lanes, also from three random starts | 12 runs, also from three random starts and at LANES 2, 4 and 8 | met |
| beat 1's sum, ID | bit-exact against the patched model | - | - | in the 12 runs | in the 12 runs | in the 12 runs | in the 12 runs (ID 0x4246_5703) | met |
| order under back-pressure (review E2) | the sum of the report's own UE | - | - | held rounds of `random2` pass at LANES 2, 4 and 8 and fail on a copy without the interlock | the same | held rounds of `random2` pass at 8 lanes | held rounds of `random2` pass at LANES 2, 4 and 8 | met |
| equivalence | netlist against synthesis (revision 2 and the derivative: the patched RTL's) | 7,966 registers and 101 outputs proved | 7,966 registers and 101 outputs proved | 7,998 registers and 101 outputs proved | 7,998 registers and 101 outputs proved | 11,022 registers proved | 8,003 registers proved | met |
| layout equal to the RTL | sign-off check rtl, registers proved and the rest without a difference in 64 random runs | 6,899 of 7,966 registers and 101 of 101 outputs proved, 1,067 on random runs | 6,897 of 7,966 registers proved, 101 of 101 outputs | 6,935 of 8,000 proved, the rest on random runs | 6,934 of 8,000 proved | 9,546 of 11,022 proved | 6,944 of 8,003 proved | met |
| resets and crossings | each reset at its minimum, alone and together, in each cycle of a transfer; no transfer accepted at the edge where a domain enters reset | the crossing review's trials at `clk` of 0.889, 4.97, 7.3 and 16.3 ns (run 011), the reset-entry trials (run 028), crossings check passes | the same, and 400 of 400 runs over every `pclk` offset (`make crossing-phases`, CI of commit c885a65) | reset and crossing runs pass, crossings check passes | the same | the same | the same | met |
| insertion delay | at most 350 ps | 222.1 ps slow, 142.0 ps fast | 246.8 ps, 150.2 ps | 222.1 ps, 142.0 ps | 247.3 ps, 150.5 ps | 242.9 ps, 156.7 ps | 241.6 ps, 149.2 ps | met |
| static IR drop (review D2) | under 3% per rail, the derivative fed at its own 108 points a rail | 2.09% (VDD), 1.98% (VSS) at 6 and 3 mW a macro | 2.32% (VDD), 2.20% (VSS) at 6.67 and 3.34 mW | 2.09%, 1.98% | 2.32%, 2.20% | 2.22%, 2.06% | 1.35%, 1.29% | met |
| SLVT share | at most 35% of cells | 10.8% | 20.8% | 10.8% | 20.7% | 13.6% | 9.5% | met |
| slice registers | within 1 um of their sites | 2,548 of 2,548 at 0.000 um | 2,548 of 2,548 at 0.000 um | at 0.000 um | at 0.000 um | 5,216 of 5,216 at 0.000 um | 2,548 of 2,548 at 0.000 um | met |
| scan | seven `clk` chains and one `pclk` chain, shift through each | 1,125 to 1,130 and 74 flip-flops, all shift | 1,125 to 1,130 and 74 flip-flops, all shift | 1,127 to 1,149 and 74, all shift | 1,127 to 1,149 and 74, all shift | 1,559 to 1,567 and 74, all shift | 1,127 to 1,136 and 74, all shift | met |
| own checks | displacement, four-state reset, exception list, random starts, floorplan and scan check on the revisions and the derivative | pass | pass | pass | pass | pass | pass | met |
| outline, pins | 3:2 at 54% start, fixed at RTL freeze (derivative: the locked 197.64 x 131.76 um) | 173.34 x 115.56 um (20,031 um2), release 1.8's pins | the same outline, pins and straps (`make compare-grades`) | as base (frozen) | as base (frozen) | 197.64 x 131.76 um | the 1.125 GHz grade's (`make compare-base`) | met |
| frozen base | ports, pins, pin order, outline, placement, clock tree | - | - | 7 of 7, the 34 new registers listed as clock sinks | 7 of 7 | - | - | met |
| ECO size (own goals) | at most 200 cells added, 0 removed, resized or moved, 400 nets rerouted | - | - | 154 added (152 of the script, 2 of repair), 0, 0, 0, 311 nets | 154 added (152 of the script, 2 of repair), 0, 0, 0, 300 nets | - | - | met |
| clock at the `rpt_*` port registers (review E3) | reported before and after | - | - | worst slew 57.3 to 63.1 ps, arrivals 203.6-206.6 to 206.0-211.4 ps (SS) | worst slew 56.5 to 64.2 ps, arrivals 212.0-217.7 to 214.5-222.4 ps (SS) | - | - | - |
| floorplan (review D1) | lanes in regions fitting their area, density over the lanes at most the four-lane block's | - | - | - | - | 93 to 98% of each lane's registers in its region, density over the middle 0.555 | - | met |
| chain hops (review D3) | setup at placement, hold at FF after the tree | - | - | - | - | 470.6 to 583.1 ps, 29.3 to 38.3 ps | - | met |
| routing layers | M1 to M7 | routing check passes | routing check passes | routing check passes | routing check passes | routing check passes | routing check passes | met |
| cells (review D5) | about 50,000 at 4 lanes (estimate), at most 1.5 x 85,334 at 8 | 45,153 synthesized, 49,384 placed | the same netlist, 50,841 placed | as base, and 154 added | as base, and 154 added | 62,710 synthesized, 69,272 placed | 44,010 synthesized, 49,083 placed | - at 4 lanes, met at 8 |
| power at TT on the workload | none (revision 3: at most 41.9 mW) | 49.30 mW | 55.45 mW | 49.36 mW | 55.52 mW | 63.36 mW | 38.63 mW, 21.7% below revision 2 | met (revision 3) |
| power by group: clock network, registers, logic, macros (leakage) | none | 2.63, 8.35, 7.41, 30.91 (0.58) mW | 2.90, 9.22, 9.03, 34.31 (0.63) mW | 2.65, 8.39, 7.41, 30.91 (0.58) mW | 2.92, 9.26, 9.03, 34.31 (0.63) mW | 4.16, 13.98, 14.26, 30.96 (0.63) mW | 2.13, 6.74, 7.59, 22.18 (0.58) mW | - |
| ports against revision 2 | every output in the same cycle in every bench run, the ID aside | - | - | - | - | - | 12 of 12 runs equal (`make compare-revisions`), a copy with a late gate enable fails | met |
| clock gates after the tree (review L1) | setup of every path a new gate launches and of every enable, hold at FF | - | - | - | - | - | at least 288.4 ps and 47.0 ps of setup, 10.0 ps of hold | met |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | met |
| coverage | 90% lines and branches | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.4% | met |
| hand-off read by a top | without change, in four orientations, views within 18 ps of flat timing (revision 2: LEF equal to the grade's) | 20 of 20 steps in R0, MY, MX and R180, flat within 2.7 ps (SS) and 1.4 ps (FF) of the views | 20 of 20, 3.8 and 1.9 ps | 20 of 20, 2.7 and 1.4 ps, `make compare-base` passes | 20 of 20, 3.8 and 1.9 ps, `make compare-base` passes | 20 of 20, 3.2 and 1.5 ps | 20 of 20, 3.4 and 1.7 ps, `make compare-base` passes | met |
| mutants | 85% all, 70% control | 25 of 30, 18 of 20 | 25 of 30, 18 of 20 | 25 of 30, 18 of 20, revision 1's survivors | 25 of 30, 18 of 20 | 25 of 30, 17 of 20, its own draw | 26 of 30, 16 of 20, its own draw, bars met | open |
| sign-off (`make signoff`) | SIGNOFF PASS | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | SIGNOFF PASS | open |
| release run (`signoff run --release`) | SIGNOFF PASS | not run | not run | SIGNOFF FAIL (mutants alone) | SIGNOFF FAIL (mutants alone) | SIGNOFF FAIL (mutants alone) | SIGNOFF PASS | open |

## Status

No release has been made since release 1.8, and the design is not signed
off. Run 031 (`make signoff` at commit 812b56a) gave revision 3 SIGNOFF PASS,
also in its release run. The grades, both revisions 2 and the derivative end
SIGNOFF OPEN with mutants alone open, and the release runs of both revisions
and the derivative SIGNOFF FAIL on mutants alone.

Closed in every configuration: every sign-off check but mutants, timing in
both modes at the slow, typical and fast corners, equivalence, rtl,
crossings, DRC, LVS, IR drop, the record and, in both revisions, the frozen
base and the ECO's own goals among them, and the own checks listed in the
table. The read test passes 20 of 20 steps on every hand-off set. All six
layouts rebuild bit for bit. Revision 2 of each grade comes from
`eco/eco1/eco.tcl` on its grade's layout, and the ECO's hold repair acts only
on ends that miss its margin. No ECO script or patch has been retired.

Open:

- Mutants, in the five configurations before revision 3, each under a row of
  signoff/pending that starts with 'tool:'. The four-lane draw catches 25 of
  30 against a bar of 26, with the survivors 0, 1, 5, 27 and 29 and the same
  causes. None can be caught by an input that the interface specification
  allows, and two are held by the check itself, whose proofs stop undecided
  and whose analysis of the clock gate's test pin is cut at 14 s of CPU
  time. The derivative's own draw also catches 25 of 30. Run 031 gave the
  same figures and survivors.
- The cause of release 1.2's rtl failure in run 015 was not found.
- The read test's case of a driving cell left in the views' constraints
  cannot fail with this place and route tool (run 024).

Known limitations: an APB reset's entry edge cannot be seen at the ports, so
the APB reset trials count it from the pin. Eight lanes meet their bound by
41 cycles (0.4%). The derivative's APB registers are held in a region under
their pins, which leaves about 370 um2 there empty. The block is released in
R0, MY, MX and R180 only. A core reset shorter than the specified minimum
can lose a frame error (crossing review case C4). The 1.25 GHz revision 2
has 11.6 ps of setup slack, on `rpt_tready` into beat 1's sum bits, and its
report port registers' worst clock slew grew from 56.5 to 64.2 ps with the
ECO. In revision 2 bits 56:53 of beat 1 (the sum's bits 32:29) are never 1
for a legal input, so no test covers them. In revision 3 one new gate's
enable has only 47.0 ps of setup after the tree (an X word of lane 1), about
1,000 more hold buffers stand behind the gated leaves, and the gates behind
another gate and the subband and read word gates have no RTL assertion of
their own. Figures that rest on the SRAMs' typical-only views are estimates
with a 10% derate.

RTL freeze is declared at commit a6803a5. Since then the RTL has changed in
its assertions (commit d9ce928, netlist unchanged), in the crossing fix of
commit afd42ff, in the two sample streams of commit cdb725a and in the reset
entry of commits 4d4e49d and 795acaf, each with a failing testbench run as
its reason, and in the declarations of commit 26c6f49, which the equivalence
checker proves changes no function. Revision 2's RTL is `rtl/` with the
patch of `eco/eco1`, applied to a copy, and revision 3's adds the patches of
`eco/lowpower`.

## Releases

Each release is named by its commit. The hand-off set of each configuration
is built by `make handoff` into `build/GRADE/handoff` (doc/integration.rst).

| release | commit | grades | `make signoff` | `signoff run --release` | record |
|---|---|---|---|---|---|
| 1.0 | 0536208 | 1.125 GHz | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/010_release.rst |
| 1.1 | afd42ff | 1.125 GHz | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/013_release.rst |
| 1.2 | cdb725a | 1.125 GHz | SIGNOFF FAIL (rtl, record; mutants open) | SIGNOFF FAIL (mutants, rtl, record) | runs/015_release.rst |
| 1.3 | dd10c09 | 1.125 GHz | SIGNOFF OPEN (mutants) | SIGNOFF FAIL (mutants) | runs/017_release.rst |
| 1.4 | cc936bc | 1.125 and 1.25 GHz | SIGNOFF OPEN (mutants), both grades | SIGNOFF FAIL (mutants), both grades | runs/019_release.rst |
| 1.5 | 1a57d09 | both grades, revisions 1 and 2 | SIGNOFF OPEN (mutants), all four | SIGNOFF FAIL (mutants), both revisions | runs/021_release.rst |
| 1.6 | dc0c1b8 | as 1.5, and the eight-lane derivative | SIGNOFF OPEN (mutants), all five; derivative read test 19 of 20 | SIGNOFF FAIL (mutants), both revisions and the derivative | runs/023_release.rst |
| 1.7 | d8b5ce2 | as 1.6, views in the sign-off timer's delay calculation | SIGNOFF OPEN (mutants), all five; every read test 20 of 20 | SIGNOFF FAIL (mutants), both revisions and the derivative | runs/025_release.rst |
| 1.8 | 0547311 | as 1.7, and revision 3 (`bfw_engine_lowpower`) | SIGNOFF PASS for revision 3, SIGNOFF OPEN (mutants) for the other five | SIGNOFF PASS for revision 3, SIGNOFF FAIL (mutants) for both revisions and the derivative | runs/027_release.rst |

None is a signed-off release as a whole; in release 1.8 revision 3 alone passes every bar. Runs 029 to 031 after it are not a release (Status).

## Use

The test command, which CI runs (`.ci/run`), is:

    make ci

For the 1.125 GHz grade it runs the sign-off command's lock, design, bench,
coverage and mutant checks and the testbench at LANES 2 and 8, holding the
per-UE bound at 2, 4 and 8 lanes. For each grade and the derivative it runs
the bench at its period, the flow through global placement and scan
stitching, the equivalence proof of that netlist against the RTL, the early
sign-off and the floorplan and scan check. It also runs the reset, APB and
crossing runs at 800 ps over every `pclk` offset (`make crossing-phases`),
`make check-grades`, each revision's `make eco-bench` and the derivative's
lane report. From a clean clone with an empty HOME it passed in 19.4 minutes
at commit 007226f.

`make signoff` rebuilds both grades to GDS, their revisions 2 by the ECO
script `eco/eco1/eco.tcl` on the grades' final layouts, and the derivative
and revision 3 from their own synthesis. For each it runs the own checks, the
testbench from random starts and the read test of its hand-off set. It then
checks every layout against its final DEF of run 028, 030 or 031 (`make
check-base`, `make check-revisions`, `make check-derivative`, `make
check-lowpower`), compares the abstracts and revisions 2 and 3 at the ports,
signs off all six and runs the release bars on the revisions, the derivative
and revision 3. `GRADE` set to a
configuration's name (`GRADE=bfw_engine_lanes8`, for example) points any
target at it, in `build/GRADE`. The revisions and the derivative build from
`rtl/`, `tb/`, `model/` and `tests/cases` patched by `eco/eco1` in
`build/GRADE/src` (`make eco-src`), the derivative with `BFW_LANES=8`.

The project needs the installed sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout and Python 3. The synthesis, layout, simulation and equivalence
tools, and which step each one runs, are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache
folder, and a fresh clone builds into a plain folder.

## Documents

- [Specification](doc/specification.rst): arithmetic, schedule, units, clocking and floorplan
- [Interface](doc/interface.rst): ports, registers, report format, resets
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
