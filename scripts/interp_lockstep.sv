module interp_tb;
  import r3_dmu_pkg::*;
  logic clk = 0, rst_n = 0;
  logic [59:0] s1_pix, s2_pix;
  logic s1_sel, s2_sel, s1_valid, s2_valid;
  logic [1:0][NUM_PLANES-1:0][9:0] level;
  logic [1:0][NUM_PLANES-2:0][15:0] recip;
  logic [2*COLORS*NUM_PLANES-1:0][11:0] offset;
  logic v2, v3; logic [59:0] p2, p3; logic [5:0][11:0] sum2, sum3;
  r2_dmu_interp u2 (.clk, .rst_n, .s2_valid, .s2_pix, .s2_last(1'b0), .s2_first(1'b0), .s2_sel, .s2_correct(1'b1),
    .s2_parity_ok(1'b1), .cfg_level(level), .cfg_recip(recip), .s5_offset(offset), .s7_valid(v2), .s7_pix(p2),
    .s7_sum(sum2), .s7_correct(), .s7_last(), .s7_first(), .ev_parity());
  r3_dmu_interp u3 (.clk, .rst_n, .s1_pix, .s1_sel, .s2_valid, .s2_pix, .s2_last(1'b0), .s2_first(1'b0), .s2_sel,
    .s2_correct(1'b1), .s2_parity_ok(1'b1), .cfg_level(level), .cfg_recip(recip), .s5_offset(offset), .s7_valid(v3),
    .s7_pix(p3), .s7_sum(sum3), .s7_correct(), .s7_last(), .s7_first(), .ev_parity());
  always #1 clk = ~clk;
  always @(posedge clk) begin s2_pix <= s1_pix; s2_sel <= s1_sel; s2_valid <= s1_valid; end
  int errors = 0, checks = 0;
  initial begin
    s1_pix = 0; s1_sel = 0; s1_valid = 0; level = 0; recip = 0; offset = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (int segment = 0; segment < 4000; segment++) begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < NUM_PLANES; p++) level[c][p] = ($urandom % 3 == 0) ? $urandom : (p * 200 + $urandom % 64);
        for (int p = 0; p < NUM_PLANES - 1; p++) recip[c][p] = ($urandom % 4 == 0) ? 16'hffff : $urandom;
      end
      for (int cycle = 0; cycle < 60; cycle++) begin
        @(negedge clk);
        s1_valid = cycle < 48;
        s1_sel = $urandom;
        for (int k = 0; k < 6; k++) begin
          int p = $urandom % NUM_PLANES;
          s1_pix[k * 10 +: 10] = ($urandom % 2) ? level[s1_sel][p] + ($urandom % 3) - 1 : $urandom;
        end
        for (int k = 0; k < 2 * COLORS * NUM_PLANES; k++) offset[k] = $urandom;
        if (v2 !== v3 || (v2 && (sum2 !== sum3 || p2 !== p3))) begin
          errors++;
          if (errors < 5) $display("MISMATCH segment %0d cycle %0d %h %h", segment, cycle, sum2, sum3);
        end
        if (v2) checks++;
      end
    end
    $display("INTERP TEST %s: %0d beats, %0d mismatches", errors || checks == 0 ? "FAIL" : "PASS", checks, errors);
    $finish;
  end
endmodule
