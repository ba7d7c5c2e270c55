# Lane constraints that no top can meet: no room for clk_h to lag or lead clk_s, and control
# data 200 ps after the clk_h mean
set_clock_latency -source -early 0 [get_clocks clk_h]
set_clock_latency -source -late 0 [get_clocks clk_h]
set_input_delay -clock clk_h -min 200 [get_ports {ctl_arm ctl_tpl_we ctl_tpl_addr[*] ctl_tpl_data[*] rst_h_n}]
