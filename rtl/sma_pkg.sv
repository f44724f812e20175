// Bobbin-SMA shared sizes

package sma_pkg;

  // Array and window sizes
  localparam int TILES = 16;
  localparam int COLUMNS = 4;
  localparam int CHANNELS = 16;
  localparam int POSITIONS = 32;
  localparam int WEIGHTS = 16;

  // Dot-product lanes per pixel row
  localparam int LANES = 10;

  // Stream and tile bus widths
  localparam int WEIGHT_BITS = 8 * WEIGHTS;
  localparam int INDEX_BITS = 2 * WEIGHTS;
  localparam int PIXEL_BITS = 8 * POSITIONS + POSITIONS;
  localparam int BEAT_BITS = 2 * PIXEL_BITS;
  localparam int ACC_BITS = 32;
  localparam int SCAN_CHAINS = 8;

  // Packet types on the weight stream
  localparam logic [1:0] PACKET_WEIGHTS = 2'd0;
  localparam logic [1:0] PACKET_METADATA = 2'd1;
  localparam logic [1:0] PACKET_CONFIG = 2'd2;
  localparam logic [1:0] PACKET_CONTROL = 2'd3;

endpackage
