set "::so::activity(clk)" {1.53845e+09 0.499996}
set "::so::activity(u_capture.u_copy0_bank0.u_regfile.wclk)" {7.6e+08 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
