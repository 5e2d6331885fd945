# Top level flow settings

export DESIGN_NAME = alanya_stx
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/site/*.sv) \
	$(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SITE_VIEWS ?= $(PROJECT_ROOT)/build/orfs/views/stx_site
SITE_GDS ?= $(PROJECT_ROOT)/build/orfs/results/ihp-sg13g2/stx_site/base/6_final.gds

# Partition and macros
export ADDITIONAL_LEFS = $(SITE_VIEWS)/stx_site.lef
export ADDITIONAL_GDS = $(SITE_GDS)
export ADDITIONAL_TYP_LIBS = $(SITE_VIEWS)/stx_site_typ.lib
export ADDITIONAL_SLOW_LIBS = $(SITE_VIEWS)/stx_site_slow.lib
export ADDITIONAL_FAST_LIBS = $(SITE_VIEWS)/stx_site_fast.lib
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis, with the partition as a black box; the SRAM views only let the reader skip its wrappers
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/alanya_stx.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = stx_site
export ABC_AREA = 1
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

# Floorplan
export DIE_AREA = 0 0 4173.12 1738.8
export CORE_AREA = 3.84 3.78 4169.28 1735.02
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_partitions.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/top_rows.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = 8:core_clk 9:regport_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# Clock tree. The cells' fanout limit of 8 binds the tree's leaves too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export CLOCK_MATCH_TCL = $(FLOW_SCRIPTS)/top_clock_match.tcl
export CLOCK_WIRE_LAYER = Metal5
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 600
# Build the register trees from sg13g2_buf_8 leaves. The builder's own choice, sg13g2_buf_16 at every
# leaf, took half of the top's own power (run r17). The partition's sg13g2_buf_4 leaves spread the top's
# sparser registers over 0.227 ns against 0.182 ns with sg13g2_buf_8 (trials t26b and t26c).
export CTS_BUF_LIST ?= sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUFFER ?= sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/alanya_stx.flow.sdc
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08
export REPAIR_SETUP_MARGIN = 0.4
export SKIP_REPORT_METRICS = 1

# Routing, with the clock trunk on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export CLOCK_ROUTING_LAYERS = Metal5-TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_post_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
