// Low-rank demura engine for one micro-OLED panel.
module dmu
  import dmu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // PIXEL IN
  input  logic                   s_pix_tvalid,
  output logic                   s_pix_tready,
  input  logic [63:0]            s_pix_tdata,
  input  logic                   s_pix_tlast,
  input  logic                   s_pix_tuser,

  // PIXEL OUT
  output logic                   m_pix_tvalid,
  input  logic                   m_pix_tready,
  output logic [63:0]            m_pix_tdata,
  output logic                   m_pix_tlast,
  output logic                   m_pix_tuser,

  // FETCH STREAM
  input  logic                   s_fetch_tvalid,
  output logic                   s_fetch_tready,
  input  logic [127:0]           s_fetch_tdata,
  input  logic [1:0]             s_fetch_tuser,
  input  logic                   s_fetch_tlast,

  // APB3
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
