// Shared sizes and formats of the demura engine.
package dmu_pkg;

  // SIZING
  localparam int NUM_PLANES = 5;                                // calibration gray planes
  localparam int SCAN_CHAINS = 16;

  // FRAME LIMITS
  localparam int MAX_WIDTH = 3840;
  localparam int MAX_HEIGHT = 3552;
  localparam int BLOCK = 32;                                    // block edge in pixels
  localparam int MAX_BLOCKS = MAX_WIDTH / BLOCK;                // 120 blocks a line

  // BASIS AND WEIGHTS
  localparam int RANKS = 4;
  localparam int COLORS = 3;
  localparam int TERMS = COLORS * RANKS;                        // 12 basis values a column or line
  localparam int COEFS = TERMS * NUM_PLANES;                    // weights and coefficients a block
  localparam int WEIGHT_WORDS = (COEFS + 15) / 16;              // 128-bit words a block
  localparam int ROW_BASIS_BASE = 480;                          // first row-basis word of a store half

  // PIXEL PATH
  localparam int CREDITS = 11;                                  // beats in flight past the west edge

  // FETCH RECORD TYPES
  localparam logic [1:0] REC_COLUMN = 2'd0;
  localparam logic [1:0] REC_ROW = 2'd1;
  localparam logic [1:0] REC_WEIGHTS = 2'd2;

  // CARRY-SAVE SHAPES
  // Bits of each row that can be nonzero after a number of 3:2 levels, taken as in
  // dmu_csa_tree, for rows that are zero outside the given bits. A carry needs two
  // such bits in its column.
  localparam int CSA_ROWS = 40;
  localparam int CSA_WIDTH = 24;
  typedef logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] csa_shape_t;

  function automatic csa_shape_t csa_shape(csa_shape_t rows, int count, int levels, int width);
    csa_shape_t shape;
    csa_shape_t next;
    logic [CSA_WIDTH-1:0] in_width;
    logic [CSA_WIDTH-1:0] any;
    logic [CSA_WIDTH-1:0] two;
    int groups;
    shape = rows;
    in_width = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      in_width[bit_index] = 1'b1;
    end
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < groups; group++) begin
        any = shape[3 * group] | shape[3 * group + 1] | shape[3 * group + 2];
        two = (shape[3 * group] & shape[3 * group + 1]) | (shape[3 * group] & shape[3 * group + 2])
            | (shape[3 * group + 1] & shape[3 * group + 2]);
        next[2 * group] = any;
        next[2 * group + 1] = (two << 1) & in_width;
      end
      for (int rest = 3 * groups; rest < count; rest++) begin
        next[rest - groups] = shape[rest];
      end
      shape = next;
      count = 2 * groups + count % 3;
    end
    return shape;
  endfunction

endpackage
