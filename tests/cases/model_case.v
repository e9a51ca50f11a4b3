module model_case (clk, data_in, data_out);
  input clk;
  input [1:0] data_in;
  output [1:0] data_out;
  wire clock_leaf;
  wire [1:0] data_d;
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R in_0 (.A(data_in[0]), .Y(data_d[0]));
  BUFx2_ASAP7_75t_R in_1 (.A(data_in[1]), .Y(data_d[1]));
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clock_leaf), .D(data_d[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(clock_leaf), .D(data_d[1]), .QN(data_out[1]));
endmodule
