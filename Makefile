# Alanya-STX build

SHELL := /bin/bash
export TMPDIR := /tmp
# The process kit, where the environment does not name it
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci bench model lock-bench early check-floorplan signoff-early signoff

all: site-abstract top-eco1

# The top's released database and its sign-off configuration: release 1.1 is the flow variant eco1,
# the metal-only antenna ECO of eco/ on the final database of release 1.0, judged by
# signoff/alanya_stx_eco1.toml. The own scripts and the hand-off read these; with TOP_RELEASE=eco
# TOP_SIGNOFF=alanya_stx they read release 1.0 (the flow variant eco and signoff/alanya_stx.toml).
TOP_RELEASE ?= eco1
TOP_SIGNOFF ?= alanya_stx_eco1

# Flow targets of both levels, and the top's ECO after release 1.0
include flow/flow.mk
include eco/eco.mk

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

# Whole sign-off: both levels to GDS with the flow's ECO stage (release 1.0), the top's antenna ECO
# (release 1.1), the command on the partition and then on the ECO's top, then the own scripts on the
# partition and the ECO's top. Every step runs, and the target fails at the end if any of them failed.
# With make -j2 the top's flow runs beside the partition's routing, the partition's sign-off beside
# the top's ECO stages, and the simulations and the stricter antenna deck beside the top's sign-off.
# The top's levels check reads the partition's sign-off run, so the top's sign-off waits for it. The
# top of release 1.0 is built as the ECO's start and not judged here: signoff-top-1.0 judges it alone
# with its own configuration, and TOP_RELEASE=eco TOP_SIGNOFF=alanya_stx points the own scripts at it.
SIGNOFF_ARGS ?= --record
SIGNOFF_STATUS = build/signoff_status
SIM_CHECKS = check-scan check-reset
PHYS_CHECKS = check-flat-timing check-clocks check-utilization check-rules check-current
BESIDE_CHECKS = $(SIM_CHECKS) check-antenna-strict
OWN_CHECKS = $(BESIDE_CHECKS) $(PHYS_CHECKS)

.PHONY: signoff-site signoff-top signoff-top-1.0 signoff-beside

signoff-site: site-abstract
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/stx_site; status=0; signoff run signoff/stx_site.toml $(SIGNOFF_ARGS) || status=1; echo $$status > $(SIGNOFF_STATUS)/stx_site

signoff-top: signoff-site top-eco1
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/alanya_stx_eco1; status=0; signoff run signoff/alanya_stx_eco1.toml $(SIGNOFF_ARGS) || status=1; \
		echo $$status > $(SIGNOFF_STATUS)/alanya_stx_eco1

signoff-top-1.0: signoff-site top-eco
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/alanya_stx; status=0; signoff run signoff/alanya_stx.toml $(SIGNOFF_ARGS) || status=1; echo $$status > $(SIGNOFF_STATUS)/alanya_stx

signoff-beside: site-abstract top-eco1
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	for check in $(BESIDE_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	echo $$status > $(SIGNOFF_STATUS)/beside

signoff: signoff-top signoff-beside
	status=0; \
	for check in $(PHYS_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	for part in stx_site alanya_stx_eco1 beside; do \
		result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
		if [ "$$result" != 0 ]; then echo "signoff: $$part failed ($$result)"; status=1; fi; \
	done; \
	exit $$status

# Every sign-off configuration reads
.PHONY: validate
validate:
	for config in signoff/stx_site.toml signoff/alanya_stx.toml signoff/alanya_stx_eco1.toml; do \
		signoff validate $$config || exit 1; done

# Everything that CI runs
ci: validate lock-bench site-gpl early check-floorplan check-floorplan-fails ci-gate-fails antenna-fixture
