# Partition port budgets from flat timing

.PHONY: site-budgets

BUDGET_BUILD ?= $(CURDIR)/build/budgets
BUDGET_RUN ?= r12
BUDGET_TABLE ?= $(CURDIR)/doc/site_budgets.csv
BUDGET_THREADS ?= 4
BUDGET_SITE_SDC ?= constraints/stx_site.func.sdc
BUDGET_TOP_SDC ?= constraints/alanya_stx.func.sdc

# Both levels at the slow corner, as flat timing reads them
BUDGET_INPUTS = BUDGET_WORK=$(BUDGET_BUILD) BUDGET_LIBS="$(FLAT_LIBS_slow)" \
	BUDGET_SITE_NETLIST=$(FLAT_SITE_NETLIST) BUDGET_SITE_SPEF=$(FLAT_SITE_SPEF_slow) \
	BUDGET_TOP_NETLIST=$(FLAT_TOP_NETLIST) BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF_slow)
BUDGET_STA = sta -no_init -no_splash -threads $(BUDGET_THREADS) -exit scripts/budgets/site_budgets.tcl

# Measure the partition alone, then both levels flat
site-budgets: sram-views
	mkdir -p $(BUDGET_BUILD)
	set -o pipefail; \
	BUDGET_STEP=site $(BUDGET_INPUTS) BUDGET_SITE_SDC=$(BUDGET_SITE_SDC) $(BUDGET_STA) \
		2>&1 | tee $(BUDGET_BUILD)/site.log
	set -o pipefail; \
	BUDGET_STEP=flat $(BUDGET_INPUTS) BUDGET_TOP_SDC=$(BUDGET_TOP_SDC) BUDGET_TABLE=$(BUDGET_TABLE) \
		BUDGET_RUN=$(BUDGET_RUN) $(BUDGET_STA) 2>&1 | tee $(BUDGET_BUILD)/flat.log
