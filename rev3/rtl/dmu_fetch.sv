// Fetch stream decode, record checks and writes to the store and column-basis banks.
module dmu_fetch
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FETCH STREAM
  input  logic         s_fetch_tvalid,
  output logic         s_fetch_tready,
  input  logic [127:0] s_fetch_tdata,
  input  logic [1:0]   s_fetch_tuser,
  input  logic         s_fetch_tlast,

  // CONFIGURATION AND LINE POSITION
  input  logic         cfg_valid,
  input  logic [11:0]  cfg_newest_width,
  input  logic [1:0]   pos_frame,
  input  logic [11:0]  pos_next_line,
  input  logic         s0_line_first,
  input  logic         s0_frame_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  frame_height,        // records are judged by frame and line alone
  /* verilator lint_on UNUSEDSIGNAL */

  // COLUMN-BASIS LOAD
  output logic         load_request,
  input  logic         load_grant,
  output logic         wr_valid,
  output logic [11:0]  wr_column,
  output logic [127:0] wr_data,
  output logic         loaded,

  // STORE
  output logic         st_wr_valid,
  output logic [1:0]   st_wr_frame,
  output logic [6:0]   st_wr_block_row,
  output logic         st_wr_kind,
  output logic [8:0]   st_wr_addr,
  output logic [127:0] st_wr_data,
  output logic         st_wr_weights_last,
  output logic         st_wr_weights_first,
  input  logic         st_wr_ready,
  output logic [1:0]   st_query_frame,
  output logic [6:0]   st_query_block_row,
  input  logic         st_query_held,

  // EVENTS
  output logic         ev_malformed,
  output logic         ev_dropped
);

  typedef enum logic [1:0] {
    STATE_IDLE,                             // head is the first beat of a record
    STATE_WEIGHTS,                          // weights data beats
    STATE_COLUMN,                           // column-basis load requested or running
    STATE_SKIP                              // discard up to tlast
  } state_t;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTER
  // Taken at every edge, with no enable and no reset, so that the fetch ports
  // see nothing but a flop. The accept is rebuilt behind it from the tready
  // register's own copy.
  logic         beat_valid;
  logic         beat_ready;                 // tready at the edge that took the beat
  logic [127:0] beat_data;
  logic [1:0]   beat_user;
  logic         beat_last;
  logic [11:0]  beat_width;                 // newest width at the accepting edge
  logic         beat_accepted;

  always_ff @(posedge clk) begin
    beat_valid <= s_fetch_tvalid;
    beat_ready <= s_fetch_tready;
    beat_data <= s_fetch_tdata;
    beat_user <= s_fetch_tuser;
    beat_last <= s_fetch_tlast;
    beat_width <= cfg_newest_width;
  end

  assign beat_accepted = beat_valid & beat_ready;

  // SKID BUFFER
  // Three slots in a ring with one-hot pointers. A slot is written whenever
  // tready was high at the edge before, since the slot under the write
  // pointer is free then, so no enable depends on the beat decision.
  localparam int SLOTS = 3;

  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0][1:0]   slot_user;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        write_slot;
  logic [SLOTS-1:0]        read_slot;
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    push;
  logic                    pop;

  logic [1:0]              skid_count_kept;
  logic [1:0]              skid_count_popped;

  // Both counts are ready before pop, which only selects between them.
  assign push = beat_accepted;
  assign skid_count_kept = skid_count + 2'(push);
  assign skid_count_popped = skid_count_kept - 2'd1;
  assign skid_count_next = pop ? skid_count_popped : skid_count_kept;

  // The beat in the input register and a beat that may be accepted at this
  // edge are counted along with the slots, because both reach the ring before
  // a lowered tready can hold them back. Pop stays the last gate before the
  // tready register.
  logic [2:0] committed;
  logic       full_unless_pop;

  assign committed = 3'(skid_count) + 3'(push) + 3'(s_fetch_tready);
  assign full_unless_pop = committed >= 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      s_fetch_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      s_fetch_tready <= cfg_valid & (pop | ~full_unless_pop);
    end
  end

  // RECORD TAG OF EACH SLOT
  // The frame and line that a slot's record names are picked by its type as
  // the beat is written, so the store query sees only the slot select. The
  // record's length is fixed here as well, from the width of the set received
  // before the beat was accepted, since a newer set may arrive while it waits.
  logic [SLOTS-1:0][1:0]  slot_frame;
  logic [SLOTS-1:0][11:0] slot_line;
  logic [SLOTS-1:0][11:0] slot_last_word;
  logic [1:0]             incoming_frame;
  logic [11:0]            incoming_line;
  logic [11:0]            incoming_last_word;
  logic [11:0]            weights_last_word;

  assign incoming_frame = (beat_user == REC_WEIGHTS) ? beat_data[9:8] : beat_data[109:108];
  assign incoming_line = (beat_user == REC_WEIGHTS) ? {beat_data[6:0], 5'd0} : beat_data[107:96];
  assign weights_last_word = 12'(beat_width[11:5] * WEIGHT_WORDS) - 12'd1;
  assign incoming_last_word = (beat_user == REC_COLUMN) ? beat_width - 12'd1 : weights_last_word;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    dmu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (beat_ready & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
    logic [1:0]   frame;
    logic [11:0]  line;
    logic [11:0]  last_word;

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
      user <= beat_user;
      last <= beat_last;
      frame <= incoming_frame;
      line <= incoming_line;
      last_word <= incoming_last_word;
    end

    assign slot_data[i] = data;
    assign slot_user[i] = user;
    assign slot_last[i] = last;
    assign slot_frame[i] = frame;
    assign slot_line[i] = line;
    assign slot_last_word[i] = last_word;
  end

  // HEAD BEAT
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_user;
  logic         head_last;
  logic [1:0]   head_frame;
  logic [11:0]  head_line;
  logic [11:0]  head_last_word;

  assign head_valid = skid_count != 2'd0;

  always_comb begin
    head_data = '0;
    head_user = '0;
    head_last = 1'b0;
    head_frame = '0;
    head_line = '0;
    head_last_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_slot[i]) begin
        head_data = head_data | slot_data[i];
        head_user = head_user | slot_user[i];
        head_last = head_last | slot_last[i];
        head_frame = head_frame | slot_frame[i];
        head_line = head_line | slot_line[i];
        head_last_word = head_last_word | slot_last_word[i];
      end
    end
  end

  // RECORD STATE
  state_t      state;
  logic [1:0]  record_frame;
  logic [6:0]  record_row;
  logic [11:0] word;                        // data beat in the record
  logic [11:0] last_word;                   // expected last data beat
  logic        writing;                     // words still go to the store or banks
  logic        checking;                    // length not yet found wrong

  // NAMED LINE
  // A line of the current frame is stale once started, the previous frame and
  // frame F+2 always are. The line position moves at the edge that raises
  // s0_line_first, too late to compare against in the cycle of the pop. Each
  // slot and the open record are therefore tested one cycle ahead against the
  // position after no line start, a line start and a frame start, and
  // s0_frame_first and s0_line_first pick the result.
  typedef struct packed {
    logic frame_start;
    logic line_start;
    logic none;
  } stale_case_t;

  logic       next_line_last;                // the line count has saturated
  logic [1:0] frame_following;
  logic [1:0] frame_second;

  assign next_line_last = &pos_next_line;
  assign frame_following = pos_frame + 2'd1;
  assign frame_second = pos_frame + 2'd2;

  function automatic stale_case_t stale_cases(input logic [1:0] frame, input logic [11:0] line, input logic [1:0] current_frame, input logic [1:0] following_frame, input logic [1:0] second_frame, input logic [11:0] next_line, input logic next_last);
    logic earlier;
    logic equal;
    logic same;
    logic following;
    logic second;
    stale_case_t result;
    earlier = line < next_line;
    equal = line == next_line;
    same = frame == current_frame;
    following = frame == following_frame;
    second = frame == second_frame;
    result.none = same ? earlier : ~following;
    result.line_start = same ? (earlier | (equal & ~next_last)) : ~following;
    result.frame_start = following ? (line == '0) : ~second;
    return result;
  endfunction

  stale_case_t [SLOTS-1:0] slot_stale;
  stale_case_t             incoming_stale;
  stale_case_t             head_stale;
  logic [1:0]              record_frame_next;
  logic [6:0]              record_row_next;
  stale_case_t             record_stale;
  logic [1:0]              test_frame;
  logic [11:0]             test_line;
  logic                    stale;           // head slot, for a first beat
  logic                    record_late;     // open record, for a data beat

  // The registered beat is tested as it is written into its slot, and a
  // waiting slot again in every cycle against the moving position.
  assign incoming_stale = stale_cases(incoming_frame, incoming_line, pos_frame, frame_following, frame_second, pos_next_line, next_line_last);

  assign record_frame_next = (state == STATE_IDLE) ? test_frame : record_frame;
  assign record_row_next = (state == STATE_IDLE) ? test_line[11:5] : record_row;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_test
    always_ff @(posedge clk) begin
      if (beat_ready & write_slot[i]) begin
        slot_stale[i] <= incoming_stale;
      end else begin
        slot_stale[i] <= stale_cases(slot_frame[i], slot_line[i], pos_frame, frame_following, frame_second, pos_next_line, next_line_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    record_stale <= stale_cases(record_frame_next, {record_row_next, 5'd0}, pos_frame, frame_following, frame_second, pos_next_line, next_line_last);
  end

  // The head slot and the open record are judged apart, and the state picks
  // between them only in the beat decision, which keeps it off the path to pop.
  function automatic logic stale_now(input stale_case_t cases, input logic frame_first, input logic line_first);
    if (frame_first) begin
      return cases.frame_start;
    end else if (line_first) begin
      return cases.line_start;
    end
    return cases.none;
  endfunction

  always_comb begin
    head_stale = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_slot[i]) begin
        head_stale = head_stale | slot_stale[i];
      end
    end
  end

  assign stale = stale_now(head_stale, s0_frame_first, s0_line_first);
  assign record_late = stale_now(record_stale, s0_frame_first, s0_line_first);

  // RECORD TAG
  always_comb begin
    if (state == STATE_WEIGHTS) begin
      test_frame = record_frame;
      test_line = {record_row, 5'd0};
    end else begin
      test_frame = head_frame;
      test_line = head_line;
    end
  end

  // The store is asked about the head slot in every state, since only the
  // first beat of a record waits for its answer. This keeps the state out of
  // the path from the query to pop.
  assign st_query_frame = head_frame;
  assign st_query_block_row = head_line[11:5];

  // BEAT DECISION
  logic        at_last;
  logic        early_last;
  logic        long_record;
  logic        good_end;
  logic        row_started;
  logic        keep;
  logic        first_bad;
  logic        first_good;
  logic        malformed;
  logic        dropped;
  logic        row_write;
  logic        header_write;

  assign at_last = word == last_word;
  assign early_last = checking & head_last & ~at_last;
  assign long_record = checking & ~head_last & at_last;
  assign good_end = checking & head_last & at_last;
  assign row_started = (state == STATE_WEIGHTS) & writing & record_late;
  assign keep = writing & checking & ~early_last & ~row_started;

  assign first_bad = (head_user == REC_ROW) ? ~head_last : (head_user == REC_WEIGHTS) ? head_last : (head_user != REC_COLUMN);
  assign first_good = ~first_bad & (head_user != REC_COLUMN);
  assign row_write = (head_user == REC_ROW) & ~stale & st_query_held & st_wr_ready;
  assign header_write = (head_user == REC_WEIGHTS) & ~stale & st_query_held & st_wr_ready;

  always_comb begin
    pop = 1'b0;
    malformed = 1'b0;
    dropped = 1'b0;
    unique case (state)
      STATE_IDLE: begin
        if (head_valid & first_bad) begin
          pop = 1'b1;
          malformed = 1'b1;
        end else if (head_valid & first_good) begin
          pop = stale | row_write | header_write;
          dropped = stale;
        end
      end
      STATE_WEIGHTS: begin
        pop = head_valid & (~keep | st_wr_ready);
        malformed = pop & (early_last | long_record);
        dropped = pop & row_started;
      end
      STATE_COLUMN: begin
        pop = head_valid & load_grant;
        malformed = pop & (early_last | long_record);
      end
      STATE_SKIP: begin
        pop = head_valid;
      end
    endcase
  end

  // STORE WRITE
  assign st_wr_frame = test_frame;
  assign st_wr_block_row = test_line[11:5];
  assign st_wr_data = head_data;
  assign st_wr_kind = (state == STATE_IDLE) & (head_user == REC_ROW);
  assign st_wr_weights_first = (state == STATE_IDLE) & (head_user == REC_WEIGHTS);
  assign st_wr_weights_last = good_end;
  assign st_wr_addr = (state == STATE_IDLE) ? 9'(ROW_BASIS_BASE) + 9'(test_line[4:0]) : word[8:0];

  always_comb begin
    if (state == STATE_IDLE) begin
      st_wr_valid = head_valid & first_good & (row_write | header_write);
    end else begin
      st_wr_valid = (state == STATE_WEIGHTS) & pop & keep;
    end
  end

  // RECORD SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      writing <= 1'b0;
      checking <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (head_valid & (head_user == REC_COLUMN) & ~load_grant) begin
            state <= STATE_COLUMN;
            writing <= 1'b1;
            checking <= 1'b1;
          end else if (pop & ~head_last) begin
            state <= first_bad ? STATE_SKIP : STATE_WEIGHTS;
            writing <= ~stale;
            checking <= 1'b1;
          end
        end
        STATE_SKIP: begin
          if (pop & head_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (pop) begin
            if (head_last) begin
              state <= STATE_IDLE;
            end
            if (early_last | long_record) begin
              checking <= 1'b0;
              writing <= 1'b0;
            end
            if (row_started) begin
              writing <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      word <= '0;
      record_frame <= test_frame;
      record_row <= test_line[11:5];
      last_word <= head_last_word;
    end else if (pop) begin
      word <= word + 12'd1;
    end
  end

  assign load_request = state == STATE_COLUMN;

  // COLUMN WRITE PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
      loaded <= 1'b0;
    end else begin
      wr_valid <= (state == STATE_COLUMN) & pop & keep;
      if ((state == STATE_COLUMN) & load_grant) begin
        loaded <= pop & good_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_column <= word;
    wr_data <= head_data;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_malformed <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      ev_malformed <= malformed;
      ev_dropped <= dropped;
    end
  end

endmodule
