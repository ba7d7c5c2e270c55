# Marne-ETS

Marne-ETS is the band-stitched equivalent-time recombiner of a sampling-oscilloscope
acquisition ASIC, in ASAP7 at 1.2 GHz. Eight hardened lane partitions (`marne_lane`) each
correlate one band of the digitizer stream against a 64-sample template and estimate the band's
offset in 1/16 sample. The top (`marne`) holds each band's record in a hold buffer, turns the
eight offsets into the acquisition's phase and per-band shifts, aligns and adds the bands, and
accumulates the stitched 512-sample record into one of sixteen phase bins in sixteen SRAMs.
The bins are streamed out over AXI4-Stream, and the block is controlled over APB4.

![Placed top level](doc/images/marne_layout.png)

The picture shows the placed top (run 005): two rows of four lanes, the sixteen accumulator
macros in face-to-face pairs along the south side of the center band, and the eight hold
buffers above them.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size at
1.2 GHz. Clock trees, routing, GDS and the sign-off runs of both levels are the next work.
The figures below come from commit `@FIGURES_COMMIT@`; each names the run that made it
(`runs/runs.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_s period, setup slack at SS | 833.333 ps, >= 0 | lane +274.6 ps, top +241.5 ps (placed, ideal clocks) | 004, 005 |
| clk_h period, setup slack at SS | 1,666.667 ps, >= 0 | lane -26.3 ps, top +209.9 ps (placed, ideal clocks) | 004, 005 |
| clk_q period, setup slack at SS | 3,333.333 ps, >= 0 | top +321.5 ps (placed, ideal clocks) | 005 |
| Throughput | 128 clk_h per acquisition | 128 (`FIGURE acq_interval_cycles`) | top bench, workload run |
| Lane size | about 22,000 cells | 15,861 synthesized at LAGS 24 | 004 |
| Top size, own cells | about 17,000 | 23,074 synthesized | 002 |
| SLVT share | at most 35% of cells | lane 2.8%, top 0.5% (synthesized) | 001, 002 |
| Starting utilization | lane 56%, top 52% | lane 57.9%, top 55.8% (placed) | 004, 005 |
| Trigger to offset latency | at most 100 clk_h | not measured yet | |
| Insertion delay from clk_s pin | at most 700 ps | not measured yet (no clock tree) | |
| Skew within and between clocks | at most 100 ps | not measured yet (no clock tree) | |
| Static IR drop | 1.0% lane, 2.0% top | not measured yet | |
| Slack table, SS and FF | no negative slack | not made yet | |

Open items stand in `signoff/pending` and `tb/pending`, each with its figure.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers, the functional definition and every rule seen at the
  ports.
- `doc/design_review.rst`: the review table of the plan.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command, configured in `signoff/` for each level
  (`signoff/marne_lane.toml`, `signoff/marne.toml`).
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  which also says which tool runs each step.
- OpenROAD (layout pictures), KLayout (GDS merge), Verilator, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`.

## Build and test

`build/` holds every result and is never committed; it may be a symbolic link.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, benches and mutants of both levels, the lane through placement with its equivalence proof and floorplan check, and the early sign-off of both levels. Ends with `N passed, N failed`. |
| `make synth` | Synthesis of both levels |
| `make layout` | Both levels through detailed placement |
| `make sim` | Every bench run of both levels in the simulator |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

CI runs `.ci/run`, which installs what the machine lacks and calls `make ci`.
