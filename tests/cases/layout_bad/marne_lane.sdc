# Clocks and port delays of the broken lane
create_clock -name clk_s -period 833.333 [get_ports clk_s]
create_clock -name clk_h -period 1666.667 [get_ports clk_h]
set_input_delay 330 -clock clk_s [get_ports {dig_data[0] scan_en scan_in[0]}]
set_output_delay 500 -clock clk_h [get_ports {rec_valid scan_out[0]}]
