// Corrected pixels into the output register, with a FIFO behind it for a paused sink.
module dmu_out
  import dmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // STAGE 7
  input  logic                      s7_valid,
  input  logic [59:0]               s7_pix,
  input  logic [2*COLORS-1:0][11:0] s7_delta,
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

  // ADD, ROUND AND CLAMP
  logic [59:0] result;

  for (genvar subpixel = 0; subpixel < 2 * COLORS; subpixel++) begin : g_subpixel
    localparam int LANE = subpixel / COLORS;
    localparam int COLOR = subpixel % COLORS;
    localparam int LSB = 30 * LANE + 10 * (COLORS - 1 - COLOR);

    logic [9:0] code;
    logic signed [12:0] rounded;
    logic signed [11:0] sum;

    assign code = s7_pix[LSB +: 10];
    assign rounded = 13'($signed(s7_delta[subpixel])) + 13'sd2;
    assign sum = $signed({2'b00, code}) + 12'(rounded >>> 2);

    always_comb begin
      if (!s7_correct) begin
        result[LSB +: 10] = code;
      end else if (sum < 0) begin
        result[LSB +: 10] = '0;
      end else if (sum > 12'sd1023) begin
        result[LSB +: 10] = 10'd1023;
      end else begin
        result[LSB +: 10] = sum[9:0];
      end
    end
  end

  // FIFO
  // Credits bound the beats past the west edge to the output register and DEPTH entries, so the
  // FIFO never overflows.
  logic [DEPTH-1:0][61:0] entry;
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0] count;
  logic filled;
  logic free;
  logic push;
  logic pop;

  assign filled = count != '0;
  assign free = !m_pix_tvalid | m_pix_tready;
  assign pop = free & filled;
  assign push = s7_valid & !(free & !filled);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= {s7_first, s7_last, result};
    end
  end

  // OUTPUT REGISTER
  logic [61:0] offered;

  assign offered = filled ? entry[head] : {s7_first, s7_last, result};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tdata <= '0;
      m_pix_tlast <= 1'b0;
      m_pix_tuser <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (free) begin
        m_pix_tvalid <= filled | s7_valid;
      end
      if (free && (filled || s7_valid)) begin
        m_pix_tdata <= {2'b00, offered[59:30], 2'b00, offered[29:0]};
        m_pix_tlast <= offered[60];
        m_pix_tuser <= offered[61];
      end
      credit_return <= m_pix_tvalid & m_pix_tready;
    end
  end

endmodule
