# Functional mode

# Core clock
# PERIOD (ps) moves the period, as for the 1.25 ns revision. The port budgets below follow it.
set period 1300
if {[info exists ::env(PERIOD)]} {
  set period $::env(PERIOD)
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their own delay is derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold scan_en low in functional operation.
# The layout flow sets SCAN_EN_FREE to 1 and leaves it free, so that the shift paths are timed at this period and get their hold repair.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Neighbour's drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# Dispatch
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {dsp_valid[*] dsp_uop[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports dsp_ready]

# Results
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {res_valid[*] res_tag[*] res_value[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {res_ready[*]}]

# Late issue
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {iss_valid[*] iss_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {iss_ready[*]}]

# Tag release
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {rel_req_valid[*] rel_req_tag[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {rel_req_ready rel_valid[*] rel_tag[*]}]

# Events and reset
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports evt_bank_stall]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
