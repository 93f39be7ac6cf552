// ======================================================================
// bench.f : source files of the top-level testbench
// ======================================================================
tb/bdu_tb_pkg.sv
tb/bdu_tb.sv
