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

The routed release 1.4 top of the 1.2 GHz grade, 359.4 x 222.2 um (a generated file, drawn from
`build/marne_eco/final.def` by `flow/picture_routed.py` through `make readme-picture`). Light blue:
lanes. Green: SRAMs. Gray: standard cells (fillers and taps left out). Orange-red: spare clusters,
drawn grown by 1.5 um. Amber: M5 and M6 supply straps. Crimson: M7 supply straps. Purple
hatching: the M7 chip-bus bands kept free. The routed lane is pictured in `doc/plan.rst`.

## Release 1.4: spare cells and metal revision 1

Release 1.4 gives the top a way to take late logic changes in its metal layers alone, and uses
it once. At each grade the top is built twice. The base is laid out from the RTL with spare
clusters and a metal-programmable revision field, and signed off. The metal-only ECO then
changes only metal and via layers of the routed base, and is the release.

- REVISION (0x02C, read-only, pclk) gives the metal revision in bits [7:0]. Each bit comes from
  a pair of tie cells in `marne_revision`, one high and one low, and the read path is wired to
  one of them. The base reads 0x00.
- Spare clusters (`spare_*`) are placed after global placement by `flow/spares.tcl`, inputs
  tied, outputs open and placement fixed: a grid over the center band, one cluster beside each
  of the APB block, register file, sequencer, combiner and readout, and more until every band
  point lies within 25 um of a cluster. Each holds an inverter, NAND2, NOR2, AOI21, OAI21, XOR2,
  buffer, delay cell, a non-scan flop and a tie cell.
- Metal revision 1 adds IRQ_SET (0x030, write-only, reads 0 without an error): a write with
  `pstrb[0]` at 1 sets each IRQ_STATUS bit written with 1, so software can test the `irq` line.
  REVISION reads 0x01. The change is `eco/rtl.patch` and `eco/tb.patch`, which make applies to
  copies in `build/eco`, and `eco/irq_set.tcl`, which takes 22 spare gates from the nearest
  clusters, rewires REVISION bit 0 and adds, removes, moves or resizes no cell. Every unchanged
  net is held as special wiring while the changed nets are routed, and their wiring is spliced
  back (`flow/eco_connect.tcl`, `flow/eco_route_held.tcl`, `flow/eco_wires.py`,
  `flow/eco_finish.tcl`).
- The lanes are release 1.3's, and their layouts and views are byte-identical at both grades.
  They have no spare cells: one hardened lane is placed eight times, and the 1.2 GHz lane meets
  its cell-area goal by 0.16 um2.
- The pins, the outline and the LEF abstract are release 1.1's at both grades.

The base is `runs/052_spare_base.rst`, the ECO `runs/053_metal_eco.rst`. Figures of the build
of commit `12c6714` (bases from `51f9488`, whose scripts gave the same layouts):

| Figure | Limit or goal | 1.2 GHz base | 1.2 GHz ECO | 1.4 GHz base | 1.4 GHz ECO |
|---|---|---|---|---|---|
| Top setup / hold (sign-off) | met | +217.5 / +1.3 ps | +217.5 / +1.3 ps | +69.6 / +4.4 ps | +69.5 / +4.4 ps |
| Flat setup at SS / hold at FF (slack table) | no negative slack | +33.4 / +3.4 ps | +33.4 / +3.4 ps | +30.2 / +6.6 ps | +30.2 / +6.6 ps |
| Top `power_mw` (sign-off workload) | 110.0 | 88.7 | 88.7 | 103.6 | 103.6 |
| Top `cell_area_um2` | 5,260 | 4,909.1 | 4,909.1 | 4,991.1 | 4,991.1 |
| Static IR drop, top (sign-off) | 2.0% | 1.11% | 1.11% | 0.65% | 0.65% |
| Top data buffers (class script) | 9,023 at 1.2 GHz | **9,402 (missed)** | **9,402 (missed)** | 9,058 | 9,058 |
| Spare clusters / cells / area | reach 25 um | 41 / 410 / 44.8 um2 | 22 gates in use | 40 / 400 / 43.7 um2 | 22 gates in use |
| Worst reach over the band | 25 um | 24.73 um | | 24.73 um | |
| Cells added / removed / moved / resized | 0 | | 0 / 0 / 0 / 0 | | 0 / 0 / 0 / 0 |
| Nets rerouted (goal: the changed nets) | 53 and 52 | | 53 | | 52 |
| SLVT share, top (own check) | 35% | 4.03% | 4.03% | 3.05% | 3.05% |
| Insertion from the clk_s pin at SS (own check) | 700 ps | 520.6 ps | 520.6 ps | 502.5 ps | 502.7 ps |
| Skew in a domain / between domains (own check) | 100 ps | 60.1 / 36.3 ps | 60.1 / 36.3 ps | 48.2 / 36.2 ps | 48.2 / 37.1 ps |
| Trigger to offset at the sequencer (own check) | 100 clk_h | 69 | 69 | 69 | 69 |
| Lane boundary (own check, every scene) | in the windows | pass | pass | pass | pass |

