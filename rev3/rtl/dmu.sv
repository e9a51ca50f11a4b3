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

  localparam int P = NUM_PLANES;

  // PORT RESET REGISTERS
  logic core_rst_n;
  logic apb_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge pclk) begin
    apb_rst_n <= presetn;
  end

  // CONFIGURATION COPIES
  logic                   cfg_valid;
  logic                   cfg_next_sel;
  logic [1:0]             cfg_enable;
  logic [1:0][11:0]       cfg_width;
  logic [1:0][11:0]       cfg_height;
  logic [1:0]             cfg_startable;
  logic [1:0]             cfg_tall;
  logic [1:0]             cfg_wide;
  logic [1:0][P-1:0][9:0] cfg_level;
  logic [1:0][P-2:0][15:0] cfg_recip;
  logic [11:0]            cfg_newest_width;

  // CONFIGURATION TRANSFER AND STATUS
  logic                   xfer_enable;
  logic [11:0]            xfer_width;
  logic [11:0]            xfer_height;
  logic [P-1:0][9:0]      xfer_level;
  logic [P-2:0][15:0]     xfer_recip;
  logic                   commit_req;
  logic                   commit_ack;
  logic [4:0]             clear_mask;
  logic                   clear_req;
  logic                   clear_ack;
  logic [4:0]             core_flags;
  logic                   core_loaded;
  logic                   core_up;
  logic [7:0]             drop_gray;
  logic [7:0]             late_gray;

  // PIXEL INPUT
  logic                   credit_return;
  logic                   load_request;
  logic                   load_grant;
  logic                   loaded;
  logic                   read_enable;
  logic                   pix_accept;
  logic                   pix_tlast;
  logic                   pix_tuser;
  logic                   s0_valid;
  logic                   s0_sel;
  logic                   s0_frame_first;
  logic                   s0_line_first;
  logic [1:0]             s0_frame;
  logic [11:0]            s0_line;
  logic [11:0]            frame_height;
  logic [11:0]            frame_width;
  logic [1:0]             pos_frame;
  logic [11:0]            pos_next_line;
  logic                   pos_in_height;
  logic                   s1_valid;
  logic                   s1_block_first;
  logic                   s1_line_first;
  logic                   s1_correct;
  logic [6:0]             s1_block;
  logic                   s2_valid;
  logic [59:0]            s1_pix;
  logic                   s1_sel;
  logic [59:0]            s2_pix;
  logic                   s2_last;
  logic                   s2_first;
  logic                   s2_sel;
  logic                   s2_correct;
  logic                   ev_row_late;
  logic                   ev_weights_late;

  // COLUMN BASIS
  logic                   wr_valid;
  logic [11:0]            wr_column;
  logic [127:0]           wr_data;
  logic [119:0]           s2_basis0;
  logic [119:0]           s2_basis1;
  logic                   s2_parity_ok;

  // STORE
  logic                   st_wr_valid;
  logic [1:0]             st_wr_frame;
  logic [6:0]             st_wr_block_row;
  logic                   st_wr_kind;
  logic [8:0]             st_wr_addr;
  logic [127:0]           st_wr_data;
  logic                   st_wr_weights_last;
  logic                   st_wr_weights_first;
  logic                   st_wr_ready;
  logic [1:0]             st_query_frame;
  logic [6:0]             st_query_block_row;
  logic                   st_query_held;
  logic                   ev_malformed;
  logic                   ev_dropped;

  // COEFFICIENTS
  logic                   next_rb_present;
  logic                   next_weights_done;
  logic                   rd_valid;
  logic                   rd_next_line;
  logic [8:0]             rd_addr;
  logic [127:0]           rd_data;
  logic [COEFS*8-1:0]     s2_coef;
  logic                   next_ready;
  logic                   next_rb_late;
  logic                   next_w_late;

  // ARITHMETIC
  logic [2*COLORS*P-1:0][11:0] s5_offset;
  logic                   s7_valid;
  logic [59:0]            s7_pix;
  logic [2*COLORS-1:0][11:0] s7_sum;
  logic                   s7_correct;
  logic                   s7_last;
  logic                   s7_first;
  logic                   ev_parity;

  // WEST EDGE
  dmu_pix_in u_pix_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_pix_tvalid    (s_pix_tvalid),
    .s_pix_tready    (s_pix_tready),
    .s_pix_tdata     (s_pix_tdata),
    .s_pix_tlast     (s_pix_tlast),
    .s_pix_tuser     (s_pix_tuser),
    .cfg_valid       (cfg_valid),
    .cfg_next_sel    (cfg_next_sel),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_startable   (cfg_startable),
    .cfg_tall        (cfg_tall),
    .cfg_wide        (cfg_wide),
    .credit_return   (credit_return),
    .next_ready      (next_ready),
    .next_rb_late    (next_rb_late),
    .next_w_late     (next_w_late),
    .load_request    (load_request),
    .load_grant      (load_grant),
    .loaded          (loaded),
    .read_enable     (read_enable),
    .pix_accept      (pix_accept),
    .pix_tlast       (pix_tlast),
    .pix_tuser       (pix_tuser),
    .s0_valid        (s0_valid),
    .s0_sel          (s0_sel),
    .s0_frame_first  (s0_frame_first),
    .s0_line_first   (s0_line_first),
    .s0_frame        (s0_frame),
    .s0_line         (s0_line),
    .frame_height    (frame_height),
    .frame_width     (frame_width),
    .pos_frame       (pos_frame),
    .pos_next_line   (pos_next_line),
    .pos_in_height   (pos_in_height),
    .s1_valid        (s1_valid),
    .s1_block_first  (s1_block_first),
    .s1_line_first   (s1_line_first),
    .s1_correct      (s1_correct),
    .s1_block        (s1_block),
    .s2_valid        (s2_valid),
    .s1_pix          (s1_pix),
    .s1_sel          (s1_sel),
    .s2_pix          (s2_pix),
    .s2_last         (s2_last),
    .s2_first        (s2_first),
    .s2_sel          (s2_sel),
    .s2_correct      (s2_correct),
    .ev_row_late     (ev_row_late),
    .ev_weights_late (ev_weights_late)
  );

  dmu_colbasis u_colbasis (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pix_accept   (pix_accept),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser),
    .read_enable  (read_enable),
    .load_grant   (load_grant),
    .wr_valid     (wr_valid),
    .wr_column    (wr_column),
    .wr_data      (wr_data),
    .s2_basis0    (s2_basis0),
    .s2_basis1    (s2_basis1),
    .s2_parity_ok (s2_parity_ok)
  );

  // FETCH AND STORE
  dmu_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .s_fetch_tvalid      (s_fetch_tvalid),
    .s_fetch_tready      (s_fetch_tready),
    .s_fetch_tdata       (s_fetch_tdata),
    .s_fetch_tuser       (s_fetch_tuser),
    .s_fetch_tlast       (s_fetch_tlast),
    .cfg_valid           (cfg_valid),
    .cfg_newest_width    (cfg_newest_width),
    .pos_frame           (pos_frame),
    .pos_next_line       (pos_next_line),
    .s0_line_first       (s0_line_first),
    .s0_frame_first      (s0_frame_first),
    .frame_height        (frame_height),
    .load_request        (load_request),
    .load_grant          (load_grant),
    .wr_valid            (wr_valid),
    .wr_column           (wr_column),
    .wr_data             (wr_data),
    .loaded              (loaded),
    .st_wr_valid         (st_wr_valid),
    .st_wr_frame         (st_wr_frame),
    .st_wr_block_row     (st_wr_block_row),
    .st_wr_kind          (st_wr_kind),
    .st_wr_addr          (st_wr_addr),
    .st_wr_data          (st_wr_data),
    .st_wr_weights_last  (st_wr_weights_last),
    .st_wr_weights_first (st_wr_weights_first),
    .st_wr_ready         (st_wr_ready),
    .st_query_frame      (st_query_frame),
    .st_query_block_row  (st_query_block_row),
    .st_query_held       (st_query_held),
    .ev_malformed        (ev_malformed),
    .ev_dropped          (ev_dropped)
  );

  dmu_store u_store (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .st_wr_valid         (st_wr_valid),
    .st_wr_frame         (st_wr_frame),
    .st_wr_block_row     (st_wr_block_row),
    .st_wr_kind          (st_wr_kind),
    .st_wr_addr          (st_wr_addr),
    .st_wr_data          (st_wr_data),
    .st_wr_weights_last  (st_wr_weights_last),
    .st_wr_weights_first (st_wr_weights_first),
    .st_wr_ready         (st_wr_ready),
    .st_query_frame      (st_query_frame),
    .st_query_block_row  (st_query_block_row),
    .st_query_held       (st_query_held),
    .s0_line_first       (s0_line_first),
    .s0_frame_first      (s0_frame_first),
    .s0_frame            (s0_frame),
    .s0_line             (s0_line),
    .frame_height        (frame_height),
    .pos_frame           (pos_frame),
    .pos_next_line       (pos_next_line),
    .pos_in_height       (pos_in_height),
    .next_rb_present     (next_rb_present),
    .next_weights_done   (next_weights_done),
    .rd_valid            (rd_valid),
    .rd_next_line        (rd_next_line),
    .rd_addr             (rd_addr),
    .rd_data             (rd_data)
  );

  // COEFFICIENTS
  dmu_coef u_coef (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s0_line_first     (s0_line_first),
    .s1_valid          (s1_valid),
    .s1_block_first    (s1_block_first),
    .s1_line_first     (s1_line_first),
    .s1_correct        (s1_correct),
    .s1_block          (s1_block),
    .frame_width       (frame_width),
    .pos_next_slot     (pos_next_line[4:0]),
    .pos_in_height     (pos_in_height),
    .next_rb_present   (next_rb_present),
    .next_weights_done (next_weights_done),
    .rd_valid          (rd_valid),
    .rd_next_line      (rd_next_line),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .s2_coef           (s2_coef),
    .next_ready        (next_ready),
    .next_rb_late      (next_rb_late),
    .next_w_late       (next_w_late)
  );

  // MULTIPLY AND BLEND
  dmu_mac u_mac (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .s2_valid   (s2_valid),
    .s2_correct (s2_correct),
    .s2_basis0  (s2_basis0),
    .s2_basis1  (s2_basis1),
    .s2_coef    (s2_coef),
    .s5_offset  (s5_offset)
  );

  dmu_interp u_interp (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .s1_pix       (s1_pix),
    .s1_sel       (s1_sel),
    .s2_valid     (s2_valid),
    .s2_pix       (s2_pix),
    .s2_last      (s2_last),
    .s2_first     (s2_first),
    .s2_sel       (s2_sel),
    .s2_correct   (s2_correct),
    .s2_parity_ok (s2_parity_ok),
    .cfg_level    (cfg_level),
    .cfg_recip    (cfg_recip),
    .s5_offset    (s5_offset),
    .s7_valid     (s7_valid),
    .s7_pix       (s7_pix),
    .s7_sum       (s7_sum),
    .s7_correct   (s7_correct),
    .s7_last      (s7_last),
    .s7_first     (s7_first),
    .ev_parity    (ev_parity)
  );

  // EAST EDGE
  dmu_out u_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s7_valid      (s7_valid),
    .s7_pix        (s7_pix),
    .s7_sum        (s7_sum),
    .s7_correct    (s7_correct),
    .s7_last       (s7_last),
    .s7_first      (s7_first),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_pix_tready  (m_pix_tready),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tlast   (m_pix_tlast),
    .m_pix_tuser   (m_pix_tuser),
    .credit_return (credit_return)
  );

  // CROSSINGS
  dmu_cdc u_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s0_valid         (s0_valid),
    .s0_sel           (s0_sel),
    .s0_frame_first   (s0_frame_first),
    .loaded           (loaded),
    .ev_row_late      (ev_row_late),
    .ev_weights_late  (ev_weights_late),
    .ev_parity        (ev_parity),
    .ev_malformed     (ev_malformed),
    .ev_dropped       (ev_dropped),
    .presetn          (presetn),
    .xfer_enable      (xfer_enable),
    .xfer_width       (xfer_width),
    .xfer_height      (xfer_height),
    .xfer_level       (xfer_level),
    .xfer_recip       (xfer_recip),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .clear_mask       (clear_mask),
    .clear_req        (clear_req),
    .clear_ack        (clear_ack),
    .core_flags       (core_flags),
    .core_loaded      (core_loaded),
    .core_up          (core_up),
    .drop_gray        (drop_gray),
    .late_gray        (late_gray),
    .cfg_valid        (cfg_valid),
    .cfg_next_sel     (cfg_next_sel),
    .cfg_enable       (cfg_enable),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_startable    (cfg_startable),
    .cfg_tall         (cfg_tall),
    .cfg_wide         (cfg_wide),
    .cfg_level        (cfg_level),
    .cfg_recip        (cfg_recip),
    .cfg_newest_width (cfg_newest_width)
  );

  // REGISTERS
  dmu_apb u_apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .xfer_enable (xfer_enable),
    .xfer_width  (xfer_width),
    .xfer_height (xfer_height),
    .xfer_level  (xfer_level),
    .xfer_recip  (xfer_recip),
    .commit_req  (commit_req),
    .commit_ack  (commit_ack),
    .clear_mask  (clear_mask),
    .clear_req   (clear_req),
    .clear_ack   (clear_ack),
    .core_flags  (core_flags),
    .core_loaded (core_loaded),
    .core_valid  (cfg_valid),
    .core_up     (core_up),
    .drop_gray   (drop_gray),
    .late_gray   (late_gray)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
