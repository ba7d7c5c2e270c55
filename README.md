# Marne-ETS

Marne-ETS is the band-stitched equivalent-time recombiner of a sampling-oscilloscope
acquisition ASIC, in ASAP7. Eight hardened lane partitions (`marne_lane`) each
correlate one band of the digitizer stream against a 64-sample template and estimate the band's
offset in 1/16 sample. The top (`marne`) holds each band's record in a hold buffer, turns the
eight offsets into the acquisition's phase and per-band shifts, aligns and adds the bands, and
accumulates the stitched 512-sample record into one of sixteen phase bins in sixteen SRAMs.
The bins are streamed out over AXI4-Stream, and the block is controlled over APB4. It is built
in two grades from one RTL: clk_s at 1.2 GHz (a 4.8 GS/s digitizer) and at 1.4 GHz (5.6 GS/s).

![Routed top level](doc/images/marne_layout.png)

The routed release 1.5 top of the 1.2 GHz grade, 359.4 x 222.2 um (a generated file, drawn from
`build/marne/final.def` by `flow/picture_routed.py` through `make readme-picture`). Light blue:
lanes. Green: SRAMs. Gray: standard cells (fillers and taps left out). Orange-red: spare clusters,
drawn grown by 1.5 um. Amber: M5 and M6 supply straps. Crimson: M7 supply straps. Purple
hatching: the M7 chip-bus bands kept free. The routed lane is pictured in `doc/plan.rst`.

## Release 1.5: the sequencer mended, the top laid out again

Release 1.5 lays the top out again at both grades, from RTL that mends two faults of release
1.4's sequencer (`doc/design_review.rst`, rows S5-01 to S5-06):

- A readout no longer starts while a trigger taken under the last arm can still be on its way.
  In release 1.4 a FLUSH, or an ACQ_COUNT write at or below COUNTED, that reached the core as the
  lanes were armed again after a discarded acquisition could split the next acquisition between
  two banks. The readout now also waits until the arming permit has been low at two clk_q edges.
- A core reset no longer loses BANK_DONE after a readout whose last beat was taken. The reset
  no longer withdraws the request to the APB side, and a last beat taken as the reset arrives
  still raises it. The APB side holds the acknowledge high in its own reset, which clears a
  request left from power-up, so presetn must be released after rst_n has been held for its
  minimum length with clk_s running (*Marne-ETS interface*, Resets).
- IRQ_SET, which release 1.4 added as a metal-only ECO, is now part of `rtl/` and `tb/`. At
  commit `08257b5` both equal release 1.4's patched copies file by file. REVISION reads 0x02.
- The ECO's patches, scripts, bench and sign-off configurations (`eco/`, `flow/eco.mk`,
  `flow/eco_*.tcl`, `flow/eco_wires.py`, `flow/marne*_eco.tcl`, `tests/eco/`,
  `signoff/marne*_eco.toml`) stay in the tree but are no longer built or run by CI. They run at
  commit `e29f204` (release 1.4), where `make eco` and `make signoff` build them.
- Placement's design repair leaves the memories' read-data nets alone. In release 1.4 its
  wire-length rule put about 3,000 buffers on them, which neither slew nor timing needed, and
  the 1.2 GHz top missed release 1.2's goal of 9,023 data buffers.
- The lanes are release 1.3's RTL, constraints and layout settings. Rebuilt here, their
  sign-off figures equal release 1.3's at both grades (at 1.2 GHz 2,849.8 um2 and 3.58 mW, at
  1.4 GHz 2,916.3 um2 and 4.22 mW), and the layout scripts' changes of this release leave them
  byte for byte as they were. The pins, the outline and the LEF abstract are release 1.1's at
  both grades. The top keeps its spare clusters, placed again for the new layout.

The release's layouts are `runs/054_release_1_5.rst` and its `make signoff` run is
`runs/055_release_1_5_signoff.rst`. Figures of the build of commit `614b864` (run 055, from an
empty build folder, whose four layouts are byte-identical with run 054's; the layouts come from
the scripts of `de10dcc` and the RTL of `125b05e`, which later commits leave unchanged):

| Figure | Limit or goal | 1.2 GHz grade | 1.4 GHz grade |
|---|---|---|---|
| Top setup / hold (sign-off) | met | +220.7 / +5.0 ps | +64.0 / +5.3 ps |
| Flat setup at SS / hold at FF, both levels (slack table) | no negative slack | +33.4 / +1.2 ps | +30.2 / +6.1 ps |
| Top `power_mw` (sign-off workload) | 110.0 | 88.6 | 103.6 |
| Top `cell_area_um2` | 5,260 | 4,555.3 | 4,723.0 |
| Static IR drop, top (sign-off) | 2.0% | 0.78% | 0.90% |
| Top data buffers (class script) | 9,023 at 1.2 GHz | 6,645 | 6,509 |
| Spare clusters / cells / area, worst reach | reach 25 um | 42 / 420 / 45.9 um2, 24.73 um | 41 / 410 / 44.8 um2, 24.73 um |
| SLVT share, top (own check) | 35% | 4.33% | 4.10% |
| Insertion from the clk_s pin at SS (own check) | 700 ps | 535.0 ps | 499.6 ps |
| Skew in a domain / between domains (own check) | 100 ps | 59.2 / 35.4 ps | 36.5 / 30.8 ps |
| Trigger to offset at the sequencer (own check) | 100 clk_h | 69 | 69 |
| Lane boundary, FF lag (own check, every scene) | in the lane's window | **23.0 ps against 20 (missed)** | pass |
| Sign-off with the release bars (run 055): lane / top | SIGNOFF PASS | 27 / 30 checks passed | 27 / 30 checks passed |

