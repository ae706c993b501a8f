// =============================================================================
// kkr_pkg.sv : shared sizes of Detmold-KKR
// =============================================================================

package kkr_pkg;

  // Sizing
  localparam int LANES        = 8;
  localparam int HILBERT_TAPS = 11;
  localparam int HALF_TAPS    = (HILBERT_TAPS - 1) / 2;
  localparam int LOG_W        = 12;
  localparam int OVERLAP_W    = LOG_W * HALF_TAPS;

  // Scan chains
  localparam int LANE_SCAN_CORE = 4;
  localparam int LANE_SCAN      = LANE_SCAN_CORE + 1;
  localparam int TOP_SCAN_OWN   = 5;
  localparam int TOP_SCAN       = LANES * LANE_SCAN + TOP_SCAN_OWN;

endpackage
