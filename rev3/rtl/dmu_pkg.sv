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

endpackage
