// Corrected pixels into the output register, with a FIFO behind it for a paused sink.
module dmu_out
  import dmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // STAGE 7
  input  logic                      s7_valid,
  input  logic [59:0]               s7_pix,
  input  logic [2*COLORS-1:0][11:0] s7_sum,                   // code plus rounded offset
  input  logic                      s7_correct,
  input  logic                      s7_last,
  input  logic                      s7_first,

  // PIXEL OUT
  output logic                      m_pix_tvalid,
  input  logic                      m_pix_tready,
  output logic [63:0]               m_pix_tdata,
  output logic                      m_pix_tlast,
  output logic                      m_pix_tuser,

  // CREDIT
  output logic                      credit_return
);

  localparam int DEPTH = CREDITS - 1;                           // the output register holds one more
  localparam int POINTER = $clog2(DEPTH);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CLAMP
  logic [59:0] result;

  for (genvar subpixel = 0; subpixel < 2 * COLORS; subpixel++) begin : g_subpixel
    localparam int LANE = subpixel / COLORS;
    localparam int COLOR = subpixel % COLORS;
    localparam int LSB = 30 * LANE + 10 * (COLORS - 1 - COLOR);

    logic [11:0] sum;

    assign sum = s7_sum[subpixel];

    always_comb begin
      if (!s7_correct) begin
        result[LSB +: 10] = s7_pix[LSB +: 10];
      end else if (sum[11]) begin
        result[LSB +: 10] = '0;
      end else if (sum[10]) begin
        result[LSB +: 10] = 10'd1023;
      end else begin
        result[LSB +: 10] = sum[9:0];
      end
    end
  end

  // FIFO
  // Credits bound the beats past the west edge to the output register and DEPTH entries, so the
  // FIFO never overflows. The slot at the tail takes every arriving beat and keeps it only when
  // the tail moves, which leaves the sink's ready out of the slots' enables.
  logic [DEPTH-1:0][61:0] entry;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0] count;
  logic [61:0] incoming;
  logic filled;

  assign incoming = {s7_first, s7_last, result};
  assign filled = count != '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    dmu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (s7_valid & (tail == POINTER'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [61:0] data;

    always_ff @(posedge entry_clk) begin
      data <= incoming;
    end

    assign entry[i] = data;
  end

  // NEXT STATES
  // Every register that the sink's ready steers has its next state worked out for both values of
  // ready, so m_pix_tready only picks one of two at the last mux.
  logic [POINTER-1:0] head_step;
  logic [POINTER-1:0] tail_step;
  logic [1:0] free;
  logic [1:0] pop;
  logic [1:0] push;
  logic [1:0] load;
  logic [1:0] valid_next;
  logic [1:0][POINTER-1:0] head_next;
  logic [1:0][POINTER-1:0] tail_next;
  logic [1:0][POINTER:0] count_next;

  assign head_step = (head == POINTER'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_step = (tail == POINTER'(DEPTH - 1)) ? '0 : tail + 1'b1;
  assign free[0] = !m_pix_tvalid;
  assign free[1] = 1'b1;

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    assign pop[ready] = free[ready] & filled;
    assign push[ready] = s7_valid & !(free[ready] & !filled);
    assign load[ready] = free[ready] & (filled | s7_valid);
    assign valid_next[ready] = free[ready] ? (filled | s7_valid) : m_pix_tvalid;
    assign head_next[ready] = pop[ready] ? head_step : head;
    assign tail_next[ready] = push[ready] ? tail_step : tail;
    assign count_next[ready] = count + (POINTER + 1)'(push[ready]) - (POINTER + 1)'(pop[ready]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head_next[m_pix_tready];
      tail <= tail_next[m_pix_tready];
      count <= count_next[m_pix_tready];
    end
  end

  // OUTPUT REGISTER
  logic [61:0] offered;

  assign offered = filled ? entry[head] : incoming;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tdata <= '0;
      m_pix_tlast <= 1'b0;
      m_pix_tuser <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      m_pix_tvalid <= valid_next[m_pix_tready];
      if (load[m_pix_tready]) begin
        m_pix_tdata <= {2'b00, offered[59:30], 2'b00, offered[29:0]};
        m_pix_tlast <= offered[60];
        m_pix_tuser <= offered[61];
      end
      credit_return <= m_pix_tvalid & m_pix_tready;
    end
  end

endmodule
