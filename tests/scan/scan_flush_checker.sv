// ======================================================================
// scan_flush_checker.sv : drives and compares every scan chain
// ======================================================================

`timescale 1ns/1ps

module scan_flush_checker #(
  parameter int CHAINS = 8,
  parameter int EXTRA  = 160
) (
  input  logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  // ====================================================================
  // Traced lengths
  // ====================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), value)) begin
        $fatal(1, "scan_flush: no traced length for chain %0d", k);
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", k), value)) begin
        $fatal(1, "scan_flush: no traced inversion for chain %0d", k);
      end
      invert[k] = value[0];
      if (length[k] < 1) begin
        $fatal(1, "scan_flush: chain %0d has a traced length of %0d", k, length[k]);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
  end

  // ====================================================================
  // Pattern and samples
  // ====================================================================

  // Each chain gets its own random sequence, so that chains swapped at an
  // edge, and lengths off by any amount, both show as mismatches.
  logic [CHAINS-1:0] sent   [$];
  logic [CHAINS-1:0] seen   [$];
  int                cycles;
  int                first_bad [CHAINS];
  int                bad_count [CHAINS];
  int                unknown   [CHAINS];
  int                checked   [CHAINS];

  initial begin
    scan_in = '0;
    done    = 1'b0;
    errors  = 0;
    cycles  = 0;
    for (int k = 0; k < CHAINS; k++) begin
      first_bad[k] = -1;
      bad_count[k] = 0;
      unknown[k]   = 0;
      checked[k]   = 0;
    end
  end

  // Sample after the rising edge has settled, then present the next bit
  always @(negedge shift_clk) begin
    if (!done) begin
      logic [CHAINS-1:0] bits;
      seen.push_back(scan_out);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycles >= length[k]) begin
          logic expected;
          expected = sent[cycles - length[k]][k] ^ invert[k];
          checked[k]++;
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
          end
          if (scan_out[k] !== expected) begin
            bad_count[k]++;
            if (first_bad[k] < 0) first_bad[k] = cycles;
          end
        end
      end
      if (cycles >= longest + EXTRA) begin
        done = 1'b1;
      end else begin
        bits = CHAINS'($urandom());
        sent.push_back(bits);
        scan_in = bits;
        cycles++;
      end
    end
  end

  // ====================================================================
  // Verdict
  // ====================================================================

  // Delay in cycles after which a chain's output repeats its input over
  // the last EXTRA samples, or -1 when no delay up to twice the traced
  // length fits.
  function automatic int measured(input int k);
    for (int delay = 1; delay <= 2 * length[k] + EXTRA && delay < cycles; delay++) begin
      bit fits;
      fits = 1'b1;
      for (int n = cycles - EXTRA; n < cycles && fits; n++) begin
        if (n < delay || seen[n][k] !== (sent[n - delay][k] ^ invert[k])) fits = 1'b0;
      end
      if (fits) return delay;
    end
    return -1;
  endfunction

  always @(posedge done) begin
    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] < EXTRA) begin
        errors++;
        $error("scan_flush: chain %0d: only %0d bits compared", k, checked[k]);
      end else if (bad_count[k] == 0) begin
        $display("scan_flush: chain %0d: %0d flops, %0d bits compared after the fill, none lost",
                 k, length[k], checked[k]);
      end else begin
        int delay;
        errors++;
        delay = measured(k);
        $error("scan_flush: chain %0d: %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
               k, bad_count[k], checked[k], unknown[k], first_bad[k]);
        if (delay < 0) begin
          $display("scan_flush: chain %0d: the output follows the input at no delay up to %0d cycles",
                   k, 2 * length[k] + EXTRA);
        end else if (delay != length[k]) begin
          $display("scan_flush: chain %0d: the output follows the input after %0d cycles, the netlist has %0d flops (chain %s)",
                   k, delay, length[k], delay < length[k] ? "shorter" : "longer");
        end
      end
    end
  end

endmodule
