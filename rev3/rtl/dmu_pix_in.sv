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
  input  logic [1:0]       cfg_startable,
  input  logic [1:0]       cfg_tall,
  input  logic [1:0]       cfg_wide,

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
  output logic [59:0]      s1_pix,
  output logic             s1_sel,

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
  // Both outcomes of the cycle are worked out from registers, so that the port's
  // handshake only picks one of them at the last mux.
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_taken;
  logic                   credit_free_kept;
  logic                   credit_free_taken;
  logic                   credit_free_next;
  logic                   grant_kept;
  logic                   grant_taken;
  logic                   load_grant_next;

  assign credits_kept = credits + CREDIT_BITS'(credit_return);
  assign credits_taken = credits_kept - CREDIT_BITS'(1);
  assign credit_free_kept = credit_return | (credits != '0);
  assign credit_free_taken = credit_return ? (credits != '0) : (credits > CREDIT_BITS'(1));
  assign credit_free_next = pix_accept ? credit_free_taken : credit_free_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      s_pix_tready <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      credits <= pix_accept ? credits_taken : credits_kept;
      s_pix_tready <= cfg_valid & credit_free_next;
      read_enable <= cfg_valid & credit_free_next & ~load_grant_next;
    end
  end

  // LOAD GRANT
  assign grant_kept = load_grant ? load_request : load_request & ~line_open;
  assign grant_taken = load_grant ? load_request : load_request & s_pix_tlast;
  assign load_grant_next = pix_accept ? grant_taken : grant_kept;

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
  logic [11:0] line;

  assign line_in_height = pos_in_height;
  assign banks_ready = loaded & ~load_grant;
  assign frame_start_ok = ~line_open & ~line_in_height & cfg_startable[cfg_next_sel];
  assign line_start_ok = frame_enable & line_in_height;

  // A line start's outcomes for both values of the frame flag are worked out from
  // registers, so that the port's handshake and flag only pick one of them.
  logic start_user;
  logic start_line;
  logic correct_user;
  logic correct_line;
  logic late_user;
  logic late_line;

  assign start_user = pix_accept & s_pix_tuser;
  assign start_line = pix_accept & ~s_pix_tuser & locked & ~line_open;
  assign correct_user = banks_ready & frame_start_ok & next_ready;
  assign correct_line = banks_ready & line_start_ok & next_ready;
  assign late_user = banks_ready & frame_start_ok & ~next_ready;
  assign late_line = banks_ready & line_start_ok & ~next_ready;

  // FRAME AND LINE COUNTERS
  // Whether the next line is inside the frame is kept in a register of its own,
  // set from both outcomes of a line start, so that the units reading the line
  // position need no compare with the height.
  logic [10:0] pair_count;                        // pair index of the next beat, saturating
  logic [10:0] pair_kept;                         // pair index before the last cycle's beat
  logic        s0_last;
  logic        s0_first;
  logic        frame_first_in_height;
  logic        line_next_in_height;

  // The pair index takes the last cycle's beat from the stage 0 registers, which
  // keeps the increment off the path from the port.
  always_comb begin
    if (!s0_valid) begin
      pair_count = pair_kept;
    end else if (s0_last) begin
      pair_count = '0;
    end else if (s0_first) begin
      pair_count = 11'd1;
    end else if (pair_kept != '1) begin
      pair_count = pair_kept + 11'd1;
    end else begin
      pair_count = pair_kept;
    end
  end

  // Whether the next beat's pair is inside the width, from compares of the kept index.
  logic column_kept;
  logic column_stepped;
  logic column_ok;

  assign column_kept = pair_kept < frame_width[11:1];
  assign column_stepped = ({1'b0, pair_kept} + 12'd1) < {1'b0, frame_width[11:1]};

  always_comb begin
    if (!s0_valid) begin
      column_ok = column_kept;
    end else if (s0_last) begin
      column_ok = frame_width[11:1] != '0;
    end else if (s0_first) begin
      column_ok = frame_width[11:1] > 11'd1;
    end else if (pair_kept != '1) begin
      column_ok = column_stepped;
    end else begin
      column_ok = column_kept;
    end
  end

  assign frame_first_in_height = cfg_tall[cfg_next_sel];
  assign line_next_in_height = ({1'b0, pos_next_line} + 13'd1) < {1'b0, frame_height};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      line_open <= 1'b0;
      pair_kept <= '0;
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
      pair_kept <= pair_count;
      if (pix_accept) begin
        line_open <= ~s_pix_tlast;
      end

      if (frame_start) begin
        locked <= 1'b1;
        pos_frame <= pos_frame + 2'd1;
        frame_sel <= cfg_next_sel;
        frame_enable <= cfg_enable[cfg_next_sel];
        frame_width <= cfg_width[cfg_next_sel];
        frame_height <= cfg_height[cfg_next_sel];
      end

      if (start_user) begin
        line_correct <= correct_user;
        line <= '0;
        pos_next_line <= 12'd1;
        pos_in_height <= frame_first_in_height;
      end else if (start_line) begin
        line_correct <= correct_line;
        line <= pos_next_line;
        pos_in_height <= line_next_in_height;
        if (pos_next_line != '1) begin
          pos_next_line <= pos_next_line + 12'd1;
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
      ev_row_late <= ((start_user & late_user) | (start_line & late_line)) & next_rb_late;
      ev_weights_late <= ((start_user & late_user) | (start_line & late_line)) & next_w_late;
    end
  end

  // STAGE 0
  logic [59:0] s0_pix;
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
      s0_column_ok <= cfg_wide[cfg_next_sel];
    end else begin
      s0_sel <= frame_sel;
      s0_pair <= pair_count;
      s0_column_ok <= column_ok;
    end
  end

  // STAGE 1
  logic        s1_last;
  logic        s1_first;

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
