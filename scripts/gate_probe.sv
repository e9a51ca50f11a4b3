// Counts the enabled cycles of release 2.0's register clock gates and the interface traffic that bounds them.
`define DUT dmu_tb.dut
`define COLBASIS dmu_tb.dut.u_colbasis
`define FETCH dmu_tb.dut.u_fetch
`define OUT dmu_tb.dut.u_out
`define STORE dmu_tb.dut.u_store

// One gate. The enable is sampled at the rising edge, before the registers
// behind it update, which is the value that the cell's latch holds.
module gate_count #(
  parameter string NAME = "",
  parameter string GROUP = ""
) (
  input logic clock,
  input logic counting,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;

  always @(posedge clock) begin
    if (counting) begin
      cycles++;
      if (enable === 1'b1) begin
        enabled++;
      end else if (enable !== 1'b0) begin
        unknown++;
      end
    end
  end

  final begin
    $display("GATE %s %s %0d %0d %0d", NAME, GROUP, cycles, enabled, unknown);
  end

endmodule

module gate_probe;

  localparam int WINDOWS = 8;                   // column-basis banks of one lane

  wire clk = `DUT.clk;
  wire counting = `DUT.rst_n === 1'b1 && `DUT.scan_en === 1'b0;

  // PLANTED FAULT
  // A stuck-high enable is made by forcing the cell's ENA pin, so the probe
  // reads the same forced value that opens the gate.
  string stuck = "-";

  initial begin
    void'($value$plusargs("stuck_gate=%s", stuck));
  end

  // GATES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar b = 0; b < WINDOWS; b++) begin : g_bank
      localparam string NAME = $sformatf("u_colbasis.g_lane[%0d].g_bank[%0d].u_capture_gate", l, b);
      gate_count #(.NAME(NAME), .GROUP("colbasis"))
        c_gate (clk, counting, `COLBASIS.g_lane[l].g_bank[b].u_capture_gate.u_icg.ENA);
      initial begin
        #0;
        if (stuck == NAME) begin
          force `COLBASIS.g_lane[l].g_bank[b].u_capture_gate.u_icg.ENA = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sram
    localparam string NAME = $sformatf("u_store.g_sram[%0d].u_capture_gate", i);
    gate_count #(.NAME(NAME), .GROUP("store"))
      c_gate (clk, counting, `STORE.g_sram[i].u_capture_gate.u_icg.ENA);
    initial begin
      #0;
      if (stuck == NAME) begin
        force `STORE.g_sram[i].u_capture_gate.u_icg.ENA = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot
    localparam string NAME = $sformatf("u_fetch.g_slot[%0d].u_slot_gate", i);
    gate_count #(.NAME(NAME), .GROUP("fetch"))
      c_gate (clk, counting, `FETCH.g_slot[i].u_slot_gate.u_icg.ENA);
    initial begin
      #0;
      if (stuck == NAME) begin
        force `FETCH.g_slot[i].u_slot_gate.u_icg.ENA = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_entry
    localparam string NAME = $sformatf("u_out.g_entry[%0d].u_entry_gate", i);
    gate_count #(.NAME(NAME), .GROUP("out"))
      c_gate (clk, counting, `OUT.g_entry[i].u_entry_gate.u_icg.ENA);
    initial begin
      #0;
      if (stuck == NAME) begin
        force `OUT.g_entry[i].u_entry_gate.u_icg.ENA = 1'b1;
      end
    end
  end

  // PIXEL INPUT
  // The line position is rebuilt from the port alone, with the line rules of
  // the interface (tlast ends a line, tuser starts a frame at pair 0).
  wire pix_ready = `DUT.s_pix_tready === 1'b1;
  wire pix_accept = pix_ready && `DUT.s_pix_tvalid === 1'b1;

  longint cycles = 0;
  longint pix_ready_cycles = 0;
  longint pix_pairs = 0;
  longint pix_lines = 0;
  longint window_ready[WINDOWS];
  longint window_pairs[WINDOWS];
  logic [10:0] position = '0;

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_ready[w] = 0;
      window_pairs[w] = 0;
    end
  end

  always @(posedge clk) begin
    if (`DUT.rst_n !== 1'b1) begin
      position <= '0;
    end else if (pix_accept) begin
      if (`DUT.s_pix_tlast === 1'b1) begin
        position <= '0;
      end else if (`DUT.s_pix_tuser === 1'b1) begin
        position <= 11'd1;
      end else begin
        position <= position + 11'd1;
      end
    end
    if (counting) begin
      cycles++;
      if (pix_ready) begin
        pix_ready_cycles++;
        window_ready[position[10:8]]++;
      end
      if (pix_accept) begin
        pix_pairs++;
        window_pairs[position[10:8]]++;
        if (`DUT.s_pix_tlast === 1'b1) begin
          pix_lines++;
        end
      end
    end
  end

  // FETCH STREAM AND OUTPUT
  longint fetch_ready_cycles = 0;
  longint fetch_beats = 0;
  longint out_beats = 0;

  always @(posedge clk) begin
    if (counting) begin
      if (`DUT.s_fetch_tready === 1'b1) begin
        fetch_ready_cycles++;
        if (`DUT.s_fetch_tvalid === 1'b1) begin
          fetch_beats++;
        end
      end
      if (`DUT.m_pix_tvalid === 1'b1 && `DUT.m_pix_tready === 1'b1) begin
        out_beats++;
      end
    end
  end

  final begin
    $display("COUNT stuck_gate %s", stuck);
    $display("COUNT cycles %0d", cycles);
    $display("COUNT pix_ready %0d", pix_ready_cycles);
    $display("COUNT pix_pairs %0d", pix_pairs);
    $display("COUNT pix_lines %0d", pix_lines);
    for (int w = 0; w < WINDOWS; w++) begin
      $display("COUNT window_ready[%0d] %0d", w, window_ready[w]);
      $display("COUNT window_pairs[%0d] %0d", w, window_pairs[w]);
    end
    $display("COUNT fetch_ready %0d", fetch_ready_cycles);
    $display("COUNT fetch_beats %0d", fetch_beats);
    $display("COUNT out_beats %0d", out_beats);
  end

endmodule

bind dmu_tb gate_probe gate_probe ();

`undef DUT
`undef COLBASIS
`undef FETCH
`undef OUT
`undef STORE
