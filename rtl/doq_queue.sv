// Op queue and head window

module doq_queue (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [2:0]        ins_count,
  input  logic [3:0][127:0] ins_uop,
  output logic [8:0]        tail_count,
  output logic [8:0]        free_slots,
  input  logic [1:0]        pop,
  output logic [1:0]        win_valid,
  output logic [127:0]      win_uop0,
  output logic [127:0]      win_uop1
);

  logic [8:0]  tail_next;
  logic [8:0]  head_count;
  logic [8:0]  fetch_count;
  logic [8:0]  fetch_next;
  logic [5:0]  tail_row_plus;
  logic [5:0]  fetch_row_plus;
  logic [2:0]  fetch_amount;
  logic [2:0]  arrival_count;
  logic [1:0]  arrival_way;

  logic [3:0]            write_en;
  logic [3:0][5:0]       write_row;
  logic [3:0][127:0]     write_uop;
  logic [3:0]            read_en;
  logic [3:0][5:0]       read_row;
  logic [3:0][127:0]     read_uop;

  logic [5:0]            entry_valid;
  logic [5:0][127:0]     entry_uop;
  logic [5:0]            entry_valid_next;
  logic [5:0][127:0]     entry_uop_next;
  logic [5:0]            entry_clk;
  logic [5:0]            entry_enable;

  // Steer packed op k to way (tail + k)
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [1:0] offset;
      offset = 2'(way) - tail_count[1:0];
      write_en[way] = {1'b0, offset} < ins_count;
      write_row[way] = (2'(way) < tail_count[1:0]) ? tail_row_plus : tail_count[7:2];
      write_uop[way] = ins_uop[offset];
    end
  end

  // Fetch what is written and fits the window
  always_comb begin
    logic [8:0] written;
    logic [2:0] occupied;
    logic [2:0] space;
    written = tail_count - fetch_count;
    occupied = arrival_count;
    for (int e = 0; e < 6; e++) begin
      occupied = occupied + 3'(entry_valid[e]);
    end
    space = 3'd6 - occupied;
    fetch_amount = (space < 3'd4) ? space : 3'd4;
    if (written < 9'(fetch_amount)) begin
      fetch_amount = written[2:0];
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [1:0] offset;
      offset = 2'(way) - fetch_count[1:0];
      read_en[way] = {1'b0, offset} < fetch_amount;
      read_row[way] = (2'(way) < fetch_count[1:0]) ? fetch_row_plus : fetch_count[7:2];
    end
  end

  // Count slots
  assign tail_next = tail_count + 9'(ins_count);
  assign fetch_next = fetch_count + 9'(fetch_amount);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_count <= '0;
      head_count <= '0;
      fetch_count <= '0;
      tail_row_plus <= 6'd1;
      fetch_row_plus <= 6'd1;
      free_slots <= 9'd256;
      arrival_count <= '0;
    end else begin
      tail_count <= tail_next;
      head_count <= head_count + 9'(pop);
      fetch_count <= fetch_next;
      tail_row_plus <= tail_next[7:2] + 6'd1;
      fetch_row_plus <= fetch_next[7:2] + 6'd1;
      free_slots <= 9'd256 - (tail_next - head_count);
      arrival_count <= fetch_amount;
    end
  end

  always_ff @(posedge clk) begin
    arrival_way <= fetch_count[1:0];
  end

  // Queue macros, way w low and high halves
  doq_sram_64x64 u_way0_low (
    .clk   (clk),
    .wen   (write_en[0]),
    .waddr (write_row[0]),
    .wdata (write_uop[0][63:0]),
    .ren   (read_en[0]),
    .raddr (read_row[0]),
    .rdata (read_uop[0][63:0])
  );

  doq_sram_64x64 u_way0_high (
    .clk   (clk),
    .wen   (write_en[0]),
    .waddr (write_row[0]),
    .wdata (write_uop[0][127:64]),
    .ren   (read_en[0]),
    .raddr (read_row[0]),
    .rdata (read_uop[0][127:64])
  );

  doq_sram_64x64 u_way1_low (
    .clk   (clk),
    .wen   (write_en[1]),
    .waddr (write_row[1]),
    .wdata (write_uop[1][63:0]),
    .ren   (read_en[1]),
    .raddr (read_row[1]),
    .rdata (read_uop[1][63:0])
  );

  doq_sram_64x64 u_way1_high (
    .clk   (clk),
    .wen   (write_en[1]),
    .waddr (write_row[1]),
    .wdata (write_uop[1][127:64]),
    .ren   (read_en[1]),
    .raddr (read_row[1]),
    .rdata (read_uop[1][127:64])
  );

  doq_sram_64x64 u_way2_low (
    .clk   (clk),
    .wen   (write_en[2]),
    .waddr (write_row[2]),
    .wdata (write_uop[2][63:0]),
    .ren   (read_en[2]),
    .raddr (read_row[2]),
    .rdata (read_uop[2][63:0])
  );

  doq_sram_64x64 u_way2_high (
    .clk   (clk),
    .wen   (write_en[2]),
    .waddr (write_row[2]),
    .wdata (write_uop[2][127:64]),
    .ren   (read_en[2]),
    .raddr (read_row[2]),
    .rdata (read_uop[2][127:64])
  );

  doq_sram_64x64 u_way3_low (
    .clk   (clk),
    .wen   (write_en[3]),
    .waddr (write_row[3]),
    .wdata (write_uop[3][63:0]),
    .ren   (read_en[3]),
    .raddr (read_row[3]),
    .rdata (read_uop[3][63:0])
  );

  doq_sram_64x64 u_way3_high (
    .clk   (clk),
    .wen   (write_en[3]),
    .waddr (write_row[3]),
    .wdata (write_uop[3][127:64]),
    .ren   (read_en[3]),
    .raddr (read_row[3]),
    .rdata (read_uop[3][127:64])
  );

  // Shift the window by pop and append the arrivals
  always_comb begin
    logic [2:0]            count;
    logic [1:0]            rotation;
    logic [3:0][127:0]     arrival;
    logic [7:0][127:0]     shifted;
    count = '0;
    for (int e = 0; e < 6; e++) begin
      count = count + 3'(entry_valid[e]);
    end
    rotation = arrival_way - count[1:0];
    for (int j = 0; j < 4; j++) begin
      arrival[j] = read_uop[2'(j) + rotation];
    end
    for (int s = 0; s < 8; s++) begin
      if (s < 6 && 3'(s) < count) begin
        shifted[s] = entry_uop[s];
      end else begin
        shifted[s] = arrival[s % 4];
      end
    end
    for (int e = 0; e < 6; e++) begin
      entry_uop_next[e] = shifted[3'(e) + 3'(pop)];
      entry_valid_next[e] = 4'(e) + 4'(pop) < 4'(count) + 4'(arrival_count);
      entry_enable[e] = rst | (entry_valid[e] & (pop != 2'd0)) | (entry_valid_next[e] & !entry_valid[e]);
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_entry
    logic         valid_q;
    logic [127:0] uop_q;

    doq_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_enable[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= entry_valid_next[e];
      end
    end

    always_ff @(posedge entry_clk[e]) begin
      uop_q <= entry_uop_next[e];
    end

    assign entry_valid[e] = valid_q;
    assign entry_uop[e] = uop_q;
  end

  assign win_valid = entry_valid[1:0];
  assign win_uop0 = entry_uop[0];
  assign win_uop1 = entry_uop[1];

endmodule
