// Checks that no control output of the engine is unknown after its resets.
`timescale 1ns/1ps

module dmu_reset_x_tb;
  import dmu_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_WIDTH = 12'h004;
  localparam logic [11:0] ADDR_HEIGHT = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam int FRAME_WIDTH = 32;
  localparam int FRAME_HEIGHT = 32;
  localparam int LINE_BEATS = FRAME_WIDTH / 2;
  localparam int FRAME_BEATS = LINE_BEATS * FRAME_HEIGHT;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.357 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // PORTS
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic                   s_pix_tvalid = 1'b0;
  logic                   s_pix_tready;
  logic [63:0]            s_pix_tdata = '0;
  logic                   s_pix_tlast = 1'b0;
  logic                   s_pix_tuser = 1'b0;
  logic                   m_pix_tvalid;
  logic                   m_pix_tready = 1'b1;
  logic [63:0]            m_pix_tdata;
  logic                   m_pix_tlast;
  logic                   m_pix_tuser;
  logic                   s_fetch_tvalid = 1'b0;
  logic                   s_fetch_tready;
  logic [127:0]           s_fetch_tdata = '0;
  logic [1:0]             s_fetch_tuser = '0;
  logic                   s_fetch_tlast = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   irq;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dmu u_dmu (.*);

  // X CHECKS
  // Each clock's outputs are sampled at its falling edge, from the release of its own reset on.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int apb_samples = 0;

  task automatic report(string name, logic [SCAN_CHAINS-1:0] value);
    errors++;
    if (errors <= 10)
      $display("%t: X on %s (%0b)", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(s_pix_tready)) report("s_pix_tready", s_pix_tready);
      if ($isunknown(s_fetch_tready)) report("s_fetch_tready", s_fetch_tready);
      if ($isunknown(m_pix_tvalid)) report("m_pix_tvalid", m_pix_tvalid);
      if ($isunknown(m_pix_tlast)) report("m_pix_tlast", m_pix_tlast);
      if ($isunknown(m_pix_tuser)) report("m_pix_tuser", m_pix_tuser);
      if ($isunknown(scan_out)) report("scan_out", scan_out);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
      if ($isunknown(irq)) report("irq", irq);
    end
  end

  // START STATE
  // Outputs known before the resets can act mean the registers were initialized, and the check would prove nothing.
  initial begin
    @(negedge clk);
    if (!$isunknown({m_pix_tvalid, s_fetch_tready})) begin
      errors++;
      $display("%t: registers start known", $realtime);
    end
  end

  // PIXEL SOURCE
  // Frames of 32 x 32 pixels are offered from the core reset on. A beat is held until it is taken.
  bit pixels_on = 1'b0;
  int beats_taken = 0;
  int beats_out = 0;
  int beat = 0;

  always @(posedge clk) begin
    if (m_pix_tvalid === 1'b1)
      beats_out++;
    if (s_pix_tvalid && s_pix_tready === 1'b1) begin
      beats_taken++;
      beat = (beat + 1) % FRAME_BEATS;
    end
    s_pix_tvalid <= pixels_on;
    s_pix_tdata <= {2'b00, 30'(beat * 7919), 2'b00, 30'(beat * 104729)};
    s_pix_tuser <= beat == 0;
    s_pix_tlast <= beat % LINE_BEATS == LINE_BEATS - 1;
  end

  // APB
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic commit(bit enable);
    apb_write(ADDR_WIDTH, FRAME_WIDTH);
    apb_write(ADDR_HEIGHT, FRAME_HEIGHT);
    apb_write(ADDR_CTRL, 32'(enable));
    apb_write(ADDR_COMMIT, 1);
  endtask

  task automatic wait_beats(int count);
    int target;
    target = beats_taken + count;
    while (beats_taken < target)
      @(posedge clk);
  endtask

  // MAIN
  initial begin
    fork
      begin
        fork
          repeat (24) @(posedge clk);
          #15;
        join
        rst_n <= 1'b1;
        @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        presetn <= 1'b1;
        @(posedge pclk);
        apb_checked = 1'b1;
      end
    join
    pixels_on = 1'b1;

    // Correction off, no register written
    repeat (400) @(posedge clk);
    if (beats_taken != 0) begin
      errors++;
      $display("%t: %0d beats taken before any commit", $realtime, beats_taken);
    end

    // Uncorrected frame, then a corrected one
    apb_write(ADDR_IRQ_ENABLE, 32'h1F);
    commit(1'b0);
    wait_beats(FRAME_BEATS + FRAME_BEATS / 2);
    commit(1'b1);
    wait_beats(FRAME_BEATS + FRAME_BEATS / 2);
    repeat (40) @(posedge clk);

    $display("%0d core and %0d APB samples, %0d beats in, %0d out, %0d unknown", core_samples, apb_samples,
             beats_taken, beats_out, errors);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("%0d unknown control outputs after reset", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $display("RESET X FAIL");
    $error("stalled after %0d beats", beats_taken);
    $finish;
  end

endmodule
