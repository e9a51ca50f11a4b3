module mac_tb;
  import r3_dmu_pkg::*;
  logic clk = 0, rst_n = 0;
  logic s2_valid, s2_correct;
  logic [119:0] b0, b1;
  logic [TERMS*NUM_PLANES*8-1:0] coef;
  logic [2*COLORS*NUM_PLANES-1:0][11:0] o2, o3;
  r2_dmu_mac u2 (.clk, .rst_n, .scan_en(1'b0), .s2_valid, .s2_correct, .s2_basis0(b0), .s2_basis1(b1), .s2_coef(coef), .s5_offset(o2));
  r3_dmu_mac u3 (.clk, .rst_n, .scan_en(1'b0), .s2_valid, .s2_correct, .s2_basis0(b0), .s2_basis1(b1), .s2_coef(coef), .s5_offset(o3));
  always #1 clk = ~clk;
  int errors = 0, checks = 0;
  function automatic logic [9:0] pick10(int mode);
    case (mode % 4) 0: return 10'h200; 1: return 10'h1ff; 2: return $urandom; default: return $urandom % 8;
    endcase
  endfunction
  initial begin
    s2_valid = 1; s2_correct = 1; b0 = 0; b1 = 0; coef = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      if (cycle > 5 && o2 !== o3) begin errors++; if (errors < 5) $display("MISMATCH cycle %0d %h %h", cycle, o2, o3); end
      checks++;
      for (int t = 0; t < 12; t++) begin
        int m = $urandom % 3;
        b0[t*10 +: 10] = m == 0 ? pick10($urandom) : $urandom;
        b1[t*10 +: 10] = m == 1 ? pick10($urandom) : $urandom;
      end
      for (int k = 0; k < TERMS*NUM_PLANES; k++) begin
        int m = $urandom % 4;
        coef[k*8 +: 8] = m == 0 ? 8'h80 : m == 1 ? 8'h7f : $urandom;
      end
    end
    $display("MAC TEST %s: %0d cycles, %0d mismatches", errors ? "FAIL" : "PASS", checks, errors);
    $finish;
  end
endmodule
