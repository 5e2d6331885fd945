# Flow targets of both levels

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/orfs
FLOW_CORES ?= 8
SITE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/stx_site/base
TOP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/alanya_stx/base
SITE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/stx_site/base
TOP_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/alanya_stx/base

SRAM_VIEWS = $(FLOW_WORK)/views

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
ORFS_SITE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/stx_site/config.mk SRAM_VIEWS=$(SRAM_VIEWS) \
	$(if $(SITE_RTL),SITE_RTL="$(SITE_RTL)")
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/alanya_stx/config.mk SITE_VIEWS=$(FLOW_WORK)/views/stx_site_cts \
	SITE_GDS=$(FLOW_WORK)/results/ihp-sg13g2/stx_site/eco/6_final.gds $(if $(TOP_RTL),TOP_RTL="$(TOP_RTL)")

.PHONY: site-synth site-floorplan site-gpl site-place site-cts site-route site-final site-abstract site-cts-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final site-eco top-eco top-jumpers top-jumpers-fails
.PHONY: early check-floorplan check-floorplan-fails ci-gate-fails sram-views placed-images routed-images

# SRAM timing views. The kit's files give the output pins' max_capacitance as "6.4e-14", farads in a
# file whose unit is the picofarad, which stops repair_design (RSZ-0169); the copies read 0.064 pF,
# the largest load in the pins' own delay tables.
SRAM_KIT_LIBS = $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_*.lib)
SRAM_COPIES = $(patsubst $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(SRAM_VIEWS)/%,$(SRAM_KIT_LIBS))

sram-views: $(SRAM_COPIES)

