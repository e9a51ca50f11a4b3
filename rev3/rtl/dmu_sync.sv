// Two-flop synchronizer for a level from another clock domain.
module dmu_sync
  import dmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
