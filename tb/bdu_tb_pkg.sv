// ======================================================================
// bdu_tb_pkg.sv : bench constants, framing model and record fields
// ======================================================================

package bdu_tb_pkg;

  import bdu_pkg::*;

  // ====================================================================
  // Array sizes
  // ====================================================================
  localparam int MAX_PAIRS    = 1 << 19;
  localparam int MAX_RECORDS  = 1 << 17;
  localparam int MAX_MONITOR  = 1 << 18;
  localparam int MAX_PINGS    = MAX_RECORDS / BEAMS;
  localparam int CONFIG_WORDS = 3 + BEAMS;

  // Marks that tell an entry left unread by $readmemh
  localparam logic [65:0] PAIR_MARK   = 66'h3_5A5A_C3C3_A5A5_3C3C;
  localparam logic [63:0] RECORD_MARK = 64'hC3C3_5A5A_3C3C_A5A5;
  localparam logic [31:0] WORD_MARK   = 32'hDEAD_C0DE;

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_GATE      = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_PINGS     = 12'h010;
  localparam logic [11:0] ADDR_FRAMING   = 12'h014;
  localparam logic [11:0] ADDR_DROPS     = 12'h018;
  localparam logic [11:0] ADDR_CALIB     = 12'h400;

  localparam logic [31:0] ID_VALUE        = {16'h5342, 8'h01, 8'(LAGS)};
  localparam logic [31:0] CONTROL_MASK    = 32'h0000_FF03;
  localparam logic [31:0] THRESHOLD_MASK  = 32'h0000_00FF;
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0000;
  localparam logic [31:0] GATE_RESET      = 32'hFFFF_0000;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0000;

  // ====================================================================
  // Timing rules
  // ====================================================================
  localparam int HOLD_NORMAL      = 1;
  localparam int HOLD_FIRST       = 7;
  localparam int HOLD_LAST        = 7;
  localparam int HOLD_BOTH        = 13;
  localparam int MIN_PING_SAMPLES = 16;
  localparam int OWED_LIMIT       = 255;
  localparam int LATENCY_BOUND    = 18;
  localparam int CORE_RESET_CLKS  = 16;
  localparam int CORE_RESET_PCLKS = 4;
  localparam int APB_RESET_PCLKS  = 4;
  localparam real PCLK_PERIOD_NS  = 20.0;

  // Reset release, counted in rising edges of the reset's own clock from
  // the first edge after the release. A release closer to that edge than
  // RELEASE_MARGIN of a period can be taken one edge later.
  localparam int  READY_RELEASE_EDGE = 5;
  localparam int  READY_RELEASE_LATE = 6;
  localparam int  APB_RELEASE_EDGE   = 4;
  localparam real RELEASE_MARGIN     = 0.25;

  // Registered outputs change within this part of their clock's period
  // after its rising edge. The falling edge lies at one half.
  localparam real OUTPUT_WINDOW = 0.25;

  // ====================================================================
  // Optional case files
  // ====================================================================
  // The optional files are read only in the cases listed here, because
  // $readmemh warns on an absent file. A listed file that is absent fails.
  typedef struct {
    bit config_next;
    bit calib_next;
  } case_extras_t;

  function automatic case_extras_t case_extras(input string name);
    case_extras_t extras;
    extras.config_next = 0;
    extras.calib_next  = 0;
    case (name)
      "config": extras.config_next = 1;
      "gate":   extras.config_next = 1;
      "calib":  extras.calib_next  = 1;
      default:  ;
    endcase
    return extras;
  endfunction

  // ====================================================================
  // Framing model
  // ====================================================================
  typedef struct {
    bit open;
    int beam;
    int sample;
    int pings;
    int errors;
  } framer_t;

  typedef struct {
    bit used;
    bit closes;
    int beam;
    int sample;
    int ping;
    int hold;
  } pair_fate_t;

  function automatic void framer_clear(inout framer_t framer);
    framer.open   = 0;
    framer.beam   = 0;
    framer.sample = 0;
    framer.pings  = 0;
    framer.errors = 0;
  endfunction

  function automatic void framer_advance(inout framer_t framer);
    if (framer.beam == BEAMS - 1) begin
      framer.beam   = 0;
      framer.sample = framer.sample + 1;
    end else begin
      framer.beam = framer.beam + 1;
    end
  endfunction

  // Outcome of one accepted pair, Spirula-BDU specification, section 7
  function automatic pair_fate_t framer_step(inout framer_t framer, input bit first, input bit last);
    pair_fate_t fate;
    fate.used   = 0;
    fate.closes = 0;
    fate.beam   = -1;
    fate.sample = -1;
    fate.ping   = -1;
    fate.hold   = HOLD_NORMAL;

    if (first) begin
      if (framer.open) begin
        framer.errors = framer.errors + 1;
        fate.hold     = HOLD_FIRST;
      end
      framer.open   = 1;
      framer.beam   = 0;
      framer.sample = 0;
      framer.pings  = framer.pings + 1;
    end

    if (!framer.open) return fate;

    fate.used   = 1;
    fate.beam   = framer.beam;
    fate.sample = framer.sample;
    fate.ping   = framer.pings - 1;

    if (last) begin
      framer.open = 0;
      fate.closes = 1;
      if (framer.beam != BEAMS - 1) begin
        framer.errors = framer.errors + 1;
        fate.hold     = first ? HOLD_BOTH : HOLD_LAST;
      end
    end else if (framer.beam == BEAMS - 1 && framer.sample == (1 << SAMPLE_BITS) - 1) begin
      framer.open   = 0;
      fate.closes   = 1;
      framer.errors = framer.errors + 1;
    end else begin
      framer_advance(framer);
    end
    return fate;
  endfunction

  // ====================================================================
  // Per-pair summary word
  // ====================================================================
  // [7:0] beam, [8] used, [9] closes, [13:10] hold, [31:16] ping
  function automatic logic [31:0] fate_word(input pair_fate_t fate);
    logic [31:0] word;
    word        = '0;
    word[7:0]   = 8'(fate.beam);
    word[8]     = fate.used;
    word[9]     = fate.closes;
    word[13:10] = 4'(fate.hold);
    word[31:16] = 16'(fate.ping);
    return word;
  endfunction

  function automatic int fate_beam(input logic [31:0] word);
    return int'(word[7:0]);
  endfunction

  function automatic bit fate_used(input logic [31:0] word);
    return word[8];
  endfunction

  function automatic int fate_hold(input logic [31:0] word);
    return int'(word[13:10]);
  endfunction

  function automatic int fate_ping(input logic [31:0] word);
    return int'(word[31:16]);
  endfunction

  // ====================================================================
  // Detection record fields, interface specification, section 2
  // ====================================================================
  function automatic int record_beam(input logic [63:0] record);
    return int'(record[31:24]);
  endfunction

  function automatic int record_ping(input logic [63:0] record);
    return int'(record[23:8]);
  endfunction

  function automatic bit record_dropped(input logic [63:0] record);
    return record[1];
  endfunction

  function automatic logic [63:0] dropped_record(input int beam, input int ping);
    return {24'h0, 8'h0, 8'(beam), 16'(ping), 8'h02};
  endfunction

  function automatic int saturate16(input int value);
    return (value > 32'hFFFF) ? 32'hFFFF : value;
  endfunction

endpackage