**Release 1.4 is signed off at both grades, for the bases and the ECOs.** Each configuration was
run once with `--record` on the build of the table: `signoff/marne.toml` and
`signoff/marne_g1400.toml` give SIGNOFF PASS with 30 checks passed, `signoff/marne_eco.toml`
SIGNOFF PASS with 31 and `signoff/marne_g1400_eco.toml` SIGNOFF PASS with 31, `frozen` (base layers,
pins, pin order, outline and clock tree against the routed base), `equiv` against the patched
RTL's synthesis and `goals` among them. The lanes' sign-off is release 1.3's, whose layouts they
are. The own checks (`make checks checks-bad check-abstract check-abstract-bad` for each
`GRADE` and `TOP_LAYOUT`) pass with their failing cases, but for the 1.2 GHz data buffers below.
The ECO's bench runs on the patched copies at three seeds and its 16 mutants are caught at every
seed (`make eco-bench`, `make eco-bench-mutants`). `signoff/pending` is empty.

Release 1.4 is the commit tagged `v1.4`; its figures come from the build of `12c6714` (bases
from `51f9488`). The commits after `12c6714` change own checks, sign-off records, hand-off
tables and documents, and no layout.

What stays open or was not run in release 1.4:

- **The 1.2 GHz top's data buffers miss release 1.2's goal**: 9,402 against 9,023 (release 1.2:
  8,845), so `make check-cell-classes` fails at the 1.2 GHz grade on the base and the ECO, a
  listed miss, and `make signoff` ends with that failure. The growth is in placement's design
  repair on the new netlist. A probe found the cause (run 052): chains of long-wire buffers on
  the memories' read-data nets, which neither slew nor timing needs. Holding those nets out of
  design repair cut the count to 6,215 at the tree stage with every scene met, but that layout
  stopped in the route stage's legalization, and it was not taken into this release.
- The 1.2 GHz grade's margins are thin: hold +1.3 ps at the sign-off and +3.4 ps flat at FF,
  where the route stage's last-violation ECO gave the digitizer ports their margin (run 052),
  and the FF lane lag reaches 19.6 ps against the lanes' window end of 20 ps.
- Review rows R4-06 (tie-high cells beside their tie-low), R4-07 (FF hold per endpoint of the
  tapped nets) and the R4-08 blockages around held clock wires were not done; the ECO moved no
  lane lag by more than 0.1 ps and pclk hold at FF by at most 0.5 ps. The kit has no metal fill
  rules and the base has no metal fill, so the ECO adds none.
- `make signoff` was not run from a clean checkout for release 1.4, and no `--release` run was
  made: the six configurations take about four hours in a row. Each was signed off alone, as
  above, on a build that make brought up to date from the committed files, and CI passed on a
  clean clone of `7884bea` (13 passed, 0 failed, 957 s), whose code is the release's.

## Release 1.3: a 1.4 GHz grade

Release 1.3 adds a 1.4 GHz grade of the same block: clk_s at 1.4 GHz, clk_h at 700 MHz and
clk_q at 350 MHz, with pclk and scan shift at 100 MHz. Both grades share the RTL, the
testbenches, the outline of both levels, every pin and the LEF abstract, which is release 1.1's
byte for byte at both grades. Each grade has its own synthesis, layout, sign-off configuration
and hand-off views: the 1.2 GHz grade is `marne_lane` and `marne` (`signoff/marne_lane.toml`,
`signoff/marne.toml`), the 1.4 GHz grade `marne_lane_g1400` and `marne_g1400`
(`signoff/marne_lane_g1400.toml`, `signoff/marne_g1400.toml`). The constraints take the grade
as `MARNE_GRADE` beside the mode and the corner, and every port budget keeps its value in ns.
The RTL is release 1.2's, and so are the 1.2 GHz grade's layouts, which release 1.3's scripts
rebuild byte for byte.

