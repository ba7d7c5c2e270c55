# Top-level constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Mode and corner
set marne_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set marne_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set marne_mode $::SIGNOFF_MODE }
if {$marne_mode ni {func shift}} { error "marne.sdc: unknown mode $marne_mode" }

# Grade
# The 1.2 GHz grade and the 1.4 GHz grade share these constraints. Setup uncertainty is 3% of
# each period, rounded up; the port budgets keep their values in ps at both grades.
set marne_grade 1200
if {[info exists ::env(MARNE_GRADE)]} { set marne_grade $::env(MARNE_GRADE) }
if {[info exists ::MARNE_GRADE]} { set marne_grade $::MARNE_GRADE }
if {$marne_grade ni {1200 1400}} { error "marne.sdc: unknown grade $marne_grade" }

# Functional periods and setup uncertainties of clk_s, clk_h and clk_q
switch $marne_grade {
    1200 { set grade_periods {833.333 1666.667 3333.333}; set grade_setup {25 50 100} }
    1400 { set grade_periods {714.286 1428.572 2857.144}; set grade_setup {21.43 42.86 85.72} }
}
lassign $grade_periods grade_period_s grade_period_h grade_period_q

if {$marne_mode eq "func"} {
    set period_s $grade_period_s
    set period_p 10000
    lassign $grade_setup setup_s setup_h setup_q
} else {
    set period_s 10000
    set period_p 10000
    set setup_s 300
    set setup_h 300
    set setup_q 300
}

# clk_s
create_clock -name clk_s -period $period_s [get_ports clk_s]
set_clock_uncertainty -setup $setup_s [get_clocks clk_s]
set_clock_uncertainty -hold 10 [get_clocks clk_s]

# clk_h and clk_q
# A clock on the counter flops themselves would stop the tree builder, so both start at the
# divider's output cells. These pass the counter flops in functional mode and clk_s in shift mode.
set divider u_crg.u_divider
if {$marne_mode eq "func"} {
    # clk_h is the counter's inverted low bit, rising with clk_s
    create_generated_clock -name clk_h -source [get_ports clk_s] -divide_by 2 \
        [get_pins $divider.u_clk_h_mux/Y]
    # clk_q is the counter's high bit, rising with clk_h
    create_generated_clock -name clk_q -source [get_ports clk_s] -divide_by 4 \
        [get_pins $divider.u_clk_q_mux/Y]
} else {
    # The output cell passes clk_s in shift mode.
    create_generated_clock -name clk_h -source [get_ports clk_s] -divide_by 1 -combinational \
        [get_pins $divider.u_clk_h_mux/Y]
    # The output cell passes clk_s in shift mode.
    create_generated_clock -name clk_q -source [get_ports clk_s] -divide_by 1 -combinational \
        [get_pins $divider.u_clk_q_mux/Y]
}
set_clock_uncertainty -setup $setup_h [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]
set_clock_uncertainty -setup $setup_q [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks clk_q]

# axis_aclk
# clk_q forwarded to the memory controller, which times the readout against it at the pin.
create_generated_clock -name axis_aclk -source [get_pins $divider.u_clk_q_mux/Y] -divide_by 1 \
    [get_ports axis_aclk]
set_clock_uncertainty -setup $setup_q [get_clocks axis_aclk]
set_clock_uncertainty -hold 10 [get_clocks axis_aclk]

# pclk
create_clock -name pclk -period $period_p [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test mode
if {$marne_mode eq "func"} {
    # scan_mode is low outside test and changes only in reset. It selects the divided clocks.
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en is low outside shift. It reaches only the scan selects and the clock gates' test enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode bypasses the dividers, so every core clock is clk_s.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

# Mean clock arrivals
# Each is taken once here and reused, because after the clock tree every call walks the
# arrival of every register of the clock.
foreach clock {clk_s clk_h clk_q pclk} {
    set mean_arrival($clock) [at_mean_arrival $clock]
}

# Digitizer interface
set digitizer [get_ports {dig*_data[*] dig*_valid dig*_trig}]
set_input_delay {*}$mean_arrival(clk_s) -min 0 $digitizer
set_input_delay {*}$mean_arrival(clk_s) -max 330 $digitizer

# Readout interface
# The outputs are timed against axis_aclk at its pin. axis_tready comes back from the memory
# controller on that clock, which leaves the die as the clk_q registers take their edge, so its
# budget counts from their mean arrival and takes the same 1.65 ns.
set readout [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay -clock axis_aclk -min 0 $readout
set_output_delay -clock axis_aclk -max 1650 $readout
set_input_delay {*}$mean_arrival(clk_q) -min 0 [get_ports axis_tready]
set_input_delay {*}$mean_arrival(clk_q) -max 1650 [get_ports axis_tready]

# APB interface
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$mean_arrival(pclk) -min 0 $apb_inputs
set_input_delay {*}$mean_arrival(pclk) -max 5000 $apb_inputs
set_output_delay {*}$mean_arrival(pclk) -min 0 $apb_outputs
set_output_delay {*}$mean_arrival(pclk) -max 5000 $apb_outputs

# APB crossings
# pclk is asynchronous to the core clocks. Requests, answers and the bank-done flag cross
# through synchronizers beside held data, so each path is bounded to the faster clock's period
# to let the held data settle before its flag is seen, and has no hold check.
set_max_delay -ignore_clock_latency $grade_period_h -from [get_clocks pclk] -to [get_clocks clk_h]
set_max_delay -ignore_clock_latency $grade_period_h -from [get_clocks clk_h] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_h]
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $grade_period_q -from [get_clocks pclk] -to [get_clocks clk_q]
set_max_delay -ignore_clock_latency $grade_period_q -from [get_clocks clk_q] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn are asynchronous and reach only their synchronizers in the clock unit, so
# each is bounded to its clock's period and has no hold check.
set_input_delay -clock clk_s 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $period_s -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $period_p -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Scan interface
# Each chain's ports are timed on the clock that the chain shifts on: in every lane chains 0 to
# 2 on clk_h and chain 3 on clk_s, and the top's own chains 32 to 35 on clk_s, clk_h, clk_q and
# pclk.
set chain_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend chain_clocks clk_h clk_h clk_h clk_s
}
lappend chain_clocks clk_s clk_h clk_q pclk
for {set chain 0} {$chain < 36} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set_input_delay {*}$mean_arrival($chain_clock) -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$mean_arrival($chain_clock) -max 3000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$mean_arrival($chain_clock) -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$mean_arrival($chain_clock) -max 3000 [get_ports "scan_out\[$chain\]"]
}
if {$marne_mode eq "shift"} {
    set_input_delay {*}$mean_arrival(clk_s) -min 0 [get_ports scan_en]
    set_input_delay {*}$mean_arrival(clk_s) -max 3000 [get_ports scan_en]
} else {
    # Scan data moves only while scan_en is high, in shift mode, which times these ports.
    set_false_path -from [get_ports {scan_in[*]}]
    # The chain ends carry no functional data; shift mode times them.
    set_false_path -to [get_ports {scan_out[*]}]
}
