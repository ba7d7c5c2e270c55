# Marne-ETS

Marne-ETS is the band-stitched equivalent-time recombiner of a sampling-oscilloscope
acquisition ASIC, in ASAP7 at 1.2 GHz. Eight hardened lane partitions (`marne_lane`) each
correlate one band of the digitizer stream against a 64-sample template and estimate the band's
offset in 1/16 sample. The top (`marne`) holds each band's record in a hold buffer, turns the
eight offsets into the acquisition's phase and per-band shifts, aligns and adds the bands, and
accumulates the stitched 512-sample record into one of sixteen phase bins in sixteen SRAMs.
The bins are streamed out over AXI4-Stream, and the block is controlled over APB4.

![Routed top level](doc/images/marne_layout.png)

The routed release 1.2 top, 359.4 x 222.2 um (a generated file, drawn from `build/marne/final.def` by
`flow/picture_routed.py` through `make readme-picture`). Light blue: lanes. Green: SRAMs. Gray:
standard cells (fillers and taps left out). Amber: M5 and M6 supply straps. Crimson: M7 supply
straps. Purple hatching: the M7 chip-bus bands kept free. The routed lane is pictured in
`doc/plan.rst`.


## Release 1.2: power and area recovery

Release 1.2 has the function, the ports, the outline and the top's LEF abstract of release 1.1,
and both levels laid out again for less power and cell area. Release 1.1's discard interrupt is
now part of the sources (`rtl/`, `tb/`); the ECO stage and its patches are gone, so `make` builds
the folded top directly. Its synthesized netlist is proved equal to release 1.1's patched RTL by
`make fold-proof`, and both benches pass on it.

The recovery record is `runs/035_recovery.rst`, and the baseline it starts from (release 1.1's
layouts measured by class of cell, power group and hold path) is `runs/034_baseline.rst`. The
measures, each taken at a cause that the baseline showed:

- The memories' clocks are gated by their chip enable (their Liberty charges every clock edge),
  and the lane's sample shift register stops its clock once its zeros are in.
- Global placement keeps none of its own buffering, which had put 15,386 buffers into the top.
- Hold repair uses the kit's delay cells; the lane's sample-register gate is hung one buffer
  earlier in the tree; the lane's FF lag window is 10 ps narrower.
- The flow estimates with layer parasitics fitted to the sign-off's extraction, and extracts its
  final layout as the sign-off does.

Figures of the build of commit `2427a6e` (runs 037 and 038, `runs/runs.csv`; the top's data buffers and area by the class script on the routed layout, which gives the sign-off's cell area):

| Figure | Release 1.1 (run 034) | Release 1.2 | Goal |
|---|---|---|---|
| Top `power_mw` (sign-off workload) | 116.0 | 60.1 as reported; 88.9 with each lane at its own 3.60 mW | at most 110.0 |
| Lane `power_mw` | 4.21 | 3.60 | at most 3.95 |
| Top `cell_area_um2` | 5,845.7 | 5,038.5 | at most 5,260 |
| Lane `cell_area_um2` | 2,965.1 | 2,875.6 | at most 2,850, **missed** |
| Top data buffers (class script) | 18,047 | 10,283 | at most 9,023, **missed** |
| Lane hold buffers (class script) | 1,564 | 695 | at most 782 |
| Top setup / hold (sign-off) | +223.3 / +5.6 ps | +198.1 / +9.2 ps | met |
| Lane setup / hold (sign-off) | +59.4 / +5.7 ps | +42.7 / +6.8 ps | met |

