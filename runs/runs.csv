run,date,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,note
001,2026-12-22,marne_lane,synthesis,2,,,,,2431.3,first synthesis at LAGS 24: 15605 cells; slack is the synthesis estimate of the layout
002,2026-12-22,marne,synthesis,30,,,,,17206.1,first synthesis with lanes as black boxes: 23074 cells (area includes 14125 um2 of SRAM)
003,2026-12-22,marne_lane,placement,-45.6,-68.4,,,,2784.0,placed at LAGS 24; worst path neighbour select into the fit subtraction
004,2026-12-22,marne_lane,placement,-26.3,-92.0,,,,,fit neighbours registered; worst path the lag accumulators
005,2026-12-22,marne,placement,209.9,0.0,,,,5263.5,placed on the placed lane abstract; clk_s +241.5 clk_q +321.5; cell area excludes macros
