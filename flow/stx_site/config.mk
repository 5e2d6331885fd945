# Site partition flow settings

export DESIGN_NAME = stx_site
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
SITE_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/site/*.sv)

# Macros, with the SRAM timing views from the run-time copies that flow.mk writes
SRAM_WIDE = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_NARROW = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS ?= $(PROJECT_ROOT)/build/orfs/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_WIDE).lef $(PLATFORM_DIR)/lef/$(SRAM_NARROW).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_WIDE).gds $(PLATFORM_DIR)/gds/$(SRAM_NARROW).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_WIDE)_typ_1p20V_25C.lib $(SRAM_VIEWS)/$(SRAM_NARROW)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM_WIDE)_slow_1p08V_125C.lib $(SRAM_VIEWS)/$(SRAM_NARROW)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM_WIDE)_fast_1p32V_m55C.lib $(SRAM_VIEWS)/$(SRAM_NARROW)_fast_1p32V_m55C.lib
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
export VERILOG_FILES = $(SITE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/stx_site.flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# Floorplan
export DIE_AREA = 0 0 1010.88 1527.12
export CORE_AREA = 7.68 7.56 1003.20 1519.56
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/site_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/site_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/site_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = 0:core_clk 1:core_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/site_pre_resize.tcl
export BANDS_TCL = $(FLOW_SCRIPTS)/site_bands.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# Clock tree. The cells' fanout limit of 8 binds the tree's leaves too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/site_pre_cts.tcl
export CLOCK_MATCH_TCL = $(FLOW_SCRIPTS)/site_clock_match.tcl
export CLOCK_WIRE_LAYER = Metal4
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# Build the tree from sg13g2_buf_4 leaves and sg13g2_buf_8 above them, with no dummy loads. Left to
# choose, the builder put sg13g2_buf_16 at every leaf of seven or eight clock pins, and the tree took a
# third of the partition's power (run r17).
export CTS_BUF_LIST ?= sg13g2_buf_4 sg13g2_buf_8
export CTS_LEAF_BUFFER ?= sg13g2_buf_4
export CTS_DUMMY_LOADS ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/stx_site.flow.sdc
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08
export REPAIR_SETUP_MARGIN = 0.25
export SKIP_REPORT_METRICS = 1

# Routing, with the clock trunk on Metal4 and Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/site_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Abstract for the top, from the placed partition
export ABSTRACT_SOURCE = 3_place
