# Physical sign-off scripts of both levels

.PHONY: check-flat-timing check-clocks check-utilization check-rules check-current check-antenna-strict
.PHONY: check-flat-timing-fails check-clocks-fails check-utilization-fails check-rules-fails check-current-fails
.PHONY: check-antenna-strict-fails antenna-fixture

FLOW_HOME ?= /opt/orfs/flow
PHYS_BUILD = $(CURDIR)/build/checks_phys
PHYS_CASES = $(PHYS_BUILD)/cases
PHYS_LOGS = $(PHYS_BUILD)/logs
PHYS_THREADS ?= 4
PHYS_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
PHYS_RESULTS = $(CURDIR)/build/orfs/results/ihp-sg13g2
PHYS_VIEWS = $(CURDIR)/build/orfs/views
SIGNOFF_OUT ?= $(CURDIR)/build/signoff

OPENROAD_RUN = openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit
STA_RUN = sta -no_init -no_splash -threads $(PHYS_THREADS) -exit

# Routed databases of both levels; PHYS_LEVELS=stx_site runs the site alone
PHYS_LEVELS ?= stx_site alanya_stx
PHYS_DB_stx_site ?= $(PHYS_RESULTS)/stx_site/eco/6_final.odb
PHYS_DB_alanya_stx ?= $(PHYS_RESULTS)/alanya_stx/$(TOP_RELEASE)/6_final.odb

