// Blend of the two plane offsets that bracket each subpixel code.
module dmu_interp
  import dmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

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

      logic [9:0] code;

      assign code = s2_pix[LSB +: 10];

      // BRACKET
      // Levels need not increase, so the bracket is the highest plane below the top one at or under the
      // code, and the outer cases take priority over it. Both copies are worked out so that the beat's
      // select only steers the results into stage 3.
      logic [1:0][P-1:0] reached;
      logic [1:0][P-2:0] hit;
      logic [1:0][9:0] span;
      logic [1:0][15:0] reciprocal;

      always_comb begin
        for (int copy = 0; copy < 2; copy++) begin
          logic [P-2:0][9:0] distance;

          for (int plane = 0; plane < P; plane++) begin
            reached[copy][plane] = code >= cfg_level[copy][plane];
          end
          for (int plane = 0; plane < P - 1; plane++) begin
            distance[plane] = code - cfg_level[copy][plane];
          end
          for (int plane = 0; plane < P - 1; plane++) begin
            hit[copy][plane] = reached[copy][plane];
            for (int upper = plane + 1; upper < P - 1; upper++) begin
              hit[copy][plane] = hit[copy][plane] & !reached[copy][upper];
            end
          end
          span[copy] = '0;
          reciprocal[copy] = '0;
          for (int plane = 0; plane < P - 1; plane++) begin
            span[copy] = span[copy] | (distance[plane] & {10{hit[copy][plane]}});
            reciprocal[copy] = reciprocal[copy] | (cfg_recip[copy][plane] & {16{hit[copy][plane]}});
          end
        end
      end

      // The span has a copy for each half product to halve its load.
      logic s3_below;
      logic s3_above;
      logic [P-2:0] s3_hit;
      logic [9:0] s3_span_low;
      logic [9:0] s3_span_high;
      logic [15:0] s3_reciprocal;

      always_ff @(posedge clk) begin
        s3_below <= !reached[s2_sel][0];
        s3_above <= reached[s2_sel][0] & reached[s2_sel][P-1];
        s3_hit <= hit[s2_sel];
        s3_span_low <= span[s2_sel];
        s3_span_high <= span[s2_sel];
        s3_reciprocal <= reciprocal[s2_sel];
      end

      // FRACTION PRODUCTS
      // Below the first plane the blend takes plane 0 at fraction 0, and at or above the last plane
      // it takes the last pair at fraction 256.
      logic s4_below;
      logic s4_above;
      logic [P-2:0] s4_bracket;
      logic [9:0] s4_product_low;                        // rounded to product bits 17:8
      logic [17:0] s4_product_high;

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
        s4_product_low <= 10'((18'(s3_span_low * s3_reciprocal[7:0]) + 18'd128) >> 8);
        s4_product_high <= s3_span_high * s3_reciprocal[15:8];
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
        s5_scaled <= 19'(s4_product_high) + 19'(s4_product_low);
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

      // Two levels of compression in stage 6 leave six rows.
      logic [7:0][WIDTH-1:0] compressed;
      logic [5:0][WIDTH-1:0] s6_rows;

      always_comb begin
        compressed[1:0] = compress(rows[0], rows[1], rows[2]);
        compressed[3:2] = compress(rows[3], rows[4], rows[5]);
        compressed[5:4] = compress(rows[6], rows[7], rows[8]);
        compressed[6] = rows[9];
        compressed[7] = rows[10];
      end

      always_ff @(posedge clk) begin
        s6_rows[1:0] <= compress(compressed[0], compressed[1], compressed[2]);
        s6_rows[3:2] <= compress(compressed[3], compressed[4], compressed[5]);
        s6_rows[4] <= compressed[6];
        s6_rows[5] <= compressed[7];
      end

      // BLEND
      always_ff @(posedge clk) begin
        s7_sum[SUBPIXEL] <= 12'((s6_rows[0] + s6_rows[1] + s6_rows[2] + s6_rows[3] + s6_rows[4] + s6_rows[5]) >> 10);
      end
    end
  end

endmodule
