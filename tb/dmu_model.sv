package dmu_model;

  // SIZES
  localparam int PLANES = dmu_pkg::NUM_PLANES;
  localparam int RANKS = dmu_pkg::RANKS;
  localparam int COLORS = dmu_pkg::COLORS;
  localparam int TERMS = COLORS * RANKS;            // basis values of one column or line, index 4c + r
  localparam int COEFS = TERMS * PLANES;            // weights of one block, index 12p + 4c + r
  localparam int WEIGHT_WORDS = (COEFS + 15) / 16;
  localparam int BLOCK = dmu_pkg::BLOCK;
  localparam int CREDITS = dmu_pkg::CREDITS;

  // First-block work of the coefficient unit, and the fetch-to-store delay with the port free
  localparam int FIRST_BLOCK_CYCLES = PLANES > 4 ? 9 : 8;
  localparam int INPUT_REGISTER_CYCLES = 1;         // a fetch beat waits there before it enters the skid buffer
  localparam int WRITE_DELAY = INPUT_REGISTER_CYCLES + 2;

  typedef int terms_t[TERMS];
  typedef int coefs_t[COEFS];
  typedef int levels_t[PLANES];
  typedef int recips_t[PLANES-1];
  typedef int offsets_t[PLANES];

  // ARITHMETIC
  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int coefficient(int weight, int row);
    return saturate((weight * row + 64) >>> 7, 8);
  endfunction

  function automatic coefs_t block_coefficients(coefs_t weights, terms_t row);
    coefs_t k;
    for (int i = 0; i < COEFS; i++)
      k[i] = coefficient(weights[i], row[i % TERMS]);
    return k;
  endfunction

  // Offset of plane p and color c for one column, in quarter codes
  function automatic int plane_offset(coefs_t k, terms_t column, int plane, int color);
    int sum;
    sum = 0;
    for (int r = 0; r < RANKS; r++)
      sum += k[TERMS * plane + RANKS * color + r] * column[RANKS * color + r];
    return saturate((sum + 64) >>> 7, 12);
  endfunction

  function automatic int blend(int code, offsets_t offset, levels_t level, recips_t recip);
    int p;
    int fraction;
    if (code < level[0])
      return offset[0];
    if (code >= level[PLANES-1])
      return offset[PLANES-1];
    p = 0;
    for (int i = 0; i < PLANES - 1; i++)
      if (level[i] <= code)
        p = i;
    fraction = ((code - level[p]) * recip[p] + 128) >> 8;
    if (fraction > 256)
      fraction = 256;
    return offset[p] + (((offset[p+1] - offset[p]) * fraction + 128) >>> 8);
  endfunction

  function automatic int output_code(int code, int delta);
    return clamp(code + ((delta + 2) >>> 2), 0, 1023);
  endfunction

  function automatic int correct_subpixel(int code, coefs_t k, terms_t column, int color,
                                          levels_t level, recips_t recip);
    offsets_t offset;
    for (int p = 0; p < PLANES; p++)
      offset[p] = plane_offset(k, column, p, color);
    return output_code(code, blend(code, offset, level, recip));
  endfunction

  // One pixel as {R, G, B}
  function automatic logic [29:0] correct_pixel(logic [29:0] pixel, coefs_t k, terms_t column,
                                                levels_t level, recips_t recip);
    logic [29:0] result;
    for (int c = 0; c < COLORS; c++) begin
      int code;
      code = int'(pixel[10 * (2 - c) +: 10]);
      result[10 * (2 - c) +: 10] = 10'(correct_subpixel(code, k, column, c, level, recip));
    end
    return result;
  endfunction

  // Input bits 31:30 and 63:62 never reach the output
  function automatic logic [63:0] passthrough(logic [63:0] data);
    return {2'b00, data[61:32], 2'b00, data[29:0]};
  endfunction

  // RECORD WORDS
  function automatic logic [127:0] column_word(terms_t column);
    logic [127:0] word;
    word = '0;
    for (int e = 0; e < TERMS; e++)
      word[10 * e +: 10] = 10'(column[e]);
    for (int j = 0; j < 8; j++)
      word[120 + j] = ^word[15 * j +: 15];
    return word;
  endfunction

  function automatic bit parity_ok(logic [127:0] word);
    for (int j = 0; j < 8; j++)
      if (^{word[120 + j], word[15 * j +: 15]})
        return 1'b0;
    return 1'b1;
  endfunction

  // Flips one bit, which breaks the parity of its group
  function automatic logic [127:0] corrupt_parity(logic [127:0] word, int position);
    word[position % 128] = ~word[position % 128];
    return word;
  endfunction

  function automatic terms_t column_terms(logic [127:0] word);
    terms_t column;
    for (int e = 0; e < TERMS; e++)
      column[e] = int'($signed(word[10 * e +: 10]));
    return column;
  endfunction

  // Bits above 109 are ignored by the core, so they carry filler
  function automatic logic [127:0] row_word(terms_t row, int line, int frame, logic [17:0] filler);
    logic [127:0] word;
    word = '0;
    for (int e = 0; e < TERMS; e++)
      word[8 * e +: 8] = 8'(row[e]);
    word[107:96] = 12'(line);
    word[109:108] = 2'(frame);
    word[127:110] = filler;
    return word;
  endfunction

  function automatic logic [127:0] weights_header(int block_row, int frame);
    logic [127:0] word;
    word = '0;
    word[6:0] = 7'(block_row);
    word[9:8] = 2'(frame);
    return word;
  endfunction

  // Data word m of one block: weight i sits in byte i mod 16 of word i / 16
  function automatic logic [127:0] weights_word(coefs_t weights, int m);
    logic [127:0] word;
    word = '0;
    for (int s = 0; s < 16; s++)
      if (16 * m + s < COEFS)
        word[8 * s +: 8] = 8'(weights[16 * m + s]);
    return word;
  endfunction

  // KNOWN ANSWERS
  function automatic int self_check();
    int errors;
    offsets_t offset;
    levels_t level;
    recips_t recip;
    coefs_t k;
    terms_t column;
    errors = 0;
    if (coefficient(-128, -128) != 127) errors++;
    if (coefficient(127, 127) != 126) errors++;
    if (coefficient(-65, 1) != -1) errors++;
    if (coefficient(-64, 1) != 0) errors++;
    if (coefficient(100, -128) != -100) errors++;
    if (saturate(2048, 12) != 2047 || saturate(-2049, 12) != -2048) errors++;
    if (output_code(1020, 20) != 1023 || output_code(3, -14) != 0) errors++;
    if (output_code(500, -3) != 499 || output_code(500, -2) != 500 || output_code(500, 2) != 501) errors++;
    // Levels 100, 200, 400 and so on, doubling, with the last plane at 1000
    for (int p = 0; p < PLANES; p++)
      level[p] = p == PLANES - 1 ? 1000 : 100 << p;
    for (int p = 0; p < PLANES - 1; p++)
      recip[p] = (65536 + (level[p + 1] - level[p]) / 2) / (level[p + 1] - level[p]);
    for (int p = 0; p < PLANES; p++)
      offset[p] = p % 2 == 0 ? -40 - 40 * p : 80 + 40 * p;
    if (blend(50, offset, level, recip) != offset[0]) errors++;
    if (blend(1001, offset, level, recip) != offset[PLANES-1]) errors++;
    if (blend(150, offset, level, recip) != (offset[0] + offset[1]) / 2) errors++;   // f = 128
    if (blend(300, offset, level, recip) != (offset[1] + offset[2]) / 2) errors++;   // f = 128
    for (int p = 0; p < PLANES; p++)
      level[p] = p == PLANES - 1 ? 1023 : 0;
    for (int p = 0; p < PLANES - 1; p++)
      recip[p] = 65535;
    for (int p = 0; p < PLANES; p++)
      offset[p] = 0;
    offset[PLANES-2] = 100;
    offset[PLANES-1] = 200;
    if (blend(5, offset, level, recip) != 200) errors++;         // p = P-2 and f saturates at 256
    for (int i = 0; i < COEFS; i++)
      k[i] = 127;
    for (int e = 0; e < TERMS; e++)
      column[e] = 511;
    if (plane_offset(k, column, PLANES - 1, 2) != 2028) errors++;         // 4 * 127 * 511 = 259588
    for (int e = 0; e < TERMS; e++)
      column[e] = -512;
    if (plane_offset(k, column, 0, 0) != -2032) errors++;
    k[0] = -128;
    for (int r = 1; r < RANKS; r++)
      k[r] = -128;
    if (plane_offset(k, column, 0, 0) != 2047) errors++;         // 262144 saturates
    column[0] = -5;
    if (column_terms(column_word(column))[0] != -5) errors++;
    if (!parity_ok(column_word(column)) || parity_ok(corrupt_parity(column_word(column), 17))) errors++;
    return errors;
  endfunction

endpackage