**Release 1.5 is not signed off.** The design is signed off when one `make signoff` run gives
SIGNOFF PASS for every configuration and every own check passes, and three items stand open
in `signoff/pending`:

- The 1.2 GHz grade's lane boundary (`make check-lane-boundary`): at FF the clk_h lag of lanes
  2, 3, 6 and 7 ends at up to 23.0 ps, past the lane's window end of 20 ps, so the lane's own
  sign-off does not cover those lanes at that corner. Flat timing of both levels still meets
  hold there, by 1.2 ps. The cause and three repairs that were tried are in run 054.
- `make lane-release-proof` and `make lane-release-assumed`: the gated lane is not proved
  equal to release 1.1's lane from reset; both runs end undecided (runs 047 and 051).

`make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release`, run on a clean clone of `614b864` from an
empty build folder (run 055, 5,210 s), rebuilt all four layouts byte for byte and gave SIGNOFF
PASS for every configuration under the release bars: the lanes with 27 checks passed and the
tops with 30, `record` and `goals` among them (`lock` is judged only inside the project's own
folder, and passes there and in `make ci`). It failed on two own targets: the lane boundary
above, and `make discard-mutants`, one of whose mutant lines had not followed the fold of
IRQ_SET and did not apply. That line was brought up to date after the run, and the 19 discard
mutants are then caught at every seed. No `make signoff` run has passed for release 1.5.

What else stays open or was not run:

- Hold is thin at 1.2 GHz: +5.0 ps at the sign-off and +1.2 ps in flat timing at FF, on the
  clk_s to clk_h paths of the lanes whose lags are high.
- The power-up order of the two resets (S5-04) is a rule of the interface, not a test of the
  bench; a reviewer's own bench showed the failure it prevents.
- Power and IR drop over the accumulation window (run 049) and leakage at SS were not measured
  again on these layouts. The kit has no metal fill rules, and the layouts have no metal fill.
- Some of the bench's older reset cases may hold rst_n a fraction of a clk_s cycle under its
  16-cycle minimum, because they count falling clock edges from an arbitrary time.

## Earlier releases

| Release | Commit | What it brought | Records | Sign-off |
|---|---|---|---|---|
| 1.4 | `e29f204` (tag `v1.4`) | Spare clusters and REVISION in a new top layout at both grades, and IRQ_SET as a metal-only ECO on it | runs 049 to 053 | Each of its six configurations gave SIGNOFF PASS alone (`--record`), but its 1.2 GHz top missed the data-buffer goal (9,402 against 9,023), so its `make signoff` would fail, and the two lane proofs were undecided. No `make signoff` and no `--release` run was made, so release 1.4 was not signed off as a whole. |
| 1.3 | `a546bb6` | The 1.4 GHz grade of both levels | runs 044 to 048 | `make signoff SIGNOFF_FLAGS=--release` passed on a clean clone of `1cdd6ba` (run 048); `make lane-release-proof` was undecided (run 047), a listed miss outside `make signoff` |
| 1.2 | `c7763c5` | Power and area recovery of both levels | runs 034 to 043 | Signed off (runs 040 to 043) |
| 1.1 | `20459b7` | The discard interrupt, as an ECO on release 1.0's top | runs 031 to 033 | Signed off (run 031) |
| 1.0 | `1fbaad3` | First release of both levels | runs 026 to 028 | Signed off (run 028) |

A checkout may lack the tags, so check out the commit itself: `git checkout e29f204 && make
signoff` builds release 1.4 (the lanes, the bases and the metal-only ECOs), and so on. The
lanes of releases 1.4 and 1.5 are release 1.3's, and the 1.2 GHz grade of release 1.3 is
release 1.2's layout.

## Hand-off

