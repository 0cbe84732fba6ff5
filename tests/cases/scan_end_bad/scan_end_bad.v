// Scan chains, one ending on a port register

module scan_end_bad (clk, scan_en, scan_in, scan_out, din);
  input clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input [3:0] din;

  wire clk_tree;
  wire gated_clk;
  wire gated_leaf;
  wire din_buffered;
  wire din_inverted;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_q2;
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;
  wire chain8_q0;
  wire chain8_q1;
  wire chain8_q2;
  wire chain9_q0;
  wire chain9_q1;
  wire chain9_q2;
  wire chain10_q0;
  wire chain10_q1;
  wire chain10_q2;
  wire chain11_q0;
  wire chain11_q1;
  wire chain11_q2;
  wire chain12_q0;
  wire chain12_q1;
  wire chain12_q2;
  wire chain13_q0;
  wire chain13_q1;
  wire chain13_q2;
  wire chain14_q0;
  wire chain14_q1;
  wire chain14_q2;
  wire chain15_q0;
  wire chain15_q1;
  wire chain15_q2;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_tree));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(din[0]), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R gated_buffer (.A(gated_clk), .Y(gated_leaf));
  BUFx2_ASAP7_75t_R input3 (.A(din[3]), .Y(din_buffered));
  INVx1_ASAP7_75t_R input1 (.A(din[1]), .Y(din_inverted));

  SDFHx1_ASAP7_75t_R chain0_stage0 (.CLK(clk), .D(chain0_q0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_stage1 (.CLK(clk), .D(chain0_q1), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_R chain0_stage2 (.CLK(clk), .D(chain0_q2), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_q2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_stage0 (.CLK(clk), .D(chain1_q0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R chain1_stage1 (.CLK(clk), .D(chain1_q1), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_R chain1_stage2 (.CLK(clk), .D(chain1_q2), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_q2), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R chain2_stage0 (.CLK(clk), .D(chain2_q0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R chain2_stage1 (.CLK(gated_leaf), .D(chain2_q1), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_R chain2_stage2 (.CLK(clk), .D(chain2_q2), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_2 (.A(chain2_q2), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R chain3_stage0 (.CLK(gated_leaf), .D(chain3_q0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_R chain3_stage1 (.CLK(gated_leaf), .D(chain3_q1), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_R chain3_stage2 (.CLK(gated_leaf), .D(chain3_q2), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_3 (.A(chain3_q2), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R chain4_stage0 (.CLK(clk), .D(chain4_q0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_R chain4_stage1 (.CLK(clk), .D(chain4_q1), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_R chain4_stage2 (.CLK(clk), .D(chain4_q2), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_4 (.A(chain4_q2), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_R chain5_stage0 (.CLK(clk), .D(chain5_q0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_R chain5_stage1 (.CLK(clk), .D(chain5_q1), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_R \u_port.capture_reg  (.CLK(clk), .D(din_buffered), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_5 (.A(chain5_q2), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_R chain6_stage0 (.CLK(clk), .D(chain6_q0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R chain6_stage1 (.CLK(clk), .D(chain6_q1), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_R chain6_stage2 (.CLK(clk), .D(chain6_q2), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_6 (.A(chain6_q2), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_R chain7_stage0 (.CLK(clk), .D(chain7_q0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_R chain7_stage1 (.CLK(clk), .D(din_inverted), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_R chain7_stage2 (.CLK(clk), .D(chain7_q2), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_7 (.A(chain7_q2), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_R chain8_stage0 (.CLK(clk_tree), .D(chain8_q0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_R chain8_stage1 (.CLK(clk_tree), .D(chain8_q1), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  SDFHx1_ASAP7_75t_R chain8_stage2 (.CLK(clk_tree), .D(chain8_q2), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_8 (.A(chain8_q2), .Y(scan_out[8]));

  SDFHx1_ASAP7_75t_R chain9_stage0 (.CLK(clk_tree), .D(chain9_q0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  SDFHx1_ASAP7_75t_R chain9_stage1 (.CLK(clk_tree), .D(chain9_q1), .SE(scan_en), .SI(chain9_q0), .QN(chain9_q1));
  SDFHx1_ASAP7_75t_R chain9_stage2 (.CLK(clk_tree), .D(chain9_q2), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_9 (.A(chain9_q2), .Y(scan_out[9]));

  SDFHx1_ASAP7_75t_R chain10_stage0 (.CLK(clk_tree), .D(chain10_q0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  SDFHx1_ASAP7_75t_R chain10_stage1 (.CLK(clk_tree), .D(chain10_q1), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
  SDFHx1_ASAP7_75t_R chain10_stage2 (.CLK(clk_tree), .D(chain10_q2), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_10 (.A(chain10_q2), .Y(scan_out[10]));

  SDFHx1_ASAP7_75t_R chain11_stage0 (.CLK(clk_tree), .D(chain11_q0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  SDFHx1_ASAP7_75t_R chain11_stage1 (.CLK(clk_tree), .D(chain11_q1), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
  SDFHx1_ASAP7_75t_R chain11_stage2 (.CLK(clk_tree), .D(chain11_q2), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_11 (.A(chain11_q2), .Y(scan_out[11]));

  SDFHx1_ASAP7_75t_R chain12_stage0 (.CLK(clk_tree), .D(chain12_q0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  SDFHx1_ASAP7_75t_R chain12_stage1 (.CLK(clk_tree), .D(chain12_q1), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
  SDFHx1_ASAP7_75t_R chain12_stage2 (.CLK(clk_tree), .D(chain12_q2), .SE(scan_en), .SI(chain12_q1), .QN(chain12_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_12 (.A(chain12_q2), .Y(scan_out[12]));

  SDFHx1_ASAP7_75t_R chain13_stage0 (.CLK(clk_tree), .D(chain13_q0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
  SDFHx1_ASAP7_75t_R chain13_stage1 (.CLK(clk_tree), .D(chain13_q1), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
  SDFHx1_ASAP7_75t_R chain13_stage2 (.CLK(clk_tree), .D(chain13_q2), .SE(scan_en), .SI(chain13_q1), .QN(chain13_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_13 (.A(chain13_q2), .Y(scan_out[13]));

  SDFHx1_ASAP7_75t_R chain14_stage0 (.CLK(clk_tree), .D(chain14_q0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
  SDFHx1_ASAP7_75t_R chain14_stage1 (.CLK(clk_tree), .D(chain14_q1), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
  SDFHx1_ASAP7_75t_R chain14_stage2 (.CLK(clk_tree), .D(chain14_q2), .SE(scan_en), .SI(chain14_q1), .QN(chain14_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_14 (.A(chain14_q2), .Y(scan_out[14]));

  SDFHx1_ASAP7_75t_R chain15_stage0 (.CLK(clk_tree), .D(chain15_q0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
  SDFHx1_ASAP7_75t_R chain15_stage1 (.CLK(clk_tree), .D(chain15_q1), .SE(scan_en), .SI(chain15_q0), .QN(chain15_q1));
  SDFHx1_ASAP7_75t_R chain15_stage2 (.CLK(clk_tree), .D(chain15_q2), .SE(scan_en), .SI(chain15_q1), .QN(chain15_q2));
  BUFx4_ASAP7_75t_R scan_out_buffer_15 (.A(chain15_q2), .Y(scan_out[15]));
endmodule
