# Top level settings

# Floorplan
# The die is the plan's outline: four lane columns wide, and as high as the
# starting utilization of 52% makes the band between the lane rows.
set utilization 0.52
set die_size {359.424 222.21}
set max_routing_layer M7
set block_master marne_lane
set block_columns 4
set block_channel 10.0
# Lane index by row, west to east; the north row is mirrored so that every lane
# has its digitizer pins on the die edge.
set north_blocks {0 1 2 3}
set south_blocks {4 5 6 7}
set block_name u_lane%d
# Each lane row stands off its die edge by a strip of rows, which holds the
# buffers of the digitizer ports between the pins and the lanes.
set edge_strip 5.4

# Memories
# Each pair faces its pins into one channel, the left macro mirrored (MY). The
# macro rows stand off the lane rows by a strip of rows that holds the lanes'
# boundary and reset registers.
set pin_channel 10.0
set halo 2.0
set accumulator_name u_acc_ram%d
set accumulator_pairs {{0 8} {1 9} {2 10} {3 11} {4 12} {5 13} {6 14} {7 15}}
set lane_strip 6.48
set pair_gap_min 0.864
set hold_name u_hold_ram%d
set hold_pairs {{0 4} {1 5} {2 6} {3 7}}
set hold_pair_gap 4.32
set clock_gap 14.0

# Regions
set clock_unit u_crg
set clock_unit_size {10.0 6.48}
set lane_reset_pins {rst_s_n rst_h_n}
set lane_reset_size {6.0 2.16}
# The readout stays out of the east region: it takes its words from the whole
# accumulator row, and fenced there it overfilled global routing.
set east_units {u_sequencer u_combiner u_regfile u_apb}
# The floorplan moves its west edge east of the east lanes' reset regions.
set east_region_width 54.0

# Pins
set pin_plan [file join $flow_dir marne_pins.tcl]

# Chip buses
# One third of the M7 tracks are kept free in vertical bands; the M7 supply
# straps sit between the bands at the same period.
set bus_layer M7
set bus_band_width 8.0
set bus_band_period 24.0

# Power grid
set supply_pin_layer M7
set strap_pitch 5.4

# Placement
set place_density 0.62
# The memories' read data stay out of the repair after placement. Its wire-length rule
# put chains of BUFx3 every 20 um on the 1,536 read nets (3,014 buffers), whose worst
# slew before repair was 35 ps, with over 200 ps of setup slack on the read paths.
set repair_holds_memory_outputs 1
# No fanout limit: slew and load repair alone give scan_en a tree of 360 buffers,
# where a limit of 24 added 470 buffers after placement, on scan_en and the wide
# mux selects of the accumulator and stitch units.

# Spares
# Clusters of spare cells for metal-only changes: a grid over the center band and one
# beside each unit where late control changes land. The edge strips get none.
set spare_grid {9 3}
set spare_units {u_apb u_regfile u_sequencer u_combiner u_readout}
set spare_cells {inv INVx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    delay HB1xp67_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R}
set spare_reach 25.0
set spare_added_max 12
# Twice release 1.1's functional ECO (56 gates, 9 registers)
set spare_min_gates 112
set spare_min_flops 18

# Scan
set scan_clock_chains {clk_s 32 clk_h 33 clk_q 34 pclk 35}
set scan_chain_ports {scan_in[%d] scan_out[%d]}
set scan_excluded {u_crg.u_divider.*}
set sync_first_stages {*sync.stage1 *sync.stage1$*}

