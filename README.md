# Marne-ETS

Marne-ETS is the band-stitched equivalent-time recombiner of a sampling-oscilloscope
acquisition ASIC, in ASAP7 at 1.2 GHz. Eight hardened lane partitions (`marne_lane`) each
correlate one band of the digitizer stream against a 64-sample template and estimate the band's
offset in 1/16 sample. The top (`marne`) holds each band's record in a hold buffer, turns the
eight offsets into the acquisition's phase and per-band shifts, aligns and adds the bands, and
accumulates the stitched 512-sample record into one of sixteen phase bins in sixteen SRAMs.
The bins are streamed out over AXI4-Stream, and the block is controlled over APB4.

![Routed top level](doc/images/marne_layout.png)

The routed release 1.1 top, 359.4 x 222.2 um (a generated file, drawn from `build/marne_eco/final.def` by
`flow/picture_routed.py` through `make readme-picture`). Light blue: lanes. Green: SRAMs. Gray:
standard cells (fillers and taps left out). Amber: M5 and M6 supply straps. Crimson: M7 supply
straps. Purple hatching: the M7 chip-bus bands kept free. The routed lane is pictured in
`doc/plan.rst`.

## Release 1.1: discard interrupt

Release 1.1 adds IRQ_STATUS bit 1, DISCARD, set at every discarded acquisition and enabled onto
`irq` by IRQ_ENABLE bit 1 (*Marne-ETS interface*, section Discard interrupt). It is made as an
ECO on the routed 1.0 top, with the lanes untouched. `eco/` holds the RTL and bench patches
against the frozen 1.0 sources, which make applies to a copy in the build; `make eco`
synthesizes the patched RTL, finds the changed registers (`u_apb.irq`, `u_apb.prdata[1]`) and
the 9 added ones, brings their cones into the routed 1.0 database with every start cell locked,
puts the new flops into the scan chains of their clocks, and routes incrementally
(`flow/eco.mk`). Its sign-off configuration is `signoff/marne_eco.toml`, which includes the
top's locked limits unchanged and holds the ECO's [frozen] table and goals.

Release 1.1 is signed off. Run 031 (`runs/runs.csv`, build of commit `a7c49c8`) gives SIGNOFF
PASS at the lane (28 checks passed), at the 1.0 top (30) and at the ECO top (32, its goals and
[frozen] table among them), and every own check and failing case passes on both tops. `make
signoff` on a clean clone of `a7c49c8` (run 032, 80 min) gives SIGNOFF PASS at all three with the
same figures, the same DEF, and every own check passing. `signoff run
signoff/marne_eco.toml --release` (run 033) gives SIGNOFF PASS (32 checks passed; not applicable:
antenna, faults). `signoff/pending` is empty. CI on a
clean clone of `15edd5d`: 11 passed, 0 failed, 9.7 min. The release commit is tagged `v1.1`; its record is
`runs/031_release_1_1.rst`. The commits after `a7c49c8` change documents, the slack table's
wording and add a make target for it; the layouts and the sign-off read none of it.

| Figure | Release 1.0 top (run 031, as run 027) | Release 1.1 ECO top (run 031) |
|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS |
| Setup, func, SS / FF | +223.3 / +339.7 ps | +223.3 / +339.7 ps |
| Hold, func, SS / FF | +28.1 / +6.0 ps | +16.8 / +5.6 ps |
| Power, of it leakage (sign-off workload) | 116.0 mW, 3.12 mW | 116.0 mW, 3.12 mW |
| Static IR drop | 0.95% | 0.95% |
| Cells added / removed / resized / moved | | 65 / 3 / 0 / 0 (goals: at most 150 added, 0 moved) |
| Nets rerouted | | 138 (goal: at most 330) |
| Flat timing, both levels (`make check-slack-table`) | setup +31.6 ps SS, hold +8.6 ps FF | setup +31.6 ps SS, hold +8.6 ps FF |
| Insertion delay at SS, skew within / between clocks | 470.6 ps, 34.2 / 27.0 ps | 470.6 ps, 34.2 / 27.0 ps |
| Scan chains (`make check-scan-shift`) | 36, longest 4,576 flops | 36, longest 4,580 flops |
| Coverage of the patched RTL | | lines 100%, branches 99.7% |
| Discard runs (`make eco-tests`) | | RTL 15 of 15 (5 runs, seeds 1, 11, 22); gate level 7 of 7 |
| Mutants of the new logic (`make eco-mutants`) | | 19 of 19 caught at seeds 1, 11 and 22 |
| Hand-off views against flat timing (`make check-handoff-models`) | -3.4 to +6.1 ps with the fixed view writer (-17.4 to +6.1 ps as released in 1.0) | -3.4 to +6.1 ps |

