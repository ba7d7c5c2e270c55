# Marne-ETS

Marne-ETS is the band-stitched equivalent-time recombiner of a sampling-oscilloscope
acquisition ASIC, in ASAP7 at 1.2 GHz. Eight hardened lane partitions (`marne_lane`) each
correlate one band of the digitizer stream against a 64-sample template and estimate the band's
offset in 1/16 sample. The top (`marne`) holds each band's record in a hold buffer, turns the
eight offsets into the acquisition's phase and per-band shifts, aligns and adds the bands, and
accumulates the stitched 512-sample record into one of sixteen phase bins in sixteen SRAMs.
The bins are streamed out over AXI4-Stream, and the block is controlled over APB4.

![Top level floorplan](doc/images/marne_layout.png)

The picture shows the top's floorplan as placed in run 015 (made by `flow/picture.tcl` through
`make readme-picture`): two rows of four lanes, each a 5.4 um strip off its die edge, the
sixteen accumulator macros in face-to-face pairs along the south side of the center band, the
eight hold buffers above them with the clock unit between the middle pairs, and the east region
of the sequencer, combiner, register file and APB.

## Status

The lane partition is signed off: its whole sign-off run gives SIGNOFF PASS (run 016, with `--record`).
The top is routed to GDS on the routed lane; its whole sign-off run gives SIGNOFF PASS (run 017,
with `--record`). Both levels are therefore signed off by the sign-off command.
Two of the project's own targets are missed and stand in `signoff/pending`: the clock insertion
delay (752 ps against 700 at SS) and one hold path, 9.9 ps short at FF in flat timing inside a
lane, that neither level's sign-off times. The RTL is frozen (below).

The figures below come from the layout scripts and RTL of commit `7d4b19d`; each names its run
in `runs/runs.csv` or the project's own check that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, setup +95.2 ps at SS, hold +5.7 ps at FF | 016 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, setup +139.3 ps, hold +4.9 ps, 115.2 mW | 017 |
| Flat timing, both levels, SS and FF | no negative slack | worst setup +79.2 ps (clk_h, SS); hold -9.9 ps clk_s to clk_h at FF inside lane 6, all other pairs met | `make slack-table-doc`, `doc/slack_table.rst` |
| Throughput | 128 clk_h per acquisition | 128 (`FIGURE acq_interval_cycles`) | top bench, workload run |
| Trigger to offset latency | at most 100 clk_h | 67.5 to 69 clk_h | `make check-latency` |
| Insertion delay from clk_s at SS | at most 700 ps | lane alone 279.8 ps; top with lanes: clk_h 752.2, clk_q 734.0, clk_s 706.3 ps | `make check-clock-tree` |
| Skew | at most 100 ps | within a clock 64.1 ps, between clocks where they meet 74.5 ps (top with lanes); lane 10.5 ps | `make check-clock-tree` |
| SLVT share | at most 35% of cells | lane 1.85%, top 0.09% (routed) | `make check-cell-mix` |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.20%; top 0.95% | 016, 017 |
| Starting utilization | lane 56%, top 52% | routed: lane 61.6%, top 51.5% | `make check-cell-mix` |
| Lane size | about 22,000 cells | 15,765 synthesized at LAGS 24 (the accepted maximum) | 016 |
| Top size, own cells | about 17,000 | 23,092 synthesized | 017 |
| Scan shift | every chain | all 36 top chains through the routed netlists of both levels, longest 4,576 flops | `make check-scan-shift` |

The lane is smaller than planned because a lag unit synthesizes to about 500 cells against the
plan's 840, so even the largest accepted lag count (24) stays under 22,000 cells. The top's own
logic is larger than planned, mostly in the eight aligners.

The insertion delay is spent as 149 ps of trunk from the east pin to the clock unit, 150 ps
through the divider, about 210 ps of tree to the lane pins and 224 ps inside the lanes; the top's
registers are balanced to the lanes' registers. The flat hold miss is on a clk_s to clk_h path
inside a lane: the lane's constraints allow clk_h to lag clk_s by 15 ps at FF, and flat timing
adds the derate on the top's separate clk_s and clk_h paths. Widening that window in the lane
constraints, so that the lane's own hold repair covers it, is the next step; it was not run.

Both benches pass: lane 12 runs, top 12 runs, and the top's bench also on the routed netlist
(gate-level, 24 runs, in runs 016 and 017). Coverage is 100% of lines and branches at the lane, and 100% of lines and
99.7% of branches at the top, checked in CI. Mutants caught: lane 29 of 30 and 19 of 20 in
control, top 29 of 30 and 20 of 20. Known weaknesses: the surviving top mutant (a lost reset of
one lane's `ctl_arm` boundary register) and two lane survivors change no port, and the top's
29 of 30 depends on the bench's random draw; other draws were not tried.

### RTL freeze

The RTL is frozen at commit `338aab0` (the clock unit's clk_s registers on the replica output).
From there on, an RTL change needs a reason from a report, a review or a failing test, named in
its commit.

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
| `make ci` | The test command: lock, benches, coverage and mutants of both levels, the lane through placement with its equivalence proof and floorplan check, and the early sign-off of both levels. Ends with `N passed, N failed`. |
| `make synth` | Synthesis of both levels |
| `make layout` | Both levels to GDS, with the lane's abstract and timing views for the top |
| `make sim` | Every bench run of both levels in the simulator |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

CI runs `.ci/run`, which installs what the machine lacks and calls `make ci`.
