// ======================================================================
// ingress_tb.f : files of the ingress unit test
// ======================================================================
--timescale 1ns/1ps
rtl/bdu_pkg.sv
rtl/bdu_ingress.sv
tb/unit/ingress_tb.sv