**Release 1.2 is not signed off.** The lane's sign-off (run 037) passes every check but its
cell area goal, which `signoff/pending` lists after three layouts. The top's sign-off of the same
build (run 038, `signoff run signoff/marne.toml --record`: 28 passed, `goals` among them) fails
`electrical`: five `pwdata` inputs meet logic with no buffer between, and which repair step took
their port buffers out is not yet traced. It also fails `levels`, because the lane's GDS was
written again after the lane's own run 037 (from the same DEF); for the same reason the top's
run counted each lane by its Liberty view alone, so its `power_mw` of 60.1 mW leaves out the
lanes' own power, and 88.9 mW is the figure comparable to release 1.1's 116.0 (the top's cells
16.12 mW, the memories' fixed 44.0 mW and eight lanes at 3.60 mW). The project's own checks on run 037's layouts (`make checks`) pass flat timing at
SS and FF (worst setup +31.9 ps at SS, worst hold +3.3 ps at FF), scan shift on all 36 top
chains, latency (69 clk_h), SLVT share (top 2.42%, lane 1.38%) and the lane's clock tree, and
fail in four places:

- `check-cell-classes-marne`: 10,283 data buffers at the top against the bound of 9,023. The
  first recovery layout reached 8,914 on an earlier lane; slew repair after placement and setup
  repair after the tree put them back (runs/035_recovery.rst, What limits the rest).
- `check-clock-tree-marne`: clk_h skew 105.9 ps at SS against 100 ps (release 1.1: 34.2 ps).
  Not yet traced; the lanes' sample registers, now clocked one buffer early, are the likely
  part.
- `check-lane-boundary`: lane 6's lag at FF reads -3.4 to 31.5 ps against the narrowed window's
  28 ps, and its shift-mode lags leave their windows by 0.7 to 1.4 ps. Flat timing still meets
  hold there (above).
- `check-abstract`: the floorplan placed 439 of the 509 pins afresh for the new netlist, so the
  LEF abstract is not release 1.1's, and `handoff/` now holds release 1.2's.

What comes next is one more top layout with the ports' buffers kept, the pins placed from
release 1.1's abstract, the lane-6 trim held to the window, and the route stage's hold padding
left out, then the top's sign-off and the release runs. Figures below are from the build of
commit `2427a6e` (runs 037 and 038).

## Earlier releases

Release 1.1 is commit `20459b7` (its figures come from the build of commit `a7c49c8`, runs 031 to
033) and release 1.0 is commit `1fbaad3` (runs 026 to 028). A checkout may lack the tags, so
check out the commit itself: `git checkout 20459b7 && make signoff` builds release 1.1 (the 1.0
levels, then the ECO on the 1.0 top), and `git checkout 1fbaad3 && make signoff` builds release
1.0. Their records are `runs/031_release_1_1.rst` and `runs/028_release.rst`.

## Hand-off

`make handoff` (which `make signoff` runs before the sign-off) builds the views that chip integration receives into
`build/handoff/`: the merged GDS, the Verilog netlists of both levels, SPEF of both levels at
SS, TT and FF, the top's LEF abstract (M7 open in the chip-bus bands), a Liberty view of the top
for each mode (func, shift) at SS, TT and FF, and a self-contained SDC for each mode. The
abstract, the Liberty views and the constraints are also committed in `handoff/`, and the top's
sign-off checks that they equal the built ones. `make check-abstract` holds the built LEF to
release 1.1's, byte for byte. `make check-handoff-models` compares each Liberty view's port
slacks with flat timing and fails beyond 8 ps either way; release 1.1's views read `pwdata[29]`
hold about 6 ps better than flat timing, and tightening the bound on that side to 2 ps is open
(below). `doc/integration.rst` is written for chip integration.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers, the functional definition and every rule seen at the
  ports, the digitizer reference among them.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `doc/slack_table.rst`: worst slack for each pair of clk_s, clk_h and clk_q at SS and FF, from
  flat timing of the release 1.1 top (generated by the `slack-table-doc` target of its commit), with the reason
  why no timed path joins clk_q to clk_s.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each level
  (`signoff/marne_lane.toml`, `signoff/marne.toml`), with the open items in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also says which tool runs each step.
- OpenROAD (SPEF of the hand-off), KLayout (GDS merge, pictures), SymbiYosys (mutant proofs),
  Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

`build/` holds every result and is never committed; it may be a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock; benches, coverage and mutants of the lane and of the patched release 1.1 RTL, the 1.0 top's bench, and the discard runs at three seeds; the lane through placement with its equivalence proof and floorplan check; the own checks that need no routed layout; and the early sign-off of both levels. The steps run in three groups side by side. Ends with `N passed, N failed`. |
| `make synth` | Synthesis of both levels |
| `make layout` | Both levels to GDS, with the lane's abstract and timing views for the top |
| `make sim` | Every bench run of both levels in the simulator |
| `make signoff` | Both levels from a clean checkout to GDS and the hand-off views, the sign-off command on the lane and the top, the project's own checks with their failing cases (classes and power groups, abstract, flat timing, clocks, scan, lane boundary, hand-off views), the discard runs and their mutants (`SIGNOFF_FLAGS=--record` or `--release` is passed on, `SIGNOFF_FLAGS_NAME` to one configuration) |
| `make discard-tests`, `make discard-mutants` | The discard interrupt's runs on the RTL and the routed netlist, and the mutants of its logic |
| `make fold-proof`, `make top-equivalence` | The folded top's netlist against release 1.1's patched RTL, and against its own RTL |
| `make measure-power-LEVEL`, `make check-cell-classes`, `make extraction-compare-LEVEL` | Power by group, cells by class with the buffer bounds, and the flow's parasitics against the sign-off's |
| `make handoff` | The hand-off views from the built layouts; `make handoff-commit` refreshes `handoff/` |
| `make mutant-proofs` | Proofs that the surviving mutants change no output (about 9 minutes) |
| `make readme-picture`, `make layout-picture` | The pictures of the routed layouts in `doc/images/` |

CI runs `.ci/run`, which installs what the machine lacks and calls `make ci`.
