// Blend of the two plane offsets that bracket each subpixel code.
module dmu_interp
  import dmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // STAGE 1
  input  logic [59:0]                          s1_pix,
  input  logic                                 s1_sel,

  // STAGE 2
  input  logic                                 s2_valid,
  input  logic [59:0]                          s2_pix,
  input  logic                                 s2_last,
  input  logic                                 s2_first,
  input  logic                                 s2_sel,
  input  logic                                 s2_correct,
  input  logic                                 s2_parity_ok,

  // CONFIGURATION
  input  logic [1:0][NUM_PLANES-1:0][9:0]      cfg_level,
  input  logic [1:0][NUM_PLANES-2:0][15:0]     cfg_recip,

  // STAGE 5
  input  logic [2*COLORS*NUM_PLANES-1:0][11:0] s5_offset,

  // STAGE 7
  output logic                                 s7_valid,
  output logic [59:0]                          s7_pix,
  output logic [2*COLORS-1:0][11:0]            s7_sum,
  output logic                                 s7_correct,
  output logic                                 s7_last,
  output logic                                 s7_first,

  // EVENTS
  output logic                                 ev_parity
);

  localparam int P = NUM_PLANES;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BEAT
  logic [7:3] valid;
  logic [7:3][59:0] pix;
  logic [7:3] last;
  logic [7:3] first;
  logic [7:3] correct;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      ev_parity <= 1'b0;
    end else begin
      valid <= {valid[6:3], s2_valid};
      ev_parity <= s2_valid & s2_correct & !s2_parity_ok;
    end
  end

  always_ff @(posedge clk) begin
    pix <= {pix[6:3], s2_pix};
    last <= {last[6:3], s2_last};
    first <= {first[6:3], s2_first};
    correct <= {correct[6:3], s2_correct & s2_parity_ok};
  end

  assign s7_valid = valid[7];
  assign s7_pix = pix[7];
  assign s7_last = last[7];
  assign s7_first = first[7];
  assign s7_correct = correct[7];

  // SUBPIXELS
  localparam int WIDTH = 22;                                    // blend sum, two's complement

  // Sums three rows into a sum row and a carry row, so the blend needs one carry chain only.
  function automatic logic [1:0][WIDTH-1:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                                     logic [WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Row of an offset times a radix-4 digit from -2 to 2, weighted by 4 to the power of place.
  // A negative row is kept as its complement and the missing 1 goes into the correction row.
  function automatic logic [WIDTH-1:0] digit_row(logic [11:0] offset, logic signed [2:0] digit, int place);
    logic [WIDTH-1:0] magnitude;
    magnitude = WIDTH'($signed(offset));
    if (digit == 3'sd2 || digit == -3'sd2) begin
      magnitude = magnitude << 1;
    end
    if (digit == 3'sd0) begin
      magnitude = '0;
    end
    if (digit < 0) begin
      magnitude = ~magnitude;
    end
    return magnitude << (2 * place);
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar color = 0; color < COLORS; color++) begin : g_color
      localparam int SUBPIXEL = lane * COLORS + color;
      localparam int BASE = SUBPIXEL * P;
      localparam int LSB = 30 * lane + 10 * (COLORS - 1 - color);

      logic [9:0] early_code;
      logic [9:0] code;

      assign early_code = s1_pix[LSB +: 10];
      assign code = s2_pix[LSB +: 10];

      // BRACKET
      // Levels need not increase, so the bracket is the highest plane below the top one at or under the
      // code, and the outer cases take priority over it. The compares are made a stage early on the
      // beat's own copy, which no load changes while a beat from stage 0 on still reads it.
      logic [P-1:0] reached;
      logic [P-2:0] hit;
      logic [P-2:0] s2_hit;
      logic s2_below;
      logic s2_above;

      always_comb begin
        for (int plane = 0; plane < P; plane++) begin
          reached[plane] = early_code >= cfg_level[s1_sel][plane];
        end
        for (int plane = 0; plane < P - 1; plane++) begin
          hit[plane] = reached[plane];
          for (int upper = plane + 1; upper < P - 1; upper++) begin
            hit[plane] = hit[plane] & !reached[upper];
          end
        end
      end

      always_ff @(posedge clk) begin
        s2_below <= !reached[0];
        s2_above <= reached[0] & reached[P-1];
        s2_hit <= hit;
      end

      // The hit plane's level and reciprocal come from registers alone, so one subtract of the
      // code is left on the path of the pixel.
      logic [9:0] level;
      logic [15:0] reciprocal;
      logic [9:0] span;

      always_comb begin
        level = '0;
        reciprocal = '0;
        for (int plane = 0; plane < P - 1; plane++) begin
          level = level | (cfg_level[s2_sel][plane] & {10{s2_hit[plane]}});
          reciprocal = reciprocal | (cfg_recip[s2_sel][plane] & {16{s2_hit[plane]}});
        end
        span = (s2_hit != '0) ? code - level : '0;
      end

      // The span has a copy for each half product to halve its load.
      logic s3_below;
      logic s3_above;
      logic [P-2:0] s3_hit;
      logic [9:0] s3_span_low;
      logic [9:0] s3_span_high;
      logic [15:0] s3_reciprocal;

      always_ff @(posedge clk) begin
        s3_below <= s2_below;
        s3_above <= s2_above;
        s3_hit <= s2_hit;
        s3_span_low <= span;
        s3_span_high <= span;
        s3_reciprocal <= reciprocal;
      end

      // FRACTION PRODUCTS
      // Below the first plane the blend takes plane 0 at fraction 0, and at or above the last plane
      // it takes the last pair at fraction 256. Both products are left as two rows, and of the low
      // one, with its rounding constant, only bits 17:8 and the carry of the bits below are kept.
      logic s4_below;
      logic s4_above;
      logic [P-2:0] s4_bracket;
      logic [8:0][17:0] low_rows;
      logic [7:0][17:0] high_rows;
      logic [8:0][17:0] low_reduced;
      logic [7:0][17:0] high_reduced;
      logic [8:0] low_bits;
      logic [1:0][WIDTH-1:0] joined;
      logic [2:0][18:0] s4_rows;
      logic s4_low_carry;

      for (genvar k = 0; k < 8; k++) begin : g_row
        assign low_rows[k] = 18'(s3_span_low & {10{s3_reciprocal[k]}}) << k;
        assign high_rows[k] = 18'(s3_span_high & {10{s3_reciprocal[8 + k]}}) << k;
      end

      assign low_rows[8] = 18'd128;

      dmu_csa_tree #(.ROWS(9), .WIDTH(18), .LEVELS(4)) u_low_tree (
        .rows    (low_rows),
        .reduced (low_reduced)
      );

      dmu_csa_tree #(.ROWS(8), .WIDTH(18), .LEVELS(4)) u_high_tree (
        .rows    (high_rows),
        .reduced (high_reduced)
      );

      assign low_bits = {1'b0, low_reduced[0][7:0]} + {1'b0, low_reduced[1][7:0]};

      // One more level joins the high product's rows with the first row of the low one's
      // bits 17:8, which leaves three rows and the carry of the low bits for stage 5.
      assign joined = compress(WIDTH'(high_reduced[0]), WIDTH'(high_reduced[1]), WIDTH'(low_reduced[0][17:8]));

      always_ff @(posedge clk) begin
        s4_below <= s3_below;
        s4_above <= s3_above;
        if (s3_below) begin
          s4_bracket <= (P - 1)'(1);
        end else if (s3_above) begin
          s4_bracket <= (P - 1)'(1) << (P - 2);
        end else begin
          s4_bracket <= s3_hit;
        end
        s4_rows[0] <= joined[0][18:0];
        s4_rows[1] <= joined[1][18:0];
        s4_rows[2] <= 19'(low_reduced[1][17:8]);
        s4_low_carry <= low_bits[8];
      end

      // SCALED PRODUCT
      // The limit to 256 is left to stage 6.
      logic s5_below;
      logic s5_above;
      logic [P-2:0] s5_bracket;
      logic [18:0] s5_scaled;

      always_ff @(posedge clk) begin
        s5_below <= s4_below;
        s5_above <= s4_above;
        s5_bracket <= s4_bracket;
        s5_scaled <= s4_rows[0] + s4_rows[1] + s4_rows[2] + 19'(s4_low_carry);
      end

      // PLANE PAIR
      logic [11:0] lower;
      logic [11:0] higher;

      always_comb begin
        lower = '0;
        higher = '0;
        for (int plane = 0; plane < P - 1; plane++) begin
          lower = lower | (s5_offset[BASE + plane] & {12{s5_bracket[plane]}});
          higher = higher | (s5_offset[BASE + plane + 1] & {12{s5_bracket[plane]}});
        end
      end

      // FRACTION DIGITS
      // The blend is lower * (256 - f) + higher * f. The fraction f splits into radix-4 digits a(i),
      // and 256 - f into -a(i) below the top digit and 1 - a(4) at it, so each digit place holds
      // one row of each offset with one correction between them.
      logic [8:0] fraction;
      logic [10:0] padded;
      logic signed [2:0] digit [5];
      logic signed [2:0] complement [5];
      logic [4:0] correction;

      always_comb begin
        if (s5_below) begin
          fraction = '0;
        end else if (s5_above || s5_scaled[18:8] != '0) begin
          fraction = 9'd256;
        end else begin
          fraction = {1'b0, s5_scaled[7:0]};
        end
        padded = {1'b0, fraction, 1'b0};
        for (int place = 0; place < 5; place++) begin
          digit[place] = 3'(padded[2 * place + 1]) + 3'(padded[2 * place]) - (3'(padded[2 * place + 2]) << 1);
          complement[place] = place == 4 ? 3'sd1 - digit[place] : -digit[place];
          correction[place] = place == 4 ? complement[place] < 0 : digit[place] != 0;
        end
      end

      // PARTIAL PRODUCTS
      // The extra row holds the corrections, the code times 1024 and 640, which rounds twice: to the
      // quarter code of the blended offset and then to whole codes, so the sum from bit 10 up is the
      // code plus its rounded offset.
      logic [10:0][WIDTH-1:0] rows;

      always_comb begin
        for (int place = 0; place < 5; place++) begin
          rows[2 * place] = digit_row(higher, digit[place], place);
          rows[2 * place + 1] = digit_row(lower, complement[place], place);
        end
        rows[10] = WIDTH'({pix[5][LSB +: 10], 1'b1, correction[4], 1'b1, correction[3], 1'b0,
                           correction[2], 1'b0, correction[1], 1'b0, correction[0]});
      end

      // Three levels of compression in stage 6 leave four rows.
      logic [7:0][WIDTH-1:0] compressed;
      logic [5:0][WIDTH-1:0] reduced;
      logic [3:0][WIDTH-1:0] s6_rows;

      always_comb begin
        compressed[1:0] = compress(rows[0], rows[1], rows[2]);
        compressed[3:2] = compress(rows[3], rows[4], rows[5]);
        compressed[5:4] = compress(rows[6], rows[7], rows[8]);
        compressed[6] = rows[9];
        compressed[7] = rows[10];
        reduced[1:0] = compress(compressed[0], compressed[1], compressed[2]);
        reduced[3:2] = compress(compressed[3], compressed[4], compressed[5]);
        reduced[4] = compressed[6];
        reduced[5] = compressed[7];
      end

      always_ff @(posedge clk) begin
        s6_rows[1:0] <= compress(reduced[0], reduced[1], reduced[2]);
        s6_rows[3:2] <= compress(reduced[3], reduced[4], reduced[5]);
      end

      // BLEND
      always_ff @(posedge clk) begin
        s7_sum[SUBPIXEL] <= 12'((s6_rows[0] + s6_rows[1] + s6_rows[2] + s6_rows[3]) >> 10);
      end
    end
  end

endmodule