The grade was reached by implementation alone. Synthesized at its own clock, with the layout
settings of the 1.2 GHz grade, both levels met every path (baseline, `runs/044_g1400_baseline.rst`).
The one change is the lane's FF lag window at this grade (-26 to 30 ps), taken from the routed
1.4 GHz top, where routing had moved two lanes' lags past the 1.2 GHz grade's 20 ps
(`runs/045_g1400_closure.rst`).

Figures of both grades (1.2 GHz: build of `e2427fc`, runs 040 and 041, rebuilt unchanged in run
043; 1.4 GHz: build of `091aa33`, run 045):

| Figure | Limit or goal | 1.2 GHz grade | 1.4 GHz grade |
|---|---|---|---|
| Lane setup / hold (sign-off, every mode, SS and FF) | met | +43.7 / +3.3 ps | +25.0 / +3.5 ps |
| Top setup / hold (sign-off) | met | +197.3 / +4.1 ps | +54.7 / +2.5 ps |
| Flat setup at SS / hold at FF, both levels (slack table) | no negative slack | +33.4 / +4.2 ps | +30.2 / +2.5 ps |
| Top `power_mw` (sign-off workload at the grade's clock) | 110.0 | 88.7 | 103.4 |
| Lane `power_mw` | 3.95 at 1.2 GHz, 4.45 at 1.4 GHz | 3.58 | 4.22 |
| Top `cell_area_um2` | 5,260 | 4,758.9 | 4,720.3 |
| Lane `cell_area_um2` | 2,850 at 1.2 GHz, 3,135 at 1.4 GHz | 2,849.8 | 2,916.3 |
| SLVT share, top / lane (own check) | 35% | 4.21% / 1.45% | 3.67% / 5.44% |
| Insertion from the clk_s pin at SS, top (own check) | 700 ps | 518.9 ps | 514.3 ps |
| Skew in a domain / between domains, top (own check) | 100 ps | 56.1 / 47.3 ps | 60.3 / 33.8 ps |
| Trigger to offset at the sequencer (own check) | 100 clk_h | 69 | 69 |
| `bench_acq_interval_cycles` | 128 | 128 | 128 |
| Static IR drop, lane / top (sign-off) | 1.0% / 2.0% | 0.18% / 0.86% | 0.24% / 0.92% |
| Top data buffers / lane hold buffers (class script) | 9,023 / 782 at 1.2 GHz | 8,845 / 234 | 8,334 / 787 |

**Both grades are signed off at both levels.** At 1.4 GHz the lane's sign-off (`signoff run
signoff/marne_lane_g1400.toml --record`) gives SIGNOFF PASS with 27 checks passed, and the
top's (`signoff run signoff/marne_g1400.toml --record`, its `levels` check reading the 1.4 GHz
lane's run) SIGNOFF PASS with 30 passed, `goals` among them. The own checks of the grade
(`make checks checks-bad check-abstract check-abstract-bad GRADE=1400`) pass with their
failing cases: flat timing at SS and FF, scan shift on all 36 chains, latency, SLVT share,
insertion and skew, the lane boundary at every scene, the cell classes, the abstract, and
every hand-off view within 1.7 ps worse and 0.2 ps better than flat timing. `signoff/pending`
is empty. The 1.4 GHz grade's hold at FF is thin at both levels (+3.5 and +2.5 ps), and its
lane keeps 787 hold buffers against release 1.2's 234, because the wider FF window asks the
lane's hold repair for 10 ps more on the clk_s to clk_h transfers.

Release 1.3 was built once from an empty build folder with the release bars (run 048, `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of `1cdd6ba`, 2 h 33 min): SIGNOFF PASS for
all four configurations (lane 28 and top 31 checks at each grade, `record` among them), the own
checks and failing cases of both grades pass, and all four routed layouts are byte-identical
with the builds in the table. Release 1.2 was likewise rebuilt from empty (run 043, clean clone
of `e7d72fe`, 2 h 26 min) with every figure equal to the table's. Release 1.3 is the commit
tagged `v1.3`; its figures come from the build of `091aa33` (1.4 GHz) and `e2427fc` (1.2 GHz),
which run 048 rebuilt unchanged from commit `1cdd6ba`. Later commits add documents and
measurement targets only.

