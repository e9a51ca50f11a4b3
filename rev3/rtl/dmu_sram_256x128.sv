// One 256 x 128 SRAM macro with its own clock gate.
module dmu_sram_256x128
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gated_clk;

  // CLOCK GATE
  dmu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // MACRO
  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (access)
  );

endmodule
