  // COPY GUARD
  // A beat's bracket is compared in stage 1 and its span and reciprocal taken in stage 2,
  // both from the copy it selects, so no load may write that copy under a valid beat in
  // stages 0 to 2.
  always @(posedge clk) begin
    if ($sampled(candidate.u_cdc.load)
        && (($sampled(candidate.u_pix_in.s0_valid) && $sampled(candidate.u_pix_in.s0_sel) == $sampled(candidate.u_cdc.target))
         || ($sampled(candidate.u_pix_in.s1_valid) && $sampled(candidate.u_pix_in.s1_sel) == $sampled(candidate.u_cdc.target))
         || ($sampled(candidate.u_pix_in.s2_valid) && $sampled(candidate.u_pix_in.s2_sel) == $sampled(candidate.u_cdc.target))))
      violation($sformatf("a load writes copy %0d under a valid beat in stages 0 to 2", $sampled(candidate.u_cdc.target)));
  end
