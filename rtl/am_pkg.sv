// Block-wide sizes and word formats
package am_pkg;

  localparam int LAYERS = 6;
  localparam int SLICES = 4;
  localparam int LANES_PER_SLICE = 4;
  localparam int PATTERNS_PER_LANE = 512;
  localparam int ID_BITS = 12;
  localparam int MAX_LANES = 8;

  // Scan chains, at most 256 flops each
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int CONV_SCAN_CHAINS = 12;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_PORTS = TOP_CORE_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS
                                + CONV_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // Road and trailer words
  localparam int ROAD_KIND_BIT = 31;
  localparam int THRESHOLD_DEFAULT = 5;
  localparam int REFUSED_BITS = 3;
  localparam int ROAD_COUNT_BITS = 14;

endpackage
