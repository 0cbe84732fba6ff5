// RTL comparison top

`timescale 1ns/1ps

module doq_compare_top;

  doq_tb bench ();

  // Read the ports of the bench's design
  doq_compare_monitor monitor (
    .clk            (bench.dut.clk),
    .rst_n          (bench.dut.rst_n),
    .bench_cycle    (bench.cycle),
    .dsp_ready      (bench.dut.dsp_ready),
    .res_ready      (bench.dut.res_ready),
    .iss_valid      (bench.dut.iss_valid),
    .iss_data       (bench.dut.iss_data),
    .rel_req_ready  (bench.dut.rel_req_ready),
    .rel_valid      (bench.dut.rel_valid),
    .rel_tag        (bench.dut.rel_tag),
    .evt_bank_stall (bench.dut.evt_bank_stall)
  );

endmodule
