// Capture store

module doq_capture (
  input  logic                  clk,
  input  logic [7:0]            cap_we,
  input  logic [7:0][5:0]       cap_row,
  input  logic [7:0][63:0]      cap_value,
  input  logic [1:0][7:0]       rd_en,
  input  logic [1:0][7:0][5:0]  rd_row,
  output logic [1:0][7:0][63:0] rd_data
);

  // Copy 0, read by lane 0
  doq_sram_64x64 u_copy0_bank0 (
    .clk   (clk),
    .wen   (cap_we[0]),
    .waddr (cap_row[0]),
    .wdata (cap_value[0]),
    .ren   (rd_en[0][0]),
    .raddr (rd_row[0][0]),
    .rdata (rd_data[0][0])
  );

  doq_sram_64x64 u_copy0_bank1 (
    .clk   (clk),
    .wen   (cap_we[1]),
    .waddr (cap_row[1]),
    .wdata (cap_value[1]),
    .ren   (rd_en[0][1]),
    .raddr (rd_row[0][1]),
    .rdata (rd_data[0][1])
  );

  doq_sram_64x64 u_copy0_bank2 (
    .clk   (clk),
    .wen   (cap_we[2]),
    .waddr (cap_row[2]),
    .wdata (cap_value[2]),
    .ren   (rd_en[0][2]),
    .raddr (rd_row[0][2]),
    .rdata (rd_data[0][2])
  );

  doq_sram_64x64 u_copy0_bank3 (
    .clk   (clk),
    .wen   (cap_we[3]),
    .waddr (cap_row[3]),
    .wdata (cap_value[3]),
    .ren   (rd_en[0][3]),
    .raddr (rd_row[0][3]),
    .rdata (rd_data[0][3])
  );

  doq_sram_64x64 u_copy0_bank4 (
    .clk   (clk),
    .wen   (cap_we[4]),
    .waddr (cap_row[4]),
    .wdata (cap_value[4]),
    .ren   (rd_en[0][4]),
    .raddr (rd_row[0][4]),
    .rdata (rd_data[0][4])
  );

  doq_sram_64x64 u_copy0_bank5 (
    .clk   (clk),
    .wen   (cap_we[5]),
    .waddr (cap_row[5]),
    .wdata (cap_value[5]),
    .ren   (rd_en[0][5]),
    .raddr (rd_row[0][5]),
    .rdata (rd_data[0][5])
  );

  doq_sram_64x64 u_copy0_bank6 (
    .clk   (clk),
    .wen   (cap_we[6]),
    .waddr (cap_row[6]),
    .wdata (cap_value[6]),
    .ren   (rd_en[0][6]),
    .raddr (rd_row[0][6]),
    .rdata (rd_data[0][6])
  );

  doq_sram_64x64 u_copy0_bank7 (
    .clk   (clk),
    .wen   (cap_we[7]),
    .waddr (cap_row[7]),
    .wdata (cap_value[7]),
    .ren   (rd_en[0][7]),
    .raddr (rd_row[0][7]),
    .rdata (rd_data[0][7])
  );

  // Copy 1, read by lane 1
  doq_sram_64x64 u_copy1_bank0 (
    .clk   (clk),
    .wen   (cap_we[0]),
    .waddr (cap_row[0]),
    .wdata (cap_value[0]),
    .ren   (rd_en[1][0]),
    .raddr (rd_row[1][0]),
    .rdata (rd_data[1][0])
  );

  doq_sram_64x64 u_copy1_bank1 (
    .clk   (clk),
    .wen   (cap_we[1]),
    .waddr (cap_row[1]),
    .wdata (cap_value[1]),
    .ren   (rd_en[1][1]),
    .raddr (rd_row[1][1]),
    .rdata (rd_data[1][1])
  );

  doq_sram_64x64 u_copy1_bank2 (
    .clk   (clk),
    .wen   (cap_we[2]),
    .waddr (cap_row[2]),
    .wdata (cap_value[2]),
    .ren   (rd_en[1][2]),
    .raddr (rd_row[1][2]),
    .rdata (rd_data[1][2])
  );

  doq_sram_64x64 u_copy1_bank3 (
    .clk   (clk),
    .wen   (cap_we[3]),
    .waddr (cap_row[3]),
    .wdata (cap_value[3]),
    .ren   (rd_en[1][3]),
    .raddr (rd_row[1][3]),
    .rdata (rd_data[1][3])
  );

  doq_sram_64x64 u_copy1_bank4 (
    .clk   (clk),
    .wen   (cap_we[4]),
    .waddr (cap_row[4]),
    .wdata (cap_value[4]),
    .ren   (rd_en[1][4]),
    .raddr (rd_row[1][4]),
    .rdata (rd_data[1][4])
  );

  doq_sram_64x64 u_copy1_bank5 (
    .clk   (clk),
    .wen   (cap_we[5]),
    .waddr (cap_row[5]),
    .wdata (cap_value[5]),
    .ren   (rd_en[1][5]),
    .raddr (rd_row[1][5]),
    .rdata (rd_data[1][5])
  );

  doq_sram_64x64 u_copy1_bank6 (
    .clk   (clk),
    .wen   (cap_we[6]),
    .waddr (cap_row[6]),
    .wdata (cap_value[6]),
    .ren   (rd_en[1][6]),
    .raddr (rd_row[1][6]),
    .rdata (rd_data[1][6])
  );

  doq_sram_64x64 u_copy1_bank7 (
    .clk   (clk),
    .wen   (cap_we[7]),
    .waddr (cap_row[7]),
    .wdata (cap_value[7]),
    .ren   (rd_en[1][7]),
    .raddr (rd_row[1][7]),
    .rdata (rd_data[1][7])
  );

endmodule
