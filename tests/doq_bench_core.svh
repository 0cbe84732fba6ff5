// Shared part of the project's own benches, included in the bench module after its RING: the
// block's ports and instance, failure, random words, the core's side of the result ports and
// release lanes, and the record of dispatched ops with the check of an op at the issue port

  localparam int TAGS = 512;

  localparam int FREE = 0;
  localparam int LIVE = 1;
  localparam int REQUESTED = 2;

  // Declare the ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   dsp_valid;
  logic [511:0] dsp_uop;
  logic         dsp_ready;
  logic [5:0]   res_valid;
  logic [53:0]  res_tag;
  logic [383:0] res_value;
  logic [5:0]   res_ready;
  logic [1:0]   iss_valid;
  logic [511:0] iss_data;
  logic [1:0]   iss_ready;
  logic [3:0]   rel_req_valid;
  logic [35:0]  rel_req_tag;
  logic         rel_req_ready;
  logic [3:0]   rel_valid;
  logic [35:0]  rel_tag;
  logic         evt_bank_stall;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  doq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dsp_valid      (dsp_valid),
    .dsp_uop        (dsp_uop),
    .dsp_ready      (dsp_ready),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_value      (res_value),
    .res_ready      (res_ready),
    .iss_valid      (iss_valid),
    .iss_data       (iss_data),
    .iss_ready      (iss_ready),
    .rel_req_valid  (rel_req_valid),
    .rel_req_tag    (rel_req_tag),
    .rel_req_ready  (rel_req_ready),
    .rel_valid      (rel_valid),
    .rel_tag        (rel_tag),
    .evt_bank_stall (evt_bank_stall),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns;
  int  cycle;
  bit  failed;

  // Stop at the first failure
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL [%0d] %s", cycle, reason);
    end
    $finish;
  endfunction

  // Draw random words
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
    return random_state ^ (random_state >> 29);
  endfunction

  // Model the core's tags
  int          tag_state[TAGS];
  logic [63:0] tag_value[TAGS];
  bit          tag_result_accepted[TAGS];

  // Hold the results and release requests that wait for a port or lane
  int result_queue[$];
  int request_queue[$];
  bit port_busy[6];
  int port_tag[6];
  bit lane_busy[4];
  int lane_tag[4];

  // Record dispatched ops by sequence number, with the operands that they must issue with
  logic [127:0] op_uop[RING];
  logic [63:0]  op_operand0[RING];
  logic [63:0]  op_operand1[RING];
  int           dispatched;
  int           issued;

  // Clear the core's side: every tag free, no result or request waiting, no op recorded
  function automatic void clear_core();
    dispatched = 0;
    issued = 0;
    result_queue.delete();
    request_queue.delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_state[tag] = FREE;
      tag_value[tag] = '0;
      tag_result_accepted[tag] = 1'b0;
    end
    for (int port = 0; port < 6; port++) begin
      port_busy[port] = 1'b0;
      port_tag[port] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_busy[lane] = 1'b0;
      lane_tag[lane] = 0;
    end
  endfunction

  // Present results and release requests. With result_gaps a free port takes a waiting result
  // in three cycles of four.
  function automatic void drive_core_ports(bit result_gaps);
    for (int port = 0; port < 6; port++) begin
      if (!port_busy[port] && result_queue.size() > 0 && (!result_gaps || random64() % 4 != 0)) begin
        port_busy[port] = 1'b1;
        port_tag[port] = result_queue.pop_front();
      end
      res_valid[port] = port_busy[port];
      res_tag[9 * port +: 9] = 9'(port_tag[port]);
      res_value[64 * port +: 64] = tag_value[port_tag[port]];
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_busy[lane] && request_queue.size() > 0) begin
        lane_busy[lane] = 1'b1;
        lane_tag[lane] = request_queue.pop_front();
      end
      rel_req_valid[lane] = lane_busy[lane];
      rel_req_tag[9 * lane +: 9] = 9'(lane_tag[lane]);
    end
  endfunction

  // Take the results and requests that the next edge accepts
  function automatic void observe_core_ports();
    for (int port = 0; port < 6; port++) begin
      if (res_valid[port] && res_ready[port]) begin
        tag_result_accepted[port_tag[port]] = 1'b1;
        port_busy[port] = 1'b0;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (rel_req_valid[lane] && rel_req_ready) begin
        tag_state[lane_tag[lane]] = REQUESTED;
        lane_busy[lane] = 1'b0;
      end
    end
  endfunction

  // Record an op accepted on the dispatch port and return its place in the record
  function automatic int record_op(logic [127:0] uop);
    int index;
    index = dispatched % RING;
    op_uop[index] = uop;
    op_operand0[index] = uop[9] ? tag_value[uop[8:0]] : 64'd0;
    op_operand1[index] = uop[19] ? tag_value[uop[18:10]] : 64'd0;
    dispatched++;
    return index;
  endfunction

  // Check the op on an issue lane against the record
  function automatic void check_lane(int lane, int op);
    int index;
    index = op % RING;
    if (iss_data[256 * lane +: 128] !== op_uop[index])
      fail($sformatf("op %0d on lane %0d: data %h, dispatched %h", op, lane, iss_data[256 * lane +: 128], op_uop[index]));
    if (iss_data[256 * lane + 128 +: 64] !== op_operand0[index])
      fail($sformatf("op %0d on lane %0d: operand 0 %h, expected %h", op, lane, iss_data[256 * lane + 128 +: 64], op_operand0[index]));
    if (iss_data[256 * lane + 192 +: 64] !== op_operand1[index])
      fail($sformatf("op %0d on lane %0d: operand 1 %h, expected %h", op, lane, iss_data[256 * lane + 192 +: 64], op_operand1[index]));
  endfunction