`make handoff` (`make handoff GRADE=1400` for the 1.4 GHz grade; `make signoff` runs both)
builds the views that chip integration receives into `build/handoff/` (`build/handoff_g1400/`):
the merged GDS, the Verilog netlists of both levels, SPEF of both levels at SS, TT and FF, the
top's LEF abstract (M7 open in the chip-bus bands), a Liberty view of the top for each mode
(func, shift) at SS, TT and FF, and a self-contained SDC for each mode. The abstract, the
Liberty views, the constraints, the slack table and the table of spare clusters (`make
spare-table-doc`) are committed in `handoff/` for the 1.2 GHz grade and in `handoff/g1400/` for
the 1.4 GHz grade, and each top's sign-off checks that they equal the built ones. `make
check-abstract` holds the built LEF of each grade to release 1.1's, byte for byte. `make
check-handoff-models` compares each Liberty view's port slacks with flat timing and fails when
a port reads more than 8 ps worse or 2 ps better than flat timing. `doc/integration.rst` is
written for chip integration and says what changed for the chip.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers, the functional definition and every rule seen at the
  ports, the digitizer reference among them.
- `doc/design_review.rst`: the review table of the plan and of each later change.
- `doc/integration.rst`: notes for chip integration.
- `handoff/spare_clusters.rst` and `handoff/g1400/spare_clusters.rst`: each spare cluster's
  place and free cells, from the routed top.
- `handoff/slack_table.rst` and `handoff/g1400/slack_table.rst`: worst slack for each pair of
  clk_s, clk_h and clk_q at SS and FF, from flat timing of each grade's routed top and lane
  (`make slack-table-doc`, with `GRADE=1400` for the 1.4 GHz grade), with the reason why no
  timed path joins clk_q to clk_s.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each level and grade
  (`signoff/marne_lane.toml`, `signoff/marne.toml`, `signoff/marne_lane_g1400.toml`,
  `signoff/marne_g1400.toml`), with the open items in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also says which tool runs each step.
- OpenROAD (SPEF of the hand-off), KLayout (GDS merge, pictures), SymbiYosys (mutant proofs),
  Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

`build/` holds every result and is never committed; it may be a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lock; bench, coverage and mutants of the lane and of the top, each on its own RTL; the discard runs on the RTL at three seeds; the lane through placement with its equivalence proof, the floorplan check (spare grid count and reach among it) and that check's failing case; the own checks that need no routed layout, with their failing cases; and the early sign-off of both levels at both grades, each lane on its placement and each top on its synthesized netlist. The steps run in three groups side by side. Ends with `N passed, N failed`. |
| `make synth` | Synthesis of both levels at both grades |
| `make layout` | Both levels of both grades to GDS, with each lane's abstract and timing views for its top (`make layout-lane`, `layout-top`, `layout-lane-g1400`, `layout-top-g1400` for one) |
| `make sim [GRADE=1400]` | Every bench run of both levels in the simulator, at the grade's clk_s period |
| `make signoff` | Both levels of both grades from a clean checkout to GDS and the hand-off views; the sign-off command on all four configurations; the project's own checks of each grade with their failing cases (classes and power groups, abstract, flat timing, clocks, scan, lane boundary, hand-off views, spares); the discard runs and the mutants of the discard, IRQ_SET and sequencer logic (`SIGNOFF_FLAGS=--record` or `--release` is passed on, `SIGNOFF_FLAGS_NAME` to one configuration) |
| `make checks GRADE=1400` | Any own check or measure below at the 1.4 GHz grade; without `GRADE` the 1.2 GHz grade |
| `make discard-tests`, `make discard-mutants`, `make irq-set-mutants`, `make sequencer-mutants` | The discard interrupt's runs on the RTL and the routed netlist, and the mutants of the discard logic, of IRQ_SET and the revision field, and of the readout start and the BANK_DONE request, each caught at three seeds |
| `make fold-proof`, `make top-equivalence` | Release 1.2's fold commit's RTL and synthesized top against release 1.1's patched RTL, both from their commits; the top's netlist against its own RTL |
| `make measure-power-LEVEL`, `make check-cell-classes`, `make extraction-compare-LEVEL` | Power by group, cells by class with the buffer bounds, and the flow's parasitics against the sign-off's |
| `make handoff`, `make spare-table-doc` | The hand-off views from the built layouts, and the table of spare clusters; `make handoff-commit` refreshes `handoff/` (`handoff/g1400/` with `GRADE=1400`) |
| `make power-window [GRADE=1400]`, `make accumulation-window GRADE=1200` (or `1400`) | Power and IR drop of both levels over the workload's first accumulation, at TT and SS; the window comes from the lines the workload prints at its first trigger and at the start of its readout |
| `make lane-release-proof`, `make lane-release-assumed`, `make lane-release-invariant`, `make lane-release-correlator`, `make sample-counter-proofs` | The lane against release 1.1's lane RTL from reset, by equivalence and by a whole-lane miter that assumes a sample lemma (both end undecided, listed in `signoff/pending`), the lemma itself by induction, the correlators of both releases by model checking, and the sample counter's mutants |
| `make mutant-proofs` | Proofs that the surviving mutants change no output (about 9 minutes) |
| `make readme-picture`, `make layout-picture` | The pictures of the routed layouts in `doc/images/` |

CI runs `.ci/run`, which installs what the machine lacks and calls `make ci`.
