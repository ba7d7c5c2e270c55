# Lane partition settings

# Floorplan
set utilization 0.56
set aspect_ratio [expr {62.0 / 82.0}]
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

# Scan
set scan_chains 4
set scan_chain_ports {scan_in[%d] scan_out[%d]}
set scan_excluded {}
set sync_first_stages {*sync.stage1 *sync.stage1$*}
