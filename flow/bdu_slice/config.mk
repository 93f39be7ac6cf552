# ======================================================================
# config.mk : flow settings of the slice bdu_slice
# ======================================================================

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME                   = bdu_slice
export DESIGN_NICKNAME               = bdu_slice
export PLATFORM                      = ihp-sg13g2

# ----------------------------------------------------------------------
# Netlist, constraints and memories
# ----------------------------------------------------------------------
# Synthesis runs ahead of the flow, which only reads its netlist.
export SYNTH_NETLIST_FILES           = $(SLICE_NETLIST)
export SDC_FILE                      = $(PROJECT_ROOT)/constraints/bdu_slice_func.sdc

include $(MEMLIST_MK)

export ADDITIONAL_LEFS               = $(MEM_LEF)
export ADDITIONAL_GDS                = $(MEM_GDS)

export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MEM_LIB_SLOW)
export FAST_LIB_FILES                = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MEM_LIB_FAST)
export LIB_FILES                     = $(SLOW_LIB_FILES)

export DONT_USE_CELLS                = RM_IHPSG13_1P_1024x64_c2_bm_bist sg13g2_IOPad*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Outline, bands and strap pitch are derived in the physical design document.
export DIE_AREA                      = 0 0 1450.08 1103.76
export CORE_AREA                     = 1.92 3.78 1448.16 1099.98

export MAKE_TRACKS                   = $(SLICE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL                 = $(SLICE_FLOW_DIR)/routing.tcl
export MIN_ROUTING_LAYER             = Metal2
export MAX_ROUTING_LAYER             = TopMetal1

# Scan swap, before the power grid is built
export POST_FLOORPLAN_TCL            = $(SLICE_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT              = scan_en

# SRAM stack, placed by query
export MACRO_PLACEMENT_TCL           = $(SLICE_FLOW_DIR)/macros.tcl
export SLICE_MACRO_GAP               = 3.78
export SLICE_PIN_HALO                = 6.0
export SLICE_EDGE_HALO               = 2.0
export MACRO_PLACE_HALO              = $(SLICE_EDGE_HALO) $(SLICE_EDGE_HALO)

export TAPCELL_TCL                   = $(SLICE_FLOW_DIR)/tapcell.tcl

export PDN_TCL                       = $(SLICE_FLOW_DIR)/pdn.tcl
export SLICE_STRAP_PITCH             = 36.48

# Pins by edge and height, once the grid shows where Metal5 is taken
export POST_PDN_TCL                  = $(SLICE_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL          = $(SLICE_FLOW_DIR)/place.tcl
export SLICE_CORNER_TCL              = $(SLICE_FLOW_DIR)/corner_blocks.tcl
export SLICE_CASE_PORTS              = scan_en test_mode

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
# Brackets are escaped, since the patterns are Tcl globs.
export SCAN_SYNC_FIRST_STAGES        = *.chain\[0\]* *.stage1*

export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Feed-through chains along the pin rows of band 1, built on the global
# placement. Cells and repeater count are derived in the physical design
# document; repair leaves the chains alone.
export POST_GLOBAL_PLACE_TCL         = $(SLICE_FLOW_DIR)/feed_build.tcl
export SLICE_FEED_INPUT              = sg13g2_buf_8
export SLICE_FEED_REPEATER           = sg13g2_buf_16
export SLICE_FEED_REPEATERS          = 1
export SLICE_FEED_OUTPUT             = sg13g2_buf_4
export SLICE_FEED_TAP                = sg13g2_buf_4
