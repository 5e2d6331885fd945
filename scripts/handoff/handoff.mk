# Hand-off views of both levels

.PHONY: handoff handoff-fails integration-pins

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_RUN ?= unrecorded
# The release that the views make up, named in the manifest: the top's flow variant and the
# configuration that signed it off
HANDOFF_RELEASE ?= top from the flow variant $(TOP_RELEASE), signed off by signoff/$(TOP_SIGNOFF).toml; partition from the flow variant eco, signed off by signoff/stx_site.toml
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

# Routed databases, GDS and the partition's views from the flow; the top's are those of its release
# (TOP_RELEASE and TOP_SIGNOFF, in the Makefile)
HANDOFF_DB_stx_site ?= $(SITE_ECO)/6_final.odb
HANDOFF_DB_alanya_stx ?= $(TOP_RESULTS_RELEASE)/6_final.odb
HANDOFF_GDS_stx_site ?= $(SITE_ECO)/6_final.gds
HANDOFF_GDS_alanya_stx ?= $(TOP_RESULTS_RELEASE)/6_final.gds
HANDOFF_SITE_VIEWS ?= $(SITE_VIEWS)

# Netlists as signed off, else the flow's
HANDOFF_NETLIST_stx_site ?= $(firstword $(wildcard $(HANDOFF_SIGNOFF)/stx_site/layout/final.v) $(SITE_ECO)/6_final.v)
HANDOFF_NETLIST_alanya_stx ?= $(firstword $(wildcard $(HANDOFF_SIGNOFF)/$(TOP_SIGNOFF)/layout/final.v) $(TOP_RESULTS_RELEASE)/6_final.v)

# Sign-off's layout and extraction, whose net names match each other
HANDOFF_TIMING_DB_stx_site ?= $(HANDOFF_SIGNOFF)/stx_site/layout/final.odb
HANDOFF_TIMING_DB_alanya_stx ?= $(HANDOFF_SIGNOFF)/$(TOP_SIGNOFF)/layout/final.odb
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
handoff_run = $(if $(filter alanya_stx,$(1)),$(TOP_SIGNOFF),$(1))
handoff_spef = $(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/parasitics/$(HANDOFF_CORNER_$(2)).spef

# Libraries of each corner; the top adds the partition's view
HANDOFF_LIBS_slow = $(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_SLOW)
HANDOFF_LIBS_typ = $(STDCELL_LIB)_typ_1p20V_25C.lib $(SRAM_TYP)
HANDOFF_LIBS_fast = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(SRAM_FAST)
handoff_libs = $(HANDOFF_LIBS_$(2)) $(if $(filter alanya_stx,$(1)),$(HANDOFF_SITE_VIEWS)/stx_site_$(2).lib)

HANDOFF_LEVELS = stx_site alanya_stx
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DB_$(level)) $(HANDOFF_GDS_$(level)) \
	$(HANDOFF_NETLIST_$(level)) $(HANDOFF_TIMING_DB_$(level)) $(call handoff_spef,$(level),slow) \
	$(call handoff_spef,$(level),fast) constraints/$(level).func.sdc constraints/$(level).shift.sdc) \
	$(call handoff_spef,alanya_stx,typ) $(HANDOFF_SITE_VIEWS)/stx_site.lef \
	$(foreach corner,slow typ fast,$(call handoff_libs,alanya_stx,$(corner)))

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds lef/$(level).lef \
	lib/$(level)_slow.lib lib/$(level)_typ.lib lib/$(level)_fast.lib netlist/$(level).v \
	spef/$(level)_slow.spef spef/$(level)_fast.spef sdc/$(level).func.sdc sdc/$(level).shift.sdc \
	scan/$(level)_chains.txt rules/$(level)_rules.txt tracks/$(level)_blocked.txt) pins/alanya_stx_pins.rst

