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
