// Shared sizes and packet codes of the engine.
package dsl_pkg;

  // TILE
  localparam int MULTIPLIERS = 3;           // complex multipliers per tile, 1 to 3
  localparam int TILES = 8;
  localparam int BEATS_PER_SITE = 12;
  localparam int LINK_ELEMENTS = 9;

  // BANKS
  localparam int SPINOR_BANKS = 8;
  localparam int LINK_BANKS = 4;
  localparam int ROWS_PER_SITE = 6;

  // PORTS
  localparam int INGRESS_BITS = 256;
  localparam int EGRESS_BITS = 128;
  localparam int SCAN_CHAINS = 20;

  // PACKET TYPES
  localparam logic [3:0] PACKET_CONFIG = 4'd1;
  localparam logic [3:0] PACKET_SPINOR_LOAD = 4'd2;
  localparam logic [3:0] PACKET_LINK_LOAD = 4'd3;
  localparam logic [3:0] PACKET_RUN = 4'd4;

endpackage
