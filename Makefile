# Alanya-STX build

SHELL := /bin/bash
export TMPDIR := /tmp
# The process kit, where the environment does not name it
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci bench model lock-bench early check-floorplan signoff-early signoff

all: site-abstract top-eco

# The top's database and its sign-off configuration, which the own scripts and the hand-off read: the
# flow variant eco, antenna jumpers included, judged by signoff/alanya_stx.toml
TOP_RELEASE ?= eco
TOP_SIGNOFF ?= alanya_stx
TOP_RESULTS_RELEASE = $(FLOW_WORK)/results/ihp-sg13g2/alanya_stx/$(TOP_RELEASE)

# Flow targets of both levels
include flow/flow.mk

# Sign-off of the sources: lock, design, bench, coverage (from RTL freeze on) and mutants
lock-bench:
	signoff run signoff/alanya_stx.toml --only lock,design,bench,coverage,mutants

# Own quick bench runs without sign-off
bench:
	bash tb/run_bench.sh

# Murphi models of the tag and retire protocol, outside CI
model:
	$(MAKE) -C model model

# Own sign-off scripts of both levels
include scripts/checks/sim.mk
include scripts/checks/phys.mk
include scripts/budgets/budgets.mk
include scripts/analysis/power.mk
include scripts/handoff/handoff.mk

# Whole sign-off: both levels to GDS with the flow's ECO stage, the top's antenna jumpers included,
# the command on the partition and then on the top, then the own scripts on both levels. Every step
# runs, and the target fails at the end if any of them failed. With make -j2 the top's flow runs beside
# the partition's routing, the partition's sign-off beside the top's ECO stage, and the simulations
# and the stricter antenna deck beside the top's sign-off. The top's levels check reads the
# partition's sign-off run, so the top's sign-off waits for it.
SIGNOFF_ARGS ?= --record
SIGNOFF_STATUS = build/signoff_status
SIM_CHECKS = check-scan check-reset
PHYS_CHECKS = check-flat-timing check-clocks check-utilization check-rules check-current
BESIDE_CHECKS = $(SIM_CHECKS) check-antenna-strict
OWN_CHECKS = $(BESIDE_CHECKS) $(PHYS_CHECKS)

.PHONY: signoff-site signoff-top signoff-beside

signoff-site: site-abstract
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/stx_site; status=0; signoff run signoff/stx_site.toml $(SIGNOFF_ARGS) || status=1; echo $$status > $(SIGNOFF_STATUS)/stx_site

signoff-top: signoff-site top-eco
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/alanya_stx; status=0; signoff run signoff/alanya_stx.toml $(SIGNOFF_ARGS) || status=1; echo $$status > $(SIGNOFF_STATUS)/alanya_stx

signoff-beside: site-abstract top-eco
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	for check in $(BESIDE_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	echo $$status > $(SIGNOFF_STATUS)/beside

signoff: signoff-top signoff-beside
	status=0; \
	for check in $(PHYS_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	for part in stx_site alanya_stx beside; do \
		result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
		if [ "$$result" != 0 ]; then echo "signoff: $$part failed ($$result)"; status=1; fi; \
	done; \
	exit $$status

# Every sign-off configuration reads
.PHONY: validate
validate:
	for config in signoff/stx_site.toml signoff/alanya_stx.toml; do \
		signoff validate $$config || exit 1; done

# Everything that CI runs
ci: validate lock-bench site-gpl early check-floorplan check-floorplan-fails ci-gate-fails antenna-fixture \
	check-antenna-strict-fails
