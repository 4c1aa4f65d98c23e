// Chickadee-MUD shared parameters, 150 MHz grade
package mud_pkg;

  // Sizing parameter: bins per cycle through each lane's datapath (1 or 2)
  localparam int BINS_PER_CYCLE = 2;

  localparam int LANES = 4;
  localparam int USERS = 64;
  localparam int CHANNELS = 8;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 7;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  localparam int REPORT_BITS = 56;
  localparam int ANSWER_BITS = 32;

endpackage