$(SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# Site partition
site-synth: sram-views
	$(ORFS_SITE) synth

site-floorplan: site-synth
	$(ORFS_SITE) floorplan

site-gpl: site-floorplan
	$(ORFS_SITE) 3_3_place_gp

site-place: site-floorplan
	$(ORFS_SITE) place place_repair_timing

site-cts: site-place
	$(ORFS_SITE) cts

site-route: site-cts
	$(ORFS_SITE) route

site-final: site-route
	$(ORFS_SITE) finish

# Write each corner's timing view in a session of its own, since a session with both corners gives the
# fast view the slow clock-to-output. The top reads the views from here.
SITE_VIEWS = $(FLOW_WORK)/views/stx_site
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_SLOW = $(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
SRAM_TYP = $(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(SRAM_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
SRAM_FAST = $(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
ABSTRACT_DB ?= $(FLOW_WORK)/results/ihp-sg13g2/stx_site/eco/6_final.odb
ABSTRACT_SPEF ?= $(FLOW_WORK)/results/ihp-sg13g2/stx_site/eco/6_final.spef
ABSTRACT = ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_TREE=1 \
	ABSTRACT_SDC=$(CURDIR)/constraints/stx_site.flow.sdc ABSTRACT_OUT=$(SITE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -threads $(FLOW_CORES) -exit flow/scripts/site_abstract.tcl

site-abstract: site-eco
	ABSTRACT_CORNER=slow ABSTRACT_LIBS="$(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_SLOW)" $(ABSTRACT)
	ABSTRACT_CORNER=typ ABSTRACT_LIBS="$(STDCELL_LIB)_typ_1p20V_25C.lib $(SRAM_TYP)" $(ABSTRACT)
	ABSTRACT_CORNER=fast ABSTRACT_LIBS="$(STDCELL_LIB)_fast_1p32V_m40C.lib $(SRAM_FAST)" $(ABSTRACT)

# Build the top from the partition's clock-tree-stage views, so that both levels route side by side.
# Its outline and pins are final there, and the top's ECO and sign-off read the final views.
SITE_CTS_VIEWS = $(FLOW_WORK)/views/stx_site_cts
CTS_ABSTRACT = ABSTRACT_DB=$(SITE_RESULTS)/4_cts.odb ABSTRACT_SPEF= ABSTRACT_TREE=1 \
	ABSTRACT_SDC=$(CURDIR)/constraints/stx_site.flow.sdc ABSTRACT_OUT=$(SITE_CTS_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -threads $(FLOW_CORES) -exit flow/scripts/site_abstract.tcl

# Write the views only when the partition's tree is newer, since the top's flow takes their dates as its
# own inputs' and would otherwise run again from synthesis
site-cts-abstract: site-cts
	$(MAKE) --no-print-directory $(SITE_CTS_VIEWS)/stx_site_fast.lib

$(SITE_CTS_VIEWS)/stx_site_fast.lib: $(SITE_RESULTS)/4_cts.odb
	ABSTRACT_CORNER=slow ABSTRACT_LIBS="$(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_SLOW)" $(CTS_ABSTRACT)
	ABSTRACT_CORNER=typ ABSTRACT_LIBS="$(STDCELL_LIB)_typ_1p20V_25C.lib $(SRAM_TYP)" $(CTS_ABSTRACT)
	ABSTRACT_CORNER=fast ABSTRACT_LIBS="$(STDCELL_LIB)_fast_1p32V_m40C.lib $(SRAM_FAST)" $(CTS_ABSTRACT)

# Top level, with the placed partition's abstract
top-synth:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth site-cts-abstract
	$(ORFS_TOP) floorplan

top-place: top-floorplan
	$(ORFS_TOP) place place_repair_timing

top-cts: top-place
	$(ORFS_TOP) cts

top-route: top-cts
	$(ORFS_TOP) route

# The top's GDS merges the partition's ECO layout, so with make -j the finish waits for it
top-final: top-route site-eco
	$(ORFS_TOP) finish

# Timing ECO on each routed level, written as the flow variant eco and finished there
SITE_ECO = $(FLOW_WORK)/results/ihp-sg13g2/stx_site/eco
TOP_ECO = $(FLOW_WORK)/results/ihp-sg13g2/alanya_stx/eco
STDCELL_FAST = $(STDCELL_LIB)_fast_1p32V_m40C.lib
STDCELL_SLOW = $(STDCELL_LIB)_slow_1p08V_125C.lib
# The router's result depends on its thread count, so the ECO runs at a fixed count
ECO_CORES ?= 5
# The stage runs under a time limit, with one slower attempt after a time-out (flow/scripts/eco_run.sh).
# Each detailed route of the partition's stage takes 12 to 17 minutes, and its round with two antenna
# passes routes three times or more, so 45 minutes stopped a stage that was still converging (release
# 1.2's partition: 0 violations after the first antenna pass, 32 minutes in).
ECO_TIME_LIMIT ?= 100m
ECO = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(CURDIR)/flow/scripts ECO_TIME_LIMIT=$(ECO_TIME_LIMIT) \
	bash flow/scripts/eco_run.sh openroad -no_init -threads $(ECO_CORES) -exit flow/scripts/eco.tcl

# Repair rounds of the partition's ECO. A round sizes in place on the extracted wires first, and
# repairs on estimates only what that leaves; it lets the cells within 10 um of a resized cell give
# way, keeps new buffers within 5 um of their place and reroutes only the nets that it changed. On
# run r18's routed partition one round took 19 minutes, swapped 19 cells, routed 148 nets to 0
# violations and took setup from -0.297 to +0.045 ns at its own extraction (run r19).
SITE_ECO_ROUNDS ?= 1
# The SRAMs' LEFs, whose inputs' own metal the stage's diode step adds to check_antennas' ratio
SITE_MACRO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

site-eco: site-final
	mkdir -p $(SITE_ECO)
	DESIGN_NAME=stx_site ECO_IN_DB=$(SITE_RESULTS)/6_final.odb \
		ECO_SDC=$(CURDIR)/constraints/stx_site.flow.sdc ECO_OUT_DB=$(SITE_ECO)/6_1_fill.odb ECO_MAX_LAYER=Metal5 \
		ECO_ROUTE_REPORT=$(SITE_REPORTS)/5_route_drc.rpt ECO_ROUNDS=$(SITE_ECO_ROUNDS) \
		ECO_SETUP_MARGIN=0.1 ECO_RELEASE_RADIUS=10 ECO_MACRO_LEFS="$(SITE_MACRO_LEFS)" \
		ECO_SLOW_LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" ECO_FAST_LIBS="$(STDCELL_FAST) $(SRAM_FAST)" $(ECO)
	$(ORFS_SITE) FLOW_VARIANT=eco do-6_report do-gds

# The top's ECO repairs on the functional mode's constraints. The flow's own constraints leave scan_en
# free, so that shift paths get hold repair in the flow, and on the partition's final views they time
# scan_en into each partition at the functional clock: -1.48 ns in run r12, a path that neither
# sign-off mode has, and the repair spent its round there.
# Repair rounds of the top's ECO. The top is routed against the partition's clock-tree-stage views, and
# its round repairs on the final views: run r20's top, finished without a round, missed hold at the fast
# corner by 0.063 ns on 11 paths from the partitions' fail_data outputs into the fail merger, and two
# relay registers drove 302 fF against the limit of 300. The round's database is then finished in a
# session of its own whose electrical step gives the driver of each pin over its slew or capacitance
# limit on the extracted wires a wider drive (ECO_ELECTRICAL; constraints document, section Wire
# parasitics in the flow): run r21's round left one relay register at 314 fF once routed. Cells within 10 um of a changed cell
# may give way in legalization.
TOP_ECO_ROUNDS ?= 1

top-eco: top-final site-abstract
	mkdir -p $(TOP_ECO)
	DESIGN_NAME=alanya_stx ECO_IN_DB=$(TOP_RESULTS)/6_final.odb \
		ECO_SDC=$(CURDIR)/constraints/alanya_stx.func.sdc ECO_OUT_DB=$(TOP_ECO)/6_1_fill.odb ECO_MAX_LAYER=TopMetal1 \
		ECO_ROUTE_REPORT=$(TOP_REPORTS)/5_route_drc.rpt ECO_ABSTRACT_LEF=$(SITE_VIEWS)/stx_site.lef ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
		ECO_ELECTRICAL=10 \
		ECO_SLOW_LIBS="$(STDCELL_SLOW) $(SRAM_SLOW) $(SITE_VIEWS)/stx_site_slow.lib" \
		ECO_FAST_LIBS="$(STDCELL_FAST) $(SRAM_FAST) $(SITE_VIEWS)/stx_site_fast.lib" $(ECO)
	mv -f $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_1_fill.before_jumpers.odb
	$(MAKE) --no-print-directory top-jumpers JUMPER_IN_DB=$(TOP_ECO)/6_1_fill.before_jumpers.odb \
		JUMPER_OUT_DB=$(TOP_ECO)/6_1_fill.jumpers.odb
	mv -f $(TOP_ECO)/6_1_fill.jumpers.odb $(TOP_ECO)/6_1_fill.odb
	$(ORFS_TOP) SITE_VIEWS=$(SITE_VIEWS) FLOW_VARIANT=eco do-6_report do-gds

# Antenna jumpers of the top, a step of its ECO stage. The stage moves the ECO's database aside, and
# the step writes a copy with a Metal2 jumper from each gate that needs one to its diode. The copy
# takes the stage's name only after the router's check has found no marker around any jumper. Run
# alone, the step reads and writes the databases that JUMPER_IN_DB and JUMPER_OUT_DB name.
TOP_ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/alanya_stx/eco
TOP_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/alanya_stx/eco
JUMPER_IN_DB ?= $(TOP_ECO)/6_1_fill.before_jumpers.odb
JUMPER_OUT_DB ?= $(TOP_ECO)/6_1_fill.jumpers.odb
JUMPER_PARTITION_DB ?= $(SITE_ECO)/6_final.odb
JUMPER_TABLE ?= $(TOP_ECO_REPORTS)/jumpers.tsv
JUMPER_LOGS ?= $(TOP_ECO_LOGS)
JUMPER_REPORTS ?= $(TOP_ECO_REPORTS)/jumpers

top-jumpers:
	mkdir -p $(dir $(JUMPER_OUT_DB)) $(dir $(JUMPER_TABLE)) $(JUMPER_LOGS)
	set -o pipefail; JUMPER_IN_DB=$(JUMPER_IN_DB) JUMPER_PARTITION_DB=$(JUMPER_PARTITION_DB) \
		JUMPER_OUT_DB=$(JUMPER_OUT_DB) JUMPER_TABLE=$(JUMPER_TABLE) \
		openroad -python -no_init -no_splash -threads 1 -exit flow/scripts/top_antenna_jumpers.py \
		2>&1 | tee $(JUMPER_LOGS)/6_0_antenna_jumpers.log
	test -s $(JUMPER_OUT_DB)
	set -o pipefail; JUMPER_DB=$(JUMPER_OUT_DB) JUMPER_TABLE=$(JUMPER_TABLE) JUMPER_REPORT_DIR=$(JUMPER_REPORTS) \
		openroad -no_init -no_splash -threads 1 -exit flow/scripts/top_jumper_drc.tcl \
		2>&1 | tee $(JUMPER_LOGS)/6_0_jumper_drc.log

# Show the jumpers' check failing: a copy of the step's database in which each jumper runs on into
# the nearest Metal2 wire of another net (tests/cases/bad_jumper.py) must give markers in every box
JUMPER_CASE_DB ?= $(TOP_ECO)/6_1_fill.odb
JUMPER_CASES = $(FLOW_WORK)/cases/jumpers

top-jumpers-fails:
	rm -rf $(JUMPER_CASES)
	mkdir -p $(JUMPER_CASES)
	BAD_JUMPER_IN_DB=$(JUMPER_CASE_DB) BAD_JUMPER_TABLE=$(JUMPER_TABLE) BAD_JUMPER_OUT_DB=$(JUMPER_CASES)/bad_jumper.odb \
		BAD_JUMPER_OUT_TABLE=$(JUMPER_CASES)/bad_jumper.tsv \
		openroad -python -no_init -no_splash -threads 1 -exit tests/cases/bad_jumper.py
	test -s $(JUMPER_CASES)/bad_jumper.odb
	if JUMPER_DB=$(JUMPER_CASES)/bad_jumper.odb JUMPER_TABLE=$(JUMPER_CASES)/bad_jumper.tsv \
		JUMPER_REPORT_DIR=$(JUMPER_CASES)/drc openroad -no_init -no_splash -threads 1 -exit flow/scripts/top_jumper_drc.tcl \
		> $(JUMPER_CASES)/jumper_drc.log 2>&1; then \
		cat $(JUMPER_CASES)/jumper_drc.log; echo "top-jumpers-fails: the faulty jumpers passed"; exit 1; fi
	grep '^jumper-drc: ' $(JUMPER_CASES)/jumper_drc.log
	test $$(grep -c '^jumper-drc: .*: [1-9][0-9]* markers' $(JUMPER_CASES)/jumper_drc.log) -eq \
		$$(grep -vc '^#' $(JUMPER_CASES)/bad_jumper.tsv)
	echo "top-jumpers-fails: the faulty jumpers were refused in every box"

# Constraints of every level, on the placed partition and the top's netlist
EARLY_SITE ?= $(SITE_RESULTS)/3_3_place_gp.odb
EARLY_TOP ?= $(TOP_RESULTS)/1_2_yosys.v

early: site-gpl top-synth
	signoff run signoff/stx_site.toml --early $(EARLY_SITE)
	signoff run signoff/alanya_stx.toml --early $(EARLY_TOP)

# Floorplan and scan targets of the placed partition
CHECK_LEVEL ?= stx_site
CHECK_DB ?= $(SITE_RESULTS)/3_3_place_gp.odb

check-floorplan: site-gpl
	CHECK_LEVEL=$(CHECK_LEVEL) CHECK_DB=$(CHECK_DB) CHECK_CONFIG=flow/$(CHECK_LEVEL)/config.mk \
		openroad -no_init -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

# Show the floorplan check failing on a copy of the placed partition with known faults
BAD_DB = $(FLOW_WORK)/cases/bad_floorplan.odb

check-floorplan-fails: site-gpl
	mkdir -p $(dir $(BAD_DB))
	GOOD_DB=$(SITE_RESULTS)/3_3_place_gp.odb BAD_DB=$(BAD_DB) openroad -no_init -exit tests/cases/bad_floorplan.tcl
	if CHECK_LEVEL=stx_site CHECK_DB=$(BAD_DB) CHECK_CONFIG=flow/stx_site/config.mk \
		openroad -no_init -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl; then \
		echo "check-floorplan-fails: the faulty floorplan passed"; exit 1; fi
	echo "check-floorplan-fails: the faulty floorplan was refused"

# Placed layout pictures of both levels, for the run records
IMAGES = $(FLOW_WORK)/images

placed-images:
	mkdir -p $(IMAGES)
	IMAGE_DB=$(SITE_RESULTS)/3_6_place_repair_timing.odb IMAGE_PNG=$(IMAGES)/stx_site_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/placed_image.tcl
	IMAGE_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb IMAGE_PNG=$(IMAGES)/alanya_stx_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/placed_image.tcl

# Routed layout pictures of both levels
routed-images:
	mkdir -p $(IMAGES)
	IMAGE_DB=$(SITE_RESULTS)/6_final.odb IMAGE_PNG=$(IMAGES)/stx_site_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/routed_image.tcl
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(IMAGES)/alanya_stx_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/routed_image.tcl

# Show the placement gate failing on the placed partition with known faults and a constraint that
# matches nothing; the first pass's output stands in for the floorplan log
CASE_LOGS = $(FLOW_WORK)/cases/logs
CASE_LIBS = $(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_SLOW)

ci-gate-fails: site-gpl
	mkdir -p $(CASE_LOGS)
	CASE_STEP=constraints GOOD_DB=$(SITE_RESULTS)/3_3_place_gp.odb CASE_LIBS="$(CASE_LIBS)" \
		openroad -no_init -exit tests/cases/bad_placement.tcl > $(CASE_LOGS)/2_1_floorplan.log 2>&1
	if CASE_STEP=gate GOOD_DB=$(SITE_RESULTS)/3_3_place_gp.odb CASE_LIBS="$(CASE_LIBS)" LOG_DIR=$(CASE_LOGS) \
		FLOW_SCRIPTS=$(CURDIR)/flow/scripts openroad -no_init -exit tests/cases/bad_placement.tcl \
		> $(CASE_LOGS)/gate.log 2>&1; then \
		cat $(CASE_LOGS)/gate.log; echo "ci-gate-fails: the faulty placement passed"; exit 1; fi
	grep '^ci:' $(CASE_LOGS)/gate.log
	for check in check_setup sdc_matches macros supplies; do \
		grep -q "ci: $$check FAIL" $(CASE_LOGS)/gate.log || \
		{ echo "ci-gate-fails: $$check did not fail"; exit 1; }; done
	echo "ci-gate-fails: the faulty placement was refused"