HANDOFF_NOTES = $(HANDOFF_DIR)/logs/notes.txt
HANDOFF_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Every view into HANDOFF_DIR, from the routed databases and sign-off's outputs. The step's own logs
# stand in HANDOFF_DIR/logs, and MANIFEST lists every file.
handoff:
	@echo "handoff: views of run $(HANDOFF_RUN) into $(HANDOFF_DIR)"
	for input in $(HANDOFF_INPUTS); do \
		test -s $$input || { echo "handoff: missing or empty input $$input"; exit 1; }; done
	rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc scan rules tracks pins logs MANIFEST)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc scan rules tracks pins logs)

	@echo "handoff: GDS"
	set -o pipefail; for level in $(HANDOFF_LEVELS); do \
		if [ $$level = stx_site ]; then gds=$(HANDOFF_GDS_stx_site); cells="$(HANDOFF_SRAMS)"; \
		else gds=$(HANDOFF_GDS_alanya_stx); cells="stx_site $(HANDOFF_SRAMS)"; fi; \
		cp $$gds $(HANDOFF_DIR)/gds/$$level.gds || exit 1; \
		$(PYTHON_EXE) scripts/handoff/check_gds.py --gds $(HANDOFF_DIR)/gds/$$level.gds --top $$level --cells $$cells \
			2>&1 | tee $(HANDOFF_DIR)/logs/gds_$$level.log || exit 1; \
		printf 'gds/%s.gds\tfrom %s\n' $$level $$gds >> $(HANDOFF_NOTES); \
	done

	@echo "handoff: abstracts with the reserved Metal5 tracks open"
	set -o pipefail; LEF_DB=$(HANDOFF_DB_alanya_stx) LEF_OUT=$(HANDOFF_DIR)/logs/alanya_stx.bloated.lef \
		$(HANDOFF_OPENROAD) scripts/handoff/abstract_lef.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/lef_alanya_stx.log
	set -o pipefail; for level in $(HANDOFF_LEVELS); do \
		if [ $$level = stx_site ]; then lef=$(HANDOFF_SITE_VIEWS)/stx_site.lef; gds=$(HANDOFF_GDS_stx_site); source=$$lef; \
		else lef=$(HANDOFF_DIR)/logs/alanya_stx.bloated.lef; gds=$(HANDOFF_GDS_alanya_stx); \
		source="write_abstract_lef on $(HANDOFF_DB_alanya_stx)"; fi; \
		$(PYTHON_EXE) scripts/handoff/reserved_tracks.py --gds $$gds --cell $$level --lef-in $$lef \
			--lef-out $(HANDOFF_DIR)/lef/$$level.lef --tech-lef $(HANDOFF_KIT)/lef/sg13g2_tech.lef \
			--blocked $(HANDOFF_DIR)/tracks/$$level\_blocked.txt 2>&1 | tee $(HANDOFF_DIR)/logs/tracks_$$level.log || exit 1; \
		covered=$$(sed -n 's/^tracks: \([0-9]*\) OBS rectangles .* in .*lef\/.*$$/\1/p' $(HANDOFF_DIR)/logs/tracks_$$level.log); \
		blocked=$$(sed -n 's/^tracks: \([0-9]*\) reserved tracks, \([0-9]*\) of them blocked.*/\2 of \1/p' $(HANDOFF_DIR)/logs/tracks_$$level.log); \
		printf 'lef/%s.lef\tfrom %s, %s OBS rectangles on Metal5 cover reserved tracks (%s tracks blocked in the layout)\n' \
			$$level "$$source" "$$covered" "$$blocked" >> $(HANDOFF_NOTES); \
	done

	@echo "handoff: Liberty, one corner a session"
	for corner in slow typ fast; do \
		cp $(HANDOFF_SITE_VIEWS)/stx_site_$$corner.lib $(HANDOFF_DIR)/lib/stx_site_$$corner.lib || exit 1; \
		printf 'lib/stx_site_%s.lib\tfrom %s\n' $$corner $(HANDOFF_SITE_VIEWS)/stx_site_$$corner.lib >> $(HANDOFF_NOTES); \
	done
	set -o pipefail; \
	MODEL_CORNER=slow MODEL_LIBS="$(call handoff_libs,alanya_stx,slow)" MODEL_SPEF=$(call handoff_spef,alanya_stx,slow) \
		MODEL_DB=$(HANDOFF_TIMING_DB_alanya_stx) MODEL_SDC=constraints/alanya_stx.func.sdc \
		MODEL_OUT=$(HANDOFF_DIR)/lib/alanya_stx_slow.lib MODEL_WORK=$(HANDOFF_DIR)/logs \
		$(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_DIR)/logs/lib_alanya_stx_slow.log 2>&1 && \
	MODEL_CORNER=typ MODEL_LIBS="$(call handoff_libs,alanya_stx,typ)" MODEL_SPEF=$(call handoff_spef,alanya_stx,typ) \
		MODEL_DB=$(HANDOFF_TIMING_DB_alanya_stx) MODEL_SDC=constraints/alanya_stx.func.sdc \
		MODEL_OUT=$(HANDOFF_DIR)/lib/alanya_stx_typ.lib MODEL_WORK=$(HANDOFF_DIR)/logs \
		$(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_DIR)/logs/lib_alanya_stx_typ.log 2>&1 && \
	MODEL_CORNER=fast MODEL_LIBS="$(call handoff_libs,alanya_stx,fast)" MODEL_SPEF=$(call handoff_spef,alanya_stx,fast) \
		MODEL_DB=$(HANDOFF_TIMING_DB_alanya_stx) MODEL_SDC=constraints/alanya_stx.func.sdc \
		MODEL_OUT=$(HANDOFF_DIR)/lib/alanya_stx_fast.lib MODEL_WORK=$(HANDOFF_DIR)/logs \
		$(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_DIR)/logs/lib_alanya_stx_fast.log 2>&1 || \
		{ tail -5 $(HANDOFF_DIR)/logs/lib_alanya_stx_*.log; exit 1; }
	grep -h '^model: wrote' $(HANDOFF_DIR)/logs/lib_alanya_stx_*.log
	for corner in slow typ fast; do \
		printf 'lib/alanya_stx_%s.lib\testimate, timing model on the abstract views of the partition, func constraints without set_driving_cell\n' \
			$$corner >> $(HANDOFF_NOTES); done

	@echo "handoff: netlists and parasitics as signed off"
	for level in $(HANDOFF_LEVELS); do \
		if [ $$level = stx_site ]; then netlist=$(HANDOFF_NETLIST_stx_site); else netlist=$(HANDOFF_NETLIST_alanya_stx); fi; \
		cp $$netlist $(HANDOFF_DIR)/netlist/$$level.v || exit 1; \
		case $$netlist in $(HANDOFF_SIGNOFF)/*) source="sign-off's layout/final.v";; *) source="the flow's 6_final.v";; esac; \
		printf 'netlist/%s.v\twith scan, %s (%s)\n' $$level "$$source" $$netlist >> $(HANDOFF_NOTES); \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then name=$(HANDOFF_CORNER_slow); else name=$(HANDOFF_CORNER_fast); fi; \
			run=$$level; if [ $$level = alanya_stx ]; then run=$(TOP_SIGNOFF); fi; \
			spef=$(HANDOFF_SIGNOFF)/$$run/parasitics/$$name.spef; \
			cp $$spef $(HANDOFF_DIR)/spef/$$level\_$$corner.spef || exit 1; \
			printf 'spef/%s_%s.spef\tsign-off extraction %s\n' $$level $$corner $$spef >> $(HANDOFF_NOTES); \
		done; \
	done

	@echo "handoff: constraints of each mode, as sign-off reads them at the slow corner"
	set -o pipefail; for level in $(HANDOFF_LEVELS); do for mode in func shift; do \
		if [ $$level = stx_site ]; then db=$(HANDOFF_TIMING_DB_stx_site); libs="$(call handoff_libs,stx_site,slow)"; \
		spef=$(call handoff_spef,stx_site,slow); \
		else db=$(HANDOFF_TIMING_DB_alanya_stx); libs="$(call handoff_libs,alanya_stx,slow)"; \
		spef=$(call handoff_spef,alanya_stx,slow); fi; \
		SDC_DB=$$db SDC_LIBS="$$libs" SDC_SPEF=$$spef SDC_IN=constraints/$$level.$$mode.sdc \
			SDC_OUT=$(HANDOFF_DIR)/sdc/$$level.$$mode.sdc $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl \
			> $(HANDOFF_DIR)/logs/sdc_$$level.$$mode.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/sdc_$$level.$$mode.log; exit 1; }; \
		grep '^sdc: wrote' $(HANDOFF_DIR)/logs/sdc_$$level.$$mode.log; \
		printf 'sdc/%s.%s.sdc\tself-contained, from constraints/%s.%s.sdc\n' $$level $$mode $$level $$mode >> $(HANDOFF_NOTES); \
	done; done

	@echo "handoff: scan chains"
	set -o pipefail; \
	SCAN_DB=$(HANDOFF_DB_stx_site) SCAN_OUT=$(HANDOFF_DIR)/scan/stx_site_chains.txt \
		$(HANDOFF_OPENROAD) scripts/handoff/scan_table.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/scan_stx_site.log
	set -o pipefail; \
	SCAN_DB=$(HANDOFF_DB_alanya_stx) SCAN_PARTITION_TABLE=$(HANDOFF_DIR)/scan/stx_site_chains.txt \
		SCAN_OUT=$(HANDOFF_DIR)/scan/alanya_stx_chains.txt \
		$(HANDOFF_OPENROAD) scripts/handoff/scan_table.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/scan_alanya_stx.log

	@echo "handoff: rules report of each routed database"
	for level in $(HANDOFF_LEVELS); do \
		if [ $$level = stx_site ]; then db=$(HANDOFF_DB_stx_site); else db=$(HANDOFF_DB_alanya_stx); fi; \
		RULES_LEVEL=$$level RULES_DB=$$db $(HANDOFF_OPENROAD) scripts/checks/rules_report.tcl \
			> $(HANDOFF_DIR)/rules/$$level\_rules.txt 2>&1; \
		verdict=$$(grep '^rules: \(PASS\|FAIL (\)' $(HANDOFF_DIR)/rules/$$level\_rules.txt | tail -1); \
		[ -n "$$verdict" ] || { tail -5 $(HANDOFF_DIR)/rules/$$level\_rules.txt; echo "handoff: the rules report of $$level did not finish"; exit 1; }; \
		echo "handoff: $$level $$verdict"; \
		printf 'rules/%s_rules.txt\tscripts/checks/rules_report.tcl on %s: %s\n' $$level $$db "$${verdict#rules: }" >> $(HANDOFF_NOTES); \
	done

	@echo "handoff: pin table"
	set -o pipefail; PIN_DB=$(HANDOFF_DB_alanya_stx) PIN_RUN=$(HANDOFF_RUN) PIN_OUT=$(HANDOFF_DIR)/pins/alanya_stx_pins.rst \
		$(HANDOFF_OPENROAD) scripts/handoff/pin_table.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/pins.log

	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_RELEASE="$(HANDOFF_RELEASE)" HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
		tclsh scripts/handoff/manifest.tcl

# Show the target failing on a missing input, the manifest refusing a hand-off with one view removed,
# and the GDS and abstract checks refusing a wrong top cell and an obstruction that they cannot read
HANDOFF_CASES = $(CURDIR)/build/handoff_cases

handoff-fails:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	if $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_CASES)/input \
		HANDOFF_GDS_stx_site=$(HANDOFF_CASES)/missing.gds > $(HANDOFF_CASES)/input.log 2>&1; then \
		echo "handoff-fails: the hand-off without the partition's GDS passed"; exit 1; fi
	grep 'handoff: missing or empty input .*missing.gds' $(HANDOFF_CASES)/input.log
	test -s $(HANDOFF_DIR)/MANIFEST || { echo "handoff-fails: run make handoff first"; exit 1; }
	cp -al $(HANDOFF_DIR) $(HANDOFF_CASES)/output
	rm $(HANDOFF_CASES)/output/spef/alanya_stx_fast.spef
	if HANDOFF_DIR=$(HANDOFF_CASES)/output HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
		tclsh scripts/handoff/manifest.tcl > $(HANDOFF_CASES)/output.log 2>&1; then \
		echo "handoff-fails: the hand-off without the top's fast SPEF passed"; exit 1; fi
	grep 'manifest: spef/alanya_stx_fast.spef is missing' $(HANDOFF_CASES)/output.log
	if $(PYTHON_EXE) scripts/handoff/check_gds.py --gds $(HANDOFF_GDS_stx_site) --top alanya_stx \
		--cells stx_site > $(HANDOFF_CASES)/gds.log 2>&1; then \
		echo "handoff-fails: the partition's GDS passed as the top's"; exit 1; fi
	grep 'gds: the top cell is stx_site, not alanya_stx' $(HANDOFF_CASES)/gds.log
	awk '/LAYER Metal5/ { metal5 = 1 } metal5 && /RECT/ { sub(/RECT/, "POLYGON"); metal5 = 0 } { print }' \
		$(HANDOFF_SITE_VIEWS)/stx_site.lef > $(HANDOFF_CASES)/polygon.lef
	if $(PYTHON_EXE) scripts/handoff/reserved_tracks.py --gds $(HANDOFF_GDS_stx_site) --cell stx_site \
		--lef-in $(HANDOFF_CASES)/polygon.lef --lef-out $(HANDOFF_CASES)/tracks.lef \
		--tech-lef $(HANDOFF_KIT)/lef/sg13g2_tech.lef --blocked $(HANDOFF_CASES)/blocked.txt \
		> $(HANDOFF_CASES)/tracks.log 2>&1; then \
		echo "handoff-fails: an abstract with an unread Metal5 obstruction passed"; exit 1; fi
	grep 'tracks: unread line on Metal5' $(HANDOFF_CASES)/tracks.log
	echo "handoff-fails: the missing input, the missing view, the wrong GDS and the unread abstract were refused"

# Pin table of the integration notes, from the top's routed database
INTEGRATION_RUN ?= $(HANDOFF_RUN)

integration-pins:
	PIN_DB=$(HANDOFF_DB_alanya_stx) PIN_RUN=$(INTEGRATION_RUN) PIN_OUT=$(CURDIR)/doc/integration_pins.rst \
		$(HANDOFF_OPENROAD) scripts/handoff/pin_table.tcl