The grade was reviewed before its layouts were judged (`doc/design_review.rst`, rows SG-01 to
SG-03 and G-01 to G-12). What stays open or was not run:

- The two timers read one clk_h to clk_q path 94 ps apart on release 1.2's layout (G-03). Flat
  timing, which gives the slack table, adds a delay where it takes two inputs of a gate to switch
  together, and run 050 shows that on this path that delay is pessimism. The sign-off's reading
  is therefore not the optimistic one.
- Pulse width at the SRAM clock pins cannot be checked, because their views give no minimum
  pulse width (G-07).
- The digitizer reference differs between the grades by about 20 ps, so the front ends' clocks
  are balanced again when a chip changes grade (G-09, `doc/integration.rst`).
- Power and IR drop over the workload's accumulation part are measured at both grades (run 049),
  over the window that the workload's own lines give: 106.4 mW and 0.96% at 1.2 GHz, and
  123.8 mW and 1.10% at 1.4 GHz, under the 2% share of the top. Electromigration is not judged,
  because the kit has no current-density rule.
- The gated lane is not proved equal to release 1.1's lane from reset. Run 047's equivalence run
  and run 051's whole-lane miter, which assumes a separately proved lemma on the sample registers
  (`make lane-release-invariant` passes), both end undecided, so `make lane-release-proof` and
  `make lane-release-assumed` fail as listed misses. The changed part, the correlator, is proved equal at
  LAGS 24, 22, 18 and 14, and the sample counter's surviving mutants are proved equivalent
  (run 047, review rows PR-4 and PR-5).

## Release 1.2: power and area recovery (the 1.2 GHz grade)

Release 1.2 has the function, the ports, the outline and the LEF abstract of release 1.1, and
both levels laid out again for less power and cell area. Release 1.1's discard interrupt is
now part of the sources (`rtl/`, `tb/`); the ECO stage and its patches are gone, so `make` builds
the folded top directly. At the fold (commit `cea8a02`) the folded RTL equals release 1.1's patched RTL file by file, and the
top that the fold commit synthesizes is proved equal to that patched RTL. `make fold-proof` shows both
on any checkout with the history: it takes the two RTL trees from their commits, compares them, synthesizes
the fold commit's top with that commit's scripts and runs the proof (equivalent, in 16 s on this machine).
Both benches passed on the folded RTL. The clock gates added after the fold are proved against
their own RTL by the sign-off's equivalence check.

