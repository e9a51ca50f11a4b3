// Coefficient engines and sets: weight times row basis for each block of a line.
module dmu_coef
  import dmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // BEAT FLAGS
  input  logic                 s0_line_first,
  input  logic                 s1_valid,
  input  logic                 s1_block_first,
  input  logic                 s1_line_first,
  input  logic                 s1_correct,
  input  logic [6:0]           s1_block,

  // LINE POSITION
  input  logic [11:0]          frame_width,
  input  logic [4:0]           pos_next_slot,
  input  logic                 pos_in_height,

  // STORE
  input  logic                 next_rb_present,
  input  logic                 next_weights_done,
  output logic                 rd_valid,
  output logic                 rd_next_line,
  output logic [8:0]           rd_addr,
  input  logic [127:0]         rd_data,

  // SETS
  output logic [COEFS*8-1:0]   s2_coef,
  output logic                 next_ready,
  output logic                 next_rb_late,
  output logic                 next_w_late
);

  localparam int LANES = 16;                                    // weights in a store word
  localparam int WORD_BITS = (WEIGHT_WORDS > 2) ? $clog2(WEIGHT_WORDS) : 1;
  localparam int LEFT_BITS = $clog2(WEIGHT_WORDS + 1);
  // The ready flag rises READY_STEP edges after the last input and the set is
  // complete two edges later, still ahead of stage 2 of the first beat it may admit.
  localparam int READY_STEP = (WEIGHT_WORDS + 4 > 7) ? WEIGHT_WORDS + 4 : 7;
  localparam int STEP_BITS = $clog2(READY_STEP);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // FIRST-BLOCK ENGINE
  // The store's flags describe the new next line only from the edge after a
  // line start, so the run starts on the line start itself and is dropped at
  // the following edge if the flags then show an input missing.
  logic                 inputs_present;
  logic [STEP_BITS-1:0] first_step;
  logic [STEP_BITS-1:0] first_step_next;
  logic                 first_ready;
  logic                 first_ready_next;
  logic                 first_read;
  logic                 first_read_basis;
  logic [8:0]           first_addr;
  logic [4:0]           next_slot;

  assign inputs_present = next_rb_present & next_weights_done;

  always_comb begin
    first_step_next = first_step;
    first_ready_next = first_ready;
    if (s0_line_first) begin
      first_step_next = STEP_BITS'(1);
      first_ready_next = 1'b0;
    end else if (!inputs_present) begin
      first_step_next = '0;
      first_ready_next = 1'b0;
    end else if (first_step == STEP_BITS'(READY_STEP - 1)) begin
      first_step_next = '0;
      first_ready_next = 1'b1;
    end else if (first_step != '0) begin
      first_step_next = first_step + STEP_BITS'(1);
    end else if (!first_ready) begin
      first_step_next = STEP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_step <= '0;
      first_ready <= 1'b0;
    end else begin
      first_step <= first_step_next;
      first_ready <= first_ready_next;
    end
  end

  // Once every line of the frame has started, the next line is line 0.
  assign next_slot = pos_in_height ? pos_next_slot : 5'd0;
  assign first_read_basis = first_step_next == STEP_BITS'(1);
  assign first_read = (first_step_next != '0) & (first_step_next <= STEP_BITS'(WEIGHT_WORDS + 1));
  assign first_addr = first_read_basis ? 9'(ROW_BASIS_BASE) + 9'(next_slot) : 9'(first_step_next - STEP_BITS'(2));

  // The flag falls in the cycle after a line start, before its register does.
  assign next_ready = first_ready & ~s0_line_first;

  // LATENESS
  // Arrival order of the two inputs, sampled once per edge.
  logic basis_seen;
  logic weights_seen;
  logic basis_later;
  logic weights_later;
  logic basis_order;
  logic weights_order;

  assign basis_order = (basis_seen & weights_seen) ? basis_later : ~basis_seen;
  assign weights_order = (basis_seen & weights_seen) ? weights_later : ~weights_seen;
  assign next_rb_late = ~next_rb_present | (next_weights_done & basis_order);
  assign next_w_late = ~next_weights_done | (next_rb_present & weights_order);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      basis_seen <= 1'b0;
      weights_seen <= 1'b0;
      basis_later <= 1'b0;
      weights_later <= 1'b0;
    end else begin
      basis_seen <= next_rb_present & ~s0_line_first;
      weights_seen <= next_weights_done & ~s0_line_first;
      basis_later <= basis_order;
      weights_later <= weights_order;
    end
  end

  // NEXT-BLOCK ENGINE
  logic                 take;
  logic [7:0]           next_block;
  logic                 next_start;
  logic [LEFT_BITS-1:0] next_left;
  logic [8:0]           next_addr;
  logic                 next_read;

  assign take = s1_valid & (s1_line_first | s1_block_first);
  assign next_block = s1_line_first ? 8'd1 : {1'b0, s1_block} + 8'd1;
  assign next_start = take & s1_correct & ({next_block, 5'd0} < {1'b0, frame_width});
  assign next_read = (next_left != '0) & ~first_read & ~take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_left <= '0;
    end else if (take) begin
      next_left <= next_start ? LEFT_BITS'(WEIGHT_WORDS) : '0;
    end else if (next_read) begin
      next_left <= next_left - LEFT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_addr <= 9'(next_block) * 9'(WEIGHT_WORDS);
    end else if (next_read) begin
      next_addr <= next_addr + 9'd1;
    end
  end

  // STORE READS
  // Data return three edges after the read register; the tag travels beside.
  logic                 tag1_valid;
  logic                 tag1_first;
  logic                 tag1_basis;
  logic [WORD_BITS-1:0] tag1_word;
  logic                 tag2_valid;
  logic                 tag2_first;
  logic                 tag2_basis;
  logic [WORD_BITS-1:0] tag2_word;
  logic                 read_basis;
  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      rd_valid <= first_read | next_read;
      tag1_valid <= rd_valid;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_next_line <= first_read;
    read_basis <= first_read_basis;
    if (first_read) begin
      rd_addr <= first_addr;
      read_word <= WORD_BITS'(first_addr);
    end else begin
      rd_addr <= next_addr;
      read_word <= WORD_BITS'(LEFT_BITS'(WEIGHT_WORDS) - next_left);
    end
    tag1_first <= rd_next_line;
    tag1_basis <= read_basis;
    tag1_word <= read_word;
    tag2_first <= tag1_first;
    tag2_basis <= tag1_basis;
    tag2_word <= tag1_word;
  end

  // ENGINE CLOCK
  logic engine_clk;
  logic word_valid;
  logic product_valid;

  dmu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (~reset_n | tag2_valid | word_valid | product_valid),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ROW BASES
  logic [TERMS-1:0][7:0] basis_next;
  logic [TERMS-1:0][7:0] basis_current;
  logic [TERMS-1:0][7:0] basis_word;

  always_ff @(posedge engine_clk) begin
    if (tag2_valid & tag2_basis) begin
      basis_next <= rd_data[TERMS*8-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid & s1_line_first) begin
      basis_current <= basis_next;
    end
  end

  assign basis_word = tag2_first ? basis_next : basis_current;

  // OPERAND CAPTURE
  logic [LANES-1:0][7:0] weights;
  logic [LANES-1:0][7:0] operands;
  logic [LANES-1:0][7:0] operands_next;
  logic                  word_first;
  logic [WORD_BITS-1:0]  word_index;

  // Weight 16q + j of a word uses row-basis term (16q + j) mod 12.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_comb begin
      operands_next[j] = basis_word[j % TERMS];
      for (int q = 0; q < WEIGHT_WORDS; q++) begin
        if (tag2_word == WORD_BITS'(q)) begin
          operands_next[j] = basis_word[(LANES * q + j) % TERMS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      word_valid <= tag2_valid & ~tag2_basis;
      product_valid <= word_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    weights <= rd_data;
    operands <= operands_next;
    word_first <= tag2_first;
    word_index <= tag2_word;
  end

  // PRODUCTS
  // One multiplier per byte of a store word serves both engines, since the read
  // port returns at most one word a cycle. Each product is registered as two
  // partial products split at the operand's nibble and summed with the rounding
  // constant in the next cycle, which halves the multiplier's depth.
  logic [LANES-1:0][12:0] product_low;
  logic [LANES-1:0][11:0] product_high;
  logic                   product_first;
  logic [WORD_BITS-1:0]   product_index;

  for (genvar j = 0; j < LANES; j++) begin : g_multiplier
    always_ff @(posedge engine_clk) begin
      product_low[j] <= 13'($signed(weights[j]) * $signed({1'b0, operands[j][3:0]}));
      product_high[j] <= 12'($signed(weights[j]) * $signed(operands[j][7:4]));
    end
  end

  always_ff @(posedge engine_clk) begin
    product_first <= word_first;
    product_index <= word_index;
  end

  // COEFFICIENT SETS
  logic [COEFS-1:0][7:0] first_set;
  logic [COEFS-1:0][7:0] next_set;
  logic [LANES-1:0][15:0] products;
  logic [LANES-1:0][7:0] rounded;

  for (genvar j = 0; j < LANES; j++) begin : g_round
    assign products[j] = {product_high[j], 4'd0} + 16'($signed(product_low[j])) + 16'd64;

    always_comb begin
      if (!products[j][15] & products[j][14]) begin
        rounded[j] = 8'h7f;
      end else if (products[j][15] & !products[j][14]) begin
        rounded[j] = 8'h80;
      end else begin
        rounded[j] = products[j][14:7];
      end
    end
  end

  for (genvar i = 0; i < COEFS; i++) begin : g_coef
    always_ff @(posedge engine_clk) begin
      if (product_valid & (product_index == WORD_BITS'(i / LANES))) begin
        if (product_first) begin
          first_set[i] <= rounded[i % LANES];
        end else begin
          next_set[i] <= rounded[i % LANES];
        end
      end
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (s1_valid & s1_line_first) begin
      s2_coef <= first_set;
    end else if (s1_valid & s1_block_first) begin
      s2_coef <= next_set;
    end
  end

endmodule
