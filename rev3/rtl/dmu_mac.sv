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
  // Each sum of four products is reduced to seven rows in stage 3, to two rows with the
  // rounding constant in stage 4, and resolved in stage 5. The rows are the
  // coefficient bits times the basis value, with the sign bits folded into the
  // constant row, so that every row stays ten bits wide.
  localparam int WIDTH = 20;                                    // sum of four products, two's complement
  localparam int ROWS = RANKS * 8;
  localparam int KEPT = 7;                                      // rows left by four 3:2 levels
  localparam logic [WIDTH-1:0] FOLDED = WIDTH'(64 - RANKS * 130432);

  // Bits of the kept rows that are zero in every case have no register.
  function automatic csa_shape_t row_shape();
    csa_shape_t rows;
    rows = '0;
    for (int row = 0; row < ROWS; row++) begin
      rows[row] = CSA_WIDTH'(10'h3ff) << (row % 8);
    end
    return csa_shape(rows, ROWS, 4, WIDTH);
  endfunction

  localparam csa_shape_t SHAPE = row_shape();

  wire  [SUMS-1:0][KEPT-1:0][WIDTH-1:0] s3_rows;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar color = 0; color < COLORS; color++) begin : g_color
      for (genvar plane = 0; plane < P; plane++) begin : g_plane
        localparam int SUM = (lane * COLORS + color) * P + plane;

        logic [ROWS-1:0][WIDTH-1:0] rows;
        logic [ROWS-1:0][WIDTH-1:0] reduced;

        // Coefficient bits 0 to 6 weigh the value by their place, and bit 7 by minus
        // 128, which enters inverted. The constant row of stage 4 takes back the
        // inverted signs.
        for (genvar rank = 0; rank < RANKS; rank++) begin : g_rank
          localparam int TERM = color * RANKS + rank;

          logic [9:0] value;
          logic [7:0] weight;

          assign value = basis[lane][TERM];
          assign weight = coef[plane][TERM];

          for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
            logic [9:0] term;

            assign term = value & {10{weight[bit_index]}};
            if (bit_index < 7) begin : g_positive
              assign rows[rank * 8 + bit_index] = WIDTH'({~term[9], term[8:0]}) << bit_index;
            end else begin : g_negative
              assign rows[rank * 8 + bit_index] = WIDTH'({term[9], ~term[8:0]}) << bit_index;
            end
          end
        end

        dmu_csa_tree #(.ROWS(ROWS), .WIDTH(WIDTH), .LEVELS(4)) u_tree (
          .rows    (rows),
          .reduced (reduced)
        );

        for (genvar row = 0; row < KEPT; row++) begin : g_kept
          for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            if (SHAPE[row][bit_index]) begin : g_stored
              logic stored;

              always_ff @(posedge mac_clk) begin
                stored <= reduced[row][bit_index];
              end

              assign s3_rows[SUM][row][bit_index] = stored;
            end else begin : g_zero
              assign s3_rows[SUM][row][bit_index] = 1'b0;
            end
          end
        end
      end
    end
  end

  // TWO ROWS
  // Only bits 19:7 of the total are used, so stage 4 keeps those bits of both rows
  // and the carry that their lower bits give into bit 7.
  logic [SUMS-1:0][12:0] s4_sum;
  logic [SUMS-1:0][12:0] s4_carry;
  logic [SUMS-1:0]       s4_carry_in;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic [KEPT:0][WIDTH-1:0] rows;
    logic [KEPT:0][WIDTH-1:0] reduced;
    logic [7:0] low;

    assign rows = {FOLDED, s3_rows[sum]};

    dmu_csa_tree #(.ROWS(KEPT + 1), .WIDTH(WIDTH), .LEVELS(4)) u_tree (
      .rows    (rows),
      .reduced (reduced)
    );

    assign low = {1'b0, reduced[0][6:0]} + {1'b0, reduced[1][6:0]};

    always_ff @(posedge mac_clk) begin
      s4_sum[sum] <= reduced[0][WIDTH-1:7];
      s4_carry[sum] <= reduced[1][WIDTH-1:7];
      s4_carry_in[sum] <= low[7];
    end

    // ROUND AND SATURATE
    // Bits 19:7 of the total are the sum, with its rounding constant, shifted by seven.
    logic [12:0] total;
    logic signed [13:0] shifted;
    logic [11:0] offset;

    assign total = s4_sum[sum] + s4_carry[sum] + 13'(s4_carry_in[sum]);
    assign shifted = 14'($signed(total));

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
