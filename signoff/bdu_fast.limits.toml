# bdu_fast: Spirula-BDU bottom detector of the 137.5 MHz grade, top level
# with four bdu_slice_fast instances. Limits from the Spirula-BDU
# specification: the top's own, with the core clock of the faster grade.
# The port budgets keep their nanoseconds, since the neighbours' launch and
# capture delays do not shrink with the clock; the outline, the sustained
# workload in cycles and the latency bound in cycles are unchanged.

kind = "block"
kit = "ihp-sg13g2"
cells = 36000                 # ceiling: twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5             # half of the 3% per rail; each slice takes the other half

[routing]
top_layer = "TopMetal1"       # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27              # 137.5 MHz, 512 x 268.55 kS/s (7.2727 ns, rounded down)
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0              # APB, 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0              # scan shift, 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.24]

# Port budgets hold for both directions of each interface.
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: one pair offered every 2 cycles, det_ready high.
[[goal]]
figure = "bench_stall_cycles"         # cycles with bf_valid high and bf_ready low
max = 0

[[goal]]
figure = "bench_pair_interval_cycles" # mean cycles between accepted pairs
max = 2.0

[[goal]]
figure = "bench_pairs_accepted"       # pairs accepted in the measured window
min = 16384

[[goal]]
figure = "bench_pair_latency_cycles"  # acceptance to the write of the last lag sum
max = 18

# Outline at 62% starting utilization: four slices at their own goal
# (1,476.48 um wide, 3,068 sites) on the 1,495.68 um strap pitch, a hub
# of 417.12 um set by its two turned SRAMs, their keep-outs and a 130 um
# logic column, the 20.16 um strip east of slice 3, the core margins and
# the five-row south channel: 6,408.5 x 1,130.2 um, 7.243 mm2.
[[goal]]
figure = "die_area_um2"
max = 7250000
