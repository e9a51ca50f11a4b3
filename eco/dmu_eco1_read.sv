// Late-count synchronizers of ECO 1 and their read into bits 15:8 of the APB read data.
module dmu_eco1_read (
  input  logic        pclk,
  input  logic        rst_n_local,
  input  logic        apb_pready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  input  logic [7:0]  late_gray,
  input  logic [7:0]  prdata_next_old,
  output logic [7:0]  prdata_next
);

  logic [7:0] late_gray_sync;
  logic [7:0] late_count;
  logic       count_read;

  for (genvar i = 0; i < 8; i++) begin : g_late_sync
    dmu_sync u_sync (
      .clk   (pclk),
      .rst_n (rst_n_local),
      .in    (late_gray[i]),
      .out   (late_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_late_count
    assign late_count[i] = ^late_gray_sync[7:i];
  end

  // The release's read data of these bits is 0 at DROP_COUNT, so the count is ORed onto its next state.
  assign count_read = rst_n_local && apb_psel && !(apb_penable && apb_pready) && apb_paddr == 12'h018;
  assign prdata_next = prdata_next_old | (count_read ? late_count : 8'h00);

endmodule
