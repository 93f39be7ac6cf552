# bdu_slice_fast: the slice of the 137.5 MHz grade, hardened once and
# placed four times in bdu_fast. Limits from the Spirula-BDU specification:
# the slice's own, with the core clock of the faster grade. The outline is
# that of the 125 MHz slice, so that the grade takes the same place in the
# strip.

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                 # ceiling: twice the planned 28,000 cells

[limits]
ir_drop_pct = 1.5             # half of the 3% per rail; the top level takes the other half

[routing]
top_layer = "TopMetal1"       # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27              # 137.5 MHz, 512 x 268.55 kS/s (7.2727 ns, rounded down)
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "scan_clk"             # scan shift clock, on the slice's clk pin
modes = ["shift"]
period_ns = 40.0              # 25 MHz
uncertainty_ns = [0.05, 0.24]

# Outline at 62% starting utilization: 606,244 um2 of cells with scan
# flops and ties over 0.62, beside 636,699 um2 of SRAMs and their
# keep-outs, on the 1,096.2 um core height, with the core margins.
[[goal]]
figure = "die_area_um2"
max = 1630000