Both tops keep the pins, outline, lanes, macros, power grid, M7 bands and clock tree of release
1.0; the LEF abstract is identical. The shift-mode Liberty views are now built from lane views
made from the hand-off parasitics, which removed their 17.4 ps of pessimism on `scan_en`
(below, Hand-off).

## Release 1.0

Release 1.0 is commit `1fbaad3`, tagged `v1.0`; `git checkout v1.0` and `make signoff` build and
sign it off. This tree still builds it too: `make signoff` lays out release 1.0's levels from
its unchanged RTL, constraints and scripts, signs off the lane and the 1.0 top, and only then
makes the ECO. Its record is `runs/028_release.rst`, with the verdicts of the clean run and of
the release runs, the project checks, a comparison with run 017 and what was not run.

Both levels are signed off. `make signoff` on a clean checkout (run 026, then run 027 after
the fixes it called for) rebuilds both levels to GDS and the hand-off views, and gives SIGNOFF PASS
at the lane and at the top; every project check and its failing case passes. The release runs
(`signoff run signoff/NAME.toml --release`, run 028) give SIGNOFF PASS at both levels.
The RTL is frozen (below).

The figures below come from the scripts and RTL of commit `24eeb58`, laid out from a clean
checkout by `make signoff` (run 026) and signed off by it (run 027); each names its run in
`runs/runs.csv` or the project's own check that made it. The record of the closure work is `runs/018_closure.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, setup +59.4 ps at SS, hold +5.7 ps | 027 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, setup +223.3 ps, hold +6.0 ps, 116.0 mW | 027 |
| Flat timing, both levels, SS and FF | no negative slack | every pair met; worst setup +31.6 ps (clk_h, SS, inside a lane), worst hold +8.6 ps (clk_s, FF) | `make check-slack-table`, `doc/slack_table.rst`, 027 |
| Throughput | 128 clk_h per acquisition | 128 (`FIGURE acq_interval_cycles`) | top bench, workload run, 027 |
| Trigger to offset latency | at most 100 clk_h | 67.5 to 69 clk_h | `make check-latency`, 027 |
| Insertion delay from clk_s at SS | at most 700 ps | clk_h 470.6, clk_q 468.1, clk_s 458.7 ps (top with lanes); lane alone 210.3 ps | `make check-clock-tree`, 027 |
| Skew | at most 100 ps | within a clock 34.2 ps, between clocks where they meet 27.0 ps (top with lanes); lane 7.4 ps | `make check-clock-tree`, 027 |
| SLVT share | at most 35% of cells | top 2.66%, lane 1.42% | `make check-cell-mix`, 027 |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.25%, top 0.95% | 027, 027 |
| Starting utilization (placed) | lane 56%, top 52% | lane 57.9%, top 51.7%; routed lane 61.5%, top 52.2% | `make check-cell-mix`, 027 |
| Outline | lane 5,200 um2, top 80,000 um2 | lane 82.08 x 62.91 um (5,163.7 um2), top 359.424 x 222.21 um (79,867.6 um2) | sign-off goals, 027 |
| Lane size | about 22,000 cells | 15,723 synthesized at LAGS 24 (the accepted maximum) | 026 |
| Top size, own cells | about 17,000 | 23,092 synthesized | 026 |
| Scan shift | every chain | all 36 top chains through the routed netlists of both levels | `make check-scan-shift`, 027 |
| Lane boundary | the lane's windows and port minimums | every corner and mode met; lag at FF -24.7 to 17.3 ps in a window of -37 to 33 ps | `make check-lane-boundary`, 027 |

The lane is smaller than planned because a lag unit synthesizes to about 500 cells against the
plan's 840, so even the largest accepted lag count (24) stays under 22,000 cells. The top's own
logic is larger than planned, mostly in the eight aligners.

