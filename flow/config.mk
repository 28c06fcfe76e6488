# Store buffer flow settings

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = stb
export DESIGN_NICKNAME = stb
export PLATFORM        = asap7
export NUM_CORES      ?= 8

# Design
export ENTRIES           ?= 81
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_TOP_PARAMS = ENTRIES $(ENTRIES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/stb_func.sdc
export STB_SDC_FILE       = $(SDC_FILE)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Floorplan
# The core holds the routed area of the 81-entry design at about 48% and 1.4:1 (491 rows of 3,453 sites).
export DIE_AREA  ?= 0 0 188.622 134.73
export CORE_AREA ?= 1.08 1.08 187.542 133.65
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_check.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SCAN_CHAINS         = 8
export SCAN_EXCLUDE        = *first_stage*

# Placement
# Routability passes stay off. On the 81-entry design they ran 15 rounds for 12 minutes without reaching their
# target, while global routing of the placement without them had no overflow (M2 at 55%).
export PLACE_DENSITY          = 0.58
# One free site on each side of every cell gives the router room to reach the pins. Without it the first
# pass of detailed routing in run r10 left 26,664 markers, 13,300 of them on M2 (end-of-line keep-out,
# spacing and shorts between neighbouring pin accesses), and the route took 3 h 20 min.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl

# Clock tree
# SLVT clock buffers take the slow-corner insertion from about 357 to 321 ps (the specification's limit
# is 350), for about 1,700 cells of the SLVT share.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_LIB_NAME           = asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
# Left to itself the tree builder used BUFx24 throughout, and the 237 of them above the clock gates drew
# 4.2 mW in idle (15.9% idle power). BUFx8 and BUFx12f gave 11.4%, and 309 ps of insertion against 345.
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl
# Repairs aim past the limits by the spread that remains between the estimate and extraction. On the
# worst path of run r10 the five long nets came out 13 to 17% over their estimate, 55 ps in all, and
# those nets drove slews near 300 ps from x1 cells.
export SETUP_SLACK_MARGIN     = 30
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 20
# Global routing still found 1,148 hold misses in run r06 after this margin, so it stays at 15 ps.
export HOLD_SLACK_MARGIN      = 15

# Finishing
export GDS_ALLOW_EMPTY = fakeregfile.*
