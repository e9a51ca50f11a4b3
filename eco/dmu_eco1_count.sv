// Late-line count of ECO 1 in the core domain, as in the patched crossing unit.
module dmu_eco1_count (
  input  logic       clk,
  input  logic       rst_n_local,
  input  logic       ev_row_late,
  input  logic       ev_weights_late,
  output logic [7:0] late_gray
);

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

endmodule
