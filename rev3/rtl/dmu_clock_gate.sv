// Clock gate built on the kit's integrated clock-gating cell.
module dmu_clock_gate
  import dmu_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Scan shift opens the gate through the test enable.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
