# harlequin-BFW

harlequin-BFW is the uplink Type-II beamforming-weight engine of a 32T32R
O-RAN radio unit. For each UE it projects the SRS channel estimates of 32
antenna ports onto the 4x oversampled 2D DFT beam grid, selects the strongest
orthogonal beam group and its L beams, and reports quantized Type-II
coefficients. It is hardened as one flat ASAP7 block, `bfw_engine`, at
1.125 GHz with four SRAM macros and four projection lanes.

LAYOUT_PICTURE

## Targets and results

FIGURES_TABLE

## Status

STATUS

## Use

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design and bench checks, the flow
through scan stitching, the equivalence proof of that netlist against the RTL,
the early sign-off on the placed layout and the floorplan and scan check.
`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off and the project's own checks.

The project needs the installed sign-off command `signoff`, the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator, KLayout and
Python 3. The synthesis, layout, simulation and equivalence tools, and which
step each one runs, are listed in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst): arithmetic, schedule, units,
  clocking and floorplan
- [Interface](doc/interface.rst): ports, registers, report format, resets
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/README.rst)
