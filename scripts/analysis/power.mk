# Power breakdown of both levels

.PHONY: power-breakdown power-breakdown-fails

POWER_BUILD ?= $(CURDIR)/build/power
POWER_RUN ?= r18
POWER_TABLES ?= $(CURDIR)/runs/$(POWER_RUN)
POWER_SIGNOFF ?= $(CURDIR)/build/signoff
POWER_SITE_DB ?= $(CURDIR)/build/orfs/results/ihp-sg13g2/stx_site/eco/6_final.odb
POWER_TOP_DB ?= $(CURDIR)/build/orfs/results/ihp-sg13g2/alanya_stx/$(TOP_RELEASE)/6_final.odb
POWER_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
POWER_CLOCKS = openroad -no_init -no_splash -threads 1 -exit scripts/analysis/clock_roots.tcl

# Group each level's sign-off power table by unit and kind. The top counts each partition copy with
# the partition's own figure, as the sign-off's power check does.
power-breakdown:
	mkdir -p $(POWER_BUILD) $(POWER_TABLES)
	CLOCK_DB=$(POWER_SITE_DB) CLOCK_PORTS=core_clk CLOCK_OUT=$(POWER_BUILD)/site_clock.tsv $(POWER_CLOCKS)
	CLOCK_DB=$(POWER_TOP_DB) CLOCK_PORTS="core_clk regport_clk" CLOCK_OUT=$(POWER_BUILD)/top_clock.tsv $(POWER_CLOCKS)
	python3 scripts/analysis/power_breakdown.py $(POWER_SIGNOFF)/stx_site/power/instances.tsv \
		$(POWER_BUILD)/site_clock.tsv $(POWER_TABLES)/power_stx_site.csv
	site_mw=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(POWER_SIGNOFF)/stx_site/report.json) && \
	python3 scripts/analysis/power_breakdown.py $(POWER_SIGNOFF)/$(POWER_TOP_SIGNOFF)/power/instances.tsv \
		$(POWER_BUILD)/top_clock.tsv $(POWER_TABLES)/power_alanya_stx.csv --partition-mw $$site_mw

# Show the breakdown refusing a power table that names an instance the database does not have
power-breakdown-fails:
	mkdir -p $(POWER_BUILD)
	printf 'instance\tcell\tkind\tgate\nu_a\tsg13g2_buf_1\tlogic\t-\n' > $(POWER_BUILD)/bad_clock.tsv
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_b\tsg13g2_buf_1\t0\t0\t0\t1e-6\n' \
		> $(POWER_BUILD)/bad_power.tsv
	if python3 scripts/analysis/power_breakdown.py $(POWER_BUILD)/bad_power.tsv $(POWER_BUILD)/bad_clock.tsv \
		$(POWER_BUILD)/bad.csv > $(POWER_BUILD)/bad.log 2>&1; then \
		echo "power-breakdown-fails: the unknown instance passed"; exit 1; fi
	grep -q 'not in the clock table' $(POWER_BUILD)/bad.log
	echo "power-breakdown-fails: the unknown instance was refused"
