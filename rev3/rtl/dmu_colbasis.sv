// Column-basis banks of both pixel lanes with read capture, lane mux and parity check.
module dmu_colbasis
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PIXEL BEATS
  input  logic         pix_accept,
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  input  logic         read_enable,

  // LOAD WRITE PORT
  input  logic         load_grant,
  input  logic         wr_valid,
  input  logic [11:0]  wr_column,
  input  logic [127:0] wr_data,

  // STAGE 2
  output logic [119:0] s2_basis0,
  output logic [119:0] s2_basis1,
  output logic         s2_parity_ok
);

  localparam int LANES = 2;
  localparam int BANKS = 8;
  localparam int GROUP_BANKS = 4;                       // banks of one macro group
  localparam int GROUPS = LANES * BANKS / GROUP_BANKS;
  localparam int BASIS_BITS = TERMS * 10;
  localparam int PARITY_BITS = 8;
  localparam int PARITY_SPAN = BASIS_BITS / PARITY_BITS;
  localparam int PARTS = 4;                             // partial parities per span
  localparam int PART_BITS = (PARITY_SPAN + 1) / PARTS;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PAIR COUNTERS
  // One replica per macro group keeps the address paths inside the group.
  logic [GROUPS-1:0][10:0] pair_count;

  // Each replica takes the handshake into registers of its own and applies the last
  // cycle's beat in front of the SRAM address, from the kept index and its successor,
  // which keeps the increment off the paths from the port and to the SRAM.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [10:0] count;
    logic [10:0] kept;
    logic [10:0] kept_next;                     // kept plus one
    logic        accepted;
    logic        accepted_last;
    logic        accepted_user;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        accepted <= 1'b0;
        kept <= '0;
        kept_next <= 11'd1;
      end else begin
        accepted <= pix_accept;
        kept <= count;
        kept_next <= count + 11'd1;
      end
      accepted_last <= pix_tlast;
      accepted_user <= pix_tuser;
    end

    always_comb begin
      if (!accepted) begin
        count = kept;
      end else if (accepted_last) begin
        count = '0;
      end else if (accepted_user) begin
        count = 11'd1;
      end else begin
        count = kept_next;
      end
    end

    assign pair_count[g] = count;
  end

  // BANKS
  logic [LANES-1:0][BANKS-1:0][BASIS_BITS-1:0] bank_word;
  logic [LANES-1:0][BANKS-1:0]                 bank_ok;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam int GROUP = l * (BANKS / GROUP_BANKS) + b / GROUP_BANKS;

      logic                              read_now;
      logic                              write_now;
      logic                              access;
      logic [7:0]                        addr;
      logic [127:0]                      rdata;
      logic                              read_done;
      logic [PARITY_BITS-1:0][PARTS-1:0] span_part;
      logic [BASIS_BITS-1:0]             word;
      logic [PARITY_BITS-1:0][PARTS-1:0] word_part;
      logic [PARITY_BITS-1:0]            word_even;
      logic                              bank_hit;
      logic                              bank_selected;

      assign read_now = read_enable & (pair_count[GROUP][10:8] == 3'(b));
      assign write_now = wr_valid & (wr_column[0] == 1'(l)) & (wr_column[11:9] == 3'(b));
      assign access = load_grant ? write_now : read_now;
      assign addr = load_grant ? wr_column[8:1] : pair_count[GROUP][7:0];

      dmu_sram_256x128 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .access  (access),
        .write   (load_grant),
        .addr    (addr),
        .wdata   (wr_data),
        .rdata   (rdata)
      );

      // read capture
      // Each parity span is split into four parts of four bits, and only the
      // parts are reduced before the capture. Two gate levels behind the SRAM
      // pins leave no room for a weak three-input cell on the long wire there.
      for (genvar j = 0; j < PARITY_BITS; j++) begin : g_span
        logic [PARITY_SPAN:0] span_bits;

        assign span_bits = {rdata[BASIS_BITS + j], rdata[PARITY_SPAN * j +: PARITY_SPAN]};

        for (genvar k = 0; k < PARTS; k++) begin : g_part
          assign span_part[j][k] = ^span_bits[PART_BITS * k +: PART_BITS];
        end

        assign word_even[j] = ~^word_part[j];
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          read_done <= 1'b0;
        end else begin
          read_done <= read_now & ~load_grant;
        end
      end

      // The capture registers take the clock only in the cycle after a read.
      logic capture_clk;

      dmu_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        word <= rdata[BASIS_BITS-1:0];
        word_part <= span_part;
      end

      // local select
      // The lane mux takes a one-hot select registered in the bank's channel, so
      // the select needs no wires across the die.
      always_ff @(posedge clk) begin
        bank_hit <= pair_count[GROUP][10:8] == 3'(b);
        bank_selected <= bank_hit;
      end

      assign bank_word[l][b] = word & {BASIS_BITS{bank_selected}};
      assign bank_ok[l][b] = bank_selected & (&word_even);
    end
  end

  // LANE MUX
  logic [LANES-1:0][BASIS_BITS-1:0] lane_word;
  logic [LANES-1:0]                 lane_ok;

  always_comb begin
    lane_word = '0;
    lane_ok = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_word[l] = lane_word[l] | bank_word[l][b];
        lane_ok[l] = lane_ok[l] | bank_ok[l][b];
      end
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    s2_basis0 <= lane_word[0];
    s2_basis1 <= lane_word[1];
    s2_parity_ok <= lane_ok[0] & lane_ok[1];
  end

endmodule
