// Arauca-HPF shared constants
package hpf_pkg;

  // filter sizing
  localparam int RULE_WAYS = 8;
  localparam int ACTION_MACROS = (64 * RULE_WAYS + 255) / 256;
  localparam int FILTER_MACROS = RULE_WAYS + ACTION_MACROS;

  // scan chains per level
  localparam int LANE_CHAINS = 16;
  localparam int FILTER_CHAINS = 16;
  localparam int TOP_CHAINS = 32;
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + FILTER_CHAINS + TOP_CHAINS;

  // packet identity and lane resources
  localparam int ID_BITS = 6;
  localparam int SLOTS = 16;
  localparam int FV_CREDITS = 2;

  // field vector status codes
  localparam logic [2:0] STATUS_ACCEPTED = 3'd0;
  localparam logic [2:0] STATUS_REJECTED = 3'd1;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd2;
  localparam logic [2:0] STATUS_TOO_DEEP = 3'd3;
  localparam logic [2:0] STATUS_SHORT = 3'd4;

  // parse states with a fixed meaning
  localparam logic [5:0] STATE_START = 6'd0;
  localparam logic [5:0] STATE_ACCEPT = 6'd62;
  localparam logic [5:0] STATE_REJECT = 6'd63;

  // verdict codes
  localparam logic [1:0] VERDICT_DROP = 2'd0;
  localparam logic [1:0] VERDICT_FORWARD = 2'd1;
  localparam logic [1:0] VERDICT_CAPTURE = 2'd2;

endpackage
