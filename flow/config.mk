# ==============================================================================
# config.mk
# ORFS settings of the tgen macro
# ==============================================================================

export TGEN_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TGEN_ROOT)/flow/grade.mk
export TGEN_BUILD     ?= $(TGEN_ROOT)/$(TGEN_BUILD_ROOT)/flow
export TGEN_FLOW      := $(TGEN_ROOT)/flow
TGEN_DESIGN_JSON      ?= $(TGEN_ROOT)/design.json

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = tgen
export DESIGN_NICKNAME = tgen
export NUM_CORES       = 8

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

TGEN_READ_JSON = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))'

export VERILOG_FILES        := $(addprefix $(TGEN_ROOT)/,$(shell $(TGEN_READ_JSON) $(TGEN_DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(TGEN_ROOT)/,$(shell $(TGEN_READ_JSON) $(TGEN_DESIGN_JSON) inc))
export VERILOG_DEFINES      := $(addprefix -D,$(shell $(TGEN_READ_JSON) $(TGEN_DESIGN_JSON) defines))
export SYNTH_HDL_FRONTEND  = slang

# The flow reads the functional SDC with the test controls free, so that shift
# paths get hold repair. Sign-off holds them by case analysis in each mode.
export SDC_FILE            = $(TGEN_ROOT)/constraints/tgen_func.sdc
export TGEN_SDC            = $(SDC_FILE)
export TGEN_SCAN_FREE      = 1

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

TGEN_SRAM             = RM_IHPSG13_1P_64x64_c2_bm_bist
TGEN_KIT              = $(FLOW_HOME)/platforms/ihp-sg13g2

# The SRAM Liberty views give A_DOUT a max_capacitance of 6.4e-14 pF, the
# intended 64 fF written in farads, which stops the resizer (RSZ-0169). The
# flow reads copies with 0.064 from flow.mk, and the SDC sets the same limit.
TGEN_VIEWS            = $(TGEN_BUILD)/views

export ADDITIONAL_LEFS = $(TGEN_KIT)/lef/$(TGEN_SRAM).lef
export ADDITIONAL_GDS  = $(TGEN_KIT)/gds/$(TGEN_SRAM).gds
export ADDITIONAL_LIBS = $(TGEN_VIEWS)/$(TGEN_SRAM)_typ_1p20V_25C.lib

# Synthesis reads the typical views, which the kit's list takes from here.
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(TGEN_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(TGEN_VIEWS)/$(TGEN_SRAM)_slow_1p08V_125C.lib \
                         $(TGEN_VIEWS)/$(TGEN_SRAM)_r90_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(TGEN_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(TGEN_VIEWS)/$(TGEN_SRAM)_fast_1p32V_m55C.lib \
                         $(TGEN_VIEWS)/$(TGEN_SRAM)_r90_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Units stay whole, so that the floorplan can size the bands from their area
# and each lane keeps its own registers. Only wrappers of a few cells (clock
# gates, reset synchronizers) fall under the limit, in NAND2 equivalents.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100

# The tone engine's sine table (512 x 15 bits) is a constant table and maps
# to gates, above the stock limit for inferred memories.
export SYNTH_MEMORY_MAX_BITS  = 8192

# Register arrays become flip-flops before the coarse script merges them.
export SYNTH_CANONICALIZE_TCL = $(TGEN_FLOW)/hooks/canonicalize.tcl

# ABC_CLOCK_PERIOD_IN_PS comes from the grade's settings.
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from flow/floorplan.py.
-include $(TGEN_BUILD)/floorplan/tgen_floorplan.mk

export TGEN_FLOORPLAN_TCL = $(TGEN_BUILD)/floorplan/tgen_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TGEN_FLOW)/hooks/post_floorplan.tcl
export MAKE_TRACKS        = $(TGEN_FLOW)/hooks/tracks.tcl
export FASTROUTE_TCL      = $(TGEN_FLOW)/hooks/fastroute.tcl
export PDN_TCL            = $(TGEN_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Repairs ahead of routing see only estimated wires. On the routed database
# of run r13, sign-off's extraction gave SRAM A_DOUT nets up to 1.52 times
# the placement estimate of their capacitance and SRAM inputs up to 1.43
# times its slew at the 95th percentile. A 40% load margin covers every
# A_DOUT net and a 30% slew margin 95% of the inputs; the post-route repair
# takes the rest at sign-off's extraction (runs/r13_correlation.rst).
export CAP_MARGIN             = 40
export SLEW_MARGIN            = 30
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TGEN_FLOW)/hooks/pre_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TGEN_FLOW)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(TGEN_FLOW)/hooks/post_detail_place.tcl

export TGEN_SCAN_CHAINS       = 8
export TGEN_SCAN_LOCKUP       = sg13g2_dllrq_1
# Synchronizer stages, each group in its own order. A chain passes through a
# group from its first stage to its last and never ends inside it.
export TGEN_SCAN_SYNCHRONIZERS ?= u_rst_core[./]* u_rst_cfg[./]*

# Spare groups after global placement (specification, section 13). The grid
# keeps every grid cell's corners within the reach less an allowance for
# snapping a group's centre to rows and sites.
export TGEN_SPARE_REACH        = 200
export TGEN_SPARE_ALLOWANCE    = 5
export TGEN_SPARE_SRAM_MARGIN  = 10
export TGEN_SPARE_SPACING      = 10
export TGEN_SPARE_SEARCH       = 100
export TGEN_SPARE_UNITS        = u_regs/* u_seq/* u_queue/* u_fifo/* u_ifft/*
export TGEN_SPARE_UNITS_EXCEPT = u_ifft/u_lane*

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on the clock nets too. The trunk and
# the branch roots are sg13g2_buf_16, since they drive die-wide wires, and the
# leaves sg13g2_buf_4 until flow/clock_tree.tcl sizes them to their clusters.
# Dummy loads are left out: the branches are balanced afterwards by pads.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -distance_between_buffers 200 \
                                -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
                                -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1

# Branch balance, slow corner (specification, section 11)
export TGEN_CLOCK_TARGET      = 1.90
export TGEN_CLOCK_TOLERANCE   = 0.04
export TGEN_CLOCK_LOAD_MARGIN = 0

# Branches are padded up to the latest gated branch, but no further than
# this (ns, slow corner, no derate). Sign-off's derates read the mean about
# 0.04 ns later (run r25: 1.891 to 1.928 ns), under the 1.958 ns cap.
export TGEN_CLOCK_CAP         = 1.92
export POST_CTS_TCL           = $(TGEN_FLOW)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# scan_en gates the clock ahead of the reference pins of the port budgets, and
# report_checks -from then never ends in the stock metrics report.
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(TGEN_FLOW)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TGEN_FLOW)/hooks/post_global_route.tcl

# Filler only. Decap cells inserted after routing break spacing to the wires.
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Post-route repair
# ------------------------------------------------------------------------------

# The repair reads the sign-off command's extraction of the routed database,
# so it needs only small margins of its own: those below cover the nets that
# it rewires, which it can only estimate until the next extraction.
export TGEN_ECO_SETUP_MARGIN  = 0.03
export TGEN_ECO_HOLD_MARGIN   = 0.02
export TGEN_ECO_SLEW_MARGIN   = 10
export TGEN_ECO_CAP_MARGIN    = 10

# clk_core branches are padded again on the extraction while they arrive
# earlier than the latest branch by more than this (ns, slow corner).
export TGEN_ECO_CLOCK_TOLERANCE = 0.04
export TGEN_ECO_CLOCK_CAP       = 1.92

# A balance pad on a failing launch path goes again only while the clk_core
# register arrivals stay within this spread bar less the setup margin (ns,
# slow corner, late to late; specification, section 11.3).
export TGEN_ECO_SPREAD_BAR = 0.30
