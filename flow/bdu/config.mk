# ======================================================================
# config.mk : flow settings of the top level bdu
# ======================================================================

BDU_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BDU_FLOW  := $(BDU_ROOT)/flow/bdu
BDU_BUILD ?= $(BDU_ROOT)/build/bdu

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
export DESIGN_NAME         = bdu
export DESIGN_NICKNAME     = bdu
export PLATFORM            = ihp-sg13g2
export WORK_HOME          ?= $(BDU_BUILD)/flow

export SYNTH_NETLIST_FILES ?= $(BDU_BUILD)/synth/bdu.v
export SDC_FILE            ?= $(BDU_ROOT)/constraints/bdu_func.sdc

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
-include $(BDU_ROOT)/build/memlist/memlist.mk
HUB_SHAPES    = %_256x32_c2_bm_bist %_256x64_c2_bm_bist
HUB_MEM_LEF   = $(filter $(addsuffix .lef,$(HUB_SHAPES)),$(MEM_LEF))
HUB_MEM_SLOW  = $(filter $(addsuffix _slow_1p08V_125C.lib,$(HUB_SHAPES)),$(MEM_LIB_SLOW))

# The slice's views; the make include passes the ones in use.
SLICE_LEF     ?= $(BDU_ROOT)/build/bdu_slice/views/bdu_slice.lef
SLICE_LIB     ?= $(BDU_ROOT)/build/bdu_slice/views/bdu_slice_slow.lib

export ADDITIONAL_LEFS = $(HUB_MEM_LEF) $(SLICE_LEF)
export LIB_FILES       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(HUB_MEM_SLOW) $(SLICE_LIB)
export GDS_ALLOW_EMPTY = RM_IHPSG13_.* bdu_slice

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The strip follows the slice abstract: slices on its strap pitch east of
# the hub, five rows of channel below them, a strip of rows east of slice 3
# for its tie cells and scan outputs.
export HUB_WIDTH           = 417.12
export SLICE_CHANNEL       = 18.90
export SLICE_HALO          = 4.8
export EAST_STRIP          = 15.36
OUTLINE                   := $(shell python3 $(BDU_FLOW)/outline.py $(SLICE_LEF) $(HUB_WIDTH) $(SLICE_CHANNEL) $(EAST_STRIP) $(SLICE_HALO))
export DIE_AREA            = $(wordlist 2,5,$(OUTLINE))
export CORE_AREA           = $(wordlist 7,10,$(OUTLINE))

# Macros and keep-outs
# The keep-outs are drawn as blockages by the placement script, so the
# macro placer's own halo is off; at its default it would also close the
# south channel.
export MACRO_PLACEMENT_TCL = $(BDU_FLOW)/macro_place.tcl
export SRAM_HALO           = 15.0
export MACRO_PLACE_HALO    = 0 0
export TAPCELL_TCL         = $(BDU_FLOW)/tapcell.tcl

# Scan swap, ahead of the grid
export POST_FLOORPLAN_TCL  = $(BDU_FLOW)/scan_swap.tcl

# Grid
export PDN_TCL             = $(BDU_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(BDU_FLOW)/pdn_join.tcl

# Tracks and routing layers
export MAKE_TRACKS         = $(BDU_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(BDU_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Pins by edge; the detection pins need adjacent tracks in their span.
export PRE_IO_PLACEMENT_TCL          = $(BDU_FLOW)/pins.tcl
export IO_PLACER_H                   = Metal3
export IO_PLACER_V                   = Metal2
export PLACE_PINS_ARGS               = -min_distance 1 -min_distance_in_tracks

# Placed by timing: by wire length alone the framing counter was pulled
# between the beamformer pins and the APB read path and missed by 1.1 ns.
export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export SKIP_REPORT_METRICS           = 1
export NUM_CORES                     = 4

# Scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BDU_FLOW)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
export SCAN_SYNC_FIRST_STAGES        = *.chain[0]* *.stage1*
