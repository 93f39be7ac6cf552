# bdu_slice_spares: the slice of release 1.2, which is the slice of
# releases 1.0 and 1.1 with spare cells added. The limits are the
# slice's own, unchanged, from the Spirula-BDU specification.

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
period_ns = 8.0               # 125 MHz, 512 x 244.14 kS/s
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
