// Dispatch insert

module doq_insert (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_clr,
  input  logic [3:0]        dsp_valid,
  input  logic [511:0]      dsp_uop,
  output logic              dsp_ready,
  output logic              evt_bank_stall,
  input  logic [8:0]        free_slots,
  input  logic [8:0]        tail_count,
  input  logic              bank_stall,
  output logic [2:0]        ins_count,
  output logic [3:0][127:0] ins_uop,
  output logic              cfg_we,
  output logic [2:0]        cfg_threshold,
  output logic [7:0]        cfg_disable,
  output logic [7:0]        src_valid,
  output logic [7:0][8:0]   src_tag,
  output logic [3:0][2:0]   src_block
);

  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_uop;
  logic [3:0]        lane_op;
  logic [3:0]        lane_config;
  logic [3:0]        pin_op;
  logic [2:0]        pin_count;
  logic [4:0]        fits;
  logic              room;

  // Register the dispatch port (D0)
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= dsp_valid & {4{dsp_ready}};
    end
  end

  always_ff @(posedge clk) begin
    lane_uop <= dsp_uop;
  end

  // Split ops from configuration packets
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_op[lane] = lane_valid[lane] & !lane_uop[lane][127];
      lane_config[lane] = lane_valid[lane] & lane_uop[lane][127];
    end
  end

  // Pack ops in lane order (D1)
  always_comb begin
    logic [2:0] index;
    index = '0;
    ins_uop = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k <= lane; k++) begin
        if (lane_op[lane] && index == 3'(k)) begin
          ins_uop[k] = ins_uop[k] | lane_uop[lane];
        end
      end
      index = index + 3'(lane_op[lane]);
    end
    ins_count = index;
  end

  // Take the highest configuration packet
  always_comb begin
    cfg_we = |lane_config;
    cfg_threshold = '0;
    cfg_disable = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_config[lane]) begin
        cfg_threshold = lane_uop[lane][2:0];
        cfg_disable = lane_uop[lane][15:8];
      end
    end
  end

  // Register the sources for the scoreboard (D2)
  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        src_valid[2 * k] <= (3'(k) < ins_count) & ins_uop[k][9];
        src_valid[2 * k + 1] <= (3'(k) < ins_count) & ins_uop[k][19];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      src_tag[2 * k] <= ins_uop[k][8:0];
      src_tag[2 * k + 1] <= ins_uop[k][18:10];
      src_block[k] <= 3'((tail_count + 9'(k)) >> 6);
    end
  end

  // Count ops at the pins
  always_comb begin
    pin_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      pin_op[lane] = dsp_ready & dsp_valid[lane] & !dsp_uop[128 * lane + 127];
      pin_count = pin_count + 3'(pin_op[lane]);
    end
  end

  // Compare the free slots for each pin count, then pick late
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fits[k] = free_slots >= 9'(ins_count) + 9'(4 + k);
    end
    room = fits[pin_count];
  end

  // Register ready and the stall event
  always_ff @(posedge clk) begin
    dsp_ready <= !port_clr & !bank_stall & room;
    evt_bank_stall <= !port_clr & bank_stall;
  end

endmodule
