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
  output logic [2*COLORS-1:0][11:0]            s7_delta,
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
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar color = 0; color < COLORS; color++) begin : g_color
      localparam int SUBPIXEL = lane * COLORS + color;
      localparam int BASE = SUBPIXEL * P;

      logic [9:0] code;

      assign code = s2_pix[30 * lane + 10 * (COLORS - 1 - color) +: 10];

      // BRACKET
      // Levels need not increase, so the bracket is the highest plane below the top one at or under the
      // code, and the outer cases take priority over it.
      logic [P-1:0] reached;
      logic [P-2:0][9:0] distance;
      logic [P-2:0] hit;
      logic [9:0] span;
      logic [15:0] reciprocal;

      always_comb begin
        for (int plane = 0; plane < P; plane++) begin
          reached[plane] = code >= cfg_level[s2_sel][plane];
        end
        for (int plane = 0; plane < P - 1; plane++) begin
          distance[plane] = code - cfg_level[s2_sel][plane];
        end
        for (int plane = 0; plane < P - 1; plane++) begin
          hit[plane] = reached[plane];
          for (int upper = plane + 1; upper < P - 1; upper++) begin
            hit[plane] = hit[plane] & !reached[upper];
          end
        end
        span = '0;
        reciprocal = '0;
        for (int plane = 0; plane < P - 1; plane++) begin
          span = span | (distance[plane] & {10{hit[plane]}});
          reciprocal = reciprocal | (cfg_recip[s2_sel][plane] & {16{hit[plane]}});
        end
      end

      logic s3_below;
      logic s3_above;
      logic [P-2:0] s3_hit;
      logic [9:0] s3_span;
      logic [15:0] s3_reciprocal;

      always_ff @(posedge clk) begin
        s3_below <= !reached[0];
        s3_above <= reached[0] & reached[P-1];
        s3_hit <= hit;
        s3_span <= span;
        s3_reciprocal <= reciprocal;
      end

      // FRACTION PRODUCTS
      // Below the first plane the blend takes plane 0 at fraction 0, and at or above the last plane
      // it takes the last pair at fraction 256.
      logic s4_below;
      logic s4_above;
      logic [P-2:0] s4_bracket;
      logic [10:0] s4_product_low;                       // product bits 17:7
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
        s4_product_low <= 11'(18'(s3_span * s3_reciprocal[7:0]) >> 7);
        s4_product_high <= s3_span * s3_reciprocal[15:8];
      end

      // FRACTION
      logic [18:0] scaled;
      logic [8:0] fraction;

      assign scaled = 19'(s4_product_high) + 19'(s4_product_low[10:1]) + 19'(s4_product_low[0]);

      always_comb begin
        if (s4_below) begin
          fraction = '0;
        end else if (s4_above || scaled[18:8] != '0) begin
          fraction = 9'd256;
        end else begin
          fraction = {1'b0, scaled[7:0]};
        end
      end

      logic [P-2:0] s5_bracket;
      logic [8:0] s5_fraction;

      always_ff @(posedge clk) begin
        s5_bracket <= s4_bracket;
        s5_fraction <= fraction;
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

      logic [11:0] s6_base;
      logic [12:0] s6_step;
      logic [8:0] s6_fraction;

      always_ff @(posedge clk) begin
        s6_base <= lower;
        s6_step <= 13'($signed(higher)) - 13'($signed(lower));
        s6_fraction <= s5_fraction;
      end

      // BLEND
      // The base is folded into the product's sum, so one carry chain gives the rounded offset.
      logic signed [22:0] blend;

      assign blend = (23'($signed(s6_base)) <<< 8) + $signed(s6_step) * $signed({1'b0, s6_fraction}) + 23'sd128;

      always_ff @(posedge clk) begin
        s7_delta[SUBPIXEL] <= 12'(blend >>> 8);
      end
    end
  end

endmodule
