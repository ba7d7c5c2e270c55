run,date,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,note
001,2026-12-22,marne_lane,synthesis,2,,,,,2431.3,first synthesis at LAGS 24: 15605 cells; slack is the synthesis estimate of the layout
002,2026-12-22,marne,synthesis,30,,,,,17206.1,first synthesis with lanes as black boxes: 23074 cells (area includes 14125 um2 of SRAM)
003,2026-12-22,marne_lane,placement,-45.6,-68.4,,,,2784.0,placed at LAGS 24; worst path neighbour select into the fit subtraction
004,2026-12-22,marne_lane,placement,-26.3,-92.0,,,,,fit neighbours registered; worst path the lag accumulators
005,2026-12-22,marne,placement,209.9,0.0,,,,5263.5,placed on the placed lane abstract; clk_s +241.5 clk_q +321.5; cell area excludes macros
006,2026-12-23,marne_lane,clock tree,29.0,0.0,6.8,,,,SS and FF in one view: 1676 hold buffers; scene per corner: 1032; clk_s and clk_h balanced to 4 ps at SS
007,2026-12-23,marne_lane,route,103.7,0.0,4.4,0,0,2972.4,sign-off slack; shift scenes and port buffers added after the first sign-off (shift hold -93.3 ps); fails only rtl/gatesim (RTL changed) structure crossings record
008,2026-12-23,marne,global route,198.6,0.0,-336.9,0,,,functional mode only; port buffers on the digitizer nets overflowed 2846 tracks until taken off; hold misses are the 272 digitizer ports; clk_h insertion 909 ps at SS
009,2026-12-23,marne_lane,route,95.2,0.0,5.7,0,0,2968.8,changed RTL laid out again with the same scripts; sign-off passes all but record
010,2026-12-23,marne_lane,sign-off,95.2,0.0,5.7,0,0,2968.8,SIGNOFF PASS (whole run with --record) on run 009's layout
011,2026-12-23,marne,route,101.8,0.0,5.8,0,0,5513.1,"first detailed route and GDS of the top: buffered clk_s trunk, lag trim, SRAM clocks hung on the tree, digitizer nets straight into the lanes; whole sign-off FAIL (nets with no wire or port buffer, overlapping regions, scan_mode slew, crossings not listed, two bench rules under gate-level simulation)"
012,2026-12-23,marne,route,151.3,0.0,2.8,0,0,5586.0,"lanes 5.4 um off the die edges with the digitizer port buffers in the strip, own SRAM clock buffers, strong trim cells; flat digitizer hold +37.2 ps at SS"
013,2026-12-23,marne_lane,sign-off,95.2,0.0,5.7,0,0,2968.8,"SIGNOFF PASS with --record on the lane laid out again by the changed scripts; figures equal to run 010"
014,2026-12-23,marne,sign-off,147.3,0.0,5.0,0,0,5586.0,"whole run on run 012: 27 checks pass; placement fails (the sign-off's placement checker crashes on rows that leave whole heights out) and electrical (scan_mode slew 1.05 ns)"
015,2026-12-23,marne,route,142.4,0.0,3.3,0,0,,"scan_mode chained by lane column, 15% slew margin at the placement stages, empty rows under the channel blockages for the row heights the lanes leave out; own checks: insertion clk_h 752.2 ps (over 700), flat hold -9.9 ps at FF inside lane 6"
016,2026-12-23,marne_lane,sign-off,95.2,0.0,5.7,0,0,2968.8,"SIGNOFF PASS with --record on the lane laid out again for run 015; figures equal to run 010"
017,2026-12-23,marne,sign-off,139.3,0.0,4.9,0,0,5568.9,"SIGNOFF PASS with --record on run 015 and the lane of run 016: 29 checks pass; IR 0.95%, 115.2 mW"
018,2026-12-23,marne,route,233.5,0.0,2.7,0,0,,"SLVT clock cells in both levels, fixed outline; own checks: insertion clk_h 498.7 ps; lane boundary fails at FF (lag -21.7 to 17.4 ps against +-15)"
019,2026-12-23,marne,route,246.6,0.0,3.0,0,0,,"lane windows from run 018 plus 5 ps, control ports' minimum input delay from flat timing, clk_q held to clk_h; flat clk_s-clk_h hold at FF +16.3 ps; lanes 1 and 7 1.2 ps out of their windows after routing"
020,2026-12-23,marne_lane,sign-off,,,-0.1,0,0,,"whole run on run 019's lane, stopped: output_hold/func/FF at est_valid -0.085 ps, port budgets under the new minimum delays"
021,2026-12-23,marne,route,229.3,0.0,2.8,0,0,,"result ports get the window back, trims 5 ps above the windows, top hold margin 10 ps; lags of lanes 0, 4, 7 up to 6 ps out after routing"
022,2026-12-23,marne_lane,sign-off,72.1,0.0,6.8,0,0,2920.7,"SIGNOFF PASS with --record on run 021's lane"
023,2026-12-23,marne,sign-off,,,,0,0,,"whole run on run 021, stopped before drc: placement fails (east region overlapping lane 7's reset region, 12 cells); all other checks that ran pass"
024,2026-12-23,marne,route,219.6,0.0,6.7,0,0,,"windows 10 ps wider each side, 10 ps digitizer hold margin in the lane, east region moved; every lag inside its window, control data 6 ps early at SS"
025,2026-12-23,marne,route,219.8,0.0,7.0,0,0,,"one control rule from FF; every own check passes: insertion 470.6 ps, skew 34.2 / 27.0 ps, flat hold +8.6 ps at FF"
026,2026-12-23,marne_lane,sign-off,59.4,0.0,-9.3,0,0,2965.1,"make signoff on a clean clone of f893d62: lane FAIL (output_hold/shift/FF at scan_out[2]), top FAIL on levels only; two own checks failed (clock-tree bad case, hand-off view bound)"
027,2026-12-23,marne,sign-off,223.3,0.0,6.0,0,0,5838.4,"make signoff at 24eeb58 on run 026's build, with --record: SIGNOFF PASS at both levels (lane setup +59.4 ps, hold +5.7 ps); every own check and failing case passes"
028,2026-12-23,marne,release,223.3,0.0,6.0,0,0,5838.4,"signoff run --release on run 027's build: lane SIGNOFF PASS (28 passed), top SIGNOFF PASS (31 passed, IR 0.95%, 116.0 mW)"
029,2026-12-23,marne_eco,sign-off,223.3,0.0,5.9,0,0,5845.7,"first sign-off of the ECO top (65 cells added, 3 removed, 0 moved): FAIL on electrical (17 APB inputs fed the new cones without a buffer), levels (no lane run yet) and record; fixed by taking the port loads behind the input buffers"
030,2026-12-23,marne_eco,sign-off,223.3,0.0,5.6,0,,5845.7,"signoff run on lane (PASS), 1.0 top (PASS, figures of run 027) and ECO top with --record: ECO FAIL on drc and lvs only, because its GDS predated the DEF of the fixed layout; own checks on both tops, discard runs and mutants pass"
031,2026-12-24,marne_eco,sign-off,223.3,0.0,5.6,0,0,5845.7,"signoff run on lane (PASS, 28 passed), 1.0 top (PASS, 30, figures of run 027) and ECO top (PASS, 32: goals, frozen, drc and lvs on the rebuilt GDS) on the build of a7c49c8 from an empty folder; own checks on both tops, discard runs and mutants pass; hand-off views within -3.4 / +6.1 ps of flat timing"
032,2026-12-24,marne_eco,sign-off,223.3,0.0,5.6,0,0,5845.7,"make signoff SIGNOFF_JOBS=8 on a clean clone of a7c49c8 (80.5 min, make exit 0): SIGNOFF PASS at lane, 1.0 top and ECO top, every figure equal to run 031, the same ECO DEF"
033,2026-12-24,marne_eco,release,223.3,0.0,5.6,0,0,5845.7,"signoff run signoff/marne_eco.toml --release on run 031's build: SIGNOFF PASS (32 passed; not applicable: antenna, faults)"
034,2026-12-24,marne_lane,sign-off,59.4,0.0,5.7,0,0,2965.1,"baseline: release 1.1 (commit 20459b7) laid out again from an empty folder; signoff run: SIGNOFF PASS, power 4.208 mW, figures of run 031; cells by class and power by group in runs/034_baseline.rst"
034,2026-12-24,marne_eco,sign-off,223.3,0.0,5.6,0,0,5845.7,"baseline: release 1.1 ECO top of the same build; signoff run: SIGNOFF PASS (31 passed), power 116.04 mW; data buffers 18,047 by the class script"
035,2026-12-24,marne_lane,sign-off (partial),52.8,0.0,6.7,0,,,"recovery layout 1: memory and sample-register clock gates, no placer buffering, delay cells for hold, fitted parasitics, lane windows narrowed at SS, TT and FF; signoff --only slack,electrical,power,size,clocks: all pass, power 3.60 mW; 1,030 hold cells"
035,2026-12-24,marne,route,210.9,0.0,5.3,0,,4825.6,"top on run 035's lane: flow figures; 8,914 data buffers; lane 5's trimmed lag 41.3 ps at SS, past the narrowed SS window"
036,2026-12-24,marne_lane,sign-off,30.0,0.0,4.7,0,0,2871.1,"recovery layout 2: sample gate hung one buffer earlier, SS and TT windows restored; signoff: all checks pass but goals (cell area) and record; power 3.56 mW; 649 hold cells"
036,2026-12-24,marne,route,209.4,0.0,9.5,0,,5000.7,"top on run 036's lane: flow figures; 10,431 data buffers (1,683 hold cells, 910 of them on the lanes' result paths)"
037,2026-12-24,marne_lane,sign-off,42.7,0.0,6.8,0,0,2875.6,"recovery layout 3: repair settings hook, top hold to 0 ps on global routes; signoff: all checks pass but goals (cell area, pending) and record (renewed by --record); power 3.60 mW; 695 hold cells"
037,2026-12-24,marne,route,193.8,0.0,9.9,0,,5038.5,"top on run 037's lane: flow figures; 10,283 data buffers; the floorplan placed 439 of 509 pins afresh, so the abstract differs from release 1.1's"
038,2026-12-24,marne,sign-off,198.1,0.0,9.2,0,0,5038.5,"signoff run signoff/marne.toml --record on the build of 2427a6e (run 037's layouts): SIGNOFF FAIL, 28 passed; electrical (5 pwdata ports without a buffer) and levels (lane GDS rewritten after its run) fail; power_mw 60.1 counts the lanes by Liberty alone, 88.9 mW with the lanes' own 3.60 mW; own checks: flat timing met (setup +31.9 SS, hold +3.3 FF), class bound, clock skew 105.9 ps, lane 6 lag and abstract fail"
039,2026-12-24,marne,sign-off,199.5,0.0,1.6,0,0,4736.9,"build of 2da1177 (pins from release 1.1's abstract, kept port buffers, sizing-only repair after the tree, no top fanout limit, gated memories tapped higher, no hold padding, lane FF window -33/20, lag repair by threshold voltage); signoff --record: SIGNOFF FAIL, 29 passed; electrical (16 pins over the slew limit); power 88.68 mW; 8,694 data buffers"
040,2026-12-24,marne_lane,sign-off,43.7,0.0,3.3,0,0,2849.8,"lane of 2da1177 and e2427fc (same DEF and GDS); signoff --record: SIGNOFF PASS, 27 passed; power 3.575 mW; 234 hold cells; cell area goal met by 0.16 um2"
041,2026-12-24,marne,sign-off,197.3,0.0,4.1,0,0,4758.9,"build of e2427fc (slow nets on global routes buffered); signoff --record: SIGNOFF PASS, 30 passed; power 88.74 mW; 8,845 data buffers; own checks pass (flat setup +33.4 SS, hold +4.2 FF)"
042,2026-12-24,marne,sign-off,197.3,0.0,4.1,0,0,4758.9,"signoff run --release on the build of e2427fc: top SIGNOFF PASS (31 passed, record among them); lane SIGNOFF PASS (28 passed)"
043,2026-12-24,marne,sign-off,197.3,0.0,4.1,0,0,4758.9,"make signoff on a clean clone of e7d72fe (release 1.2 from an empty build): exit 0 in 8,757 s; lane SIGNOFF PASS (28 passed, 2,849.8 um2, 3.575 mW), top SIGNOFF PASS (31 passed, 88.74 mW); own checks and failing cases pass; figures equal runs 040 and 041"
044,2026-12-24,marne_lane_g1400,sign-off,25.0,0.0,6.9,0,0,2885.0,"1.4 GHz baseline, build of 88d4ec8: placed at -76.3 ps on clk_h (peak search, 36 ends), routed met; signoff: 27 passed, record missing; 4.206 mW; lane boundary check fails at FF func (lanes 2 and 6 at 23.4 and 27.2 ps against 20)"
044,2026-12-24,marne_g1400,route,53.4,0.0,5.7,,,4884.1,"1.4 GHz baseline top, build of 88d4ec8: placed +32.0 ps (clk_q), flow setup +53.4 ps at SS after routing; flat table +28.7 / +5.7 ps; not signed off (its lane had no passing run)"
045,2026-12-25,marne_lane_g1400,sign-off,25.0,0.0,3.5,0,0,2916.3,"build of 091aa33 (lane FF window -26/30 ps at 1.4 GHz): signoff --record SIGNOFF PASS, 27 passed; 4.216 mW; 787 hold cells"
045,2026-12-25,marne_g1400,sign-off,54.7,0.0,2.5,0,0,4720.3,"build of 091aa33: signoff --record SIGNOFF PASS, 30 passed; 103.36 mW; IR 0.92%; flat +30.2 SS / +2.5 FF; own checks of the grade pass, lane boundary at every scene; 1.2 GHz grade rebuilt byte-identical"
046,2026-12-25,marne,sign-off (power and ir only),,,,,,4758.9,"make power-window on release 1.2's layouts (1.2 GHz grade): accumulation part 106.50 mW (whole run 88.74), top drop 0.957%, lane 3.70 mW and 0.184%; leakage at SS 0.080 mW a lane; lanes' load step about 17 mA"
047,2026-12-25,marne_lane,proof,,,,,,2849.8,"make lane-release-proof undecided after 1,314 s (listed miss); make lane-release-correlator PASS at LAGS 24/22/18/14, bad case fails; sign-off mutants at seeds 1-3 pass bars; three counter survivors and five load-value changes proved equivalent"
048,2026-12-25,marne_g1400,sign-off,54.7,0.0,2.5,0,0,4720.3,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a clean clone of 1cdd6ba: exit 0 in 9,176 s; SIGNOFF PASS for marne_lane (28), marne (31), marne_lane_g1400 (28), marne_g1400 (31), record among them; own checks and failing cases of both grades pass; all four layouts byte-identical with the recorded builds"
049,2026-12-25,marne_g1400,sign-off (power and ir only),,,,,,4720.3,"power and ir over the printed window of bank 0 (8050.35 to 11019.52 ns) on release 1.3's layouts: top 123.81 mW, drop 1.102%; lane 4.349 mW, 0.248%; the estimate was about 124 mW and 1.1%"
049,2026-12-25,marne,sign-off (power and ir only),,,,,,4758.9,"power and ir over the printed window of bank 0 (8062.61 to 11526.64 ns) on release 1.3's layouts: top 106.36 mW (run 046 106.50), drop 0.956%; lane 3.695 mW, 0.184%"
050,2026-12-25,marne,timing (SS setup only),,,,,,4758.9,"G-03 on release 1.2's top: clk_h to clk_q +197.3 ps at sign-off, +103.3 flat; the flat timer's term for inputs that switch together adds 94.8 ps on six full adders (+198.9 with it off); same Liberty, loads and arcs; 1.4 GHz layouts +159.3 flat, +208.5 with it off, +207.4 sign-off"
051,2026-12-25,marne_lane,proof,,,,,,,"make lane-release-invariant PASS (sample lemma by k-induction, LAGS 24 and 14, about 10 s each; changed release 1.1 fails at step 3); whole-lane RTL miter with the lemma assumed (make lane-release-assumed) undecided: TIMEOUT at induction depths 3 (1,500 s), 1 and 2 (900 s) and abc pdr (840 s); PR-4 stays a listed miss"
052,2026-12-25,marne_g1400,sign-off,69.6,0.0,4.4,0,0,4991.1,"release 1.4 bases (build of 51f9488): 41 / 40 spare clusters, reach 24.73 um; 1.2 GHz route-stage ECO added 36 delay cells and sized 5 drivers (FF hold -1.2 to +3.0 ps flow); 1.4 GHz base SIGNOFF PASS (30); 1.2 GHz data buffers 9,402 over the goal of 9,023 (missed); read-net probe 6,215 at the tree stage, not adopted"
053,2026-12-25,marne_g1400_eco,sign-off,69.5,0.0,4.4,0,0,4991.1,"metal-only ECO (build of 12c6714): 22 spare gates, REVISION 0x01; 0 cells added/removed/moved/resized; 53 / 52 nets rerouted, 0 unchanged nets rerouted; held-route and rule-check violations 0; 1.4 GHz ECO SIGNOFF PASS (31); ECO bench 13 runs pass, 16 of 16 mutants caught at seeds 1, 11, 22"
054,2026-12-25,marne,sign-off,220.7,0.0,5.0,0,0,4555.3,"release 1.5 top (RTL 125b05e, scripts de10dcc): read nets held out of placement's repair, data buffers 6,645 (goal 9,023; 9,154 without the hold); 42 spare clusters; 88.56 mW, IR 0.78%; flat +33.4 / +1.2 ps; lane boundary fails at FF (lanes 2, 3, 6, 7 up to 23.0 ps against 20), three lag repairs tried and not adopted"
054,2026-12-25,marne_g1400,sign-off,64.0,0.0,5.3,0,0,4723.0,"release 1.5 top at 1.4 GHz: SIGNOFF PASS (30) with --record; data buffers 6,509; 41 spare clusters; 103.55 mW, IR 0.90%; flat +30.2 / +6.1 ps; every own check passes"
055,2026-12-25,marne,sign-off,220.7,0.0,5.0,0,0,4555.3,"make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release on a clean clone of 614b864 from an empty build: exit 2 in 5,210 s; all four layouts byte-identical with run 054; SIGNOFF PASS marne_lane (27), marne (30), marne_lane_g1400 (27), marne_g1400 (30), record among them, lock not applicable outside the project folder; failed: 1.2 GHz lane boundary (listed) and discard-mutants (clear_wins line not following the IRQ_SET fold, mended after: 19 of 19 caught)"