# Flat timing inputs: each level's sign-off output and its SPEF of each corner, which carry sign-off's
# corner factors on capacitance, or with FLAT_FROM=flow the flow's final netlists and SPEF (one
# extraction for both corners, without those factors)
FLAT_FROM ?= signoff
ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/layout/final.v
FLAT_SITE_NETLIST ?= $(SIGNOFF_OUT)/stx_site/layout/final.v
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_SITE_SPEF_slow ?= $(SIGNOFF_OUT)/stx_site/parasitics/slow_1p08V_125C.spef
FLAT_SITE_SPEF_fast ?= $(SIGNOFF_OUT)/stx_site/parasitics/fast_1p32V_m40C.spef
else
FLAT_TOP_NETLIST ?= $(PHYS_RESULTS)/alanya_stx/$(TOP_RELEASE)/6_final.v
FLAT_SITE_NETLIST ?= $(PHYS_RESULTS)/stx_site/eco/6_final.v
FLAT_TOP_SPEF_slow ?= $(PHYS_RESULTS)/alanya_stx/$(TOP_RELEASE)/6_final.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF_slow)
FLAT_SITE_SPEF_slow ?= $(PHYS_RESULTS)/stx_site/eco/6_final.spef
FLAT_SITE_SPEF_fast ?= $(FLAT_SITE_SPEF_slow)
endif
FLAT_SDC ?= constraints/alanya_stx.func.sdc
FLAT_LIBS_slow = $(PHYS_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PHYS_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PHYS_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(PHYS_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PHYS_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PHYS_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SITE_NETLIST=$(FLAT_SITE_NETLIST)
flat_corner = FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
	FLAT_SITE_SPEF=$(FLAT_SITE_SPEF_$(1))

# Current files of signoff's ir check, one for each supply net
CURRENT_LEF ?= $(PHYS_KIT)/lef/sg13g2_tech.lef
CURRENT_FILES_stx_site ?= $(SIGNOFF_OUT)/stx_site/ir/VDD.current.csv $(SIGNOFF_OUT)/stx_site/ir/VSS.current.csv
CURRENT_FILES_alanya_stx ?= $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/ir/VDD.current.csv $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/ir/VSS.current.csv

# Database from which the failure cases are made
PHYS_CASE_DB ?= $(PHYS_DB_stx_site)

# Flat timing, slow then fast
check-flat-timing: sram-views
	mkdir -p $(PHYS_LOGS)
	set -o pipefail; status=0; \
	$(call flat_corner,slow) $(FLAT_INPUTS) FLAT_SDC=$(FLAT_SDC) $(STA_RUN) scripts/checks/flat_timing.tcl \
		2>&1 | tee $(PHYS_LOGS)/flat_slow.log || status=1; \
	$(call flat_corner,fast) $(FLAT_INPUTS) FLAT_SDC=$(FLAT_SDC) $(STA_RUN) scripts/checks/flat_timing.tcl \
		2>&1 | tee $(PHYS_LOGS)/flat_fast.log || status=1; \
	exit $$status

# Show flat timing failing under a clock uncertainty that no design meets
check-flat-timing-fails: sram-views
	mkdir -p $(PHYS_LOGS)
	if $(call flat_corner,slow) $(FLAT_INPUTS) FLAT_SDC=tests/cases/bad_clock_uncertainty.sdc \
		$(STA_RUN) scripts/checks/flat_timing.tcl > $(PHYS_LOGS)/flat_fails.log 2>&1; then \
		echo "check-flat-timing-fails: the faulty constraints passed"; exit 1; fi
	grep '^flat:' $(PHYS_LOGS)/flat_fails.log | tail -4
	grep -q '^flat: setup slack .* below 0' $(PHYS_LOGS)/flat_fails.log
	grep -q '^flat: hold slack .* below 0' $(PHYS_LOGS)/flat_fails.log
	echo "check-flat-timing-fails: the faulty constraints were refused"

# Insertion delay and skew of core_clk over both levels, slow corner
check-clocks: sram-views
	mkdir -p $(PHYS_LOGS)
	set -o pipefail; $(call flat_corner,slow) $(FLAT_INPUTS) FLAT_SDC=$(FLAT_SDC) \
		$(STA_RUN) scripts/checks/clock_tree.tcl 2>&1 | tee $(PHYS_LOGS)/clocks.log

# Show the clock check failing with one leaf clock net of the site made far too resistive
check-clocks-fails: sram-views
	mkdir -p $(PHYS_CASES) $(PHYS_LOGS)
	GOOD_SPEF=$(FLAT_SITE_SPEF_slow) BAD_SPEF=$(PHYS_CASES)/bad_clock_site.spef tclsh tests/cases/bad_clock_spef.tcl
	if $(call flat_corner,slow) $(FLAT_INPUTS) FLAT_SITE_SPEF=$(PHYS_CASES)/bad_clock_site.spef FLAT_SDC=$(FLAT_SDC) \
		$(STA_RUN) scripts/checks/clock_tree.tcl > $(PHYS_LOGS)/clocks_fails.log 2>&1; then \
		echo "check-clocks-fails: the faulty clock net passed"; exit 1; fi
	grep '^clocks:' $(PHYS_LOGS)/clocks_fails.log | tail -6
	grep -q '^clocks: \(insertion delay\|skew\) .* exceeds' $(PHYS_LOGS)/clocks_fails.log
	echo "check-clocks-fails: the faulty clock net was refused"

# Utilization of each level's routed database
check-utilization:
	mkdir -p $(PHYS_LOGS)
	set -o pipefail; status=0; \
	for level in $(PHYS_LEVELS); do \
		if [ $$level = stx_site ]; then db=$(PHYS_DB_stx_site); else db=$(PHYS_DB_alanya_stx); fi; \
		UTIL_LEVEL=$$level UTIL_DB=$$db $(OPENROAD_RUN) scripts/checks/utilization.tcl \
			2>&1 | tee $(PHYS_LOGS)/utilization_$$level.log || status=1; \
	done; \
	exit $$status

# Show the utilization check failing on a copy of the site with 4,000 cells too many
check-utilization-fails:
	mkdir -p $(PHYS_CASES) $(PHYS_LOGS)
	GOOD_DB=$(PHYS_CASE_DB) BAD_DB=$(PHYS_CASES)/bad_util_cells.odb $(OPENROAD_RUN) tests/cases/bad_util_cells.tcl
	if UTIL_LEVEL=stx_site UTIL_DB=$(PHYS_CASES)/bad_util_cells.odb $(OPENROAD_RUN) scripts/checks/utilization.tcl \
		> $(PHYS_LOGS)/utilization_fails.log 2>&1; then \
		echo "check-utilization-fails: the crowded site passed"; exit 1; fi
	tail -3 $(PHYS_LOGS)/utilization_fails.log
	grep -q '^utilization: stx_site .* exceeds' $(PHYS_LOGS)/utilization_fails.log
	echo "check-utilization-fails: the crowded site was refused"

# Manufacturability rules of each level's routed database
check-rules:
	mkdir -p $(PHYS_LOGS)
	set -o pipefail; status=0; \
	for level in $(PHYS_LEVELS); do \
		if [ $$level = stx_site ]; then db=$(PHYS_DB_stx_site); else db=$(PHYS_DB_alanya_stx); fi; \
		RULES_LEVEL=$$level RULES_DB=$$db $(OPENROAD_RUN) scripts/checks/rules_report.tcl \
			2>&1 | tee $(PHYS_LOGS)/rules_$$level.log || status=1; \
	done; \
	exit $$status

# Show each rule failing on a copy of the site with one fault: an abutted flip-flop, a signal wire on a
# reserved track, a clock trunk detour on Metal3 in the middle of the spine and a supply strap on a reserved
# track
check-rules-fails:
	mkdir -p $(PHYS_CASES) $(PHYS_LOGS)
	for fault in padding track trunk supply; do \
		GOOD_DB=$(PHYS_CASE_DB) BAD_DB=$(PHYS_CASES)/bad_rules_$$fault.odb $(OPENROAD_RUN) tests/cases/bad_rules_$$fault.tcl || exit 1; \
		if RULES_LEVEL=stx_site RULES_DB=$(PHYS_CASES)/bad_rules_$$fault.odb $(OPENROAD_RUN) scripts/checks/rules_report.tcl \
			> $(PHYS_LOGS)/rules_fails_$$fault.log 2>&1; then \
			echo "check-rules-fails: the $$fault fault passed"; exit 1; fi; \
	done
	grep -A1 '^rules: padding FAIL' $(PHYS_LOGS)/rules_fails_padding.log
	grep -A1 '^rules: reserved-tracks FAIL' $(PHYS_LOGS)/rules_fails_track.log | grep -q 'on the track at y'
	grep -A1 '^rules: reserved-tracks FAIL' $(PHYS_LOGS)/rules_fails_track.log
	grep -q '^rules:   core_clk trunk has .* um off Metal4 and Metal5' $(PHYS_LOGS)/rules_fails_trunk.log
	grep '^rules:   core_clk trunk has' $(PHYS_LOGS)/rules_fails_trunk.log
	grep '^rules:   core_clk_feed_[0-9]*: .* um off Metal4 and Metal5' $(PHYS_LOGS)/rules_fails_trunk.log
	grep -q '^rules: reserved-tracks FAIL' $(PHYS_LOGS)/rules_fails_supply.log
	grep -q '^rules:   VDD: strap on Metal5 .* on the track at y' $(PHYS_LOGS)/rules_fails_supply.log
	grep '^rules: .* supply shapes on reserved\|^rules:   VDD: strap on Metal5' $(PHYS_LOGS)/rules_fails_supply.log
	echo "check-rules-fails: each fault was refused"

# Current density of each level's grid, from signoff's ir output
check-current:
	mkdir -p $(PHYS_LOGS)
	set -o pipefail; status=0; \
	for level in $(PHYS_LEVELS); do \
		if [ $$level = stx_site ]; then db=$(PHYS_DB_stx_site); files="$(CURRENT_FILES_stx_site)"; \
		else db=$(PHYS_DB_alanya_stx); files="$(CURRENT_FILES_alanya_stx)"; fi; \
		CURRENT_FILES="$$files" CURRENT_DB=$$db CURRENT_LEF=$(CURRENT_LEF) $(OPENROAD_RUN) scripts/checks/current_density.tcl \
			2>&1 | tee $(PHYS_LOGS)/current_$$level.log || status=1; \
	done; \
	exit $$status

# Show the density check passing a small current file on the site's grid, and failing the same file
# with a rail over its limit and with a column that it does not know
check-current-fails:
	mkdir -p $(PHYS_CASES)/current $(PHYS_LOGS)
	GOOD_DB=$(PHYS_CASE_DB) BAD_DIR=$(PHYS_CASES)/current $(OPENROAD_RUN) tests/cases/bad_current_rail.tcl
	CURRENT_FILES=$(PHYS_CASES)/current/good/VDD.current.csv CURRENT_DB=$(PHYS_CASE_DB) CURRENT_LEF=$(CURRENT_LEF) \
		$(OPENROAD_RUN) scripts/checks/current_density.tcl > $(PHYS_LOGS)/current_fails_good.log 2>&1 || \
		{ cat $(PHYS_LOGS)/current_fails_good.log; echo "check-current-fails: the good file failed"; exit 1; }
	for fault in bad format; do \
		if CURRENT_FILES=$(PHYS_CASES)/current/$$fault/VDD.current.csv CURRENT_DB=$(PHYS_CASE_DB) CURRENT_LEF=$(CURRENT_LEF) \
			$(OPENROAD_RUN) scripts/checks/current_density.tcl > $(PHYS_LOGS)/current_fails_$$fault.log 2>&1; then \
			echo "check-current-fails: the $$fault file passed"; exit 1; fi; \
	done
	grep -q '^current: VDD Metal1 at .* limit 1$$' $(PHYS_LOGS)/current_fails_bad.log
	grep '^current: VDD Metal1 at' $(PHYS_LOGS)/current_fails_bad.log
	grep '^current: .*unknown format' $(PHYS_LOGS)/current_fails_format.log
	echo "check-current-fails: the faulty files were refused"

# Stricter antenna deck on the released top's merged GDS, judged gate by gate
ANTENNA_GDS ?= $(PHYS_RESULTS)/alanya_stx/$(TOP_RELEASE)/6_final.gds
ANTENNA_OUT ?= $(PHYS_BUILD)/antenna_$(TOP_RELEASE)
ANTENNA_THREADS ?= 4
antenna_verdict = python3 scripts/checks/antenna_strict.py $(1)/antenna.lyrdb $(1)/strict.log $(1)/top_insts.tsv $(1)/site_insts.tsv

check-antenna-strict:
	mkdir -p $(PHYS_LOGS)
	set -o pipefail; ANTENNA_THREADS=$(ANTENNA_THREADS) bash scripts/analysis/antenna_strict.sh $(ANTENNA_GDS) alanya_stx \
		$(PHYS_DB_alanya_stx) $(PHYS_DB_stx_site) $(ANTENNA_OUT) > $(PHYS_LOGS)/antenna_deck.log 2>&1 || \
		{ tail -5 $(PHYS_LOGS)/antenna_deck.log $(ANTENNA_OUT)/strict.log; echo "check-antenna-strict: the deck did not end"; exit 1; }
	set -o pipefail; $(call antenna_verdict,$(ANTENNA_OUT)) 2>&1 | tee $(PHYS_LOGS)/antenna.log

# Show the verdict failing on a one-gate layout modelled on output1015 of release 1.0, whose diode
# and driver join its 300 um Metal2 wire only through Metal3 (tests/cases/antenna_fixture.py), and on
# copies of its output: one rule at 250 places, a place that it cannot read and a deck log that stops
# before its last rule. The deck takes seconds here, so CI runs it.
ANTENNA_BAD_OUT ?= $(PHYS_CASES)/antenna_metal3

check-antenna-strict-fails:
	mkdir -p $(PHYS_LOGS) $(PHYS_CASES)
	rm -rf $(ANTENNA_BAD_OUT) $(PHYS_CASES)/antenna
	python3 tests/cases/antenna_fixture.py $(ANTENNA_BAD_OUT) 300 metal3
	ANTENNA_THREADS=1 bash scripts/analysis/antenna_strict.sh $(ANTENNA_BAD_OUT)/fixture.gds TOP - - $(ANTENNA_BAD_OUT) \
		> $(PHYS_LOGS)/antenna_bad_deck.log 2>&1 || { tail -5 $(PHYS_LOGS)/antenna_bad_deck.log; exit 1; }
	if $(call antenna_verdict,$(ANTENNA_BAD_OUT)) > $(PHYS_LOGS)/antenna_fails_metal3.log 2>&1; then \
		cat $(PHYS_LOGS)/antenna_fails_metal3.log; echo "check-antenna-strict-fails: the diode joined through Metal3 passed"; exit 1; fi
	grep -q '^antenna:   signal top gate .* Ant.b_Metal2 .* above 220' $(PHYS_LOGS)/antenna_fails_metal3.log
	grep '^antenna:   \|^antenna: FAIL' $(PHYS_LOGS)/antenna_fails_metal3.log
	python3 tests/cases/bad_antenna_report.py $(ANTENNA_BAD_OUT) $(PHYS_CASES)/antenna
	for fault in cut unread log; do \
		if $(call antenna_verdict,$(PHYS_CASES)/antenna/$$fault) > $(PHYS_LOGS)/antenna_fails_$$fault.log 2>&1; then \
			echo "check-antenna-strict-fails: the $$fault fault passed"; exit 1; fi; \
	done
	grep -q 'the report may be cut short' $(PHYS_LOGS)/antenna_fails_cut.log
	grep -q 'of the report cannot be read' $(PHYS_LOGS)/antenna_fails_unread.log
	grep -q 'does not reach its last rule' $(PHYS_LOGS)/antenna_fails_log.log
	grep -h '^antenna:   .*\(cut short\|cannot be read\|last rule\)' $(PHYS_LOGS)/antenna_fails_*.log
	echo "check-antenna-strict-fails: the diode joined through Metal3, the cut report, the unread place and the short log were refused"

# The deck and its verdict on one-gate layouts, in seconds (CI): a 300 um Metal2 wire on a gate
# without a diode must fail, a 20 um one must pass, and so must the 300 um wire whose diode a Metal2
# jumper joins while its driver joins through Metal3
ANTENNA_FIXTURE = $(PHYS_CASES)/antenna_fixture

antenna-fixture:
	mkdir -p $(PHYS_LOGS)
	for case in bad:300:none good:20:none jumper:300:metal2; do \
		name=$${case%%:*}; rest=$${case#*:}; length=$${rest%%:*}; diode=$${rest#*:}; dir=$(ANTENNA_FIXTURE)/$$name; \
		python3 tests/cases/antenna_fixture.py $$dir $$length $$diode || exit 1; \
		ANTENNA_THREADS=1 bash scripts/analysis/antenna_strict.sh $$dir/fixture.gds TOP - - $$dir \
			> $(PHYS_LOGS)/antenna_fixture_$$name.log 2>&1 || { tail -5 $(PHYS_LOGS)/antenna_fixture_$$name.log; exit 1; }; \
	done
	if $(call antenna_verdict,$(ANTENNA_FIXTURE)/bad) > $(PHYS_LOGS)/antenna_fixture_bad.verdict 2>&1; then \
		cat $(PHYS_LOGS)/antenna_fixture_bad.verdict; echo "antenna-fixture: the 300 um wire passed"; exit 1; fi
	grep -q '^antenna:   signal top gate .* Ant.b_Metal2 .* above 220' $(PHYS_LOGS)/antenna_fixture_bad.verdict
	for name in good jumper; do \
		$(call antenna_verdict,$(ANTENNA_FIXTURE)/$$name) > $(PHYS_LOGS)/antenna_fixture_$$name.verdict 2>&1 || \
			{ cat $(PHYS_LOGS)/antenna_fixture_$$name.verdict; echo "antenna-fixture: the $$name layout failed"; exit 1; }; \
	done
	grep '^antenna:   \|^antenna: \(PASS\|FAIL\)' $(PHYS_LOGS)/antenna_fixture_bad.verdict \
		$(PHYS_LOGS)/antenna_fixture_good.verdict $(PHYS_LOGS)/antenna_fixture_jumper.verdict
	echo "antenna-fixture: the deck and its verdict refused the long wire and passed the short one and the jumper"
