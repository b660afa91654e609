// Sizes and derived constants shared by the partition, the top and the benches.
package mvi_pkg;

  // WINDOW
  localparam int WINDOW_DEPTH = 4;                 // reorder window, 4 to 12
  localparam int READ_RETURN = 4;
  localparam int LATENCY = 11 + WINDOW_DEPTH;      // tim_de to out_rgb at the partition pins

  // BANKS
  localparam int BANKS = 4;
  localparam int BANK_ADDR_BITS = 9;
  localparam int WORD_BITS = 64;
  localparam int WORD_INDEX_BITS = 10;             // words per buffer: 1024

  // PIXELS AND POSITIONS
  localparam int COMPONENT_BITS = 10;
  localparam int PIXEL_BITS = 30;
  localparam int FRACTION_BITS = 16;
  localparam int PHASE_BITS = 6;
  localparam int OPERANDS = 6;                     // A and B of R, G and B

  // CONFIGURATION FIELDS
  localparam int VIEWS_BITS = 7;
  localparam int PITCH_BITS = 17;                  // U1.16
  localparam int SLANT_BITS = 22;                  // U6.16
  localparam int SCALE_BITS = 17;                  // U1.16
  localparam int COLUMN_BITS = 11;
  localparam int PAIR_BITS = 10;
  localparam int VIEW_BITS = 6;

  // REGIONS AND TEST
  localparam int REGIONS = 4;
  localparam int SCAN_CHAINS = 8;

endpackage
