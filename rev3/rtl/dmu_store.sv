// Two-half store of weights and row bases for the coefficient unit.
module dmu_store
  import dmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FETCH WRITES
  input  logic         st_wr_valid,
  input  logic [1:0]   st_wr_frame,
  input  logic [6:0]   st_wr_block_row,
  input  logic         st_wr_kind,          // 0 weights, 1 row basis
  input  logic [8:0]   st_wr_addr,
  input  logic [127:0] st_wr_data,
  input  logic         st_wr_weights_last,
  input  logic         st_wr_weights_first,
  output logic         st_wr_ready,
  input  logic [1:0]   st_query_frame,
  input  logic [6:0]   st_query_block_row,
  output logic         st_query_held,

  // LINE POSITION
  input  logic         s0_line_first,
  input  logic         s0_frame_first,
  input  logic [1:0]   s0_frame,
  input  logic [11:0]  s0_line,
  input  logic [11:0]  frame_height,
  input  logic [1:0]   pos_frame,
  input  logic [11:0]  pos_next_line,
  input  logic         pos_in_height,

  // COEFFICIENT UNIT
  output logic         next_rb_present,
  output logic         next_weights_done,
  input  logic         rd_valid,
  input  logic         rd_next_line,        // 1 next line's half, 0 current line's half
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // HALF ASSIGNMENT
  logic [1:0][8:0]  half_tag;               // {frame, block row} held by each half
  logic             current_half;
  logic [1:0][31:0] row_present;            // row basis written, per line slot
  logic [1:0]       weights_done;

  logic             row_start;
  logic [6:0]       start_row;
  logic [8:0]       start_tag;
  logic [8:0]       following_tag;
  logic [1:0]       start_hit;
  logic [1:0]       release_half;
  logic [1:0][8:0]  release_tag;

  // Lines at or beyond the height start no block row.
  assign start_row = s0_frame_first ? 7'd0 : s0_line[11:5];
  assign row_start = s0_frame_first | (s0_line_first & (s0_line[4:0] == 5'd0) & (s0_line < frame_height));
  assign start_tag = {s0_frame, start_row};
  assign following_tag = ({1'b0, start_row + 7'd1, 5'd0} < {1'b0, frame_height}) ? {s0_frame, start_row + 7'd1} : {s0_frame + 2'd1, 7'd0};
  assign start_hit[0] = half_tag[0] == start_tag;
  assign start_hit[1] = half_tag[1] == start_tag;

  // The half of the new block row stays and the other goes to the block row
  // after it, unless it holds that already. If neither half holds the new
  // block row, both are released.
  always_comb begin
    release_half = 2'b00;
    release_tag[0] = following_tag;
    release_tag[1] = following_tag;
    if (row_start) begin
      if (start_hit[0]) begin
        release_half[1] = half_tag[1] != following_tag;
      end else if (start_hit[1]) begin
        release_half[0] = half_tag[0] != following_tag;
      end else begin
        release_half = 2'b11;
        release_tag[0] = start_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_tag[0] <= {2'd0, 7'd0};
      half_tag[1] <= {2'd0, 7'd1};
      current_half <= 1'b0;
    end else begin
      if (row_start) begin
        current_half <= start_hit[1];
      end
      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          half_tag[h] <= release_tag[h];
        end
      end
    end
  end

  assign st_query_held = ({st_query_frame, st_query_block_row} == half_tag[0]) | ({st_query_frame, st_query_block_row} == half_tag[1]);

  // WRITE BUFFER
  logic         buffer_valid;
  logic [8:0]   buffer_tag;
  logic         buffer_kind;
  logic [8:0]   buffer_addr;
  logic [127:0] buffer_data;
  logic         buffer_last;
  logic         buffer_first;
  logic         buffer_held;
  logic         buffer_half;
  logic         read_half;
  logic         conflict;
  logic         sram_write;
  logic         row_write;
  logic         weights_end;
  logic         weights_start;

  assign buffer_held = (buffer_tag == half_tag[0]) | (buffer_tag == half_tag[1]);
  assign buffer_half = buffer_tag == half_tag[1];

  // A read takes the half first. Words of a half no longer held are dropped
  // and headers need no port, so neither waits.
  assign conflict = rd_valid & buffer_held & ~buffer_first & (read_half == buffer_half);
  assign st_wr_ready = ~buffer_valid | ~conflict;
  assign sram_write = buffer_valid & buffer_held & ~buffer_first & ~conflict;
  assign row_write = sram_write & buffer_kind;
  assign weights_end = sram_write & ~buffer_kind & buffer_last;
  assign weights_start = buffer_valid & buffer_held & buffer_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= st_wr_valid | (buffer_valid & conflict);
    end
  end

  always_ff @(posedge clk) begin
    if (st_wr_ready) begin
      buffer_tag <= {st_wr_frame, st_wr_block_row};
      buffer_kind <= st_wr_kind;
      buffer_addr <= st_wr_addr;
      buffer_data <= st_wr_data;
      buffer_last <= st_wr_weights_last;
      buffer_first <= st_wr_weights_first;
    end
  end

  // CONTENTS FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_present <= '0;
      weights_done <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          row_present[h] <= '0;
          weights_done[h] <= 1'b0;
        end else if (buffer_half == 1'(h)) begin
          if (row_write) begin
            row_present[h][buffer_addr[4:0]] <= 1'b1;
          end
          if (weights_end) begin
            weights_done[h] <= 1'b1;
          end else if (weights_start) begin
            weights_done[h] <= 1'b0;
          end
        end
      end
    end
  end

  // NEXT LINE
  // After the last line of a frame the next line is line 0 of the next frame.
  logic       next_wraps;
  logic [8:0] next_tag;
  logic [4:0] next_slot;
  logic       next_held;
  logic       next_half;
  logic       next_half_now;
  logic       next_same;
  logic       next_rb_now;
  logic       next_weights_now;
  logic       next_rb_q;
  logic       next_weights_q;

  assign next_wraps = ~pos_in_height;
  assign next_tag = next_wraps ? {pos_frame + 2'd1, 7'd0} : {pos_frame, pos_next_line[11:5]};
  assign next_slot = next_wraps ? 5'd0 : pos_next_line[4:0];
  assign next_held = (next_tag == half_tag[0]) | (next_tag == half_tag[1]);
  assign next_half_now = next_tag == half_tag[1];
  assign next_same = buffer_half == next_half_now;

  // Flags as they stand after this edge, so a write is seen at its own edge.
  // A half released at this edge never holds the next line.
  assign next_rb_now = row_present[next_half_now][next_slot] | (row_write & next_same & (buffer_addr[4:0] == next_slot));
  assign next_weights_now = (weights_done[next_half_now] & ~(weights_start & next_same)) | (weights_end & next_same);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_half <= 1'b0;
      next_rb_q <= 1'b0;
      next_weights_q <= 1'b0;
    end else begin
      next_half <= next_half_now;
      next_rb_q <= next_held & next_rb_now;
      next_weights_q <= next_held & next_weights_now;
    end
  end

  // The position moved at the edge that raised s0_line_first, so the flags of
  // that cycle still describe the line that has just started.
  assign next_rb_present = next_rb_q & ~s0_line_first;
  assign next_weights_done = next_weights_q & ~s0_line_first;

  // SRAMS
  logic [1:0]        read_sram;
  logic [1:0]        write_sram;
  logic [3:0]        read_pending;
  logic [3:0][127:0] sram_rdata;
  logic [3:0][127:0] capture;
  logic [1:0]        capture_select;

  assign read_half = rd_next_line ? next_half : current_half;
  assign read_sram = {read_half, rd_addr[8]};
  assign write_sram = {buffer_half, buffer_addr[8]};

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic read_access;
    logic write_access;

    assign read_access = rd_valid & (read_sram == 2'(i));
    assign write_access = sram_write & (write_sram == 2'(i));

    dmu_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .access  (read_access | write_access),
      .write   (~read_access),
      .addr    (read_access ? rd_addr[7:0] : buffer_addr[7:0]),
      .wdata   (buffer_data),
      .rdata   (sram_rdata[i])
    );

    // Read capture beside the macro
    logic capture_clk;

    dmu_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_pending[i]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    logic [127:0] data;

    always_ff @(posedge capture_clk) begin
      data <= sram_rdata[i];
    end

    assign capture[i] = data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_pending[i] <= 1'b0;
      end else begin
        read_pending[i] <= read_access;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending != 4'd0) begin
      capture_select <= {read_pending[3] | read_pending[2], read_pending[3] | read_pending[1]};
    end
  end

  assign rd_data = capture[capture_select];

endmodule
