# Lane partition settings

# Floorplan
# The die is the plan's outline. At the starting utilization of 56% the first
# netlist filled a core of 82 x 62 um, with a margin of four rows all round.
set utilization 0.56
set die_size {82.08 62.91}
set core_margin 1.08
set max_routing_layer M6

# Pins
# The lane is drawn in R0 with its outer edge to the south. The north row of the
# top mirrors it (MX), so the same view serves both rows.
set pin_layer M5
set outer_edge bottom
set inner_edge top
set outer_pins {dig_*}
set inner_pins {ctl_* rec_* est_* rst_* scan_*}
set clock_pins {clk_s clk_h}
set clock_pin_spacing 4.0

# Power grid
set supply_pin_layer M6
set strap_pitch 5.4

# Placement
set place_density 0.66
# A fanout limit gives scan_en and other wide nets a buffer tree.
set max_fanout 24

# Scan
set scan_chains 4
set scan_chain_ports {scan_in[%d] scan_out[%d]}
set scan_excluded {}
set sync_first_stages {*sync.stage1 *sync.stage1$*}

# Clock tree
# clk_s and clk_h enter at separate pins and are balanced to one latency.
# Clock cells are low-Vt (SLVT) for a short insertion delay.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_max_skew 30
set balanced_clocks {clk_s clk_h}
set clock_delay_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_balance_tolerance 5
set clock_pin_buffer BUFx6f_ASAP7_75t_SL
# The sample register's gate is hung one buffer above where the tree builder put it:
# there its 608 flops were clocked 13 ps after the other clk_h registers at FF, which
# cost hold cells on each of the 512 window-to-sample transfers from clk_s.
set early_clock_gates {u_correlator.u_sample_gate.g_small.u_icg}

# Repair
set setup_margin 10
set hold_margin 5
