set "::so::activity(clk)" {1.53845e+09 0.499996}
set "::so::activity(u_capture.u_copy0_bank0.u_regfile.wclk)" high
