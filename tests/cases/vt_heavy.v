module scan_case (clk, pclk, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire head_0, head_1, q_0_0, q_0_1, q_0_2, q_1_0, q_1_1, d;

  assign d = 1'b0;
  AND2x2_ASAP7_75t_SL scan_head_gate_0 (.A(scan_in[0]), .B(scan_en), .Y(head_0));
  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(head_0), .QN(q_0_0));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(q_0_0), .QN(q_0_1));
  SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q_0_1), .QN(q_0_2));
  AND2x2_ASAP7_75t_SL scan_tail_gate_0 (.A(q_0_2), .B(scan_en), .Y(scan_out[0]));

  AND2x2_ASAP7_75t_SL scan_head_gate_1 (.A(scan_in[1]), .B(scan_en), .Y(head_1));
  SDFHx2_ASAP7_75t_SL flop_1_0 (.CLK(pclk), .D(d), .SE(scan_en), .SI(head_1), .QN(q_1_0));
  SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(pclk), .D(d), .SE(scan_en), .SI(q_1_0), .QN(q_1_1));
  AND2x2_ASAP7_75t_SL scan_tail_gate_1 (.A(q_1_1), .B(scan_en), .Y(scan_out[1]));
endmodule
