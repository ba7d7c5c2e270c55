# Marne-ETS

Marne-ETS is the band-stitched equivalent-time recombiner of a sampling-oscilloscope
acquisition ASIC, in ASAP7 at 1.2 GHz. Eight hardened lane partitions (`marne_lane`) each
correlate one band of the digitizer stream against a 64-sample template and estimate the band's
offset in 1/16 sample. The top (`marne`) holds each band's record in a hold buffer, turns the
eight offsets into the acquisition's phase and per-band shifts, aligns and adds the bands, and
accumulates the stitched 512-sample record into one of sixteen phase bins in sixteen SRAMs.
The bins are streamed out over AXI4-Stream, and the block is controlled over APB4.

![Placed top level](doc/images/marne_layout.png)

The picture shows the placed top (run 005, made by `flow/picture.tcl` through `make readme-picture`): two rows of four lanes, the sixteen accumulator
macros in face-to-face pairs along the south side of the center band, and the eight hold
buffers above them.

## Status

The design is **not signed off**. The lane partition is routed to GDS and signed off: its whole
sign-off run gives SIGNOFF PASS (run 010, on the layout of run 009). The top is placed and has a clock tree and a global route without overflow (run 008), but
misses hold on the digitizer ports and the insertion-delay limit, and has no detailed route,
GDS or sign-off run yet. Open items stand in `signoff/pending`, each with its figure.

The figures below come from the layout scripts and RTL of commit `690ece8`; each names its run
in `runs/runs.csv` or the project's own check that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, lane (sign-off, extracted) | >= 0 | +95.2 ps | 009 |
| Hold, lane (sign-off, all corners and modes) | >= 0 | +5.7 ps | 009 |
| Setup at SS, top (global route) | >= 0 | clk_s +198.6, clk_h +209.3, clk_q +254.8 ps | 008 |
| Hold at SS, top (global route) | >= 0 | -336.9 ps on the 272 digitizer ports; other clocks met | 008 |
| Throughput | 128 clk_h per acquisition | 128 (`FIGURE acq_interval_cycles`) | top bench, workload run |
| Trigger to offset latency | at most 100 clk_h | 67.5 to 69 clk_h | `make check-latency` |
| Insertion delay from clk_s | at most 700 ps | lane 214.6 (clk_s) and 223.8 ps (clk_h); top clk_h 909 ps | 009, 008 |
| Skew | at most 100 ps | lane 10.5 ps within a clock, 9.2 ps clk_s to clk_h at SS; top not measured | 009 |
| SLVT share | at most 35% of cells | lane 1.9% (routed), top 0.07% (placed) | 009, `make check-cell-mix` |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.20%; top not measured | 009 |
| Starting utilization | lane 56%, top 52% | lane 57.9%, top 55.8% (placed) | 004, 005 |
| Lane size | about 22,000 cells | 15,765 synthesized at LAGS 24 (the accepted maximum) | 009 |
| Top size, own cells | about 17,000 | 23,074 synthesized | 002 |
| Slack table, SS and FF | no negative slack | placed stage only: FF hold -7.0 and -8.1 ps into SRAM inputs | `doc/slack_table.rst` |

The lane is smaller than planned because a lag unit synthesizes to about 500 cells against the
plan's 840, so even the largest accepted lag count (24) stays under 22,000 cells. The top's own
logic is larger than planned, mostly in the eight aligners.

Both benches pass: lane 12 runs, top 12 runs. Coverage is 100% of lines and branches at the
lane, and 100% of lines and 99.7% of branches at the top. Mutants caught: lane 29 of 30 and
19 of 20 in control, top 29 of 30 and 20 of 20. Known weaknesses: the surviving top mutant (a
lost reset of one lane's `ctl_arm` boundary register) and two lane survivors change no port,
and the top's 29 of 30 depends on the bench's random draw; other draws were not tried.
Gate-level simulation of the top has not been run.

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
