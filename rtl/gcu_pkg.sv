// Shared sizes for the gcu block
package gcu_pkg;
  localparam int RQ_DEPTH    = 9;
  localparam int RQ_IDX_W    = $clog2(RQ_DEPTH);
  localparam int NBANK       = 8;
  localparam int NLANE       = 8;
  localparam int RET_CREDITS = 6;
  localparam int TOP_CHAINS  = 12;
  localparam int BANK_CHAINS = 4;
  localparam int SCAN_CHAINS = NBANK * BANK_CHAINS + TOP_CHAINS;
endpackage
