`timescale 1ns/1ps

module dmu_tb;
  import dmu_model::*;

  // CLOCKS
  real period_ns = 0.714;
  localparam real PCLK_NS = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // PORTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         s_pix_tvalid = 1'b0;
  logic         s_pix_tready;
  logic [63:0]  s_pix_tdata = '0;
  logic         s_pix_tlast = 1'b0;
  logic         s_pix_tuser = 1'b0;
  logic         m_pix_tvalid;
  logic         m_pix_tready = 1'b0;
  logic [63:0]  m_pix_tdata;
  logic         m_pix_tlast;
  logic         m_pix_tuser;
  logic         s_fetch_tvalid = 1'b0;
  logic         s_fetch_tready;
  logic [127:0] s_fetch_tdata = '0;
  logic [1:0]   s_fetch_tuser = '0;
  logic         s_fetch_tlast = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dmu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (m_pix_tready),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tuser    (m_pix_tuser),
    .s_fetch_tvalid (s_fetch_tvalid),
    .s_fetch_tready (s_fetch_tready),
    .s_fetch_tdata  (s_fetch_tdata),
    .s_fetch_tuser  (s_fetch_tuser),
    .s_fetch_tlast  (s_fetch_tlast),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LEVEL = 12'h040;
  localparam logic [11:0] ADDR_RECIP = 12'h080;

  localparam int ROW_LATE = 0;
  localparam int WEIGHTS_LATE = 1;
  localparam int PARITY = 2;
  localparam int MALFORMED = 3;
  localparam int DROPPED = 4;

  localparam longint NEVER = 64'sd1 << 60;

  // Cycles from a record's accepting edge to the first beat of a line it can still serve
  localparam int DEADLINE = FIRST_BLOCK_CYCLES + WRITE_DELAY;

  // BENCH DATA
  class config_c;
    bit      enable = 0;
    int      width = 0;
    int      height = 0;
    levels_t level = '{default: 0};
    recips_t recip = '{default: 0};
    longint  committed = 0;                      // clk cycle of the COMMIT write
    longint  received = NEVER;                   // clk cycle by which the core holds it
    bit      maybe_lost = 0;                     // its transfer may have been cut by an APB reset
    longint  taken = NEVER;                      // start of the first frame that used it
  endclass

  class basis_c;
    int width = 0;
    int value[];                                 // column * TERMS + e
    bit bad[];
  endclass

  class weights_c;
    int blocks = 0;
    int value[];                                 // block * COEFS + i
  endclass

  class row_c;
    terms_t value = '{default: 0};
  endclass

  class record_c;
    int       kind = 0;
    int       frame_number = 0;
    int       target = 0;                        // line of a row basis, block row of weights
    row_c     row;
    weights_c weights;
    basis_c   basis;
  endclass

  class frame_c;
    int     index = 0;
    longint start = 0;
    int     sets[$];                             // configuration candidates
  endclass

  class line_c;
    frame_c   frame;
    int       number = 0;
    longint   start = 0;
    bit       counted = 0;                       // tuser seen since the core reset
    weights_c weights;
    int       cand_set[$];
    bit       cand_correct[$];
    row_c     cand_row[$];
    basis_c   cand_basis[$];
    bit       cand_alive[$];
  endclass

  typedef struct {
    logic [63:0] data = '0;
    bit          last = 0;
    bit          user = 0;
    longint      not_before = 0;                 // earliest accepting edge
  } pix_item_t;

  typedef struct {
    logic [127:0] data = '0;
    logic [1:0]   user = '0;
    bit           last = 0;
    longint       not_before = 0;
    longint       accepted = 0;
    record_c      record;
  } fetch_item_t;

  typedef struct {
    logic [63:0] data = '0;
    bit          last = 0;
    bit          user = 0;
    longint      accept = 0;
    line_c       line;
    int          beat = 0;
  } expect_t;

  // RUN STATE
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint pcycle = 0;
  int     errors = 0;
  bit     checking = 1'b0;

  // DRIVERS
  pix_item_t   pix_queue[$];
  fetch_item_t fetch_queue[$];
  int          pix_gap_percent = 0;
  int          fetch_gap_percent = 0;
  int          sink_mode = 0;                    // 0 ready, 1 random, 2 high high low, 3 low
  int          sink_percent = 100;
  int          sink_phase = 0;
  bit          stall_mixing = 1'b0;              // a forked process keeps changing the modes while set

  // OUTPUT MONITOR
  expect_t expect_queue[$];
  longint  offered_at = -1;                      // edge at which the head beat was first offered
  bit      out_shown = 1'b0;
  logic [63:0] out_data_prev = '0;
  bit      out_last_prev = 0;
  bit      out_user_prev = 0;
  longint  prev_leave = -1;
  longint  first_leave = -1;
  longint  last_leave = -1;
  longint  beats_out = 0;
  int      worst_latency = 0;
  longint  ready_low_count[65536] = '{default: 0}; // cumulative count of edges with m_pix_tready low
  longint  lows_total = 0;

  // CREDITS
  bit      credit_check = 1'b0;                  // set while no reset or commit can interfere
  longint  accepted_count[65536] = '{default: 0}; // cumulative beats accepted by each edge
  longint  left_count[65536] = '{default: 0};    // cumulative beats that left by each edge
  longint  accepted_total = 0;
  longint  edges_held = 0;                       // s_pix_tvalid high with s_pix_tready low
  longint  edges_idle = 0;                       // s_pix_tvalid low
  longint  edges_starved = 0;                    // m_pix_tready high with m_pix_tvalid low
  longint  left_total = 0;

  // CORE MODEL: FRAMES AND LINES
  bit     seen_tuser = 0;
  int     frame_index = -1;                      // -1 before the first frame start
  frame_c frame_now;
  int     frame_height = 0;
  int     next_line = 0;
  bit     after_last = 1;
  line_c  line_now;
  int     beat_in_line = 0;
  longint prev_line_start = -NEVER;
  bit     short_before = 0;                      // the line before had fewer than 16 beats
  longint beats_in = 0;

  // CORE MODEL: STORE
  int       half_frame[2] = '{default: 0};
  int       half_row[2] = '{default: 0};
  weights_c half_weights[2];
  int       half_weights_state[2] = '{default: 0}; // 0 empty, 1 writing, 2 complete, 3 incomplete
  longint   half_weights_time[2] = '{default: 0};
  int       half_weights_unc[2] = '{default: 0};
  bit       half_row_valid[2][32] = '{default: '{default: 0}};
  longint   half_row_time[2][32] = '{default: '{default: 0}};
  int       half_row_unc[2][32] = '{default: '{default: 0}};
  row_c     half_row_data[2][32];
  row_c     half_row_old[2][32];

  // CORE MODEL: RECORD TRACKER
  bit      rec_open = 0;
  int      rec_kind = 0;
  int      rec_beats = 0;
  int      rec_expected = 0;
  bit      rec_discard = 0;
  record_c rec;
  int      rec_frame = 0;                        // absolute frame of weights in progress
  bit      rec_held = 0;
  int      rec_half = 0;
  longint  rec_assign = 0;
  int      rec_words = 0;
  bit      rec_checking = 0;                     // weights length not yet judged, also for a dropped record
  record_c held_rows[$];
  fetch_item_t input_register[$];                // beats accepted and not yet in the skid buffer
  fetch_item_t deferred_items[$];                // beats behind a column-basis record whose load has not begun
  int      record_width = -1;                    // width a record takes, when the test knows the set received last
  longint  frame_start_edge = -NEVER;
  longint  header_edge = -NEVER;
  longint  held_rows_accept[$];
  int      held_rows_frame[$];

  // CORE MODEL: COLUMN BASIS
  bit      loaded = 0;
  basis_c  basis_now;
  bit      load_open = 0;                        // record accepted and not ended
  basis_c  load_basis;
  int      load_expected = 0;
  int      load_beats = 0;
  bit      load_bad = 0;
  longint  load_first = NEVER;
  longint  load_end = -NEVER;
  basis_c  load_prior;                           // basis before the load, or null
  int      load_hyp_state[3] = '{default: 0};    // 0 waits for its edge, 1 waits for tlast, 2 begun
  longint  load_hyp_begin[3] = '{default: 0};
  bit      load_quiet = 1'b1;

  // CORE MODEL: CONFIGURATION, FLAGS, COUNTS
  config_c sets[$];
  int      active_set = -1;
  int      resend_set = -1;
  int      first_set_after_reset = 0;            // the earliest set the core can hold after its reset
  bit      first_beat_after_reset = 1'b1;
  bit [4:0] flag_must = '0;
  bit [4:0] flag_may = '0;
  longint  flag_time[5] = '{default: 0};
  int      drop_count = 0;
  int      contention = 16;                      // cycles a store write may wait behind reads

  // RESETS
  // Both resets start low, so the first edge counts as the first low sample and power-on settles like any reset
  bit      rst_prev = 1'b1;
  longint  core_reset_edge = -NEVER;
  longint  core_release_edge = NEVER;
  bit      preset_prev = 1'b1;
  longint  reset_low_edge = -NEVER;              // rst_n is driven low right after this edge, for resets placed to the cycle
  longint  reset_high_edge = -NEVER;
  longint  tuser_edge = -NEVER;                  // last edge that accepted a beat with tuser, lost or not
  realtime clk_rise = 0;
  realtime pclk_rise = 0;
  longint  apb_reset_edge = -NEVER;
  longint  apb_release_edge = NEVER;

  // APB MODEL
  logic [31:0] shadow_ctrl = 0;
  logic [31:0] shadow_width = 3840;
  logic [31:0] shadow_height = 3552;
  logic [31:0] shadow_level[PLANES] = '{default: 0};
  logic [31:0] shadow_recip[PLANES-1] = '{default: 0};
  logic [31:0] shadow_irq_enable = 0;
  bit          apb_committed_any = 1'b0;

  // SOFTWARE
  bit      software_on = 1'b0;
  int      sw_frame = 0;
  int      sw_row = 0;
  bit      skip_row[longint];                    // lines whose row basis the test sends or drops
  bit      skip_weights[longint];
  int      value_scale = 0;                      // 0 full range, 1 small values

  // Timed loops add this run-time zero to their bound, so that the simulator keeps them rolled
  int loop_offset = 0;
  int error_limit = 200;
  bit verbose = 1'b0;

  // APB ACCESSES
  // One process drives every access, so each call site stays small
  bit          apb_request = 0;
  bit          apb_answer = 0;
  bit          apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_answer_data = '0;
  bit          apb_answer_error = 0;

  // BENCH PROCEDURES
  class bench_c;

    // REPORTING
    function void fail(string message);
      errors++;
      if (errors <= 30 || message.substr(0, 4) != "fram")
        $display("ERROR [%0d] %s", cycle, message);
      if (errors == error_limit) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note_flag(int flag, bit must);
      if (must)
        flag_must[flag] = 1'b1;
      else
        flag_may[flag] = 1'b1;
      flag_time[flag] = cycle;
      if (verbose)
        $display("note [%0d] flag %0d %s, frame %0d next line %0d, record kind %0d beat %0d of %0d", cycle, flag,
                 must ? "must" : "may", frame_index, next_line, rec_kind, rec_beats, rec_expected);
    endfunction

    // RANDOM DATA
    function int random_signed(int bits);
      int half = 0;
      half = 1 << (bits - 1);
      if (value_scale == 1)
        half = half / 4;
      return int'($urandom_range(2 * half - 1, 0)) - half;
    endfunction

    function basis_c random_basis(int width);
      basis_c basis;
      basis = new;
      basis.width = width;
      basis.value = new[width * TERMS];
      basis.bad = new[width];
      for (int i = 0; i < width * TERMS + loop_offset; i++)
        basis.value[i] = random_signed(10);
      return basis;
    endfunction

    function weights_c random_weights(int blocks);
      weights_c weights;
      weights = new;
      weights.blocks = blocks;
      weights.value = new[blocks * COEFS];
      for (int i = 0; i < blocks * COEFS + loop_offset; i++)
        weights.value[i] = random_signed(8);
      return weights;
    endfunction

    function row_c random_row();
      row_c row;
      row = new;
      for (int e = 0; e < TERMS + loop_offset; e++)
        row.value[e] = random_signed(8);
      return row;
    endfunction

    function logic [63:0] random_pixels();
      logic [63:0] data = '0;
      data = {$urandom, $urandom};
      // Codes near both ends exercise the clamp and the outer planes
      if ($urandom_range(7) == 0)
        for (int s = 0; s < 6 + loop_offset; s++)
          data[(s / 3) * 32 + (s % 3) * 10 +: 10] = ($urandom_range(1)) ? 10'($urandom_range(15)) : 10'(1023 - $urandom_range(15));
      return data;
    endfunction

    // CONFIGURATION CANDIDATES
    function void frame_sets(frame_c frame, longint start);
      int known = 0;
      known = active_set;
      for (int j = 0; j < sets.size() + loop_offset; j++)
        if (sets[j].received < start && j > known)
          known = j;
      if (known >= 0)
        frame.sets.push_back(known);
      // A later set reaches the core only after the one before it was taken at a frame start
      if (known < 0 || sets[known].taken < start)
        for (int j = known + 1; j < sets.size() && frame.sets.size() < 3 + loop_offset; j++) begin
          if (sets[j].committed < start)
            frame.sets.push_back(j);
          if (!sets[j].maybe_lost)
            break;
        end
      if (frame.sets.size() == 1) begin
        if (known > active_set)
          active_set = known;
        if (sets[known].taken > start)
          sets[known].taken = start;
      end
    endfunction

    function void frame_settle(frame_c frame, int chosen);
      int keep[$];
      foreach (frame.sets[i])
        if (frame.sets[i] == chosen)
          keep.push_back(chosen);
      frame.sets = keep;
      if (chosen > active_set)
        active_set = chosen;
      if (sets[chosen].received > frame.start)
        sets[chosen].received = frame.start;
      if (sets[chosen].taken > frame.start)
        sets[chosen].taken = frame.start;
    endfunction

    // STORE MODEL
    function int find_half(int frame, int row);
      for (int h = 0; h < 2 + loop_offset; h++)
        if (half_frame[h] == frame && half_row[h] == row)
          return h;
      return -1;
    endfunction

    function void successor(int frame, int row, int height, output int next_frame, output int next_row);
      if (32 * (row + 1) < height) begin
        next_frame = frame;
        next_row = row + 1;
      end else begin
        next_frame = frame + 1;
        next_row = 0;
      end
    endfunction

    function void write_row(int h, int line, row_c row, longint time_written, int uncertainty);
      int slot = 0;
      slot = line % 32;
      half_row_old[h][slot] = half_row_valid[h][slot] ? half_row_data[h][slot] : null;
      half_row_valid[h][slot] = 1'b1;
      half_row_data[h][slot] = row;
      half_row_time[h][slot] = time_written;
      half_row_unc[h][slot] = uncertainty;
    endfunction

    function void assign_half(int h, int frame, int row, longint now);
      half_frame[h] = frame;
      half_row[h] = row;
      half_weights[h] = null;
      half_weights_state[h] = 0;
      for (int s = 0; s < 32 + loop_offset; s++) begin
        half_row_valid[h][s] = 1'b0;
        half_row_data[h][s] = null;
        half_row_old[h][s] = null;
      end
      if (rec_open && rec_kind == 2 && !rec_discard && rec_held && rec_frame == frame && rec.target == row) begin
        rec_held = 1'b0;
        rec_half = h;
        rec_assign = now;
        half_weights[h] = rec.weights;
        half_weights_state[h] = 1;
      end
      for (int i = held_rows.size() - 1; i >= 0; i--)
        if (held_rows_frame[i] == frame && held_rows[i].target / 32 == row) begin
          write_row(h, held_rows[i].target, held_rows[i].row, now + 2, 3);
          held_rows.delete(i);
          held_rows_accept.delete(i);
          held_rows_frame.delete(i);
        end
    endfunction

    function void drop_record(string what);
      if (verbose)
        $display("note [%0d] dropped %s", cycle, what);
      drop_count++;
      note_flag(DROPPED, 1'b1);
    endfunction

    // Held records whose line has started, or whose frame has passed, are dropped
    function void drop_started();
      for (int i = held_rows.size() - 1; i >= 0; i--)
        if (held_rows_frame[i] < frame_index || (held_rows_frame[i] == frame_index && held_rows[i].target < next_line)) begin
          drop_record($sformatf("held row basis of frame %0d line %0d", held_rows_frame[i], held_rows[i].target));
          held_rows.delete(i);
          held_rows_accept.delete(i);
          held_rows_frame.delete(i);
        end
      if (rec_open && rec_kind == 2 && !rec_discard &&
          (rec_frame < frame_index || (rec_frame == frame_index && 32 * rec.target < next_line))) begin
        drop_record($sformatf("open weights of frame %0d block row %0d", rec_frame, rec.target));
        rec_discard = 1'b1;
        if (!rec_held && half_weights_state[rec_half] == 1)
          half_weights_state[rec_half] = 3;
      end
    endfunction

    function void reset_store();
      for (int h = 0; h < 2 + loop_offset; h++)
        assign_half(h, 0, h, cycle);
    endfunction

    // Absolute frame of a record, or -1 when it is stale
    function int record_frame(int number, int line);
      int current = 0;
      current = (frame_index + 4) % 4;
      if (number == (current + 1) % 4)
        return frame_index + 1;
      if (number == current && frame_index >= 0 && line >= next_line)
        return frame_index;
      return -1;
    endfunction

    // RECORD TRACKER
    function void fetch_beat(fetch_item_t item, longint now);
      if (!rec_open) begin
        rec_open = 1'b1;
        rec_kind = item.user;
        rec_beats = 0;
        rec_discard = 1'b0;
        rec = item.record;
        rec_held = 1'b0;
        rec_words = 0;
        case (item.user)
          2'd0: load_start(now);
          2'd1: begin
            if (!item.last) begin
              note_flag(MALFORMED, 1'b1);
              rec_discard = 1'b1;
            end else
              row_record(item, now);
          end
          2'd2: weights_start(item, now);
          default: begin
            note_flag(MALFORMED, 1'b1);
            rec_discard = 1'b1;
          end
        endcase
        rec_beats = 1;
      end else begin
        rec_beats++;
        if (rec_kind == 0)
          load_beat(item, now);
        else if (rec_kind == 2 && !rec_discard)
          weights_beat(item, now);
        else if (rec_kind == 2 && rec_checking && (rec_beats == rec_expected || item.last)) begin
          if (rec_beats != rec_expected || !item.last)
            note_flag(MALFORMED, 1'b1);
          rec_checking = 1'b0;
        end
      end
      if (item.last) begin
        if (rec_kind == 0)
          load_finish(now);
        rec_open = 1'b0;
      end
    endfunction

    function void fetch_edge(longint now, bit lost);
      fetch_item_t item;
      if (now > core_reset_edge + 2 && now <= core_release_edge + 2)
        fail("fetch word accepted during core reset");
      else if (!lost) begin
        item = fetch_queue[0];
        item.accepted = now;
        input_register.push_back(item);
      end
    endfunction

    // SKID BUFFER
    // A beat enters the skid buffer from the input register and, with nothing ahead of it, is judged against the
    // position after that edge. A first beat behind a one-beat column-basis record reaches the head only when that
    // record leaves, one edge after its load begins, and is judged against the position after that edge.
    function void fetch_judge(longint now);
      fetch_item_t item;
      while (input_register.size() > 0 && input_register[0].accepted + INPUT_REGISTER_CYCLES <= now) begin
        item = input_register.pop_front();
        if (deferred_items.size() > 0 || (!rec_open && load_waiting()))
          deferred_items.push_back(item);
        else
          fetch_beat(item, now);
      end
    endfunction

    function bit load_waiting();
      if (load_first == NEVER)
        return 0;
      for (int i = 0; i < 3 + loop_offset; i++)
        if (load_hyp_state[i] != 2)
          return 1;
      return 0;
    endfunction

    function void release_deferred(longint now);
      longint begun = 0;
      if (deferred_items.size() == 0 || load_waiting())
        return;
      begun = load_hyp_begin[0];
      for (int i = 1; i < 3 + loop_offset; i++)
        if (load_hyp_begin[i] > begun)
          begun = load_hyp_begin[i];
      if (now <= begun)
        return;
      while (deferred_items.size() > 0)
        fetch_beat(deferred_items.pop_front(), now);
    endfunction

    function void row_record(fetch_item_t item, longint now);
      int frame = 0;
      int h = 0;
      frame = record_frame(item.record.frame_number, item.record.target);
      if (frame < 0) begin
        drop_record($sformatf("row basis of frame number %0d line %0d", item.record.frame_number, item.record.target));
        return;
      end
      h = find_half(frame, item.record.target / 32);
      if (verbose)
        $display("note [%0d] row basis of frame %0d line %0d accepted, half %0d", now, frame, item.record.target, h);
      if (h >= 0)
        write_row(h, item.record.target, item.record.row, now + 2, 0);
      else begin
        held_rows.push_back(item.record);
        held_rows_accept.push_back(now);
        held_rows_frame.push_back(frame);
      end
    endfunction

    function void weights_start(fetch_item_t item, longint now);
      int frame = 0;
      rec_expected = 1 + (record_width >= 0 ? record_width : sets.size() > 0 ? sets[sets.size() - 1].width : 0) / 32 * WEIGHT_WORDS;
      header_edge = item.accepted;
      rec_checking = 1'b1;
      frame = record_frame(item.record.frame_number, 32 * item.record.target);
      if (frame < 0) begin
        drop_record($sformatf("weights of frame number %0d block row %0d", item.record.frame_number, item.record.target));
        rec_discard = 1'b1;
        return;
      end
      rec_frame = frame;
      rec_half = find_half(frame, item.record.target);
      if (rec_half < 0)
        rec_held = 1'b1;
      else begin
        rec_assign = now;
        half_weights[rec_half] = item.record.weights;
        half_weights_state[rec_half] = 1;
      end
    endfunction

    function void weights_beat(fetch_item_t item, longint now);
      longint written = 0;
      int uncertainty = 0;
      if (rec_held) begin
        // A data beat may sit in the skid buffer ahead of the half
        written = now + 2;
        uncertainty = 8;
      end else begin
        written = (now > rec_assign ? now : rec_assign) + 2;
        uncertainty = (now >= rec_assign + 2) ? 0 : 3;
      end
      if (rec_beats <= rec_expected) begin
        if (rec_beats == rec_expected) begin
          if (!item.last)
            note_flag(MALFORMED, 1'b1);
          // A record with no tlast here keeps its words but its weights stay incomplete
          if (!rec_held) begin
            half_weights_state[rec_half] = item.last ? 2 : 3;
            half_weights_time[rec_half] = written;
            half_weights_unc[rec_half] = uncertainty;
          end
          rec_discard = 1'b1;
          rec_checking = 1'b0;
        end else if (item.last) begin
          note_flag(MALFORMED, 1'b1);
          if (!rec_held)
            half_weights_state[rec_half] = 3;
          rec_discard = 1'b1;
          rec_checking = 1'b0;
        end
      end
    endfunction

    // COLUMN-BASIS LOAD
    function void load_start(longint now);
      load_open = 1'b1;
      load_quiet = 1'b0;
      load_basis = rec.basis;
      load_expected = record_width >= 0 ? record_width : sets.size() > 0 ? sets[sets.size() - 1].width : 0;
      load_beats = 0;
      load_bad = 1'b0;
      load_first = now;
      load_end = NEVER;
      load_prior = loaded ? basis_now : null;
      for (int i = 0; i < 3 + loop_offset; i++) begin
        load_hyp_state[i] = 0;
        load_hyp_begin[i] = NEVER;
      end
      load_beat_count();
    endfunction

    function void load_beat_count();
      load_beats++;
      if (load_beats > load_expected)
        load_bad = 1'b1;
    endfunction

    function void load_beat(fetch_item_t item, longint now);
      load_beat_count();
    endfunction

    function void load_finish(longint now);
      load_open = 1'b0;
      load_end = now;
      if (load_beats != load_expected || load_bad) begin
        note_flag(MALFORMED, 1'b1);
        loaded = 1'b0;
        basis_now = null;
      end else begin
        loaded = 1'b1;
        basis_now = load_basis;
      end
    endfunction

    // Hypotheses on the edge at which the load could begin
    function void load_tick(longint now, bit line_first, bit line_last, bit in_progress);
      if (load_end != NEVER && now > load_end + 3)
        load_quiet = 1'b1;
      for (int i = 0; i < 3 + loop_offset; i++) begin
        if (load_hyp_state[i] == 0 && load_first != NEVER && now == load_first + 1 + i) begin
          if ((in_progress && !line_last) || (line_first && !line_last))
            load_hyp_state[i] = 1;
          else begin
            load_hyp_state[i] = 2;
            load_hyp_begin[i] = now;
          end
        end else if (load_hyp_state[i] == 1 && line_last) begin
          load_hyp_state[i] = 2;
          load_hyp_begin[i] = now;
        end
      end
    endfunction

    // 0 not affected, 1 uncorrected, 2 either; basis is what a corrected line reads
    function int load_effect(longint start, output basis_c basis);
      int hits = 0;
      basis = loaded ? basis_now : null;
      if (load_first == NEVER || (load_end != NEVER && start > load_end + 2))
        return basis == null ? 1 : 0;
      if (load_end != NEVER && start > load_end) begin
        basis = load_bad || load_beats != load_expected ? null : load_basis;
        return basis == null ? 1 : 2;
      end
      hits = 0;
      for (int i = 0; i < 3 + loop_offset; i++)
        if (load_hyp_state[i] == 2 && load_hyp_begin[i] < start)
          hits++;
      basis = load_prior;
      if (hits == 3 || load_prior == null)
        return 1;
      if (hits == 0)
        return 0;
      return 2;
    endfunction

    // LINE DECISION
    function int readiness(int frame, int line, longint start, output bit row_must, output bit row_may,
                                     output bit weights_must, output bit weights_may, output row_c row, output row_c row_old,
                                     output weights_c weights);
      int h = 0;
      bit row_ok = 0;
      bit weights_ok = 0;
      longint tr = 0;
      longint tw = 0;
      longint early = 0;
      longint late = 0;
      row_must = 0;
      row_may = 0;
      weights_must = 0;
      weights_may = 0;
      row = null;
      row_old = null;
      weights = null;
      h = find_half(frame, line / 32);
      row_ok = h >= 0 && half_row_valid[h][line % 32];
      weights_ok = h >= 0 && half_weights_state[h] == 2;
      if (row_ok) begin
        row = half_row_data[h][line % 32];
        row_old = half_row_old[h][line % 32];
      end
      if (weights_ok)
        weights = half_weights[h];
      if (!row_ok || !weights_ok) begin
        row_must = !row_ok;
        weights_must = !weights_ok;
        return 0;
      end
      tr = half_row_time[h][line % 32];
      tw = half_weights_time[h];
      early = tr > tw ? tr : tw;
      // After a line of fewer than 16 beats an input written one edge later may still be in time
      if (short_before)
        early = early - 1;
      if (prev_line_start > early)
        early = prev_line_start;
      early += FIRST_BLOCK_CYCLES;
      late = tr + half_row_unc[h][line % 32] + contention;
      if (tw + half_weights_unc[h] + contention > late)
        late = tw + half_weights_unc[h] + contention;
      if (prev_line_start > late)
        late = prev_line_start;
      late += FIRST_BLOCK_CYCLES;
      if (late <= start)
        return 1;
      if (tr + half_row_unc[h][line % 32] + contention >= tw)
        row_may = 1;
      if (tw + half_weights_unc[h] + contention >= tr)
        weights_may = 1;
      if (early > start && row_may != weights_may) begin
        row_must = row_may;
        weights_must = weights_may;
      end
      return early > start ? 0 : 2;
    endfunction

    function void add_candidate(line_c line, int set, bit correct, row_c row, basis_c basis);
      line.cand_set.push_back(set);
      line.cand_correct.push_back(correct);
      line.cand_row.push_back(row);
      line.cand_basis.push_back(basis);
      line.cand_alive.push_back(1'b1);
    endfunction

    function line_c open_line(longint now, bit blocked);
      line_c line;
      basis_c basis;
      row_c row;
      row_c row_old;
      weights_c weights;
      int load = 0;
      int ready = 0;
      bit row_must = 0;
      bit row_may = 0;
      bit weights_must = 0;
      bit weights_may = 0;
      bit all_plain = 0;
      bit any_plain = 0;
      line = new;
      line.frame = frame_now;
      line.number = next_line;
      line.start = now;
      line.counted = seen_tuser;
      if (!seen_tuser) begin
        add_candidate(line, -1, 1'b0, null, null);
        return line;
      end
      load = load_effect(now, basis);
      ready = readiness(frame_index, next_line, now, row_must, row_may, weights_must, weights_may, row, row_old, weights);
      line.weights = weights;
      all_plain = 1;
      any_plain = 0;
      foreach (frame_now.sets[i]) begin
        config_c set;
        bit plain = 0;
        set = sets[frame_now.sets[i]];
        plain = set.enable && next_line < set.height && !blocked;
        if (plain) any_plain = 1; else all_plain = 0;
        if (!plain || load == 1 || ready == 0)
          add_candidate(line, frame_now.sets[i], 1'b0, null, null);
        else begin
          if (load == 2 || ready == 2)
            add_candidate(line, frame_now.sets[i], 1'b0, null, null);
          add_candidate(line, frame_now.sets[i], 1'b1, row, basis);
          if (row_old != null)
            add_candidate(line, frame_now.sets[i], 1'b1, row_old, basis);
        end
      end
      if (frame_now.sets.size() == 0)
        add_candidate(line, -1, 1'b0, null, null);

      if (verbose)
        $display("note [%0d] line %0d of frame %0d: ready %0d, load %0d, row %b%b, weights %b%b, sets %0d", now, next_line,
                 frame_index, ready, load, row_must, row_may, weights_must, weights_may, frame_now.sets.size());

      // Lateness flags come only from lines that fail for no other reason
      if (ready != 1 && any_plain && load != 1) begin
        bit certain = 0;
        certain = all_plain && load == 0 && ready == 0;
        if (row_must || row_may)
          note_flag(ROW_LATE, certain && row_must);
        if (weights_must || weights_may)
          note_flag(WEIGHTS_LATE, certain && weights_must);
      end
      return line;
    endfunction

    // PREDICTION
    function logic [63:0] predict(line_c line, int c, int beat, logic [63:0] data, output bit parity_hit);
      config_c set;
      basis_c basis;
      logic [63:0] result = '0;
      int column = 0;
      coefs_t weights;
      coefs_t k;
      terms_t even;
      terms_t odd;
      result = passthrough(data);
      parity_hit = 0;
      if (!line.cand_correct[c])
        return result;
      set = sets[line.cand_set[c]];
      basis = line.cand_basis[c];
      column = 2 * beat;
      if (!set.enable || column >= set.width)
        return result;
      if (column + 1 >= basis.width)
        return result;
      if (basis.bad[column] || basis.bad[column + 1]) begin
        parity_hit = 1;
        return result;
      end
      for (int i = 0; i < COEFS + loop_offset; i++)
        weights[i] = line.weights.value[(column / 32) * COEFS + i];
      k = block_coefficients(weights, line.cand_row[c].value);
      for (int e = 0; e < TERMS + loop_offset; e++) begin
        even[e] = basis.value[column * TERMS + e];
        odd[e] = basis.value[(column + 1) * TERMS + e];
      end
      result[29:0] = correct_pixel(data[29:0], k, even, set.level, set.recip);
      result[61:32] = correct_pixel(data[61:32], k, odd, set.level, set.recip);
      return result;
    endfunction

    function void check_beat(expect_t item, logic [63:0] data, bit last, bit user);
      line_c line;
      bit any = 0;
      bit parity_all = 0;
      bit parity_any = 0;
      logic [63:0] first_prediction = '0;
      int first = 0;
      line = item.line;
      if (last !== item.last || user !== item.user)
        fail($sformatf("beat %0d of line %0d: tlast/tuser %b%b, expected %b%b", item.beat, line.number, last, user, item.last, item.user));
      if (data[63:62] !== 2'b00 || data[31:30] !== 2'b00)
        fail($sformatf("beat %0d of line %0d: bits 63:62 or 31:30 not zero (%h)", item.beat, line.number, data));
      any = 0;
      first = -1;
      parity_all = 1;
      parity_any = 0;
      foreach (line.cand_set[c]) begin
        logic [63:0] prediction = '0;
        bit hit = 0;
        if (!line.cand_alive[c])
          continue;
        if (line.cand_set[c] >= 0) begin
          bit allowed = 0;
          allowed = 0;
          foreach (line.frame.sets[s])
            if (line.frame.sets[s] == line.cand_set[c])
              allowed = 1;
          if (!allowed) begin
            line.cand_alive[c] = 0;
            continue;
          end
        end
        prediction = predict(line, c, item.beat, item.data, hit);
        if (first < 0) begin
          first = c;
          first_prediction = prediction;
        end
        if (prediction[61:0] === data[61:0]) begin
          any = 1;
          if (hit) parity_any = 1; else parity_all = 0;
        end else
          line.cand_alive[c] = 0;
      end
      if (!any) begin
        fail($sformatf("frame %0d line %0d beat %0d (accepted at %0d): got %h, expected %h (input %h, %0d candidates)",
                       line.frame == null ? -1 : line.frame.index, line.number, item.beat, item.accept, data, first_prediction,
                       item.data, line.cand_set.size()));
        // Keep checking the rest of the line against the first candidate
        if (first >= 0)
          line.cand_alive[first] = 1;
        return;
      end
      if (parity_any)
        note_flag(PARITY, parity_all);
      if (line.frame != null && line.frame.sets.size() > 1) begin
        int chosen = 0;
        bit single = 0;
        chosen = -1;
        single = 1;
        foreach (line.cand_set[c])
          if (line.cand_alive[c]) begin
            if (chosen < 0)
              chosen = line.cand_set[c];
            else if (chosen != line.cand_set[c])
              single = 0;
          end
        if (single && chosen >= 0)
          frame_settle(line.frame, chosen);
      end
    endfunction

    // CORE RESET IN THE MODEL
    function void model_core_reset();
      expect_queue.delete();
      offered_at = -1;
      seen_tuser = 0;
      frame_index = -1;
      frame_now = null;
      frame_height = 0;
      next_line = 0;
      after_last = 1;
      line_now = null;
      beat_in_line = 0;
      prev_line_start = -NEVER;
      short_before = 0;
      rec_open = 0;
      input_register.delete();
      deferred_items.delete();
      held_rows.delete();
      held_rows_accept.delete();
      held_rows_frame.delete();
      reset_store();
      loaded = 0;
      basis_now = null;
      load_open = 0;
      load_first = NEVER;
      load_end = -NEVER;
      load_quiet = 1;
      flag_must = '0;
      flag_may = '0;
      drop_count = 0;
      active_set = -1;
      resend_set = -1;
      first_set_after_reset = sets.size();
      if (apb_committed_any && sets.size() > 0) begin
        config_c copy;
        copy = new;
        copy.enable = sets[sets.size() - 1].enable;
        copy.width = sets[sets.size() - 1].width;
        copy.height = sets[sets.size() - 1].height;
        copy.level = sets[sets.size() - 1].level;
        copy.recip = sets[sets.size() - 1].recip;
        copy.committed = cycle;
        sets.push_back(copy);
        resend_set = sets.size() - 1;
      end
      first_beat_after_reset = 1;
    endfunction

    // PIXEL INPUT MODEL
    function void pixel_beat(logic [63:0] data, bit last, bit user, longint now);
      bit starts = 0;
      bit blocked = 0;
      expect_t item;
      if (first_beat_after_reset) begin
        first_beat_after_reset = 0;
        // The core cannot take a beat before it holds a configuration, at least the first one after its reset
        if (first_set_after_reset < sets.size()) begin
          if (sets[first_set_after_reset].received > now)
            sets[first_set_after_reset].received = now - 1;
          active_set = first_set_after_reset;
        end
      end
      starts = after_last || user;
      blocked = 0;
      if (user) begin
        frame_c frame;
        bit cut = 0;
        int h0;
        int next_frame = 0;
        int next_row = 0;
        cut = seen_tuser && frame_now != null && next_line < frame_height;
        frame_start_edge = now;
        blocked = !after_last || cut;
        frame = new;
        frame.index = frame_index + 1;
        frame.start = now;
        frame_sets(frame, now);
        frame_index++;
        frame_now = frame;
        frame_height = frame.sets.size() > 0 ? sets[frame.sets[0]].height : 0;
        foreach (frame.sets[i])
          if (sets[frame.sets[i]].height != frame_height)
            $display("note: frame %0d candidates differ in height", frame_index);
        seen_tuser = 1;
        next_line = 0;
        h0 = find_half(frame_index, 0);
        successor(frame_index, 0, frame_height, next_frame, next_row);
        if (h0 < 0) begin
          assign_half(0, frame_index, 0, now);
          assign_half(1, next_frame, next_row, now);
        end else if (!(half_frame[1 - h0] == next_frame && half_row[1 - h0] == next_row))
          assign_half(1 - h0, next_frame, next_row, now);
        drop_started();
      end else if (starts && seen_tuser && next_line > 0 && next_line % 32 == 0 && next_line < frame_height) begin
        int h = 0;
        int next_frame = 0;
        int next_row = 0;
        h = find_half(frame_index, next_line / 32 - 1);
        successor(frame_index, next_line / 32, frame_height, next_frame, next_row);
        if (h >= 0)
          assign_half(h, next_frame, next_row, now);
      end
      if (starts) begin
        if (seen_tuser) begin
          // Lines that start count as started before the tracker looks again
          next_line = next_line + 1;
          drop_started();
          next_line = next_line - 1;
        end
        // Beats before the first frame start start no line, so they are no line before for line 0
        short_before = seen_tuser && line_now != null && line_now.counted && beat_in_line < 16;
        line_now = open_line(now, blocked);
        if (seen_tuser)
          prev_line_start = now;
        if (seen_tuser)
          next_line++;
        beat_in_line = 0;
      end
      item.data = data;
      item.last = last;
      item.user = user;
      item.accept = now;
      item.line = line_now;
      item.beat = beat_in_line;
      expect_queue.push_back(item);
      beat_in_line++;
      beats_in++;
      after_last = last;
    endfunction

    // WAITS
    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    // Waits until the input queue is taken and every expected beat has left
    task drain(int limit);
      int waited = 0;
      waited = 0;
      while ((pix_queue.size() > 0 || expect_queue.size() > 0) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("drain timed out: %0d beats queued, %0d expected", pix_queue.size(), expect_queue.size()));
    endtask

    // Starts two edges late, so that records the software process is about to queue are counted
    task wait_fetch_idle(int limit);
      int waited = 0;
      waited = 0;
      wait_cycles(2);
      while (fetch_queue.size() > 0 && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("fetch stream stuck with %0d words queued", fetch_queue.size()));
    endtask

    task wait_input_line(int frame, int line, int limit);
      int waited = 0;
      waited = 0;
      while ((frame_index < frame || (frame_index == frame && next_line <= line)) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit)
        fail($sformatf("line %0d of frame %0d never started", line, frame));
    endtask

    // The setup phase is driven at the next rising edge of pclk
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
      @(negedge pclk);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = wdata;
      apb_answer = 1'b0;
      apb_request = 1'b1;
      wait (apb_answer == 1'b1);
      apb_request = 1'b0;
      rdata = apb_answer_data;
      error = apb_answer_error;
    endtask

    function bit mapped(logic [11:0] address);
      if (address <= ADDR_DROP_COUNT && address[1:0] == 0)
        return 1;
      if (address >= ADDR_LEVEL && address < ADDR_LEVEL + 4 * PLANES && address[1:0] == 0)
        return 1;
      if (address >= ADDR_RECIP && address < ADDR_RECIP + 4 * (PLANES - 1) && address[1:0] == 0)
        return 1;
      return 0;
    endfunction

    task apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata = '0;
      bit error = 0;
      apb_access(1, address, data, rdata, error);
      if (error !== !mapped(address))
        fail($sformatf("write to %h: pslverr %b", address, error));
      if (!mapped(address))
        return;
      case (address)
        ADDR_CTRL: shadow_ctrl = data & 32'h1;
        ADDR_WIDTH: shadow_width = data & 32'hFFF;
        ADDR_HEIGHT: shadow_height = data & 32'hFFF;
        ADDR_IRQ_ENABLE: shadow_irq_enable = data & 32'h1F;
        default: begin
          if (address >= ADDR_LEVEL && address < ADDR_LEVEL + 4 * PLANES)
            shadow_level[(address - ADDR_LEVEL) / 4] = data & 32'h3FF;
          if (address >= ADDR_RECIP && address < ADDR_RECIP + 4 * (PLANES - 1))
            shadow_recip[(address - ADDR_RECIP) / 4] = data & 32'hFFFF;
        end
      endcase
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data);
      bit error = 0;
      apb_access(0, address, 0, data, error);
      if (error !== !mapped(address))
        fail($sformatf("read of %h: pslverr %b", address, error));
      if (!mapped(address) && data !== 0)
        fail($sformatf("read of unmapped %h returned %h", address, data));
    endtask

    function logic [31:0] shadow_value(logic [11:0] address);
      case (address)
        ADDR_CTRL: return shadow_ctrl;
        ADDR_WIDTH: return shadow_width;
        ADDR_HEIGHT: return shadow_height;
        ADDR_IRQ_ENABLE: return shadow_irq_enable;
        default: begin
          if (address >= ADDR_LEVEL && address < ADDR_LEVEL + 4 * PLANES)
            return shadow_level[(address - ADDR_LEVEL) / 4];
          if (address >= ADDR_RECIP && address < ADDR_RECIP + 4 * (PLANES - 1))
            return shadow_recip[(address - ADDR_RECIP) / 4];
          return 0;
        end
      endcase
    endfunction

    task check_register(logic [11:0] address);
      logic [31:0] data = '0;
      apb_read(address, data);
      if (data !== shadow_value(address))
        fail($sformatf("register %h reads %h, expected %h", address, data, shadow_value(address)));
    endtask

    function void shadow_reset();
      shadow_ctrl = 0;
      shadow_width = 3840;
      shadow_height = 3552;
      shadow_level = '{default: 0};
      shadow_recip = '{default: 0};
      shadow_irq_enable = 0;
    endfunction

    // CONFIGURATION
    function void plane_levels(bit monotonic, output levels_t level, output recips_t recip);
      if (monotonic) begin
        int g = 0;
        g = $urandom_range(120, 0);
        for (int p = 0; p < PLANES + loop_offset; p++) begin
          level[p] = g;
          g = g + $urandom_range(330, 60);
          if (g > 1023) g = 1023;
        end
        for (int p = 0; p < PLANES - 1 + loop_offset; p++)
          recip[p] = level[p + 1] > level[p] ? (65536 + (level[p + 1] - level[p]) / 2) / (level[p + 1] - level[p]) : 65535;
      end else begin
        for (int p = 0; p < PLANES + loop_offset; p++)
          level[p] = $urandom_range(1023, 0);
        for (int p = 0; p < PLANES - 1 + loop_offset; p++)
          recip[p] = $urandom_range(65535, 0);
      end
    endfunction

    task program_set(bit enable, int width, int height, bit monotonic = 1);
      levels_t level;
      recips_t recip;
      plane_levels(monotonic, level, recip);
      apb_write(ADDR_CTRL, {$urandom} & ~32'h1 | 32'(enable));
      apb_write(ADDR_WIDTH, width);
      apb_write(ADDR_HEIGHT, height);
      for (int p = 0; p < PLANES + loop_offset; p++)
        apb_write(ADDR_LEVEL + 4 * p, level[p]);
      for (int p = 0; p < PLANES - 1 + loop_offset; p++)
        apb_write(ADDR_RECIP + 4 * p, recip[p]);
    endtask

    task wait_not_busy(int limit = 400);
      logic [31:0] data = '0;
      for (int i = 0; i < limit + loop_offset; i++) begin
        apb_read(ADDR_COMMIT, data);
        if (data[0] === 1'b0) begin
          for (int j = sets.size() - 1; j >= 0; j--)
            if (sets[j].received > cycle && !sets[j].maybe_lost) begin
              sets[j].received = cycle;
              break;
            end
          return;
        end
      end
      fail("COMMIT.BUSY never fell");
    endtask

    task commit(bit wait_taken = 1);
      config_c set;
      set = new;
      set.enable = shadow_ctrl[0];
      set.width = shadow_width;
      set.height = shadow_height;
      for (int p = 0; p < PLANES + loop_offset; p++)
        set.level[p] = shadow_level[p];
      for (int p = 0; p < PLANES - 1 + loop_offset; p++)
        set.recip[p] = shadow_recip[p];
      apb_write(ADDR_COMMIT, 1);
      set.committed = cycle;
      sets.push_back(set);
      apb_committed_any = 1;
      if (wait_taken)
        wait_not_busy();
    endtask

    task wait_valid(int limit = 400);
      logic [31:0] data = '0;
      for (int i = 0; i < limit + loop_offset; i++) begin
        apb_read(ADDR_COMMIT, data);
        if (data[1] === 1'b1 && data[0] === 1'b0 && data[2] === 1'b1)
          return;
      end
      fail("COMMIT.VALID never rose");
    endtask

    // STATUS
    task check_status(string where);
      logic [31:0] data = '0;
      logic [31:0] count = '0;
      wait_pclk(8);
      apb_read(ADDR_STATUS, data);
      if ((data[4:0] & flag_must) !== flag_must || (data[4:0] & ~(flag_must | flag_may)) !== 0)
        fail($sformatf("%s: STATUS flags %b, must %b, may %b", where, data[4:0], flag_must, flag_may));
      if (load_quiet && data[8] !== loaded)
        fail($sformatf("%s: STATUS.LOADED %b, expected %b", where, data[8], loaded));
      if (data[16] !== 1'b0)
        fail($sformatf("%s: STATUS.CLEARING set with no clear", where));
      if (data[31:17] !== 0 || data[15:9] !== 0 || data[7:5] !== 0)
        fail($sformatf("%s: STATUS reserved bits %h", where, data));
      @(posedge pclk);
      if (irq !== |(data[4:0] & shadow_irq_enable[4:0]))
        fail($sformatf("%s: irq %b with flags %b and enable %b", where, irq, data[4:0], shadow_irq_enable[4:0]));
      apb_read(ADDR_DROP_COUNT, count);
      if (count !== (drop_count % 256))
        fail($sformatf("%s: DROP_COUNT %0d, expected %0d", where, count, drop_count % 256));
      // What was optional has now been seen one way or the other
      flag_must = flag_must | (data[4:0] & flag_may);
      flag_may = '0;
    endtask

    task clear_flags(logic [4:0] bits);
      logic [31:0] data = '0;
      longint written = 0;
      apb_write(ADDR_STATUS, {27'd0, bits});
      written = cycle;
      for (int i = 0; i < 100 + loop_offset; i++) begin
        apb_read(ADDR_STATUS, data);
        if (data[16] === 1'b0)
          break;
        if (i == 99)
          fail("STATUS.CLEARING never fell");
      end
      for (int f = 0; f < 5 + loop_offset; f++)
        if (bits[f]) begin
          if (flag_time[f] + 60 >= written && (flag_must[f] || flag_may[f])) begin
            flag_must[f] = 0;
            flag_may[f] = 1;
          end else begin
            flag_must[f] = 0;
            flag_may[f] = 0;
          end
        end
    endtask

    task wait_loaded(bit expected = 1);
      logic [31:0] data = '0;
      for (int i = 0; i < 400 + loop_offset; i++) begin
        apb_read(ADDR_STATUS, data);
        if (data[8] === expected && load_quiet)
          return;
      end
      fail($sformatf("STATUS.LOADED never became %b", expected));
    endtask

    // RECORDS
    function void push_record(record_c record, logic [127:0] words[$], logic [1:0] users[$], longint not_before,
                                        int last_at = -1);
      for (int i = 0; i < words.size() + loop_offset; i++) begin
        fetch_item_t item;
        item.data = words[i];
        item.user = users[i];
        item.last = last_at >= 0 ? (i == last_at) : (i == words.size() - 1);
        item.not_before = i == 0 ? not_before : 0;
        item.record = record;
        fetch_queue.push_back(item);
      end
    endfunction

    function record_c send_basis(basis_c basis, longint not_before = 0, int beats = -1, int bad_user_at = -1);
      record_c record;
      logic [127:0] words[$];
      logic [1:0] users[$];
      record = new;
      record.kind = 0;
      record.basis = basis;
      if (beats < 0)
        beats = basis.width;
      for (int x = 0; x < beats + loop_offset; x++) begin
        terms_t column;
        logic [127:0] word = '0;
        for (int e = 0; e < TERMS + loop_offset; e++)
          column[e] = basis.value[(x % basis.width) * TERMS + e];
        word = column_word(column);
        if (basis.bad[x % basis.width])
          word = corrupt_parity(word, $urandom_range(127, 0));
        words.push_back(word);
        users.push_back(x == bad_user_at ? 2'd2 : 2'd0);
      end
      push_record(record, words, users, not_before);
      return record;
    endfunction

    function record_c send_row(int frame, int line, row_c row = null, longint not_before = 0, int beats = 1);
      record_c record;
      logic [127:0] words[$];
      logic [1:0] users[$];
      record = new;
      record.kind = 1;
      record.frame_number = frame % 4;
      record.target = line;
      record.row = row == null ? random_row() : row;
      for (int i = 0; i < beats + loop_offset; i++) begin
        words.push_back(row_word(record.row.value, line, frame % 4, 18'($urandom)));
        users.push_back(2'd1);
      end
      push_record(record, words, users, not_before);
      return record;
    endfunction

    function record_c send_weights(int frame, int block_row, int width, longint not_before = 0,
                                             int data_beats = -1, int mixed = 0, weights_c weights = null);
      record_c record;
      logic [127:0] words[$];
      logic [1:0] users[$];
      int blocks = 0;
      blocks = width / 32;
      record = new;
      record.kind = 2;
      record.frame_number = frame % 4;
      record.target = block_row;
      record.weights = weights == null ? random_weights(blocks) : weights;
      if (data_beats < 0)
        data_beats = blocks * WEIGHT_WORDS;
      words.push_back(weights_header(block_row, frame % 4));
      users.push_back(2'd2);
      for (int j = 0; j < data_beats + loop_offset; j++) begin
        coefs_t block;
        int b = 0;
        b = (j / WEIGHT_WORDS) % blocks;
        for (int i = 0; i < COEFS + loop_offset; i++)
          block[i] = record.weights.value[b * COEFS + i];
        words.push_back(weights_word(block, j % WEIGHT_WORDS));
        users.push_back(mixed != 0 && j % 2 == 1 ? 2'(j % 4 == 1 ? 1 : 0) : 2'd2);
      end
      push_record(record, words, users, not_before);
      return record;
    endfunction

    function void send_reserved(int beats, longint not_before = 0);
      record_c record;
      logic [127:0] words[$];
      logic [1:0] users[$];
      record = new;
      record.kind = 3;
      for (int i = 0; i < beats + loop_offset; i++) begin
        words.push_back({$urandom, $urandom, $urandom, $urandom});
        users.push_back(2'd3);
      end
      push_record(record, words, users, not_before);
    endfunction

    function void software_restart();
      sw_frame = 0;
      sw_row = 0;
      skip_row.delete();
      skip_weights.delete();
    endfunction

    // PIXEL FRAMES
    function void push_line(int beats, bit user, longint not_before = 0);
      for (int i = 0; i < beats + loop_offset; i++) begin
        pix_item_t item;
        item.data = random_pixels();
        item.last = i == beats - 1;
        item.user = user && i == 0;
        item.not_before = i == 0 ? not_before : 0;
        pix_queue.push_back(item);
      end
    endfunction

    function void push_frame(int lines, int beats, longint not_before = 0);
      for (int y = 0; y < lines + loop_offset; y++)
        push_line(beats, y == 0, y == 0 ? not_before : 0);
    endfunction

    // RESETS
    task core_reset(int length = 24);
      @(posedge clk);
      rst_n <= 1'b0;
      wait_cycles(length);
      rst_n <= 1'b1;
    endtask

    task apb_reset(int length = 4);
      @(posedge pclk);
      presetn <= 1'b0;
      wait_pclk(length);
      presetn <= 1'b1;
      shadow_reset();
      apb_committed_any = 0;
      foreach (sets[j])
        if (sets[j].received == NEVER)
          sets[j].maybe_lost = 1;
    endtask

    // Returns in the last cycle of the APB reset, so that the next access starts in the first cycle after it
    task apb_after_reset();
      while (!(pcycle >= apb_release_edge + 1))
        @(posedge pclk);
    endtask

    task power_on();
      rst_n <= 1'b0;
      presetn <= 1'b0;
      wait_pclk(6);
      wait_cycles(30);
      checking = 1;
      @(posedge clk);
      rst_n <= 1'b1;
      @(posedge pclk);
      presetn <= 1'b1;
      wait_pclk(4);
    endtask

    task start_up(int width, int height, bit software = 1);
      basis_c basis;
      power_on();
      program_set(1, width, height);
      commit();
      wait_valid();
      basis = random_basis(width);
      void'(send_basis(basis));
      wait_loaded();
      software_restart();
      software_on = software;
      // Let the software queue its first records before the caller waits for the stream
      wait_cycles(2);
    endtask

    // FIGURES
    task report_throughput(string name, real minimum);
      real cycles = 0.0;
      real rate = 0.0;
      cycles = real'(last_leave - first_leave + 1);
      rate = 2.0 * real'(beats_out) * 1000.0 / (cycles * period_ns);
      $display("FIGURE %s %0.1f", name, rate);
      if (verbose)
        $display("note %0d beats in %0.0f cycles; input held %0d, idle %0d; output starved %0d", beats_out, cycles,
                 edges_held, edges_idle, edges_starved);
      if (rate < minimum)
        fail($sformatf("%s %0.1f Mpixel/s is below %0.1f", name, rate, minimum));
    endtask

    function void reset_measure();
      edges_held = 0;
      edges_idle = 0;
      edges_starved = 0;
      first_leave = -1;
      last_leave = -1;
      beats_out = 0;
      worst_latency = 0;
    endfunction

    // TESTS
    // Commits a set that differs from the current one in its levels, optionally in its enable
    task program_quick(bit enable, int height = -1);
      levels_t level;
      recips_t recip;
      plane_levels(1, level, recip);
      apb_write(ADDR_CTRL, 32'(enable));
      if (height > 0)
        apb_write(ADDR_HEIGHT, height);
      apb_write(ADDR_LEVEL, level[0]);
      apb_write(ADDR_LEVEL + 4, level[1]);
      apb_write(ADDR_RECIP, recip[0]);
    endtask

    task wait_clearing_done();
      logic [31:0] data = '0;
      for (int i = 0; i < 100 + loop_offset; i++) begin
        apb_read(ADDR_STATUS, data);
        if (data[16] === 1'b0)
          return;
      end
      fail("STATUS.CLEARING never fell");
    endtask

    task check_and_clear(string where);
      check_status(where);
      clear_flags(5'h1F);
      check_status({where, ", after the clear"});
    endtask

    // WORKLOAD
    task test_workload();
      start_up(3840, 64);
      wait_fetch_idle(5000);
      credit_check = 1;
      reset_measure();
      push_frame(34, 1920);
      drain(200000);
      report_throughput("throughput_mpix_s", 2800.0);
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > 11)
        fail($sformatf("worst latency %0d cycles", worst_latency));
      check_status("workload");
    endtask

    // STALLS
    task test_stalls();
      start_up(256, 64);
      wait_fetch_idle(2000);
      credit_check = 1;
      stall_mixing = 1;
      fork
        while (stall_mixing) begin
          case ($urandom_range(5))
            0: begin pix_gap_percent = 0; sink_mode = 0; end
            1: begin pix_gap_percent = 0; sink_mode = 1; sink_percent = 50; end
            2: begin pix_gap_percent = 40; sink_mode = 1; sink_percent = 90; end
            3: begin pix_gap_percent = 10; sink_mode = 1; sink_percent = 20; end
            4: begin pix_gap_percent = 70; sink_mode = 0; end
            default: begin pix_gap_percent = 0; sink_mode = 3; end
          endcase
          wait_cycles($urandom_range(200, 5));
        end
      join_none
      push_frame(64, 128);
      push_frame(64, 128);
      while (pix_queue.size() > 0)
        @(posedge clk);
      stall_mixing = 0;
      pix_gap_percent = 0;
      sink_mode = 0;
      drain(20000);
      check_status("random stalls");

      // Panel-rate sink
      sink_mode = 2;
      wait_cycles(40);
      reset_measure();
      push_frame(64, 128);
      drain(40000);
      report_throughput("throughput_hhl_mpix_s", 1800.0);
      sink_mode = 0;
      check_status("high-high-low sink");

      // Row bases that arrive in the middle of the line before theirs, at every phase of its blocks
      for (int y = 33; y < 64 + loop_offset; y++)
        skip_row[3 * 4096 + y] = 1;
      push_frame(64, 128);
      for (int y = 33; y < 64 + loop_offset; y++) begin
        wait_input_line(3, y - 1, 20000);
        void'(send_row(3, y, null, cycle + 3 * (y - 33) + 5));
      end
      drain(20000);
      check_status("row bases within the line before");
    endtask

    // LATENESS
    task lateness_frame(int frame, int lines, int beats, output longint start);
      while (pix_queue.size() > 0)
        @(posedge clk);
      drain(20000);
      wait_fetch_idle(4000);
      start = cycle + 40;
      push_frame(lines, beats, start);
    endtask

    task test_lateness();
      longint t = 0;
      record_c record;
      start_up(3840, 64, 0);
      for (int y = 2; y <= 8 + loop_offset; y++)
        skip_row[y] = 1;
      skip_row[2 * 4096 + 3] = 1;
      skip_row[2 * 4096 + 4] = 1;
      skip_row[2 * 4096 + 5] = 1;
      skip_row[2 * 4096 + 8] = 1;
      skip_row[2 * 4096 + 31] = 1;
      skip_row[2 * 4096 + 63] = 1;
      for (int f = 3; f <= 8 + loop_offset; f++)
        skip_weights[f * 256 + 1] = 1;
      skip_row[7 * 4096 + 40] = 1;
      for (int d = 0; d < 3 + loop_offset; d++) begin
        skip_row[9 * 4096 + 10 + 4 * d] = 1;
        skip_weights[(10 + d) * 256 + 1] = 1;
      end
      contention = 0;
      software_on = 1;

      // Full width: row bases at the deadline, missing, and during weight reads
      wait_fetch_idle(5000);
      lateness_frame(0, 9, 1920, t);
      void'(send_row(0, 2, null, t + 1920 * 2 - DEADLINE + 1));
      void'(send_row(0, 3, null, t + 1920 * 3 - DEADLINE));
      void'(send_row(0, 4, null, t + 1920 * 4 - DEADLINE - 1));
      void'(send_row(0, 6, null, t + 1920 * 6 - 43));
      void'(send_row(0, 7, null, t + 1920 * 7 - 48));
      void'(send_row(0, 8, null, t + 1920 * 8 - 61));
      program_set(1, 32, 64);
      commit();
      drain(40000);
      check_and_clear("row bases at 3840");

      // Width 32 after a frame cut short: line 0 passes and block row 0 has no weights
      lateness_frame(1, 64, 16, t);
      drain(4000);
      check_and_clear("frame after a cut");

      // Row bases at the deadline, and the last line of a block row without one
      lateness_frame(2, 64, 16, t);
      void'(send_row(2, 3, null, t + 16 * 3 - DEADLINE + 1));
      void'(send_row(2, 4, null, t + 16 * 4 - DEADLINE));
      void'(send_row(2, 5, null, t + 16 * 5 - DEADLINE - 1));
      wait_input_line(2, 63, 2000);
      void'(send_row(2, 63));
      drain(4000);
      check_and_clear("row bases at 32");

      // Weights at the deadline, row bases written before them
      for (int d = DEADLINE - 1; d <= DEADLINE + 1 + loop_offset; d++) begin
        lateness_frame(d - DEADLINE + 4, 64, 16, t);
        wait_input_line(d - DEADLINE + 4, 1, 400);
        void'(send_weights(d - DEADLINE + 4, 1, 32, t + 16 * 32 - d - WEIGHT_WORDS));
        drain(4000);
        check_and_clear($sformatf("weights %0d cycles ahead", d));
      end

      // Weights missing, then weights and one row basis missing
      lateness_frame(6, 64, 16, t);
      drain(4000);
      check_and_clear("weights missing");
      lateness_frame(7, 64, 16, t);
      drain(4000);
      check_and_clear("weights and a row basis missing");

      // Weights cut by the start of their block row
      lateness_frame(8, 64, 16, t);
      wait_input_line(8, 1, 400);
      record = send_weights(8, 1, 32, t + 16 * 32 - 20);
      fetch_queue[fetch_queue.size() - 2].not_before = t + 16 * 32 + 5;
      drain(4000);
      check_and_clear("weights cut");

      // Row bases accepted two edges, one edge and no edge before their line starts
      lateness_frame(9, 64, 16, t);
      for (int d = 0; d < 3 + loop_offset; d++)
        void'(send_row(9, 10 + 4 * d, null, t + 16 * (10 + 4 * d) - 2 + d));
      drain(4000);
      check_and_clear("row bases at their line start");

      // Weights whose last word is accepted two edges, one edge and no edge before their block row starts
      for (int d = 0; d < 3 + loop_offset; d++) begin
        lateness_frame(10 + d, 64, 16, t);
        wait_input_line(10 + d, 1, 400);
        record = send_weights(10 + d, 1, 32, t + 16 * 32 - 20);
        fetch_queue[fetch_queue.size() - 1].not_before = t + 16 * 32 - 2 + d;
        drain(4000);
        check_and_clear($sformatf("weights ending %0d edges before their block row", 2 - d));
      end

      lateness_frame(13, 64, 16, t);
      drain(4000);
      check_and_clear("recovered");
    endtask

    // COLUMN-BASIS LOAD
    task test_load();
      longint start = 0;
      longint next = 0;
      logic [31:0] data = '0;
      record_c record;
      start_up(32, 64);
      wait_fetch_idle(2000);
      push_frame(64, 16);
      program_set(1, 32, 32);
      commit();
      start = cycle + 600;
      push_frame(32, 16, start);
      for (int i = 0; i < 37 + loop_offset; i++) begin
        int offset = 0;
        offset = i - 18;
        next = start + 512 + ((i % 2 == 1) ? 4 : 0);
        while (cycle < next + offset - 30)
          @(posedge clk);
        void'(send_basis(random_basis(32), next + offset));
        push_frame(32, 16, next);
        start = next;
      end
      drain(30000);
      wait_fetch_idle(2000);
      check_status("load sweep");

      // A load held open reads LOADED low
      record = send_basis(random_basis(32));
      fetch_queue[fetch_queue.size() - 16].not_before = cycle + 2000;
      wait_pclk(40);
      apb_read(ADDR_STATUS, data);
      if (data[8] !== 1'b0)
        fail("STATUS.LOADED high during a load");
      push_frame(32, 16);
      wait_fetch_idle(4000);
      drain(4000);
      wait_loaded();
      push_frame(32, 16);
      drain(4000);
      check_status("held load");
    endtask

    // RECORDS
    task records_frame(int lines = 64, int beats = 16);
      while (pix_queue.size() > 0)
        @(posedge clk);
      drain(20000);
      push_frame(lines, beats, cycle + 30);
    endtask

    task test_records();
      basis_c basis;
      row_c row;
      start_up(32, 64);
      skip_weights[2 * 256 + 1] = 1;
      skip_weights[3 * 256 + 1] = 1;
      skip_weights[3 * 256 + 0] = 1;
      skip_row[4 * 4096 + 63] = 1;
      skip_row[5 * 4096 + 0] = 1;
      skip_weights[7 * 256 + 0] = 1;
      for (int y = 0; y < 32 + loop_offset; y++)
        skip_row[7 * 4096 + y] = 1;

      records_frame();
      drain(4000);
      check_status("first frame");

      // Parity errors in three columns
      basis = random_basis(32);
      basis.bad[4] = 1;
      basis.bad[9] = 1;
      basis.bad[31] = 1;
      void'(send_basis(basis));
      wait_loaded();

      // Stale, malformed and repeated records during frame 1
      records_frame();
      wait_input_line(1, 10, 2000);
      void'(send_row(1, 5));
      void'(send_row(0, 63));
      void'(send_row(3, 7));
      void'(send_weights(1, 0, 32));
      send_reserved(3);
      row = random_row();
      void'(send_row(1, 20, row, 0, 2));
      void'(send_row(1, 25));
      drain(4000);
      check_and_clear("stale and malformed records");

      // Short weights for block row 1
      basis = random_basis(32);
      void'(send_basis(basis));
      wait_loaded();
      records_frame();
      wait_input_line(2, 1, 400);
      void'(send_weights(2, 1, 32, 0, 2));
      wait_input_line(2, 40, 2000);
      void'(send_weights(3, 0, 32, 0, -1, 1));
      drain(4000);
      check_and_clear("short weights");

      // Long weights, and weights with mixed tuser
      records_frame();
      wait_input_line(3, 1, 400);
      begin
        record_c record;
        record = send_weights(3, 1, 32, 0, 2 * WEIGHT_WORDS - 1);
      end
      drain(4000);
      check_and_clear("long weights");

      // The last row basis of frame 4 comes after frame 5 has started
      records_frame();
      wait_input_line(4, 63, 2000);
      void'(send_row(5, 0));
      records_frame();
      wait_input_line(5, 1, 400);
      void'(send_row(4, 63));
      drain(4000);
      check_and_clear("frame boundary");

      // Records sent a block row early wait in the skid buffer
      records_frame();
      wait_input_line(6, 2, 400);
      void'(send_weights(7, 0, 32));
      for (int y = 0; y < 32 + loop_offset; y++)
        void'(send_row(7, y));
      wait_input_line(6, 20, 2000);
      if (fetch_queue.size() == 0)
        fail("records for a block row without a half were not held");
      records_frame();
      drain(4000);
      check_and_clear("held records");

      // A frame start in the middle of a line
      records_frame(63);
      push_line(8, 0);
      pix_queue[pix_queue.size() - 1].last = 0;
      push_frame(64, 16);
      drain(6000);
      check_and_clear("frame start in a line");

      // Malformed column-basis records leave the basis unloaded
      void'(send_basis(random_basis(32), 0, 16));
      wait_fetch_idle(2000);
      wait_pclk(20);
      check_status("short basis");
      records_frame();
      drain(4000);
      void'(send_basis(random_basis(32), 0, 40));
      wait_fetch_idle(2000);
      wait_pclk(20);
      check_and_clear("long basis");
      void'(send_basis(random_basis(32), 0, -1, 5));
      wait_loaded();
      records_frame();
      records_frame();
      drain(4000);
      check_and_clear("basis with mixed tuser");

      // A row basis two frames ahead queued behind a one-beat column-basis record, whose load waits for the end of
      // the frame's last line. It reaches the head of the skid buffer at the next frame start and is then a record
      // of the next frame. The reserved record of three words moves each pass to another skid slot.
      for (int pass = 0; pass < 3 + loop_offset; pass++) begin
        longint start = 0;
        int frame = 0;
        while (pix_queue.size() > 0)
          @(posedge clk);
        drain(20000);
        wait_fetch_idle(4000);
        frame = frame_index + 1;
        start = cycle + 30;
        push_frame(64, 16, start);
        push_frame(64, 16);
        wait_input_line(frame, 40, 4000);
        software_on = 0;
        wait_fetch_idle(4000);
        void'(send_basis(random_basis(32), start + 16 * 63 + 4, 1));
        void'(send_row(frame + 2, 5));
        drain(8000);
        wait_fetch_idle(4000);
        send_reserved(3);
      end
      check_and_clear("records behind a waiting load");
      void'(send_basis(random_basis(32)));
      wait_loaded();
      sw_frame = frame_index + 1;
      sw_row = 0;
      software_on = 1;
      records_frame();
      records_frame();
      drain(4000);
      check_and_clear("after the waiting loads");

      // Enough stale records to wrap DROP_COUNT
      for (int i = 0; i < 300 + loop_offset; i++)
        void'(send_row(frame_index + 2, i % 64));
      wait_fetch_idle(2000);
      check_and_clear("drop count past 255");
    endtask

    // CONFIGURATION
    task test_config();
      logic [31:0] data = '0;
      start_up(32, 64);
      wait_fetch_idle(2000);

      // Back-to-back frames, each with its own settings
      push_frame(64, 16);
      for (int f = 1; f <= 4 + loop_offset; f++) begin
        wait_input_line(f - 1, 1, 4000);
        program_set(f != 2, 32, 64, f != 3);
        commit();
        push_frame(64, 16);
      end

      // A second commit right after a frame start
      program_set(1, 32, 64);
      wait_input_line(4, 0, 4000);
      commit();
      push_frame(64, 16);
      drain(8000);
      check_status("back-to-back settings");

      // A set waits for its frame start, a second waits behind it, a third is ignored
      program_set(1, 32, 64);
      commit();
      program_set(1, 32, 64, 0);
      commit(0);
      apb_read(ADDR_COMMIT, data);
      if (data[0] !== 1'b1)
        fail("COMMIT.BUSY low while a set waits behind another");
      program_set(0, 32, 64);
      apb_write(ADDR_COMMIT, 1);
      wait_pclk(10);
      apb_read(ADDR_COMMIT, data);
      if (data[0] !== 1'b1)
        fail("COMMIT.BUSY fell before the frame start");
      push_frame(64, 16);
      wait_not_busy();
      push_frame(64, 16);
      push_frame(64, 16);
      drain(8000);
      check_status("waiting sets");

      // Commits meeting a frame start, in frames of one block row
      program_set(1, 32, 32);
      commit();
      push_frame(64, 16);
      drain(4000);
      for (int i = 0; i < 14 + loop_offset; i++) begin
        longint written = 0;
        program_quick(i % 2);
        apb_write(ADDR_COMMIT, 1);
        begin
          config_c set;
          set = new;
          set.enable = shadow_ctrl[0];
          set.width = shadow_width;
          set.height = shadow_height;
          for (int p = 0; p < PLANES + loop_offset; p++)
            set.level[p] = shadow_level[p];
          for (int p = 0; p < PLANES - 1 + loop_offset; p++)
            set.recip[p] = shadow_recip[p];
          set.committed = cycle;
          sets.push_back(set);
        end
        written = cycle;
        push_frame(32, 16, written + 3 * i - 6);
        wait_not_busy();
        push_frame(32, 16);
        drain(4000);
      end
      check_status("commit at a frame start");

      // Columns beyond WIDTH and lines beyond HEIGHT
      for (int y = 0; y < 34 + loop_offset; y++)
        push_line(24, y == 0);
      drain(4000);
      check_status("beyond the frame");
    endtask

    // REGISTERS
    task test_registers();
      logic [31:0] data = '0;
      logic [11:0] unmapped[$] = '{12'h01C, 12'h020, 12'h03C, ADDR_LEVEL + 4 * PLANES, 12'h07C, ADDR_RECIP + 4 * (PLANES - 1),
                                   12'h0C0, 12'h100, 12'h800, 12'hFFC, 12'h002, ADDR_LEVEL + 4 * PLANES - 2};
      logic [11:0] writable[$] = '{ADDR_CTRL, ADDR_WIDTH, ADDR_HEIGHT, ADDR_IRQ_ENABLE};
      logic [31:0] patterns[$] = '{32'hFFFFFFFF, 32'h00000000, 32'h55555555, 32'hAAAAAAAA};
      basis_c basis;
      for (int p = 0; p < PLANES; p++)
        writable.push_back(ADDR_LEVEL + 12'(4 * p));
      for (int p = 0; p < PLANES - 1; p++)
        writable.push_back(ADDR_RECIP + 12'(4 * p));
      power_on();

      // Reset values
      foreach (writable[i])
        check_register(writable[i]);
      apb_read(ADDR_COMMIT, data);
      if (data !== 32'h4)
        fail($sformatf("COMMIT reads %h after reset", data));
      apb_read(ADDR_STATUS, data);
      if (data !== 0)
        fail($sformatf("STATUS reads %h after reset", data));
      apb_read(ADDR_DROP_COUNT, data);
      if (data !== 0)
        fail($sformatf("DROP_COUNT reads %h after reset", data));

      // Every writable register
      patterns.push_back($urandom);
      foreach (patterns[k])
        foreach (writable[i]) begin
          apb_write(writable[i], patterns[k] ^ (32'h1 << i));
          check_register(writable[i]);
        end

      // Unmapped addresses and read-only fields
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], 32'hFFFFFFFF);
        apb_read(unmapped[i], data);
      end
      foreach (writable[i])
        check_register(writable[i]);
      apb_write(ADDR_DROP_COUNT, 32'hFF);
      apb_write(ADDR_STATUS, 32'hFFFF_FFE0);
      apb_write(ADDR_COMMIT, 32'hFFFF_FFFE);
      wait_pclk(10);
      apb_read(ADDR_COMMIT, data);
      if (data !== 32'h4)
        fail($sformatf("COMMIT reads %h after writes without bit 0", data));
      apb_read(ADDR_DROP_COUNT, data);
      if (data !== 0)
        fail("DROP_COUNT took a write");
      apb_write(ADDR_IRQ_ENABLE, 0);

      // Commit: BUSY at once, then VALID
      program_set(1, 32, 64);
      apb_write(ADDR_COMMIT, 1);
      begin
        config_c set;
        set = new;
        set.enable = 1;
        set.width = 32;
        set.height = 64;
        for (int p = 0; p < PLANES + loop_offset; p++)
          set.level[p] = shadow_level[p];
        for (int p = 0; p < PLANES - 1 + loop_offset; p++)
          set.recip[p] = shadow_recip[p];
        set.committed = cycle;
        sets.push_back(set);
        apb_committed_any = 1;
      end
      apb_read(ADDR_COMMIT, data);
      if (data[0] !== 1'b1)
        fail("COMMIT.BUSY low right after a commit");
      wait_not_busy();
      wait_valid();
      foreach (writable[i])
        check_register(writable[i]);

      // Each flag alone, with irq under every enable
      basis = random_basis(32);
      void'(send_basis(basis));
      wait_loaded();
      skip_row[5] = 1;
      skip_weights[1 * 256 + 1] = 1;
      software_restart();
      skip_row[5] = 1;
      skip_weights[1 * 256 + 1] = 1;
      software_on = 1;
      wait_fetch_idle(2000);
      for (int f = 0; f < 5 + loop_offset; f++) begin
        case (f)
          ROW_LATE: begin
            push_frame(64, 16);
            drain(4000);
          end
          WEIGHTS_LATE: begin
            push_frame(64, 16);
            drain(4000);
          end
          PARITY: begin
            basis = random_basis(32);
            basis.bad[6] = 1;
            void'(send_basis(basis));
            wait_loaded();
            push_frame(64, 16);
            drain(4000);
          end
          MALFORMED: send_reserved(1);
          default: void'(send_row(frame_index + 2, 3));
        endcase
        wait_fetch_idle(2000);
        check_status($sformatf("flag %0d", f));
        if (flag_must != (5'h1 << f) && f != PARITY)
          fail($sformatf("flag %0d test raised %b", f, flag_must));
        for (int e = 0; e < 32 + loop_offset; e++) begin
          apb_write(ADDR_IRQ_ENABLE, e);
          wait_pclk(3);
          if (irq !== |(5'(e) & flag_must))
            fail($sformatf("irq %b with flags %b and enable %b", irq, flag_must, 5'(e)));
        end
        apb_write(ADDR_STATUS, 0);
        check_status("write of zeros");
        apb_write(ADDR_STATUS, 32'h1F);
        apb_read(ADDR_STATUS, data);
        if (data[16] !== 1'b1)
          fail("STATUS.CLEARING low right after a clear");
        wait_clearing_done();
        flag_must = 0;
        flag_may = 0;
        check_status($sformatf("flag %0d cleared", f));
        if (f == PARITY) begin
          basis = random_basis(32);
          void'(send_basis(basis));
          wait_loaded();
        end
      end

      // Ones written during a clear are sent after it
      send_reserved(1);
      void'(send_row(frame_index + 2, 3));
      wait_fetch_idle(2000);
      check_status("two flags");
      apb_write(ADDR_STATUS, 1 << MALFORMED);
      apb_write(ADDR_STATUS, 1 << DROPPED);
      wait_clearing_done();
      flag_must = 0;
      flag_may = 0;
      check_status("clear during a clear");
      apb_write(ADDR_IRQ_ENABLE, 0);
    endtask

    // RESETS
    task restart_core_traffic();
      software_restart();
      software_on = 1;
      wait_valid();
      void'(send_basis(random_basis(32)));
      wait_loaded();
      wait_fetch_idle(2000);
    endtask

    task test_resets();
      logic [31:0] data = '0;
      int count_before = 0;
      start_up(32, 64);
      wait_fetch_idle(2000);
      push_frame(64, 16);

      // Core reset in mid-frame after three commits, the last waiting for its frame start
      program_set(1, 32, 64);
      commit();
      program_set(1, 32, 64, 0);
      commit(0);
      push_frame(64, 16);
      wait_not_busy();
      wait_input_line(1, 20, 4000);
      wait_cycles(5);
      software_on = 0;
      core_reset(24);
      while (cycle < core_release_edge + 2)
        @(posedge clk);
      void'(send_basis(random_basis(32)));
      wait_valid();
      software_restart();
      software_on = 1;
      wait_loaded();
      wait_fetch_idle(2000);
      check_status("after a core reset");
      push_frame(64, 16);
      drain(8000);
      check_status("resent settings");

      // Core reset after an even number of commits, frame start in its first cycle
      program_set(1, 32, 64);
      commit();
      program_set(0, 32, 64);
      commit(0);
      push_frame(64, 16);
      wait_not_busy();
      program_set(1, 32, 64);
      commit(0);
      push_frame(64, 16);
      wait_not_busy();
      drain(4000);
      software_on = 0;
      core_reset(24);
      while (cycle < core_release_edge + 2)
        @(posedge clk);
      push_frame(64, 16);
      void'(send_basis(random_basis(32)));
      software_restart();
      software_on = 1;
      wait_valid();
      drain(8000);
      push_frame(64, 16);
      drain(8000);
      check_status("frame start after a core reset");

      // APB reset after an odd number of commits and of clears
      program_set(1, 32, 64, 0);
      commit();
      push_frame(64, 16);
      send_reserved(1);
      wait_fetch_idle(1000);
      check_status("malformed");
      clear_flags(5'h1F);
      send_reserved(2);
      wait_fetch_idle(1000);
      program_set(0, 32, 64);
      apb_reset(4);
      apb_after_reset();
      apb_read(ADDR_CTRL, data);
      if (data !== 0)
        fail("CTRL not at its reset value after the APB reset");
      push_frame(64, 16);
      drain(8000);
      check_status("after an APB reset with one clear");

      // Even number of clears
      clear_flags(5'h1F);
      send_reserved(1);
      wait_fetch_idle(1000);
      clear_flags(5'h1F);
      send_reserved(1);
      wait_fetch_idle(1000);
      apb_reset(4);
      apb_after_reset();
      apb_read(ADDR_STATUS, data);
      check_status("after an APB reset with two clears");
      program_set(1, 32, 64);
      commit();
      push_frame(64, 16);
      push_frame(64, 16);
      drain(8000);
      check_and_clear("commit after an APB reset");

      // Both resets together
      push_frame(64, 16);
      wait_input_line(frame_index, 30, 4000);
      software_on = 0;
      fork
        core_reset(24);
        apb_reset(4);
      join
      apb_after_reset();
      apb_read(ADDR_COMMIT, data);
      if (data[1:0] !== 2'b00 || data[31:3] !== 0)
        fail($sformatf("COMMIT reads %h in the first cycle after both resets", data));
      wait_pclk(30);
      apb_read(ADDR_COMMIT, data);
      if (data !== 32'h4)
        fail($sformatf("COMMIT reads %h after both resets", data));
      count_before = beats_in;
      send_reserved(1);
      wait_cycles(200);
      if (beats_in != count_before)
        fail("pixel beats accepted with no configuration");
      if (fetch_queue.size() != 1 || s_fetch_tready !== 1'b0)
        fail("fetch word accepted with no configuration");
      program_set(1, 32, 64);
      commit();
      drain(8000);
      restart_core_traffic();
      push_frame(64, 16);
      push_frame(64, 16);
      drain(8000);
      check_status("both resets");

      // A long core reset shows CORE_UP low
      software_on = 0;
      fork
        core_reset(200);
        begin
          wait_pclk(12);
          apb_read(ADDR_COMMIT, data);
          if (data[2] !== 1'b0)
            fail("COMMIT.CORE_UP high during a core reset");
        end
      join
      restart_core_traffic();
      push_frame(64, 16);
      drain(8000);
      check_status("long core reset");

      // FIRST FRAME AFTER A CORE RESET
      // Beats before the first frame start keep the resent set's copy free, so a second set waits behind them.
      // The weights header comes after the frame start and before the last of those beats is offered.
      software_on = 0;
      core_reset(24);
      wait_valid();
      program_set(1, 64, 64);
      commit(0);
      begin
        longint start = 0;
        start = cycle + 40;
        record_width = 32;
        push_line(16, 0, start);
        push_frame(64, 16, start + 16);
        void'(send_weights(2, 0, 32, start + 20));
        wait_fetch_idle(1000);
        record_width = -1;
        if (header_edge - frame_start_edge < 1 || header_edge - frame_start_edge > 5)
          fail($sformatf("weights header accepted %0d cycles after the frame start", header_edge - frame_start_edge));
      end
      wait_not_busy();
      drain(8000);
      check_status("record length in the first frame after a core reset");
    endtask

    // RESETS AGAINST TRANSFERS
    // The frame start for a reset placed offset edges after it, chosen so that the first pclk edge after the reset
    // acts falls in the middle of a clk cycle. The pclk edge before it then comes ahead of the frame start.
    function longint take_frame_edge(int offset);
      longint best = 0;
      real best_error = 0.0;
      best = -1;
      for (longint edge_number = cycle + 30; edge_number < cycle + 37 + loop_offset; edge_number++) begin
        realtime acts;
        realtime next_pclk;
        real error;
        acts = clk_rise + real'(edge_number + offset + 2 - cycle) * period_ns;
        next_pclk = pclk_rise + PCLK_NS * $ceil((acts - pclk_rise) / PCLK_NS);
        error = (next_pclk - acts) / period_ns - 0.5;
        if (error < 0.0)
          error = -error;
        if (best < 0 || error < best_error) begin
          best = edge_number;
          best_error = error;
        end
      end
      return best;
    endfunction

    // A set waits behind another for a frame start, and the core reset is first sampled low offset edges after
    // that start, up to 3. No pclk edge falls between the frame start and the edge at which the reset acts, so the
    // APB side cannot have seen the core take the set, and BUSY must stay high until the core takes it after the reset.
    task reset_at_take(int offset);
      logic [31:0] data = '0;
      longint frame_edge = 0;
      bit down = 0;
      int reads = 0;
      software_on = 0;
      program_quick(1);
      commit();
      program_quick(1);
      commit(0);
      frame_edge = take_frame_edge(offset);
      push_line(16, 1, frame_edge);
      reset_low_edge = frame_edge + offset - 1;
      reset_high_edge = reset_low_edge + 100;
      do begin
        apb_read(ADDR_COMMIT, data);
        reads++;
        if (data[2] === 1'b0)
          down = 1;
      end while (data[0] === 1'b1 && reads < 100 + loop_offset);
      if (tuser_edge != frame_edge || core_reset_edge != frame_edge + offset)
        fail($sformatf("frame start at %0d and core reset at %0d, placed at %0d and %0d", tuser_edge, core_reset_edge,
                       frame_edge, frame_edge + offset));
      if (data[0] !== 1'b0)
        fail("COMMIT.BUSY never fell after a core reset at the take of a waiting set");
      else if (!down || data[2] !== 1'b1)
        fail($sformatf("COMMIT.BUSY fell with CORE_UP %b %0s sampled %0d edges after the frame start that a waiting set needed",
                       data[2], down ? "during a core reset" : "before a core reset", offset));
      restart_core_traffic();
      push_frame(4, 16);
      drain(4000);
    endtask

    task test_reset_sweep();
      logic [31:0] data = '0;
      start_up(32, 64);
      wait_fetch_idle(2000);

      // Core reset at the take of a set that waited for a frame start
      push_frame(4, 16);
      drain(4000);
      for (int offset = 0; offset < 4 + loop_offset; offset++)
        reset_at_take(offset);

      // Core reset in each cycle of a configuration transfer
      for (int k = 0; k < 16 + loop_offset; k++) begin
        program_quick(1);
        software_on = 0;
        commit(0);
        wait_pclk(k);
        core_reset(24);
        restart_core_traffic();
        push_frame(4, 16);
        drain(4000);
      end

      // Core reset in each cycle of a status clear
      for (int k = 0; k < 16 + loop_offset; k++) begin
        send_reserved(2);
        wait_fetch_idle(1000);
        check_status("malformed before the clear");
        apb_write(ADDR_STATUS, 1 << MALFORMED);
        wait_pclk(k);
        software_on = 0;
        core_reset(24);
        wait_valid();
        wait_clearing_done();
        check_status("core reset during a clear");
        send_reserved(1);
        wait_fetch_idle(1000);
        check_status("event after the reset");
        wait_pclk(20);
        check_status("event still held");
        clear_flags(5'h1F);
      end

      // APB reset in each cycle of a configuration transfer; the set resent after the core reset waits for a frame start
      restart_core_traffic();
      program_set(1, 32, 32);
      commit(0);
      push_frame(64, 16);
      wait_not_busy();
      push_frame(64, 16);
      drain(4000);
      for (int k = 0; k < 16 + loop_offset; k++) begin
        program_quick(1);
        commit(0);
        wait_pclk(k);
        apb_reset(4);
        apb_after_reset();
        push_frame(32, 16);
        program_set(1, 32, 32);
        commit();
        push_frame(32, 16);
        drain(4000);
      end
      check_status("APB reset during transfers");

      // APB reset in each cycle of a status clear
      for (int k = 0; k < 16 + loop_offset; k++) begin
        send_reserved(1);
        void'(send_row(frame_index + 2, 1));
        wait_fetch_idle(1000);
        check_status("two flags before the clear");
        apb_write(ADDR_STATUS, 1 << MALFORMED);
        wait_pclk(k);
        apb_reset(4);
        flag_must[MALFORMED] = 0;
        flag_may[MALFORMED] = 1;
        wait_pclk(4);
        check_status("APB reset during a clear");
        clear_flags(5'h1F);
        check_status("cleared after the APB reset");
      end
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "stalls": test_stalls();
        "lateness": test_lateness();
        "load": test_load();
        "records": test_records();
        "config": test_config();
        "registers": test_registers();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        default: fail({"unknown test ", name});
      endcase
    endtask
    // Class methods draw from their own generator, so it is seeded here too
    function void seed_random(int value);
      void'($urandom(value));
    endfunction

  endclass

  bench_c bench = new;

  // EDGE PROCESSING
  always @(posedge clk) begin
    bit pix_accept;
    bit fetch_accept;
    bit lost;
    bit shown;
    bit line_open_before;
    cycle = cycle + 1;
    clk_rise = $realtime;

    // Core reset edges as the core samples them
    if (!rst_n && rst_prev) begin
      core_reset_edge = cycle;
      core_release_edge = NEVER;
      credit_check = 0;
    end
    if (rst_n && !rst_prev)
      core_release_edge = cycle;
    rst_prev = rst_n;

    // Until the reset acts at e+2 the core may still show its old or power-on state, so edges e to e+2 are neither
    // judged nor counted
    lost = cycle >= core_reset_edge && cycle <= core_reset_edge + 2;

    // Scan chains are cut in functional mode
    if (checking && !lost && scan_out !== '0)
      bench.fail($sformatf("scan_out %h with scan_en low", scan_out));

    // Credits: a beat that leaves at edge L frees a credit for a beat at L+2
    if (credit_check && !lost) begin
      bit expected;
      expected = accepted_count[(cycle - 1) % 65536] - left_count[(cycle - 2) % 65536] < CREDITS;
      if (s_pix_tready !== expected)
        bench.fail($sformatf("s_pix_tready %b with %0d beats accepted and %0d credits returned", s_pix_tready,
                             accepted_count[(cycle - 1) % 65536], left_count[(cycle - 2) % 65536]));
    end
    if (!lost) begin
      accepted_total += (s_pix_tvalid && s_pix_tready === 1'b1) ? 1 : 0;
      edges_held += (s_pix_tvalid && s_pix_tready !== 1'b1) ? 1 : 0;
      edges_idle += s_pix_tvalid ? 0 : 1;
      edges_starved += (m_pix_tready && m_pix_tvalid !== 1'b1) ? 1 : 0;
      left_total += (m_pix_tvalid === 1'b1 && m_pix_tready) ? 1 : 0;
    end
    accepted_count[cycle % 65536] = accepted_total;
    left_count[cycle % 65536] = left_total;

    // Output side
    ready_low_count[cycle % 65536] = lows_total + (m_pix_tready ? 0 : 1);
    lows_total = ready_low_count[cycle % 65536];
    if (checking && !lost) begin
      if (m_pix_tvalid === 1'b1) begin
        if (!out_shown)
          offered_at = cycle - 1;
        else if (cycle <= core_reset_edge + 2 || cycle > core_release_edge + 2)
          if (m_pix_tdata !== out_data_prev || m_pix_tlast !== out_last_prev || m_pix_tuser !== out_user_prev)
            bench.fail("m_pix changed while it waited for m_pix_tready");
        if (expect_queue.size() == 0)
          bench.fail($sformatf("m_pix_tvalid with no beat expected (data %h)", m_pix_tdata));
        else if (!out_shown) begin
          longint accept;
          int latency;
          accept = expect_queue[0].accept;
          latency = int'(offered_at - accept);
          if (latency < 8)
            bench.fail($sformatf("beat accepted at %0d offered after %0d cycles", accept, latency));
          if (prev_leave <= accept + 8 && latency != 8)
            bench.fail($sformatf("beat accepted at %0d offered after %0d cycles with the output free", accept, latency));
          else if (prev_leave > accept + 8 && offered_at != prev_leave)
            bench.fail($sformatf("beat accepted at %0d offered at %0d, the one before left at %0d", accept, offered_at,
                                 prev_leave));
          if (latency > 11) begin
            longint stalls;
            stalls = ready_low_count[(accept + 11) % 65536] - ready_low_count[accept % 65536];
            assert (stalls > 0)
              else bench.fail($sformatf("latency bound: beat accepted at %0d offered after %0d cycles with m_pix_tready high", accept, latency));
          end
          if (latency > worst_latency)
            worst_latency = latency;
        end
      end else if (m_pix_tvalid !== 1'b0 && cycle > core_reset_edge + 4)
        bench.fail("m_pix_tvalid unknown");
      if (m_pix_tvalid === 1'b1 && m_pix_tready) begin
        if (expect_queue.size() > 0) begin
          bench.check_beat(expect_queue[0], m_pix_tdata, m_pix_tlast, m_pix_tuser);
          void'(expect_queue.pop_front());
        end
        prev_leave = cycle;
        if (first_leave < 0)
          first_leave = cycle;
        last_leave = cycle;
        beats_out++;
        out_shown = 0;
      end else
        out_shown = m_pix_tvalid === 1'b1;
      out_data_prev = m_pix_tdata;
      out_last_prev = m_pix_tlast;
      out_user_prev = m_pix_tuser;
    end

    // Fetch stream into the input register
    fetch_accept = s_fetch_tvalid && s_fetch_tready === 1'b1;
    if (fetch_accept && checking)
      bench.fetch_edge(cycle, lost);

    // Pixel input
    pix_accept = s_pix_tvalid && s_pix_tready === 1'b1;
    if (pix_accept && s_pix_tuser)
      tuser_edge = cycle;
    line_open_before = !after_last;
    if (pix_accept && checking) begin
      if (cycle > core_reset_edge + 2 && cycle <= core_release_edge + 2)
        bench.fail("pixel beat accepted during core reset");
      else if (!lost)
        bench.pixel_beat(s_pix_tdata, s_pix_tlast, s_pix_tuser, cycle);
    end
    // Beats leaving the input register are judged against the position after the pixel beat of this edge
    if (checking && !lost)
      bench.fetch_judge(cycle);
    if (checking && !lost)
      bench.load_tick(cycle, pix_accept && (line_open_before == 0 || s_pix_tuser), pix_accept && s_pix_tlast,
                line_open_before && !(pix_accept && s_pix_tuser));
    if (checking && !lost)
      bench.release_deferred(cycle);

    // The logic behind the reset clears at e+2
    if (cycle == core_reset_edge + 2 && checking)
      bench.model_core_reset();

    // Resets placed to the cycle
    if (cycle == reset_low_edge)
      rst_n <= 1'b0;
    if (cycle == reset_high_edge)
      rst_n <= 1'b1;

    // Drive the pixel source
    shown = s_pix_tvalid;
    if (shown && s_pix_tready === 1'b1) begin
      void'(pix_queue.pop_front());
      shown = 0;
    end
    if (!shown && pix_queue.size() > 0 && cycle + 1 >= pix_queue[0].not_before &&
        (pix_gap_percent == 0 || $urandom_range(99) >= pix_gap_percent)) begin
      shown = 1;
      s_pix_tdata <= pix_queue[0].data;
      s_pix_tlast <= pix_queue[0].last;
      s_pix_tuser <= pix_queue[0].user;
    end
    s_pix_tvalid <= shown;

    // Drive the fetch source; the stream is abandoned when the core resets
    shown = s_fetch_tvalid;
    if (shown && s_fetch_tready === 1'b1) begin
      void'(fetch_queue.pop_front());
      shown = 0;
    end
    if (cycle == core_reset_edge + 2) begin
      fetch_queue.delete();
      shown = 0;
    end
    if (!shown && fetch_queue.size() > 0 && cycle + 1 >= fetch_queue[0].not_before &&
        (fetch_gap_percent == 0 || $urandom_range(99) >= fetch_gap_percent)) begin
      shown = 1;
      s_fetch_tdata <= fetch_queue[0].data;
      s_fetch_tuser <= fetch_queue[0].user;
      s_fetch_tlast <= fetch_queue[0].last;
    end
    s_fetch_tvalid <= shown;

    // Drive the sink
    case (sink_mode)
      0: m_pix_tready <= 1'b1;
      1: m_pix_tready <= $urandom_range(99) < sink_percent;
      2: begin
        m_pix_tready <= sink_phase != 2;
        sink_phase = (sink_phase + 1) % 3;
      end
      default: m_pix_tready <= 1'b0;
    endcase
  end

  // APB SIDE CHECKS
  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    pclk_rise = $realtime;
    if (!presetn && preset_prev) begin
      apb_reset_edge = pcycle;
      apb_release_edge = NEVER;
    end
    if (presetn && !preset_prev)
      apb_release_edge = pcycle;
    preset_prev = presetn;
    if (checking && !(pcycle >= apb_reset_edge && pcycle <= apb_reset_edge + 2)) begin
      if (pcycle > apb_reset_edge + 2 && pcycle <= apb_release_edge + 2) begin
        if (apb_pready !== 1'b0)
          bench.fail("apb_pready high during the APB reset");
      end else if (apb_pready !== 1'b1)
        bench.fail("apb_pready low outside reset");
    end
  end

  // An always block, so that the nonblocking assignments stay nonblocking
  always begin
    @(posedge pclk);
    if (apb_request && !apb_answer) begin
      int waited;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      @(posedge pclk);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 200) begin
          bench.fail($sformatf("APB access to %h never completed", apb_request_address));
          break;
        end
      end
      apb_answer_data = apb_prdata;
      apb_answer_error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_answer = 1'b1;
    end
  end

  // SOFTWARE
  // Sends each block row's weights and row bases once its half is assigned and the block row before it has started.
  initial begin
    forever begin
      @(posedge clk);
      if (software_on && sets.size() > 0) begin
        int h;
        int width;
        int height;
        width = sets[sets.size() - 1].width;
        height = sets[sets.size() - 1].height;
        h = bench.find_half(sw_frame, sw_row);
        if (h >= 0 && (sw_row == 0 || frame_index >= sw_frame) && fetch_queue.size() < 8) begin
          longint key;
          key = longint'(sw_frame) * 256 + sw_row;
          if (!skip_weights.exists(key) && !(frame_index == sw_frame && next_line > 32 * sw_row))
            void'(bench.send_weights(sw_frame, sw_row, width));
          for (int y = 32 * sw_row; y < 32 * sw_row + 32 && y < height + loop_offset; y++)
            if (!skip_row.exists(longint'(sw_frame) * 4096 + y) && !(frame_index == sw_frame && next_line > y))
              void'(bench.send_row(sw_frame, y));
          bench.successor(sw_frame, sw_row, height, sw_frame, sw_row);
        end
      end
    end
  end

  // MAIN
  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench.seed_random(seed);
    void'($value$plusargs("loop_offset=%d", loop_offset));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    bench.model_core_reset();
    if (self_check() != 0)
      bench.fail("reference model fails its known answers");
    limit_ns = 400000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    fork
      begin
        #(limit_ns * 1ns);
        bench.fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    bench.run_test(test_name);
    bench.wait_pclk(4);
    $display("%s: %0d beats in, %0d out, %0d errors", test_name, beats_in, beats_out, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
