// Cells that ECO 1 adds to the release 1.0 netlist, on the nets of its registers and ports.
module dmu_eco1_logic (
  input  logic       clk,
  input  logic       pclk,

  // RELEASE 1.0 REGISTER OUTPUTS (inverted)
  input  logic       cdc_rst_n_local_qn,      // u_cdc.rst_n_local
  input  logic       ev_row_late_qn,          // u_pix_in.ev_row_late
  input  logic       ev_weights_late_qn,      // u_pix_in.ev_weights_late
  input  logic       apb_rst_n_local_qn,      // u_apb.rst_n_local
  input  logic       apb_pready_qn,           // u_apb.apb_pready

  // APB REQUEST
  input  logic       apb_psel,
  input  logic       apb_penable,
  input  logic [11:0] apb_paddr,

  // READ DATA BITS 15:8
  input  logic [7:0] prdata_next_old,         // D of u_apb.apb_prdata[15:8] in release 1.0
  output logic [7:0] prdata_next
);

  logic [7:0] late_gray;

  dmu_eco1_count u_cdc (
    .clk             (clk),
    .rst_n_local     (!cdc_rst_n_local_qn),
    .ev_row_late     (!ev_row_late_qn),
    .ev_weights_late (!ev_weights_late_qn),
    .late_gray       (late_gray)
  );

  dmu_eco1_read u_apb (
    .pclk            (pclk),
    .rst_n_local     (!apb_rst_n_local_qn),
    .apb_pready      (!apb_pready_qn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_paddr       (apb_paddr),
    .late_gray       (late_gray),
    .prdata_next_old (prdata_next_old),
    .prdata_next     (prdata_next)
  );

endmodule
