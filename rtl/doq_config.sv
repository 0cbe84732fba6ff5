// Configuration registers

module doq_config (
  input  logic       clk,
  input  logic       rst,
  input  logic       cfg_we,
  input  logic [2:0] cfg_threshold,
  input  logic [7:0] cfg_disable,
  output logic [2:0] threshold,
  output logic [7:0] bank_disable
);

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= 3'd4;
      bank_disable <= 8'h00;
    end else if (cfg_we) begin
      threshold <= cfg_threshold;
      bank_disable <= cfg_disable;
    end
  end

endmodule
