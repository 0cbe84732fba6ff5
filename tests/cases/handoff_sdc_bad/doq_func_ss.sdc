# doq, mode func, corner SS, with five faults that the hand-off check must report

create_clock -name core_clk -period 1300 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_load 4 [all_outputs]

# Helper of the sign-off command
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 715 [get_ports {dsp_valid[*] dsp_uop[*]}]

# Delay without a clock
set_output_delay -max 192.5 [get_ports dsp_ready]

# Delay from an expression
set_input_delay -clock core_clk -max [expr {0.50 * 1300 + 327.5}] [get_ports rst_n]

# Tcl variable
set period 1300

# Correct lines
set_input_delay -clock core_clk -min 327.5 [all_inputs -no_clocks]
set_output_delay -clock core_clk -min -327.5 [all_outputs]
