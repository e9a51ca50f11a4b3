// Core side of the APB crossings: configuration copies, sticky flags and drop count.
module dmu_cdc
  import dmu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // BEATS
  input  logic                             s0_valid,
  input  logic                             s0_sel,
  input  logic                             s0_frame_first,

  // EVENTS
  input  logic                             loaded,
  input  logic                             ev_row_late,
  input  logic                             ev_weights_late,
  input  logic                             ev_parity,
  input  logic                             ev_malformed,
  input  logic                             ev_dropped,

  // CONFIGURATION TRANSFER (pclk domain)
  input  logic                             presetn,
  input  logic                             xfer_enable,
  input  logic [11:0]                      xfer_width,
  input  logic [11:0]                      xfer_height,
  input  logic [NUM_PLANES-1:0][9:0]       xfer_level,
  input  logic [NUM_PLANES-2:0][15:0]      xfer_recip,
  input  logic                             commit_req,
  output logic                             commit_ack,

  // FLAG CLEAR (pclk domain)
  input  logic [4:0]                       clear_mask,
  input  logic                             clear_req,
  output logic                             clear_ack,

  // STATUS TO APB
  output logic [4:0]                       core_flags,
  output logic                             core_loaded,
  output logic                             core_up,
  output logic [7:0]                       drop_gray,
  output logic [7:0]                       late_gray,

  // CONFIGURATION COPIES
  output logic                             cfg_valid,
  output logic                             cfg_next_sel,
  output logic [1:0]                       cfg_enable,
  output logic [1:0][11:0]                 cfg_width,
  output logic [1:0][11:0]                 cfg_height,
  output logic [1:0]                       cfg_startable,
  output logic [1:0]                       cfg_tall,
  output logic [1:0]                       cfg_wide,
  output logic [1:0][NUM_PLANES-1:0][9:0]  cfg_level,
  output logic [1:0][NUM_PLANES-2:0][15:0] cfg_recip,
  output logic [11:0]                      cfg_newest_width
);

  localparam int DEPTH = 8;                                     // stages tracked behind stage 0

  // RESET
  logic rst_n_local;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n;
  end

  // SYNCHRONIZERS FROM APB
  logic commit_req_sync;
  logic clear_req_sync;

  dmu_sync u_commit_req_sync (
    .clk   (clk),
    .rst_n (rst_n_local),
    .in    (commit_req),
    .out   (commit_req_sync)
  );

  // An APB reset returns the transfer register to its reset values, so no set is taken
  // while the port is low, from two edges after it falls until two edges after it rises.
  logic apb_up;
  logic commit_live;

  dmu_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n_local),
    .in    (presetn),
    .out   (apb_up)
  );

  assign commit_live = commit_req_sync && apb_up;

  dmu_sync u_clear_req_sync (
    .clk   (clk),
    .rst_n (rst_n_local),
    .in    (clear_req),
    .out   (clear_req_sync)
  );

  // BEATS IN FLIGHT
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_sel;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], s0_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_sel <= {stage_sel[DEPTH-2:0], s0_sel};
  end

  // COPY SELECT
  // New beats use copy active_sel, and a loaded set waits in the other copy for a frame start.
  logic active_sel;
  logic pending;
  logic target;
  logic target_busy;
  logic frame_switch;
  logic load;

  assign target = !active_sel;
  assign cfg_next_sel = pending ? target : active_sel;
  assign frame_switch = s0_valid && s0_frame_first;

  // The spare copy is written only when no beat from stage 0 on still reads it.
  assign target_busy = (s0_valid && s0_sel == target)
                    || (stage_valid & ~(stage_sel ^ {DEPTH{target}})) != '0;
  assign load = commit_live && !commit_ack && !pending && !target_busy;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      active_sel <= 1'b0;
      pending <= 1'b0;
      cfg_valid <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (frame_switch) begin
        active_sel <= s0_sel;
      end
      if (load) begin
        pending <= 1'b1;
      end else if (frame_switch && s0_sel != active_sel) begin
        pending <= 1'b0;
      end
      if (load) begin
        cfg_valid <= 1'b1;
      end
      if (!commit_live) begin
        commit_ack <= 1'b0;
      end else if (load) begin
        commit_ack <= 1'b1;
      end
    end
  end

  // COPIES
  // Each copy also keeps the compares that a frame start makes on it.
  always_ff @(posedge clk) begin
    if (load) begin
      cfg_enable[target] <= xfer_enable;
      cfg_width[target] <= xfer_width;
      cfg_height[target] <= xfer_height;
      cfg_startable[target] <= xfer_enable & (xfer_height != '0);
      cfg_tall[target] <= xfer_height > 12'd1;
      cfg_wide[target] <= xfer_width[11:1] != '0;
      cfg_level[target] <= xfer_level;
      cfg_recip[target] <= xfer_recip;
      cfg_newest_width <= xfer_width;
    end
  end

  // STICKY FLAGS
  // An event in the cycle of its clear wins, so the flag stays set.
  logic [4:0] events;
  logic       clear_now;

  assign events = {ev_dropped, ev_malformed, ev_parity, ev_weights_late, ev_row_late};
  assign clear_now = clear_req_sync && !clear_ack;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      core_flags <= '0;
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_sync;
      if (clear_now) begin
        core_flags <= (core_flags & ~clear_mask) | events;
      end else begin
        core_flags <= core_flags | events;
      end
    end
  end

  // DROP COUNT
  logic [7:0] drop_count;
  logic [7:0] drop_next;

  assign drop_next = drop_count + 8'(ev_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      drop_count <= drop_next;
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // LATE COUNT
  // A late line sets one or both late events in the same cycle and counts once.
  logic [7:0] late_count;
  logic [7:0] late_next;

  assign late_next = late_count + 8'(ev_row_late | ev_weights_late);

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      late_count <= '0;
      late_gray <= '0;
    end else begin
      late_count <= late_next;
      late_gray <= late_next ^ (late_next >> 1);
    end
  end

  // CORE UP
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign core_loaded = loaded;

endmodule
