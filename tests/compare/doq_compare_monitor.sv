// Port trace for the RTL comparison

`timescale 1ns/1ps

module doq_compare_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  int           bench_cycle,
  input  logic         dsp_ready,
  input  logic [5:0]   res_ready,
  input  logic [1:0]   iss_valid,
  input  logic [511:0] iss_data,
  input  logic         rel_req_ready,
  input  logic [3:0]   rel_valid,
  input  logic [35:0]  rel_tag,
  input  logic         evt_bank_stall
);

  string path;
  int handle;
  int cycle;

  initial begin
    // Open the trace
    if (!$value$plusargs("compare_trace=%s", path))
      $fatal(1, "compare: no +compare_trace=FILE");
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "compare: cannot write %s", path);
    $fwrite(handle, "fields cycle bench_cycle dsp_ready:1 res_ready:6 iss_valid:2 iss_data:512 rel_req_ready:1 rel_valid:4 rel_tag:36 evt_bank_stall:1\n");

    // Wait for the end of the first reset
    wait (rst_n === 1'b1);
    @(posedge clk);

    // Write the outputs at each falling edge
    cycle = 0;
    forever begin
      @(negedge clk);
      $fwrite(handle, "%0d %0d %h %h %h %h %h %h %h %h\n", cycle, bench_cycle, dsp_ready, res_ready,
              iss_valid, iss_data, rel_req_ready, rel_valid, rel_tag, evt_bank_stall);
      cycle++;
    end
  end

  final begin
    if (handle != 0)
      $fclose(handle);
  end

endmodule
