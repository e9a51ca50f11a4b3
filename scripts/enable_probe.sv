// Counts the cycles in which each enable register group of the core is loaded.
`define DUT dmu_tb.dut
`define APB dmu_tb.dut.u_apb
`define CDC dmu_tb.dut.u_cdc
`define COEF dmu_tb.dut.u_coef
`define COLBASIS dmu_tb.dut.u_colbasis
`define FETCH dmu_tb.dut.u_fetch
`define OUT dmu_tb.dut.u_out
`define PIX dmu_tb.dut.u_pix_in
`define STORE dmu_tb.dut.u_store

// One group, or one index of a group, on one clock. At each rising edge the
// enable is sampled before the registers update, and a register that then
// changes while its enable was low is counted as missed.
module enable_count #(
  parameter string GROUP = "",
  parameter int    FIRST = -1,          // index within the group, -1 where none
  parameter int    SECOND = -1,
  parameter string CLOCK = "clk",
  parameter int    BITS = 1,
  parameter string SHARED = "-"         // enable that other groups share
) (
  input logic            clock,
  input logic            enable,
  input logic [BITS-1:0] value
);

  longint    cycles = 0;
  longint    enabled = 0;
  longint    changed = 0;
  longint    missed = 0;
  longint    rises = 0;
  logic      last_enable = 1'bx;
  logic [BITS-1:0] last_value = 'x;

  always @(posedge clock) begin
    if (!$isunknown(last_value) && value !== last_value) begin
      changed++;
      if (last_enable === 1'b0) begin
        missed++;
      end
    end
    cycles++;
    if (enable === 1'b1) begin
      enabled++;
      if (last_enable === 1'b0) begin
        rises++;
      end
    end
    last_enable = enable;
    last_value = value;
  end

  final begin
    $display("ENABLE %s %0d %0d %s %0d %0d %0d %0d %0d %0d %s", GROUP, FIRST, SECOND, CLOCK, BITS, cycles, enabled,
             rises, changed, missed, SHARED);
  end

endmodule

module enable_probe;

  wire clk = `DUT.clk;
  wire pclk = `DUT.pclk;

  // APB REGISTERS (pclk)
  wire apb_reset = !`APB.rst_n_local;
  wire apb_write = `APB.write_access;
  wire [11:0] apb_addr = `APB.apb_paddr;
  wire apb_clear_load = `APB.clear_idle && `APB.clear_wanted != 5'b0;
  wire apb_commit = `APB.start_commit;
  wire apb_resend_now = `APB.resend && !`APB.commit_req && !`APB.commit_ack_sync;
  wire apb_core_back = `APB.core_up_sync && !`APB.core_up_seen && `APB.committed && !`APB.commit_req;

  enable_count #(.GROUP("u_apb.apb_prdata"), .CLOCK("pclk"), .BITS(32))
    c_apb_prdata (pclk, apb_reset | `APB.setup_phase, `APB.apb_prdata);
  enable_count #(.GROUP("u_apb.clear_mask"), .CLOCK("pclk"), .BITS(5))
    c_apb_clear_mask (pclk, apb_reset | apb_clear_load, `APB.clear_mask);
  enable_count #(.GROUP("u_apb.clear_req"), .CLOCK("pclk"))
    c_apb_clear_req (pclk, apb_reset | apb_clear_load | (`APB.clear_req && `APB.clear_ack_sync), `APB.clear_req);
  enable_count #(.GROUP("u_apb.commit_req"), .CLOCK("pclk"))
    c_apb_commit_req (pclk, apb_reset | apb_commit | apb_resend_now | (`APB.commit_req && `APB.commit_ack_sync),
      `APB.commit_req);
  enable_count #(.GROUP("u_apb.committed"), .CLOCK("pclk"), .SHARED("u_apb.start_commit"))
    c_apb_committed (pclk, apb_reset | apb_commit, `APB.committed);
  enable_count #(.GROUP("u_apb.ctrl_enable"), .CLOCK("pclk"))
    c_apb_ctrl_enable (pclk, apb_reset | (apb_write && apb_addr == 12'h000), `APB.ctrl_enable);
  enable_count #(.GROUP("u_apb.shadow_width"), .CLOCK("pclk"), .BITS(12))
    c_apb_shadow_width (pclk, apb_reset | (apb_write && apb_addr == 12'h004), `APB.shadow_width);
  enable_count #(.GROUP("u_apb.shadow_height"), .CLOCK("pclk"), .BITS(12))
    c_apb_shadow_height (pclk, apb_reset | (apb_write && apb_addr == 12'h008), `APB.shadow_height);
  enable_count #(.GROUP("u_apb.irq_enable"), .CLOCK("pclk"), .BITS(5), .SHARED("u_apb.irq_enable_write"))
    c_apb_irq_enable (pclk, apb_reset | (apb_write && apb_addr == 12'h014), `APB.irq_enable);
  enable_count #(.GROUP("u_apb.irq_enable_loaded"), .CLOCK("pclk"), .SHARED("u_apb.irq_enable_write"))
    c_apb_irq_enable_loaded (pclk, apb_reset | (apb_write && apb_addr == 12'h014), `APB.irq_enable_loaded);
  enable_count #(.GROUP("u_apb.resend"), .CLOCK("pclk"))
    c_apb_resend (pclk, apb_reset | (!apb_commit && apb_resend_now) | (apb_core_back && !apb_commit), `APB.resend);

  for (genvar p = 0; p < 5; p++) begin : g_level
    enable_count #(.GROUP("u_apb.shadow_level"), .FIRST(p), .CLOCK("pclk"), .BITS(10))
      c_apb_shadow_level (pclk, apb_reset | (apb_write && apb_addr == 12'h040 + 12'(4 * p)), `APB.shadow_level[p]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_recip
    enable_count #(.GROUP("u_apb.shadow_recip"), .FIRST(p), .CLOCK("pclk"), .BITS(16))
      c_apb_shadow_recip (pclk, apb_reset | (apb_write && apb_addr == 12'h080 + 12'(4 * p)), `APB.shadow_recip[p]);
  end

  enable_count #(.GROUP("u_apb.xfer_enable"), .CLOCK("pclk"), .SHARED("u_apb.start_commit"))
    c_apb_xfer_enable (pclk, apb_reset | apb_commit, `APB.xfer_enable);
  enable_count #(.GROUP("u_apb.xfer_width"), .CLOCK("pclk"), .BITS(12), .SHARED("u_apb.start_commit"))
    c_apb_xfer_width (pclk, apb_reset | apb_commit, `APB.xfer_width);
  enable_count #(.GROUP("u_apb.xfer_height"), .CLOCK("pclk"), .BITS(12), .SHARED("u_apb.start_commit"))
    c_apb_xfer_height (pclk, apb_reset | apb_commit, `APB.xfer_height);
  enable_count #(.GROUP("u_apb.xfer_level"), .CLOCK("pclk"), .BITS(50), .SHARED("u_apb.start_commit"))
    c_apb_xfer_level (pclk, apb_reset | apb_commit, `APB.xfer_level);
  enable_count #(.GROUP("u_apb.xfer_recip"), .CLOCK("pclk"), .BITS(64), .SHARED("u_apb.start_commit"))
    c_apb_xfer_recip (pclk, apb_reset | apb_commit, `APB.xfer_recip);

  // CONFIGURATION COPIES
  wire cdc_reset = !`CDC.rst_n_local;
  wire cdc_load = `CDC.load;

  enable_count #(.GROUP("u_cdc.active_sel"))
    c_cdc_active_sel (clk, cdc_reset | `CDC.frame_switch, `CDC.active_sel);
  enable_count #(.GROUP("u_cdc.cfg_newest_width"), .BITS(12))
    c_cdc_cfg_newest_width (clk, cdc_load, `CDC.cfg_newest_width);
  enable_count #(.GROUP("u_cdc.cfg_valid"))
    c_cdc_cfg_valid (clk, cdc_reset | cdc_load, `CDC.cfg_valid);
  enable_count #(.GROUP("u_cdc.commit_ack"))
    c_cdc_commit_ack (clk, cdc_reset | !`CDC.commit_req_sync | cdc_load, `CDC.commit_ack);
  enable_count #(.GROUP("u_cdc.pending"))
    c_cdc_pending (clk, cdc_reset | cdc_load | (`CDC.frame_switch && `CDC.s0_sel != `CDC.active_sel), `CDC.pending);

  for (genvar t = 0; t < 2; t++) begin : g_copy
    wire copy_load = cdc_load && `CDC.target == 1'(t);
    enable_count #(.GROUP("u_cdc.cfg_enable"), .FIRST(t), .SHARED("u_cdc.copy_load"))
      c_cdc_cfg_enable (clk, copy_load, `CDC.cfg_enable[t]);
    enable_count #(.GROUP("u_cdc.cfg_width"), .FIRST(t), .BITS(12), .SHARED("u_cdc.copy_load"))
      c_cdc_cfg_width (clk, copy_load, `CDC.cfg_width[t]);
    enable_count #(.GROUP("u_cdc.cfg_height"), .FIRST(t), .BITS(12), .SHARED("u_cdc.copy_load"))
      c_cdc_cfg_height (clk, copy_load, `CDC.cfg_height[t]);
    enable_count #(.GROUP("u_cdc.cfg_level"), .FIRST(t), .BITS(50), .SHARED("u_cdc.copy_load"))
      c_cdc_cfg_level (clk, copy_load, `CDC.cfg_level[t]);
    enable_count #(.GROUP("u_cdc.cfg_recip"), .FIRST(t), .BITS(64), .SHARED("u_cdc.copy_load"))
      c_cdc_cfg_recip (clk, copy_load, `CDC.cfg_recip[t]);
  end

  // COEFFICIENT UNIT
  // The engine clock runs while its gate is enabled; the sets and the row basis
  // register on that clock and are counted per cycle of clk.
  wire coef_step = `COEF.take | `COEF.next_read;
  wire product_valid = `COEF.product_valid;

  enable_count #(.GROUP("u_coef.engine_clock"))
    c_coef_engine_clock (clk, `COEF.u_clock_gate.enable, 1'b0);
  enable_count #(.GROUP("u_coef.basis_current"), .BITS(96))
    c_coef_basis_current (clk, `COEF.s1_valid & `COEF.s1_line_first, `COEF.basis_current);
  enable_count #(.GROUP("u_coef.basis_next"), .BITS(96))
    c_coef_basis_next (clk, `COEF.tag2_valid & `COEF.tag2_basis, `COEF.basis_next);
  enable_count #(.GROUP("u_coef.s2_coef"), .BITS(480))
    c_coef_s2_coef (clk, `COEF.s1_valid & (`COEF.s1_line_first | `COEF.s1_block_first), `COEF.s2_coef);
  enable_count #(.GROUP("u_coef.next_addr"), .BITS(9))
    c_coef_next_addr (clk, coef_step, `COEF.next_addr);
  enable_count #(.GROUP("u_coef.next_left"), .BITS(3))
    c_coef_next_left (clk, !`COEF.reset_n | coef_step, `COEF.next_left);

  // Word w of a store read fills coefficients 16w to 16w + 15 of the set.
  for (genvar w = 0; w < 4; w++) begin : g_word
    localparam int LOW = 16 * w;
    localparam int HIGH = (w == 3) ? 59 : 16 * w + 15;
    wire word_product = product_valid & (`COEF.product_index == 2'(w));
    enable_count #(.GROUP("u_coef.first_set"), .FIRST(w), .BITS(8 * (HIGH - LOW + 1)))
      c_coef_first_set (clk, word_product & `COEF.product_first, `COEF.first_set[HIGH:LOW]);
    enable_count #(.GROUP("u_coef.next_set"), .FIRST(w), .BITS(8 * (HIGH - LOW + 1)))
      c_coef_next_set (clk, word_product & !`COEF.product_first, `COEF.next_set[HIGH:LOW]);
  end

  // COLUMN-BASIS BANKS
  for (genvar g = 0; g < 4; g++) begin : g_group
    enable_count #(.GROUP("u_colbasis.g_group.count"), .FIRST(g), .BITS(11))
      c_colbasis_count (clk, !`COLBASIS.reset_n | `COLBASIS.pix_accept, `COLBASIS.g_group[g].count);
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar b = 0; b < 8; b++) begin : g_bank
      enable_count #(.GROUP("u_colbasis.g_lane.g_bank.word"), .FIRST(l), .SECOND(b), .BITS(120),
                     .SHARED("u_colbasis.read_done"))
        c_colbasis_word (clk, `COLBASIS.g_lane[l].g_bank[b].read_done, `COLBASIS.g_lane[l].g_bank[b].word);
      enable_count #(.GROUP("u_colbasis.g_lane.g_bank.word_part"), .FIRST(l), .SECOND(b), .BITS(32),
                     .SHARED("u_colbasis.read_done"))
        c_colbasis_word_part (clk, `COLBASIS.g_lane[l].g_bank[b].read_done, `COLBASIS.g_lane[l].g_bank[b].word_part);
    end
  end

  // FETCH
  wire fetch_reset = !`FETCH.reset_n;
  wire fetch_pop = `FETCH.pop;
  wire fetch_idle = `FETCH.state == 2'd0;
  wire fetch_column = `FETCH.state == 2'd2;
  wire fetch_skip = `FETCH.state == 2'd3;
  wire fetch_record = `FETCH.state == 2'd1 || fetch_column;
  wire fetch_column_request = `FETCH.head_valid & `FETCH.head_user == 2'd0 & ~`FETCH.load_grant;
  wire fetch_start = fetch_column_request | (fetch_pop & ~`FETCH.head_last);
  wire fetch_bad_end = fetch_pop & (`FETCH.early_last | `FETCH.long_record);

  enable_count #(.GROUP("u_fetch.state"), .BITS(2))
    c_fetch_state (clk,
      fetch_reset | (fetch_idle & fetch_start) | ((fetch_skip | fetch_record) & fetch_pop & `FETCH.head_last),
      `FETCH.state);
  enable_count #(.GROUP("u_fetch.checking"))
    c_fetch_checking (clk,
      fetch_reset | (fetch_idle & fetch_start) | (fetch_record & fetch_bad_end),
      `FETCH.checking);
  enable_count #(.GROUP("u_fetch.writing"))
    c_fetch_writing (clk,
      fetch_reset | (fetch_idle & fetch_start) | (fetch_record & (fetch_bad_end | (fetch_pop & `FETCH.row_started))),
      `FETCH.writing);
  enable_count #(.GROUP("u_fetch.last_word"), .BITS(12))
    c_fetch_last_word (clk, fetch_idle, `FETCH.last_word);
  enable_count #(.GROUP("u_fetch.word"), .BITS(12))
    c_fetch_word (clk, fetch_idle | fetch_pop, `FETCH.word);
  enable_count #(.GROUP("u_fetch.loaded"))
    c_fetch_loaded (clk, fetch_reset | (fetch_column & `FETCH.load_grant), `FETCH.loaded);
  enable_count #(.GROUP("u_fetch.read_slot"), .BITS(3))
    c_fetch_read_slot (clk, fetch_reset | fetch_pop, `FETCH.read_slot);
  enable_count #(.GROUP("u_fetch.write_slot"), .BITS(3))
    c_fetch_write_slot (clk, fetch_reset | `FETCH.push, `FETCH.write_slot);

  for (genvar i = 0; i < 3; i++) begin : g_slot
    wire slot_write = `FETCH.beat_ready & `FETCH.write_slot[i];
    enable_count #(.GROUP("u_fetch.slot_data"), .FIRST(i), .BITS(128), .SHARED("u_fetch.slot_write"))
      c_fetch_slot_data (clk, slot_write, `FETCH.slot_data[i]);
    enable_count #(.GROUP("u_fetch.slot_user"), .FIRST(i), .BITS(2), .SHARED("u_fetch.slot_write"))
      c_fetch_slot_user (clk, slot_write, `FETCH.slot_user[i]);
    enable_count #(.GROUP("u_fetch.slot_last"), .FIRST(i), .SHARED("u_fetch.slot_write"))
      c_fetch_slot_last (clk, slot_write, `FETCH.slot_last[i]);
    enable_count #(.GROUP("u_fetch.slot_frame"), .FIRST(i), .BITS(2), .SHARED("u_fetch.slot_write"))
      c_fetch_slot_frame (clk, slot_write, `FETCH.slot_frame[i]);
    enable_count #(.GROUP("u_fetch.slot_line"), .FIRST(i), .BITS(12), .SHARED("u_fetch.slot_write"))
      c_fetch_slot_line (clk, slot_write, `FETCH.slot_line[i]);
    enable_count #(.GROUP("u_fetch.slot_last_word"), .FIRST(i), .BITS(12), .SHARED("u_fetch.slot_write"))
      c_fetch_slot_last_word (clk, slot_write, `FETCH.slot_last_word[i]);
  end

  // OUTPUT
  wire out_load = !`OUT.reset_n | (`OUT.m_pix_tready ? `OUT.load[1] : `OUT.load[0]);

  enable_count #(.GROUP("u_out.m_pix_tdata"), .BITS(64), .SHARED("u_out.load"))
    c_out_m_pix_tdata (clk, out_load, `OUT.m_pix_tdata);
  enable_count #(.GROUP("u_out.m_pix_tlast"), .SHARED("u_out.load"))
    c_out_m_pix_tlast (clk, out_load, `OUT.m_pix_tlast);
  enable_count #(.GROUP("u_out.m_pix_tuser"), .SHARED("u_out.load"))
    c_out_m_pix_tuser (clk, out_load, `OUT.m_pix_tuser);

  for (genvar e = 0; e < 10; e++) begin : g_entry
    enable_count #(.GROUP("u_out.entry"), .FIRST(e), .BITS(62))
      c_out_entry (clk, `OUT.s7_valid & `OUT.tail == 4'(e), `OUT.entry[e]);
  end

  // PIXEL INPUT
  wire pix_reset = !`PIX.reset_n;
  wire frame_start = pix_reset | `PIX.frame_start;
  wire line_start = pix_reset | `PIX.line_start;

  enable_count #(.GROUP("u_pix_in.frame_enable"), .SHARED("u_pix_in.frame_start"))
    c_pix_frame_enable (clk, frame_start, `PIX.frame_enable);
  enable_count #(.GROUP("u_pix_in.frame_sel"), .SHARED("u_pix_in.frame_start"))
    c_pix_frame_sel (clk, frame_start, `PIX.frame_sel);
  enable_count #(.GROUP("u_pix_in.frame_width"), .BITS(12), .SHARED("u_pix_in.frame_start"))
    c_pix_frame_width (clk, frame_start, `PIX.frame_width);
  enable_count #(.GROUP("u_pix_in.frame_height"), .BITS(12), .SHARED("u_pix_in.frame_start"))
    c_pix_frame_height (clk, frame_start, `PIX.frame_height);
  enable_count #(.GROUP("u_pix_in.locked"), .SHARED("u_pix_in.frame_start"))
    c_pix_locked (clk, frame_start, `PIX.locked);
  enable_count #(.GROUP("u_pix_in.pos_frame"), .BITS(2), .SHARED("u_pix_in.frame_start"))
    c_pix_pos_frame (clk, frame_start, `PIX.pos_frame);
  enable_count #(.GROUP("u_pix_in.line"), .BITS(12), .SHARED("u_pix_in.line_start"))
    c_pix_line (clk, line_start, `PIX.line);
  enable_count #(.GROUP("u_pix_in.line_correct"), .SHARED("u_pix_in.line_start"))
    c_pix_line_correct (clk, line_start, `PIX.line_correct);
  enable_count #(.GROUP("u_pix_in.pos_in_height"), .SHARED("u_pix_in.line_start"))
    c_pix_pos_in_height (clk, line_start, `PIX.pos_in_height);
  enable_count #(.GROUP("u_pix_in.pos_next_line"), .BITS(12))
    c_pix_pos_next_line (clk,
      pix_reset | (`PIX.line_start & (`PIX.s_pix_tuser | `PIX.pos_next_line != 12'hfff)),
      `PIX.pos_next_line);
  enable_count #(.GROUP("u_pix_in.line_open"))
    c_pix_line_open (clk, pix_reset | `PIX.pix_accept, `PIX.line_open);
  enable_count #(.GROUP("u_pix_in.pair_count"), .BITS(11))
    c_pix_pair_count (clk,
      pix_reset | (`PIX.pix_accept & (`PIX.s_pix_tlast | `PIX.s_pix_tuser | `PIX.pair_count != 11'h7ff)),
      `PIX.pair_count);

  // STORE
  wire store_reset = !`STORE.reset_n;
  wire store_take = `STORE.st_wr_ready;

  enable_count #(.GROUP("u_store.buffer_tag"), .BITS(9), .SHARED("u_store.st_wr_ready"))
    c_store_buffer_tag (clk, store_take, `STORE.buffer_tag);
  enable_count #(.GROUP("u_store.buffer_kind"), .SHARED("u_store.st_wr_ready"))
    c_store_buffer_kind (clk, store_take, `STORE.buffer_kind);
  enable_count #(.GROUP("u_store.buffer_addr"), .BITS(9), .SHARED("u_store.st_wr_ready"))
    c_store_buffer_addr (clk, store_take, `STORE.buffer_addr);
  enable_count #(.GROUP("u_store.buffer_data"), .BITS(128), .SHARED("u_store.st_wr_ready"))
    c_store_buffer_data (clk, store_take, `STORE.buffer_data);
  enable_count #(.GROUP("u_store.buffer_last"), .SHARED("u_store.st_wr_ready"))
    c_store_buffer_last (clk, store_take, `STORE.buffer_last);
  enable_count #(.GROUP("u_store.buffer_first"), .SHARED("u_store.st_wr_ready"))
    c_store_buffer_first (clk, store_take, `STORE.buffer_first);
  enable_count #(.GROUP("u_store.capture_select"), .BITS(2))
    c_store_capture_select (clk, `STORE.read_pending != 4'd0, `STORE.capture_select);
  enable_count #(.GROUP("u_store.current_half"))
    c_store_current_half (clk, store_reset | `STORE.row_start, `STORE.current_half);

  for (genvar i = 0; i < 4; i++) begin : g_sram
    enable_count #(.GROUP("u_store.capture"), .FIRST(i), .BITS(128))
      c_store_capture (clk, `STORE.read_pending[i], `STORE.capture[i]);
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    wire released = store_reset | `STORE.release_half[h];
    wire this_half = `STORE.buffer_half == 1'(h);
    enable_count #(.GROUP("u_store.half_tag"), .FIRST(h), .BITS(9))
      c_store_half_tag (clk, released, `STORE.half_tag[h]);
    enable_count #(.GROUP("u_store.weights_done"), .FIRST(h))
      c_store_weights_done (clk,
        released | (this_half & (`STORE.weights_end | `STORE.weights_start)),
        `STORE.weights_done[h]);
    for (genvar s = 0; s < 32; s++) begin : g_row
      enable_count #(.GROUP("u_store.row_present"), .FIRST(h), .SECOND(s))
        c_store_row_present (clk,
          released | (this_half & `STORE.row_write & `STORE.buffer_addr[4:0] == 5'(s)),
          `STORE.row_present[h][s]);
    end
  end

endmodule

bind dmu_tb enable_probe enable_probe ();

`undef DUT
`undef APB
`undef CDC
`undef COEF
`undef COLBASIS
`undef FETCH
`undef OUT
`undef PIX
`undef STORE
