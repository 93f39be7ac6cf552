# ======================================================================
# settings.mk : variables of the recipe for the 137.5 MHz grade
# ======================================================================
# The slice and top recipes of this Makefile run again with these
# variables: the grade's build folder, sources, constraints and settings
# files, the start of the spare stage of the top, and the ECO margin.
#
# SLICE_ECO_SETUP_MARGIN: the routed slice's ECO keeps 0.2 ns of setup in
# hand, not 0.1: after its own routing the extraction took up to 0.24 ns
# off the worst register path that it had repaired (run record of the
# 137.5 MHz grade).
#
# SLICE_ECO_SETUP_FREE: the routed slice's ECO leaves the feed-through
# outputs out of its setup repair. Their chains are held against repair,
# and where the flow's timer had them miss (-0.03 ns, at bc_out_pair[36])
# the repair weighed its steps by that slack and stopped with register
# paths at -0.009 ns, which failed sign-off by 0.008 ns. Sign-off passed
# the feed-throughs themselves.
#
# TOP_RESET_HOLD_EXTRA: the top's shift-mode hold repair after the clock
# tree asks 0.3 ns more of the paths from rst_n and presetn. On the second
# layouts of the lost-ping mend those paths met removal by 0.10 ns after
# the tree and missed it by 0.11 ns at the fast corner once the later
# stages had run (presetn to u_clkrst.u_apb_reset.chain[1]).
#
# SSP_SETTINGS, BSP_SETTINGS: the grade's own spare plans, with a cluster
# added in band 1 of the slice and one more in the hub, where the grade's
# fuller slice and its own hub clock tree left cells out of reach.

FAST_VARS = BUILD=$(FAST_BUILD) \
            SLICE_F=$(FAST_SRC)/slice.f SLICE_SDC=constraints/bdu_slice_fast_func.sdc \
            SLICE_CONFIG_DIR=flow/bdu_slice_fast \
            SLICE_ECO_SETUP_MARGIN=0.2 SLICE_ECO_SETUP_FREE="bc_out_* cfg_out_*" \
            SLICE_EXTRA_CONFIG="$(addprefix flow/bdu_slice_fast/,config.mk layout.mk pre_cts.tcl) $(FAST_SETTINGS)" \
            TOP_F=$(FAST_SRC)/bdu_top.f TOP_SDC=constraints/bdu_fast_func.sdc \
            TOP_CONFIG_DIR=flow/bdu_fast TOP_RESET_HOLD_EXTRA=0.3 \
            TOP_EXTRA_CONFIG="$(addprefix flow/bdu_fast/,config.mk layout.mk pins_keep.tcl) $(FAST_SETTINGS) build/bdu_metal_eco/final/bdu.def" \
            BSP_START=$(FAST_BUILD)/bdu/final/bdu.odb BSP_START_DIR=$(FAST_BUILD)/bdu/final \
            SSP_SETTINGS=flow/bdu_slice_fast/spares.toml BSP_SETTINGS=flow/bdu_fast/spares.toml