# Clock tree
# clk_s runs from its east pin to the clock unit on a trunk of buffers, which
# clocks only the divider. The tree builder takes the nets below the divider's
# output cells, the lanes' clk_s among them, and pclk. The lanes' clock pins are
# sinks with the insertion delay of their timing views, so the top's registers
# are balanced to the lane's own registers. The memories' clock pins are hung on
# the tree afterwards, one buffer above their launching registers.
# Every clock cell is low-Vt (SLVT), which cuts the insertion delay by about a
# third at SS for a few hundred cells.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_max_skew 40
set balanced_clocks {}
set clock_trunk {clk_s BUFx16f_ASAP7_75t_SL 90.0}
set clock_low_vt_path {{u_crg.u_divider.u_clk_s_mux u_crg.u_divider.u_clk_h_mux u_crg.u_divider.u_clk_q_mux} {A1 B1} SL}
set clock_tree_roots {u_crg.u_divider.u_clk_s_mux/Y u_crg.u_divider.u_clk_h_mux/Y u_crg.u_divider.u_clk_q_mux/Y pclk}
set memory_clock_buffer BUFx4_ASAP7_75t_SL
set memory_clock_pin clk
# The clk_q tree, which has no lane sinks, is held back to the mean clk_h arrival.
set clock_root_balance {clk_h clk_q u_crg.u_divider.u_clk_q_mux/Y}
set clock_balance_tolerance 10
set block_clock_pins {clk_s clk_h}
# After the tree, each lane's clk_h lag behind its clk_s is trimmed into the
# windows that the lane's constraints allow at each scene. The trims see
# estimated wires, and routing then moved the lags by -4 to +10 ps (lanes 6 and
# 7 up, the rest down), so they aim at the middle of the lane's windows, and into
# windows 20 ps narrower. At FF the aim stays at -22 to 18 ps, which put the
# routed lags at -29.7 to 14.3 ps, and the lane's FF window was then narrowed
# around those to -33 to 20 ps.
set block_clock_lag_windows {SS {-37 33} FF {-22 18} SS_shift {-99 -42} FF_shift {-61 -19}}
# On the routed top, a lane whose lag comes within 2 ps of its window's ends gets its
# clock pins' buffers in other threshold voltage flavours (flow/clock_lags.tcl).
set block_clock_lag_limits {SS {-45 41} FF {-31 18} SS_shift {-107 -34} FF_shift {-69 -11}}
# The strong buffers add the least delay, the delay cells the most.
set clock_delay_cells {BUFx12_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
    BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
    BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_R}

# Repair
# The revision field's tie cells are the metal-programmable bits, so repair must not
# merge or resize them.
set kept_cells {u_apb.u_revision.*}
set setup_margin 10
# Setup repair after the tree sizes, swaps and takes buffers out, but adds none and
# moves no cells. Sizing alone met every endpoint with 191 ps to spare, where
# buffering added 2,031 cells, and a register moved along its late path to lane 7
# was left 38 um from its clock leaf, 52 ps later than every other clk_h register.
set tree_setup_moves unbuffer,sizedown,sizeup,swap,vt_swap
set keep_port_buffers 1
set route_repair_design 0
# Global routes read the slew of long scan and adder nets up to 20% under the extracted
# layout (SI pins 317 against 381 ps), and 16 pins passed the 320 ps limit at the
# sign-off, so nets over 260 ps on global routes get a buffer at their driver.
set route_slew_limit 260
set route_slew_buffer BUFx6f_ASAP7_75t_R
# So the placement stages keep a margin under the slew limits: the routed top
# broke the 320 ps limit by up to 16 ps at two pins without one.
set repair_slew_margin 15
# scan_mode is held by case analysis in both modes, yet reaches every lane and
# the divider, so its net is repaired, and is buffered by lane column.
set repair_case_ports 1
set case_port_buffers {scan_mode BUFx4_ASAP7_75t_R 46.0}
# Flat timing of both levels read the digitizer ports' hold 5.5 ps worse than the
# top's timing on the lane's views (FF, -0.5 ps at a 5 ps margin), so the top
# repairs hold to 10 ps.
set hold_margin 10
# On global routes the top read the lanes' result ports to its boundary registers up to
# 18 ps worse than the routed and extracted top does (-15.8 against +2.8 ps at FF), and
# repair there put two delay cells on each, which left them 36 to 59 ps over at FF. The
# tree step repairs to the margin; on global routes repair mends only what fails.
# A margin of exactly 0 still pads the ends that meet hold narrowly (1,256 delay cells
# in run 037, with no end failing), so it stands just under 0.
set route_hold_margin -0.1
# Detailed routing took up to 13 ps of hold from the digitizer ports into the lanes, and the
# sign-off read those paths about 2 ps worse than the flow (-3.0 against -1.2 ps at FF). Global
# routes read some long nets' slew far under the extraction, and 11 pins passed the 320 ps
# limit by up to 37 ps. The routed and extracted top therefore gets a delay cell at each end
# under 3 ps at FF, and a stronger driver or a buffer on each net with a pin over 300 ps at SS.
set route_fix_hold_margin 3
set route_fix_slew_limit 300
