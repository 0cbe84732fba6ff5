# Scan shift mode

# Shift clock
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their own delay is derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold scan_en high for the whole shift, which selects every register's scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Neighbour's drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan chains and functional ports
set_input_delay {*}$outside -max [expr {0.50 * $period}] [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [all_outputs]