The insertion delay is spent as 95 ps from the clk_s pin through the trunk, 75 ps through the
divider, 93 ps of top tree to the lane pins and about 133 ps inside a lane. Every clock cell is
SLVT, and the top's registers are balanced to the lanes' registers. Each lane's constraints
allow clk_h a window of lag behind clk_s that holds what flat timing of the routed top gives,
early against late from the trunk's end, and `make check-lane-boundary` holds every routed top
to the windows and to the lanes' minimum delays at the control ports.

Both benches pass: lane 12 runs, top 12 runs, and both also on the routed netlists (gate-level,
24 runs each, run 027). The divider alignment simulation is the top bench's gearbox run
(`marne_tb +test=gearbox`, seeds 1 and 2): correct data through every gearbox phase after reset
and after a scan shift, on the RTL and on the routed netlists (run 027). Coverage is 100% of lines and branches at the lane, and 100% of lines and
99.7% of branches at the top, checked in CI. Mutants caught: lane 29 of 30 and 19 of 20 in
control, top 29 of 30 and 20 of 20, on bench seeds 1, 11 and 22 alike. The three survivors (top
28, a lost reset of one lane's `ctl_arm` boundary register; lane 28 and lane 100) are proved by
`make mutant-proofs` to change no output of the logic that reads them; each proof covers that
sub-block alone, in functional mode.

### RTL freeze

The RTL is frozen at commit `338aab0` (the clock unit's clk_s registers on the replica output).
From there on, an RTL change needs a reason from a report, a review or a failing test, named in
its commit.

## Hand-off

`make handoff` (which `make signoff` runs before the sign-off) builds the views that chip integration receives into
`build/handoff/`: the merged GDS, the Verilog netlists of both levels, SPEF of both levels at
SS, TT and FF, the top's LEF abstract (M7 open in the chip-bus bands), a Liberty view of the top
for each mode (func, shift) at SS, TT and FF, and a self-contained SDC for each mode. The
abstract, the Liberty views and the constraints are also committed in `handoff/`, and the top's
sign-off checks that they equal the built ones; they are the ECO top's, and the LEF is identical
to release 1.0's. The top's Liberty views take lane views that the hand-off writes again in each
mode from the hand-off SPEF of each corner. `make check-handoff-models` compares each Liberty
view's port slacks with flat timing and fails beyond 8 ps either way: the views read every port
from 3.4 ps worse to 6.1 ps better (run 031). Release 1.0's views, which took the layout
flow's lane views and so the flow's own extraction, read `scan_en` setup in shift up to 17.4 ps
worse. `doc/integration.rst` is written for chip integration.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers, the functional definition and every rule seen at the
  ports, the digitizer reference among them.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `doc/slack_table.rst`: worst slack for each pair of clk_s, clk_h and clk_q at SS and FF, from
  flat timing of the release 1.1 top (generated by `make eco-slack-table-doc`), with the reason
  why no timed path joins clk_q to clk_s.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each level
  (`signoff/marne_lane.toml`, `signoff/marne.toml`) and for the ECO top of release 1.1
  (`signoff/marne_eco.toml`).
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
| `make signoff` | Every level from a clean checkout to GDS, then the ECO and the hand-off views, the sign-off command on the lane, the 1.0 top and the ECO top, and the project's own checks with their failing cases on both tops (`SIGNOFF_FLAGS=--record` or `--release` is passed on, `SIGNOFF_FLAGS_NAME` to one configuration) |
| `make eco` | The ECO of release 1.1 on the routed 1.0 top, to GDS, in `build/marne_eco/` |
| `make eco-tests`, `make eco-mutants`, `make eco-checks` | The discard runs on the patched RTL and on the ECO netlist, the mutants of the new logic, and the own checks on the ECO top |
| `make handoff` | The hand-off views from the built layouts; `make handoff-commit` refreshes `handoff/` |
| `make mutant-proofs` | Proofs that the surviving mutants change no output (about 9 minutes) |
| `make readme-picture`, `make layout-picture` | The pictures of the routed layouts in `doc/images/` |

CI runs `.ci/run`, which installs what the machine lacks and calls `make ci`.