The baseline (release 1.1's layouts measured by class of cell, power group and hold path) is
`runs/034_baseline.rst`, the recovery layouts are `runs/035_recovery.rst`, and the closure is
`runs/039_release_1_2.rst`. The main measures, each taken at a cause that a measurement showed:

- The memories' clocks are gated by their chip enable (their Liberty charges every clock edge),
  the gated memories tap the tree one level higher so that they are still clocked ahead of
  their launching registers, and the lane's sample shift register stops its clock once its
  zeros are in.
- Placement keeps none of its own buffering (15,386 buffers in release 1.1), setup repair after
  the tree only sizes, the top has no fanout limit, and hold repair uses the kit's delay cells
  and pads no end that already meets its margin.
- The lane's FF lag window is -33 to 20 ps (it was -37 to 33 in release 1.1); the top trims the
  lanes' lags to the middle of their windows, and repairs them on the routed layout by
  threshold voltage where routing moved them.
- The flow estimates with layer parasitics fitted to the sign-off's extraction, and extracts its
  final layout as the sign-off does.
- The top places its pins from release 1.1's abstract, keeps its port buffers, and buffers the
  nets whose slew on global routes comes near the limit.

Figures of the build of commit `e2427fc` (lane: run 040; top: run 041; data and hold buffers by
the class script on the routed layout, whose cell area equals the sign-off's):

| Figure | Release 1.1 (run 034) | Release 1.2 | Goal |
|---|---|---|---|
| Top `power_mw` (sign-off workload) | 116.0 | 88.7 | at most 110.0 |
| Lane `power_mw` | 4.21 | 3.58 | at most 3.95 |
| Top `cell_area_um2` | 5,845.7 | 4,758.9 | at most 5,260 |
| Lane `cell_area_um2` | 2,965.1 | 2,849.8 | at most 2,850 |
| Top data buffers (class script) | 18,047 | 8,845 | at most 9,023 |
| Lane hold buffers (class script) | 1,564 | 234 | at most 782 |
| Top setup / hold (sign-off) | +223.3 / +5.6 ps | +197.3 / +4.1 ps | met |
| Lane setup / hold (sign-off) | +59.4 / +5.7 ps | +43.7 / +3.3 ps | met |

**Release 1.2 is signed off at both levels.** The lane's sign-off (run 040, `signoff run
signoff/marne_lane.toml --record`) gives SIGNOFF PASS with 27 checks passed, its goals among
them, and the top's (run 041, `signoff run signoff/marne.toml --record`) gives SIGNOFF PASS
with 30 passed, `levels` and `goals` among them. `signoff/pending` is empty. The lane's cell
area meets its goal by 0.16 um2 only, so any change to the lane's layout should be judged
against it first. The release runs (run 042, `--release`) give SIGNOFF PASS at the top with 31 passed, `record` among them, and SIGNOFF PASS at the lane with 28 passed. Release 1.2 is the commit tagged `v1.2`.

The project's own checks on the same build (`make checks`, `make check-abstract`,
`make check-handoff-models`) pass: flat timing of both levels at SS and FF (worst setup +33.4 ps
at SS, worst hold +4.2 ps at FF), scan shift on all 36 top chains, latency (69 clk_h), SLVT share
(top 4.21%, lane 1.45%), clock insertion and skew (clk_h 56.1 ps flat), the lane boundary at
every scene, the cell classes within their bounds, the top's abstract byte for byte against
release 1.1's, and every hand-off view within 2.4 ps worse and 0.7 ps better than flat timing.
Their failing cases were last run on the build of `2da1177`, one commit of layout scripts
earlier. Not run for release 1.2: a sequential proof of the new lane against release 1.1's
(review row PR-4; the benches and the equivalence with its own RTL pass) and a separate list of the
sample counter's mutants (PR-5); release 1.3 takes both up in run 047. The power of the
accumulation part, leakage at SS and IR drop at that power (PR-6, PR-7) are in run 046.

## Earlier releases

Release 1.3 is commit `a546bb6` (its figures come from the builds of `091aa33` and `e2427fc`,
runs 044 to 048), release 1.2 is commit `c7763c5` (build of `e2427fc`, runs 039 to 043),
release 1.1 is commit `20459b7` (build of `a7c49c8`, runs 031 to 033) and release 1.0 is commit
`1fbaad3` (runs 026 to 028). A checkout may lack the tags, so check out the commit itself:
`git checkout a546bb6 && make signoff` builds release 1.3 (both grades), `git checkout c7763c5
&& make signoff` release 1.2, `git checkout 20459b7 && make signoff` release 1.1 (the 1.0
levels, then the ECO on the 1.0 top), and `git checkout 1fbaad3 && make signoff` release 1.0.
Their records are `runs/048_release_1_3.rst`, `runs/039_release_1_2.rst`,
`runs/031_release_1_1.rst` and `runs/028_release.rst`. The 1.2 GHz grade of release 1.3 is
release 1.2's layout, byte for byte, and the lanes of release 1.4 are release 1.3's.

## Hand-off

`make handoff` (`make handoff GRADE=1400` for the 1.4 GHz grade; `make signoff` runs both)
builds the views that chip integration receives from the ECO top into `build/handoff/`
(`build/handoff_g1400/`): the merged GDS, the Verilog netlists of both levels, SPEF of both
levels at SS, TT and FF, the top's LEF abstract (M7 open in the chip-bus bands), a Liberty view
of the top for each mode (func, shift) at SS, TT and FF, and a self-contained SDC for each mode.
`TOP_LAYOUT=base` builds the base's into `build/handoff_base/` (`build/handoff_g1400_base/`).
The abstract, the Liberty views, the constraints, the slack table and the table of spare
clusters (`make spare-table-doc`) are committed in `handoff/` for the 1.2 GHz grade and in
`handoff/g1400/` for the 1.4 GHz grade, and each ECO's sign-off checks that they equal the
built ones. `make check-abstract` holds the built LEF of each grade to release 1.1's, byte for
byte. `make check-handoff-models` compares each Liberty view's port slacks with flat timing and
fails when a port reads more than 8 ps worse or 2 ps better than flat timing.
`doc/integration.rst` is written for chip integration and says what changed for the chip.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers, the functional definition and every rule seen at the
  ports, the digitizer reference among them.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `handoff/spare_clusters.rst` and `handoff/g1400/spare_clusters.rst`: each spare cluster's
  place, free cells and cells in use, from the routed ECO top.
- `handoff/slack_table.rst` and `handoff/g1400/slack_table.rst`: worst slack for each pair of clk_s,
  clk_h and clk_q at SS and FF, from flat timing of each grade's routed top and lane (`make
  slack-table-doc`, with `GRADE=1400` for the 1.4 GHz grade), with the reason why no timed path
  joins clk_q to clk_s.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each level, grade and
  metal revision (`signoff/marne_lane.toml`, `signoff/marne.toml`, `signoff/marne_eco.toml`,
  `signoff/marne_lane_g1400.toml`, `signoff/marne_g1400.toml`, `signoff/marne_g1400_eco.toml`),
  with the open items in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also says which tool runs each step.
- OpenROAD (SPEF of the hand-off), KLayout (GDS merge, pictures), SymbiYosys (mutant proofs),
  Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

`build/` holds every result and is never committed; it may be a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | The test command: the lock; bench, coverage and mutants of the lane and of the top, each on its own RTL; the discard runs on the RTL at three seeds; the lane through placement with its equivalence proof, the floorplan check (spare grid count and reach among it) and that check's failing case; the own checks that need no routed layout, with their failing cases; the early sign-off of both levels at both grades, each lane on its placement and each top on its synthesized netlist; and the ECO's bench on the patched copies with the design check and bench of its sign-off configuration. The steps run in three groups side by side. Ends with `N passed, N failed`. |
| `make synth` | Synthesis of both levels at both grades |
| `make layout` | Both levels of both grades to GDS, with each lane's abstract and timing views for its top (`make layout-lane`, `layout-top`, `layout-lane-g1400`, `layout-top-g1400` for one); the tops are the bases |
| `make sim` | Every bench run of both levels in the simulator |
| `make signoff` | Both levels of both grades from a clean checkout to GDS and the hand-off views, with the bases and the ECOs; the sign-off command on all six configurations (lanes, bases, ECOs); the project's own checks of each grade on the base and the ECO with their failing cases (classes and power groups, abstract, flat timing, clocks, scan, lane boundary, hand-off views, spares); the discard runs and their mutants; the ECO's bench and mutants (`SIGNOFF_FLAGS=--record` or `--release` is passed on, `SIGNOFF_FLAGS_NAME` to one configuration) |
| `make checks GRADE=1400 TOP_LAYOUT=base` | Any own check or measure below at the 1.4 GHz grade; without `GRADE` the 1.2 GHz grade, without `TOP_LAYOUT` the ECO |
| `make discard-tests`, `make discard-mutants` | The discard interrupt's runs on the RTL and the routed netlist, and the mutants of its logic |
| `make fold-proof`, `make top-equivalence` | The fold commit's RTL and synthesized top against release 1.1's patched RTL, both from their commits; the top's netlist against its own RTL |
| `make measure-power-LEVEL`, `make check-cell-classes`, `make extraction-compare-LEVEL` | Power by group, cells by class with the buffer bounds, and the flow's parasitics against the sign-off's |
| `make handoff` | The hand-off views from the built layouts; `make handoff-commit` refreshes `handoff/` (`handoff/g1400/` with `GRADE=1400`) |
| `make eco`, `make eco-bench`, `make eco-bench-mutants`, `make spare-table-doc` | The metal-only ECO of both grades on the routed bases; the ECO's bench on the patched copies at three seeds and the mutants of its logic; the table of spare clusters in the hand-off |
| `make power-window [GRADE=1400]`, `make accumulation-window GRADE=1200` (or `1400`) | Power and IR drop of both levels over the workload's first accumulation, at TT and SS; the window comes from the lines the workload prints at its first trigger and at the start of its readout |
| `make lane-release-proof`, `make lane-release-assumed`, `make lane-release-invariant`, `make lane-release-correlator`, `make sample-counter-proofs` | The lane against release 1.1's lane RTL from reset, by equivalence and by a whole-lane miter that assumes a sample lemma (both end undecided, listed misses), the lemma itself by induction, the correlators of both releases by model checking, and the sample counter's mutants |
| `make mutant-proofs` | Proofs that the surviving mutants change no output (about 9 minutes) |
| `make readme-picture`, `make layout-picture` | The pictures of the routed layouts in `doc/images/` |

CI runs `.ci/run`, which installs what the machine lacks and calls `make ci`.
