// Pixel input port with beat counters, line correction decision and admission credits.
module dmu_pix_in
  import dmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // PIXEL STREAM
  input  logic             s_pix_tvalid,
  output logic             s_pix_tready,
  input  logic [63:0]      s_pix_tdata,
  input  logic             s_pix_tlast,
  input  logic             s_pix_tuser,

  // CONFIGURATION COPIES
  input  logic             cfg_valid,
  input  logic             cfg_next_sel,
  input  logic [1:0]       cfg_enable,
  input  logic [1:0][11:0] cfg_width,
  input  logic [1:0][11:0] cfg_height,

  // CREDITS AND READINESS
  input  logic             credit_return,
  input  logic             next_ready,
  input  logic             next_rb_late,
  input  logic             next_w_late,

  // COLUMN-BASIS LOAD
  input  logic             load_request,
  output logic             load_grant,
  input  logic             loaded,
  output logic             read_enable,

  // ACCEPTED BEAT
  output logic             pix_accept,
  output logic             pix_tlast,
  output logic             pix_tuser,

  // STAGE 0
  output logic             s0_valid,
  output logic             s0_sel,
  output logic             s0_frame_first,
  output logic             s0_line_first,
  output logic [1:0]       s0_frame,
  output logic [11:0]      s0_line,

  // LINE POSITION
  output logic [11:0]      frame_height,
  output logic [11:0]      frame_width,
  output logic [1:0]       pos_frame,
  output logic [11:0]      pos_next_line,
  output logic             pos_in_height,

  // STAGE 1
  output logic             s1_valid,
  output logic             s1_block_first,
  output logic             s1_line_first,
  output logic             s1_correct,
  output logic [6:0]       s1_block,

  // STAGE 2
  output logic             s2_valid,
  output logic [59:0]      s2_pix,
  output logic             s2_last,
  output logic             s2_first,
  output logic             s2_sel,
  output logic             s2_correct,

  // EVENTS
  output logic             ev_row_late,
  output logic             ev_weights_late
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ACCEPT
  logic frame_start;
  logic line_start;
  logic locked;                                   // a frame start was accepted since reset
  logic line_open;                                // the last accepted beat had no tlast

  assign pix_accept = s_pix_tvalid & s_pix_tready;
  assign pix_tlast = s_pix_tlast;
  assign pix_tuser = s_pix_tuser;
  assign frame_start = pix_accept & s_pix_tuser;
  assign line_start = pix_accept & (s_pix_tuser | (locked & ~line_open));

  // CREDITS
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_free_next;
  logic                   load_grant_next;

  always_comb begin
    if (pix_accept & ~credit_return) begin
      credit_free_next = credits > CREDIT_BITS'(1);
    end else begin
      credit_free_next = credit_return | (credits != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      s_pix_tready <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(pix_accept);
      s_pix_tready <= cfg_valid & credit_free_next;
      read_enable <= cfg_valid & credit_free_next & ~load_grant_next;
    end
  end

  // LOAD GRANT
  always_comb begin
    if (load_grant) begin
      load_grant_next = load_request;
    end else if (pix_accept) begin
      load_grant_next = load_request & s_pix_tlast;
    end else begin
      load_grant_next = load_request & ~line_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_grant <= 1'b0;
    end else begin
      load_grant <= load_grant_next;
    end
  end

  // LINE DECISION
  // A frame start passes line 0 uncorrected when the previous frame was cut
  // short, because the coefficient unit then prepared another line.
  logic       frame_enable;
  logic       frame_sel;
  logic       line_correct;
  logic       line_in_height;
  logic       banks_ready;
  logic       frame_start_ok;
  logic       line_start_ok;
  logic       start_ok;
  logic       start_late;
  logic [11:0] line;

  assign line_in_height = pos_in_height;
  assign banks_ready = loaded & ~load_grant;
  assign frame_start_ok = ~line_open & ~line_in_height & cfg_enable[cfg_next_sel] & (cfg_height[cfg_next_sel] != '0);
  assign line_start_ok = frame_enable & line_in_height;
  assign start_ok = banks_ready & (s_pix_tuser ? frame_start_ok : line_start_ok);
  assign start_late = line_start & start_ok & ~next_ready;

  // FRAME AND LINE COUNTERS
  // Whether the next line is inside the frame is kept in a register of its own,
  // set from both outcomes of a line start, so that the units reading the line
  // position need no compare with the height.
  logic [10:0] pair_count;                        // pair index of the next beat, saturating
  logic        frame_first_in_height;
  logic        line_next_in_height;

  assign frame_first_in_height = cfg_height[cfg_next_sel] > 12'd1;
  assign line_next_in_height = ({1'b0, pos_next_line} + 13'd1) < {1'b0, frame_height};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      line_open <= 1'b0;
      pair_count <= '0;
      pos_frame <= 2'd3;
      pos_next_line <= '1;
      pos_in_height <= 1'b0;
      line <= '0;
      line_correct <= 1'b0;
      frame_sel <= 1'b0;
      frame_enable <= 1'b0;
      frame_width <= '0;
      frame_height <= '0;
    end else begin
      if (pix_accept) begin
        line_open <= ~s_pix_tlast;
        if (s_pix_tlast) begin
          pair_count <= '0;
        end else if (s_pix_tuser) begin
          pair_count <= 11'd1;
        end else if (pair_count != '1) begin
          pair_count <= pair_count + 11'd1;
        end
      end

      if (frame_start) begin
        locked <= 1'b1;
        pos_frame <= pos_frame + 2'd1;
        frame_sel <= cfg_next_sel;
        frame_enable <= cfg_enable[cfg_next_sel];
        frame_width <= cfg_width[cfg_next_sel];
        frame_height <= cfg_height[cfg_next_sel];
      end

      if (line_start) begin
        line_correct <= start_ok & next_ready;
        if (s_pix_tuser) begin
          line <= '0;
          pos_next_line <= 12'd1;
          pos_in_height <= frame_first_in_height;
        end else begin
          line <= pos_next_line;
          pos_in_height <= line_next_in_height;
          if (pos_next_line != '1) begin
            pos_next_line <= pos_next_line + 12'd1;
          end
        end
      end
    end
  end

  assign s0_frame = pos_frame;
  assign s0_line = line;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_row_late <= 1'b0;
      ev_weights_late <= 1'b0;
    end else begin
      ev_row_late <= start_late & next_rb_late;
      ev_weights_late <= start_late & next_w_late;
    end
  end

  // STAGE 0
  logic [59:0] s0_pix;
  logic        s0_last;
  logic        s0_first;
  logic [10:0] s0_pair;
  logic        s0_column_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_frame_first <= 1'b0;
      s0_line_first <= 1'b0;
    end else begin
      s0_valid <= pix_accept;
      s0_frame_first <= frame_start;
      s0_line_first <= line_start;
    end
  end

  always_ff @(posedge clk) begin
    s0_pix <= {s_pix_tdata[61:32], s_pix_tdata[29:0]};
    s0_last <= s_pix_tlast;
    s0_first <= s_pix_tuser;
    if (s_pix_tuser) begin
      s0_sel <= cfg_next_sel;
      s0_pair <= '0;
      s0_column_ok <= cfg_width[cfg_next_sel][11:1] != '0;
    end else begin
      s0_sel <= frame_sel;
      s0_pair <= pair_count;
      s0_column_ok <= pair_count < frame_width[11:1];
    end
  end

  // STAGE 1
  logic [59:0] s1_pix;
  logic        s1_last;
  logic        s1_first;
  logic        s1_sel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_block_first <= 1'b0;
      s1_line_first <= 1'b0;
      s1_correct <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_block_first <= s0_valid & (s0_pair[3:0] == '0);
      s1_line_first <= s0_line_first;
      s1_correct <= s0_valid & line_correct & s0_column_ok;
    end
  end

  always_ff @(posedge clk) begin
    s1_block <= s0_pair[10:4];
    s1_pix <= s0_pix;
    s1_last <= s0_last;
    s1_first <= s0_first;
    s1_sel <= s0_sel;
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_correct <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_correct <= s1_correct;
    end
  end

  always_ff @(posedge clk) begin
    s2_pix <= s1_pix;
    s2_last <= s1_last;
    s2_first <= s1_first;
    s2_sel <= s1_sel;
  end

endmodule
