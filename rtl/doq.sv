// Deferred-operation queue

module doq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   dsp_valid,
  input  logic [511:0] dsp_uop,
  output logic         dsp_ready,

  input  logic [5:0]   res_valid,
  input  logic [53:0]  res_tag,
  input  logic [383:0] res_value,
  output logic [5:0]   res_ready,

  output logic [1:0]   iss_valid,
  output logic [511:0] iss_data,
  input  logic [1:0]   iss_ready,

  input  logic [3:0]   rel_req_valid,
  input  logic [35:0]  rel_req_tag,
  output logic         rel_req_ready,
  output logic [3:0]   rel_valid,
  output logic [35:0]  rel_tag,

  output logic         evt_bank_stall,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset registers
  logic rst_s1;
  logic rst_s2;
  logic rst;
  logic port_clr;

  always_ff @(posedge clk) begin
    rst_s1 <= rst_n;
    rst_s2 <= rst_s1;
  end

  assign rst = !rst_s2;
  assign port_clr = !(rst_n && rst_s1);

  // Chains are stitched during layout
  assign scan_out = '0;

  // Signals between units
  logic [2:0]         ins_count;
  logic [3:0][127:0]  ins_uop;
  logic [8:0]         tail_count;
  logic [8:0]         free_slots;
  logic               cfg_we;
  logic [2:0]         cfg_threshold;
  logic [7:0]         cfg_disable;
  logic [2:0]         threshold;
  logic [7:0]         bank_disable;
  logic               bank_stall;
  logic [7:0]         src_valid;
  logic [7:0][8:0]    src_tag;
  logic [3:0][2:0]    src_block;
  logic [1:0]         win_valid;
  logic [127:0]       win_uop0;
  logic [127:0]       win_uop1;
  logic [1:0]         pop;
  logic [511:0]       captured_q;
  logic [511:0][1:0]  gen_q;
  logic [1:0]         read_done;
  logic [7:0]         cap_we;
  logic [7:0][5:0]    cap_row;
  logic [7:0][63:0]   cap_value;
  logic [1:0][7:0]        rd_en;
  logic [1:0][7:0][5:0]   rd_row;
  logic [1:0][7:0][63:0]  rd_data;

  doq_insert u_insert (
    .clk            (clk),
    .rst            (rst),
    .port_clr       (port_clr),
    .dsp_valid      (dsp_valid),
    .dsp_uop        (dsp_uop),
    .dsp_ready      (dsp_ready),
    .evt_bank_stall (evt_bank_stall),
    .free_slots     (free_slots),
    .tail_count     (tail_count),
    .bank_stall     (bank_stall),
    .ins_count      (ins_count),
    .ins_uop        (ins_uop),
    .cfg_we         (cfg_we),
    .cfg_threshold  (cfg_threshold),
    .cfg_disable    (cfg_disable),
    .src_valid      (src_valid),
    .src_tag        (src_tag),
    .src_block      (src_block)
  );

  doq_config u_config (
    .clk           (clk),
    .rst           (rst),
    .cfg_we        (cfg_we),
    .cfg_threshold (cfg_threshold),
    .cfg_disable   (cfg_disable),
    .threshold     (threshold),
    .bank_disable  (bank_disable)
  );

  doq_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ins_count  (ins_count),
    .ins_uop    (ins_uop),
    .tail_count (tail_count),
    .free_slots (free_slots),
    .pop        (pop),
    .win_valid  (win_valid),
    .win_uop0   (win_uop0),
    .win_uop1   (win_uop1)
  );

  doq_scoreboard u_scoreboard (
    .clk           (clk),
    .rst           (rst),
    .port_clr      (port_clr),
    .scan_en       (scan_en),
    .src_valid     (src_valid),
    .src_tag       (src_tag),
    .src_block     (src_block),
    .tail_count    (tail_count),
    .read_done     (read_done),
    .cap_we        (cap_we),
    .cap_row       (cap_row),
    .rel_req_valid (rel_req_valid),
    .rel_req_tag   (rel_req_tag),
    .rel_req_ready (rel_req_ready),
    .rel_valid     (rel_valid),
    .rel_tag       (rel_tag),
    .captured_q    (captured_q),
    .gen_q         (gen_q)
  );

  doq_result u_result (
    .clk          (clk),
    .rst          (rst),
    .port_clr     (port_clr),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_value    (res_value),
    .res_ready    (res_ready),
    .gen_q        (gen_q),
    .threshold    (threshold),
    .bank_disable (bank_disable),
    .bank_stall   (bank_stall),
    .cap_we       (cap_we),
    .cap_row      (cap_row),
    .cap_value    (cap_value)
  );

  doq_capture u_capture (
    .clk       (clk),
    .cap_we    (cap_we),
    .cap_row   (cap_row),
    .cap_value (cap_value),
    .rd_en     (rd_en),
    .rd_row    (rd_row),
    .rd_data   (rd_data)
  );

  doq_issue u_issue (
    .clk        (clk),
    .rst        (rst),
    .port_clr   (port_clr),
    .scan_en    (scan_en),
    .win_valid  (win_valid),
    .win_uop0   (win_uop0),
    .win_uop1   (win_uop1),
    .captured_q (captured_q),
    .pop        (pop),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data),
    .read_done  (read_done),
    .iss_valid  (iss_valid),
    .iss_data   (iss_data),
    .iss_ready  (iss_ready)
  );

endmodule
