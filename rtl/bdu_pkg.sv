// ======================================================================
// bdu_pkg.sv : Spirula-BDU shared parameters
// ======================================================================

package bdu_pkg;

  // Lags and slot
  localparam int LAGS       = 8;
  localparam int SLOT       = 8;
  localparam int WINDOW     = 8;
  localparam int LAG_BITS   = 3;

  // Beams and samples
  localparam int BEAMS      = 256;
  localparam int SLICES     = 4;
  localparam int LOCAL_BITS = 6;
  localparam int SAMPLE_BITS = 16;

  // Arithmetic widths
  localparam int DIFF_BITS  = 30;
  localparam int SUM_BITS   = 32;
  localparam int POWER_BITS = 32;
  localparam int CORDIC_BITS = 36;
  localparam int PHASE_BITS = 16;
  localparam int CORDIC_STEPS = 14;

  // Scan
  localparam int CHAINS     = 8;

  // Lag of a position in the slot order
  function automatic int lag_of(input int pos);
    return (pos < LAGS / 2) ? pos : pos - LAGS;
  endfunction

endpackage
