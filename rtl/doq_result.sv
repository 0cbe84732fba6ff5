// Result skids, crossbar and write buffers

module doq_result (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_clr,
  input  logic              scan_en,
  input  logic [5:0]        res_valid,
  input  logic [53:0]       res_tag,
  input  logic [383:0]      res_value,
  output logic [5:0]        res_ready,
  input  logic [511:0][1:0] gen_q,
  input  logic [2:0]        threshold,
  input  logic [7:0]        bank_disable,
  output logic              bank_stall,
  output logic [7:0]        cap_we,
  output logic [7:0][5:0]   cap_row,
  output logic [7:0][63:0]  cap_value
);

  localparam int PORTS = 6;
  localparam int BANKS = 8;
  localparam int DEPTH = 5;

  // Skid slots and pointers (R1)
  logic [PORTS-1:0][1:0]        slot_valid;
  logic [PORTS-1:0][1:0][8:0]   slot_tag;
  logic [PORTS-1:0][1:0][63:0]  slot_value;
  logic [PORTS-1:0][1:0][1:0]   slot_gen;
  logic [PORTS-1:0]             write_slot;
  logic [PORTS-1:0]             read_slot;
  logic [PORTS-1:0]             arrived;

  logic [PORTS-1:0]             accept;
  logic [PORTS-1:0][1:0]        newest_gen;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][8:0]        head_tag;
  logic [PORTS-1:0][71:0]       head_entry;
  logic [PORTS-1:0]             port_grant;

  // Crossbar (R1)
  logic [BANKS-1:0][PORTS-1:0]  pointer;
  logic [BANKS-1:0][PORTS-1:0]  pointer_next;
  logic [BANKS-1:0][PORTS-1:0]  first_grant;
  logic [BANKS-1:0][PORTS-1:0]  second_grant;
  logic [BANKS-1:0][71:0]       first_entry;
  logic [BANKS-1:0][71:0]       second_entry;

  // Write buffers (R2), entry 0 is the oldest
  logic [BANKS-1:0][DEPTH-1:0]        entry_valid;
  logic [BANKS-1:0][DEPTH-1:0][71:0]  entry_data;
  logic [BANKS-1:0][DEPTH-1:0]        entry_valid_next;
  logic [BANKS-1:0][DEPTH-1:0][71:0]  entry_data_next;
  logic [BANKS-1:0][DEPTH-1:0]        entry_enable;
  logic [BANKS-1:0][DEPTH-1:0]        entry_clk;

  assign accept = res_valid & res_ready;

  // Write arriving results into the skids
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (accept[p]) begin
        slot_tag[p][write_slot[p]] <= res_tag[9 * p +: 9];
        slot_value[p][write_slot[p]] <= res_value[64 * p +: 64];
      end
    end
  end

  // Stamp each result in the cycle after its acceptance
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      newest_gen[p] = gen_q[slot_tag[p][!write_slot[p]]];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (arrived[p]) begin
        slot_gen[p][!write_slot[p]] <= newest_gen[p];
      end
    end
  end

  // Select the oldest result of each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0] head_gen;
      head_valid[p] = slot_valid[p][read_slot[p]];
      head_tag[p] = slot_tag[p][read_slot[p]];
      if (arrived[p] && read_slot[p] != write_slot[p]) begin
        head_gen = newest_gen[p];
      end else begin
        head_gen = slot_gen[p][read_slot[p]];
      end
      head_entry[p] = {head_gen, slot_value[p][read_slot[p]], head_tag[p][8:3]};
    end
  end

  // Grant up to two ports a bank, round robin from the pointer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [PORTS-1:0] request;
      logic [PORTS-1:0] rotated;
      logic [PORTS-1:0] rotated_first;
      logic [PORTS-1:0] rotated_second;
      logic [PORTS-1:0] rotated_last;
      logic [1:0]       ahead;
      logic             two_fit;

      for (int p = 0; p < PORTS; p++) begin
        request[p] = head_valid[p] & (head_tag[p][2:0] == 3'(b));
      end

      // The head drains this cycle, so a full buffer still takes one
      two_fit = !entry_valid[b][DEPTH-1];

      rotated = '0;
      for (int k = 0; k < PORTS; k++) begin
        for (int j = 0; j < PORTS; j++) begin
          rotated[k] = rotated[k] | (pointer[b][j] & request[(j + k) % PORTS]);
        end
      end

      ahead = '0;
      for (int k = 0; k < PORTS; k++) begin
        rotated_first[k] = rotated[k] & (ahead == 2'd0);
        rotated_second[k] = rotated[k] & (ahead == 2'd1) & two_fit;
        if (rotated[k] && ahead != 2'd2) begin
          ahead = ahead + 2'd1;
        end
      end
      rotated_last = (rotated_second != '0) ? rotated_second : rotated_first;

      first_grant[b] = '0;
      second_grant[b] = '0;
      pointer_next[b] = (rotated_last != '0) ? '0 : pointer[b];
      for (int j = 0; j < PORTS; j++) begin
        for (int k = 0; k < PORTS; k++) begin
          first_grant[b][(j + k) % PORTS] = first_grant[b][(j + k) % PORTS] | (pointer[b][j] & rotated_first[k]);
          second_grant[b][(j + k) % PORTS] = second_grant[b][(j + k) % PORTS] | (pointer[b][j] & rotated_second[k]);
          pointer_next[b][(j + k + 1) % PORTS] = pointer_next[b][(j + k + 1) % PORTS] | (pointer[b][j] & rotated_last[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        pointer[b] <= PORTS'(1);
      end else begin
        pointer[b] <= pointer_next[b];
      end
    end
  end

  // Route the granted results to their buffers
  always_comb begin
    port_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_entry[b] = '0;
      second_entry[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        first_entry[b] = first_entry[b] | ({72{first_grant[b][p]}} & head_entry[p]);
        second_entry[b] = second_entry[b] | ({72{second_grant[b][p]}} & head_entry[p]);
      end
      port_grant = port_grant | first_grant[b] | second_grant[b];
    end
  end

  // Update the skids and register ready
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        slot_valid[p] <= '0;
        write_slot[p] <= 1'b0;
        read_slot[p] <= 1'b0;
        arrived[p] <= 1'b0;
      end else begin
        if (accept[p]) begin
          slot_valid[p][write_slot[p]] <= 1'b1;
          write_slot[p] <= !write_slot[p];
        end
        if (port_grant[p]) begin
          slot_valid[p][read_slot[p]] <= 1'b0;
          read_slot[p] <= !read_slot[p];
        end
        arrived[p] <= accept[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0] held;
      held = 2'(slot_valid[p][0]) + 2'(slot_valid[p][1]) + 2'(accept[p]) - 2'(port_grant[p]);
      res_ready[p] <= !port_clr & (held <= 2'd1);
    end
  end

  // Shift each buffer by its drain and append the grants
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        logic above;
        logic at_end;
        logic past_end;
        logic write;
        above = (e + 1 < DEPTH) && entry_valid[b][(e + 1) % DEPTH];
        at_end = !above && (e == 0 || entry_valid[b][e]);
        past_end = e != 0 && !entry_valid[b][e] && (e == 1 || entry_valid[b][(e + DEPTH - 1) % DEPTH]);
        write = (at_end && first_grant[b] != '0) || (past_end && second_grant[b] != '0);
        entry_valid_next[b][e] = above | write;
        if (above) begin
          entry_data_next[b][e] = entry_data[b][(e + 1) % DEPTH];
        end else if (at_end) begin
          entry_data_next[b][e] = first_entry[b];
        end else begin
          entry_data_next[b][e] = second_entry[b];
        end
        entry_enable[b][e] = rst | entry_valid[b][e] | write;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        valid_q;
      logic [71:0] data_q;

      doq_clock_gate u_gate (
        .clk     (clk),
        .en      (entry_enable[b][e]),
        .test_en (scan_en),
        .gclk    (entry_clk[b][e])
      );

      always_ff @(posedge entry_clk[b][e]) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= entry_valid_next[b][e];
        end
      end

      always_ff @(posedge entry_clk[b][e]) begin
        data_q <= entry_data_next[b][e];
      end

      assign entry_valid[b][e] = valid_q;
      assign entry_data[b][e] = data_q;
    end
  end

  // Drain the oldest entry when its generation is current
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [8:0] tag;
      tag = {entry_data[b][0][5:0], 3'(b)};
      cap_we[b] = entry_valid[b][0] & (entry_data[b][0][71:70] == gen_q[tag]);
      cap_row[b] = entry_data[b][0][5:0];
      cap_value[b] = entry_data[b][0][69:6];
    end
  end

  // Stall insertion on a buffer past the threshold
  always_comb begin
    bank_stall = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      logic [7:0] filled;
      filled = {3'b000, entry_valid[b]};
      if (!bank_disable[b] && filled[threshold]) begin
        bank_stall = 1'b1;
      end
    end
  end

  // Hold the residency bound of 16 cycles. A result waits at most 5 cycles
  // behind the head of its skid and 6 as the head, and a result granted in
  // cycle g leaves its buffer by edge g + 5.
  for (genvar p = 0; p < PORTS; p++) begin : g_residency
    assert property (@(posedge clk) disable iff (rst || port_clr)
      !(&slot_valid[p]
        && $past(&slot_valid[p], 1) && $past(&slot_valid[p], 2) && $past(&slot_valid[p], 3)
        && $past(&slot_valid[p], 4) && $past(&slot_valid[p], 5)));

    assert property (@(posedge clk) disable iff (rst || port_clr)
      !((head_valid[p] && !port_grant[p])
        && $past(head_valid[p] && !port_grant[p], 1) && $past(head_valid[p] && !port_grant[p], 2)
        && $past(head_valid[p] && !port_grant[p], 3) && $past(head_valid[p] && !port_grant[p], 4)
        && $past(head_valid[p] && !port_grant[p], 5)));
  end

endmodule
