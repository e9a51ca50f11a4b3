// Plane offsets of both lanes from the column basis and the active coefficient set.
module dmu_mac
  import dmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // STAGE 2
  input  logic                                 s2_valid,
  input  logic                                 s2_correct,
  input  logic [119:0]                         s2_basis0,
  input  logic [119:0]                         s2_basis1,
  input  logic [TERMS*NUM_PLANES*8-1:0]        s2_coef,

  // STAGE 5
  output logic [2*COLORS*NUM_PLANES-1:0][11:0] s5_offset
);

  localparam int P = NUM_PLANES;
  localparam int SUMS = 2 * COLORS * P;                         // lane, color and plane

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CLOCK GATE
  logic s3_busy;
  logic s4_busy;
  logic mac_enable;
  logic mac_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_busy <= 1'b0;
      s4_busy <= 1'b0;
    end else begin
      s3_busy <= s2_valid & s2_correct;
      s4_busy <= s3_busy;
    end
  end

  assign mac_enable = !reset_n | (s2_valid & s2_correct) | s3_busy | s4_busy;

  dmu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (mac_enable),
    .scan_en   (scan_en),
    .gated_clk (mac_clk)
  );

  // OPERANDS
  logic [1:0][TERMS-1:0][9:0] basis;
  logic [P-1:0][TERMS-1:0][7:0] coef;

  assign basis[0] = s2_basis0;
  assign basis[1] = s2_basis1;
  assign coef = s2_coef;

  // PRODUCTS
  // Each product is kept as two half products split at the coefficient's nibble, which keeps
  // stage 3 to a 10 x 4 multiply and leaves the two four-term sums to stage 4.
  logic [SUMS-1:0][RANKS-1:0][13:0] s3_low;
  logic [SUMS-1:0][RANKS-1:0][13:0] s3_high;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar color = 0; color < COLORS; color++) begin : g_color
      for (genvar plane = 0; plane < P; plane++) begin : g_plane
        localparam int SUM = (lane * COLORS + color) * P + plane;

        for (genvar rank = 0; rank < RANKS; rank++) begin : g_rank
          localparam int TERM = color * RANKS + rank;

          logic signed [9:0] value;
          logic signed [4:0] coef_low;
          logic signed [3:0] coef_high;

          assign value = basis[lane][TERM];
          assign coef_low = {1'b0, coef[plane][TERM][3:0]};
          assign coef_high = coef[plane][TERM][7:4];

          always_ff @(posedge mac_clk) begin
            s3_low[SUM][rank] <= 14'(value * coef_low);
            s3_high[SUM][rank] <= 14'(value * coef_high);
          end
        end
      end
    end
  end

  // HALF SUMS
  // The rounding constant 64 rides with the low sum. The high sum is kept in
  // carry-save form (two 3:2 levels) and resolved with the low sum in stage 5.
  logic [SUMS-1:0][15:0] s4_low;
  logic [SUMS-1:0][15:0] s4_high_sum;
  logic [SUMS-1:0][15:0] s4_high_carry;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic signed [15:0] low_total;
    logic [RANKS-1:0][15:0] high_term;
    logic [15:0] first_sum;
    logic [15:0] first_carry;
    logic [15:0] second_sum;
    logic [15:0] second_carry;

    always_comb begin
      low_total = 16'sd64;
      for (int rank = 0; rank < RANKS; rank++) begin
        low_total = low_total + 16'($signed(s3_low[sum][rank]));
        high_term[rank] = 16'($signed(s3_high[sum][rank]));
      end
    end

    assign first_sum = high_term[0] ^ high_term[1] ^ high_term[2];
    assign first_carry = {(high_term[0][14:0] & high_term[1][14:0]) | (high_term[0][14:0] & high_term[2][14:0]) | (high_term[1][14:0] & high_term[2][14:0]), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ high_term[3];
    assign second_carry = {(first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & high_term[3][14:0]) | (first_carry[14:0] & high_term[3][14:0]), 1'b0};

    always_ff @(posedge mac_clk) begin
      s4_low[sum] <= low_total;
      s4_high_sum[sum] <= second_sum;
      s4_high_carry[sum] <= second_carry;
    end

    // ROUND AND SATURATE
    // The low sum's bits 3:0 carry nothing into bit 4, so the full sum is taken from bit 4 up.
    // Both sums are bounded well inside 16 bits, so the total wraps at 16 bits exactly like
    // the carry-save pair and is then sign-extended.
    logic signed [15:0] upper;
    logic signed [13:0] shifted;
    logic [11:0] offset;

    assign upper = $signed(s4_high_sum[sum] + s4_high_carry[sum] + 16'($signed(s4_low[sum][15:4])));
    assign shifted = 14'(upper >>> 3);

    always_comb begin
      if (shifted[13:11] != {3{shifted[13]}}) begin
        offset = shifted[13] ? 12'h800 : 12'h7ff;
      end else begin
        offset = shifted[11:0];
      end
    end

    always_ff @(posedge mac_clk) begin
      s5_offset[sum] <= offset;
    end
  end

endmodule
