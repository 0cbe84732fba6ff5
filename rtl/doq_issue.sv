// Head issue

module doq_issue (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_clr,
  input  logic                  scan_en,
  input  logic [1:0]            win_valid,
  input  logic [127:0]          win_uop0,
  input  logic [127:0]          win_uop1,
  input  logic [511:0]          captured_q,
  output logic [1:0]            pop,
  output logic [1:0][7:0]       rd_en,
  output logic [1:0][7:0][5:0]  rd_row,
  input  logic [1:0][7:0][63:0] rd_data,
  output logic [1:0]            read_done,
  output logic [1:0]            iss_valid,
  output logic [511:0]          iss_data,
  input  logic [1:0]            iss_ready
);

  function automatic logic [7:0] decode3(input logic [2:0] value);
    return 8'b1 << value;
  endfunction

  function automatic logic same_bank(input logic valid0, input logic valid1, input logic [2:0] bank0, input logic [2:0] bank1);
    return valid0 && valid1 && bank0 == bank1;
  endfunction

  function automatic logic [63:0] bank_select(input logic [7:0][63:0] data, input logic [7:0] hot);
    logic [63:0] value;
    value = '0;
    for (int b = 0; b < 8; b++) begin
      value = value | (data[b] & {64{hot[b]}});
    end
    return value;
  endfunction

  logic [1:0][127:0] window_uop;
  logic [3:0]        groups;
  logic              busy;
  logic              second;
  logic              group_leave;
  logic [1:0]        i1_valid;
  logic [1:0][127:0] i1_uop;
  logic [1:0]        i2_valid;
  logic [1:0][127:0] i2_uop;
  logic [1:0][63:0]  hold;

  assign window_uop = {win_uop1, win_uop0};

  // Decide the group (I0)
  logic [1:0] op_ready;
  logic [1:0] op_conflict;
  logic       issue0;
  logic       issue1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      op_ready[k] = (!window_uop[k][9] || captured_q[window_uop[k][8:0]]) && (!window_uop[k][19] || captured_q[window_uop[k][18:10]]);
      op_conflict[k] = same_bank(window_uop[k][9], window_uop[k][19], window_uop[k][2:0], window_uop[k][12:10]);
    end
  end

  assign issue0 = win_valid[0] && op_ready[0] && !groups[3] && !busy;
  assign issue1 = issue0 && win_valid[1] && op_ready[1];
  assign pop = {issue1, issue0 && !issue1};

  // Count groups as credits, in thermometer code
  always_ff @(posedge clk) begin
    if (rst) begin
      groups <= 4'b0000;
    end else if (issue0 && !group_leave) begin
      groups <= {groups[2:0], 1'b1};
    end else if (group_leave && !issue0) begin
      groups <= {1'b0, groups[3:1]};
    end
  end

  // A same-bank group holds I1 for a second pass, so busy also marks the first pass
  always_ff @(posedge clk) begin
    busy <= !rst && ((issue0 && op_conflict[0]) || (issue1 && op_conflict[1]));
    second <= !rst && busy;
  end

  // Capture reads (I1)
  logic [1:0] i1_clk;
  logic [1:0] i1_conflict;
  logic [1:0] read0;
  logic [1:0] read1;
  logic [1:0][7:0] i1_bank0;
  logic [1:0][7:0] i1_bank1;

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= 2'b00;
    end else if (issue0) begin
      i1_valid <= {issue1, 1'b1};
    end else if (!busy) begin
      i1_valid <= 2'b00;
    end
  end

  doq_clock_gate u_i1_gate0 (
    .clk     (clk),
    .en      (issue0 || rst),
    .test_en (scan_en),
    .gclk    (i1_clk[0])
  );

  doq_clock_gate u_i1_gate1 (
    .clk     (clk),
    .en      (issue1 || rst),
    .test_en (scan_en),
    .gclk    (i1_clk[1])
  );

  for (genvar k = 0; k < 2; k++) begin : g_i1
    logic [127:0] uop;

    always_ff @(posedge i1_clk[k]) begin
      uop <= window_uop[k];
    end

    assign i1_uop[k] = uop;
  end

  // Read source 0 of a same-bank lane in the first pass, and every other source in the last
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      i1_conflict[k] = same_bank(i1_uop[k][9], i1_uop[k][19], i1_uop[k][2:0], i1_uop[k][12:10]);
      read0[k] = i1_valid[k] && i1_uop[k][9] && (i1_conflict[k] == busy);
      read1[k] = i1_valid[k] && i1_uop[k][19] && !busy;
      i1_bank0[k] = decode3(i1_uop[k][2:0]);
      i1_bank1[k] = decode3(i1_uop[k][12:10]);
      for (int b = 0; b < 8; b++) begin
        rd_en[k][b] = (read0[k] && i1_bank0[k][b]) || (read1[k] && i1_bank1[k][b]);
        rd_row[k][b] = (read0[k] && i1_bank0[k][b]) ? i1_uop[k][8:3] : i1_uop[k][18:13];
      end
    end
  end

  // Hold the first read of a same-bank lane
  logic [1:0] hold_clk;

  for (genvar k = 0; k < 2; k++) begin : g_hold
    doq_clock_gate u_hold_gate (
      .clk     (clk),
      .en      ((second && i1_valid[k] && i1_conflict[k]) || rst),
      .test_en (scan_en),
      .gclk    (hold_clk[k])
    );

    logic [63:0] value;

    always_ff @(posedge hold_clk[k]) begin
      value <= bank_select(rd_data[k], i1_bank0[k]);
    end

    assign hold[k] = value;
  end

  // Operand select (I2)
  logic [1:0] i2_clk;
  logic [1:0][255:0] group_data;

  always_ff @(posedge clk) begin
    i2_valid <= (rst || busy) ? 2'b00 : i1_valid;
  end

  for (genvar k = 0; k < 2; k++) begin : g_i2
    logic [127:0] uop;
    logic [7:0]  bank0;
    logic [7:0]  bank1;
    logic [63:0] operand0;
    logic [63:0] operand1;

    doq_clock_gate u_i2_gate (
      .clk     (clk),
      .en      ((i1_valid[k] && !busy) || rst),
      .test_en (scan_en),
      .gclk    (i2_clk[k])
    );

    always_ff @(posedge i2_clk[k]) begin
      uop <= i1_uop[k];
    end

    assign i2_uop[k] = uop;

    assign bank0 = i2_uop[k][9] ? decode3(i2_uop[k][2:0]) : 8'h00;
    assign bank1 = i2_uop[k][19] ? decode3(i2_uop[k][12:10]) : 8'h00;
    assign operand0 = same_bank(i2_uop[k][9], i2_uop[k][19], i2_uop[k][2:0], i2_uop[k][12:10]) ? hold[k] : bank_select(rd_data[k], bank0);
    assign operand1 = bank_select(rd_data[k], bank1);
    assign group_data[k] = {operand1, operand0, i2_uop[k]};
  end

  assign read_done = {i2_valid[1], i2_valid[0] && !i2_valid[1]};

  // Output queue, entry 0 at the ports
  // Entries 1 to 3 choose their data by occupancy alone, so iss_ready reaches only
  // their clock enables and stays off their 1,536 data muxes.
  logic [3:1]            entry_clk;
  logic [3:1][1:0]       entry_valid;
  logic [3:1][511:0]     entry_data;
  logic [4:0]            occupied;
  logic                  entry0_done;
  logic [3:1]            entry_land;
  logic [3:1]            entry_load;

  assign occupied = {1'b0, entry_valid[3][0], entry_valid[2][0], entry_valid[1][0], |iss_valid};
  assign entry0_done = !(|(iss_valid & ~iss_ready));
  assign group_leave = occupied[0] && entry0_done;

  always_comb begin
    for (int n = 1; n < 4; n++) begin
      if (entry0_done) begin
        entry_land[n] = i2_valid[0] && occupied[n] && !occupied[n + 1];
      end else begin
        entry_land[n] = i2_valid[0] && occupied[n - 1] && !occupied[n];
      end
      entry_load[n] = rst || entry_land[n] || (entry0_done && occupied[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (port_clr) begin
      iss_valid <= 2'b00;
    end else if (!entry0_done) begin
      iss_valid <= iss_valid & ~iss_ready;
    end else if (occupied[1]) begin
      iss_valid <= entry_valid[1];
    end else begin
      iss_valid <= i2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry0_done) begin
      iss_data <= occupied[1] ? entry_data[1] : group_data;
    end
  end

  for (genvar n = 1; n < 4; n++) begin : g_entry
    logic [1:0]   valid;
    logic [511:0] data;
    logic [1:0]   next_valid;
    logic [511:0] next_data;

    doq_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load[n]),
      .test_en (scan_en),
      .gclk    (entry_clk[n])
    );

    if (n < 3) begin : g_shift
      assign next_valid = entry_valid[n + 1];
      assign next_data = occupied[n + 1] ? entry_data[n + 1] : group_data;
    end else begin : g_last
      assign next_valid = 2'b00;
      assign next_data = group_data;
    end

    always_ff @(posedge entry_clk[n]) begin
      if (rst) begin
        valid <= 2'b00;
      end else if (entry_land[n]) begin
        valid <= i2_valid;
      end else begin
        valid <= next_valid;
      end
      data <= next_data;
    end

    assign entry_valid[n] = valid;
    assign entry_data[n] = data;
  end

  // Check group order and queue room
  assert property (@(posedge clk) disable iff (rst || port_clr) i2_valid[1] |-> i2_valid[0])
    else $error("lane 1 enters the output queue without lane 0");

  assert property (@(posedge clk) disable iff (rst || port_clr) iss_valid == 2'b10 |-> $past(iss_valid[1] && !iss_ready[1] && (!iss_valid[0] || iss_ready[0])))
    else $error("lane 1 presented before lane 0 of its group transferred");

  assert property (@(posedge clk) disable iff (rst || port_clr) !(i2_valid[0] && occupied[3] && !entry0_done))
    else $error("output queue overflow");

endmodule
