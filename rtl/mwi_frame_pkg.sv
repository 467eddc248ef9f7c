// Frame geometry of the block: frame limits, widths of the frame fields and counters, memory depths
// and tiles per row. The define MWI_WIDE selects the 2048-wide derivative; without it the values
// are those of the released block. No other file tests the define, except to choose an SRAM
// wrapper of the depth given here.
package mwi_frame_pkg;

`ifdef MWI_WIDE
  // Widest frame that a header may give
  localparam int FRAME_WIDTH_MAX = 2048;
  // Bits of the width field and of the pixel column counters (W and px up to 2048)
  localparam int WIDTH_BITS      = 12;
  // Words of a grid-row bank and of a ping-pong half: one grid row of Gx = ceil(W / S) + 3 points
  localparam int BANK_WORDS      = 512;
`else
  localparam int FRAME_WIDTH_MAX = 1920;
  localparam int WIDTH_BITS      = 11;
  localparam int BANK_WORDS      = 256;
`endif

  // Tallest frame that a header may give, the same for both settings
  localparam int FRAME_HEIGHT_MAX = 1536;
  // Bits of the height field and of the pixel line counters (H and py up to 1536)
  localparam int HEIGHT_BITS      = 11;

  // Address bits of a grid-row bank and of a ping-pong half
  localparam int BANK_ADDR_BITS   = $clog2(BANK_WORDS);
  // Bits of the grid column counters and of Gx, which address the banks and the halves
  localparam int COLUMN_BITS      = BANK_ADDR_BITS;
  // Bits of the grid row counters and of Gy: Gy is at most 1536 / 8 + 3 = 195
  localparam int ROW_BITS         = 8;

  // Output tiles of 64 pixels in a tile row of the widest frame: 30 at 1920, 32 at 2048
  localparam int TILES_PER_ROW    = (FRAME_WIDTH_MAX + 63) / 64;
  // Bits of a tile index within a tile row
  localparam int TILE_INDEX_BITS  = $clog2(TILES_PER_ROW);

endpackage
