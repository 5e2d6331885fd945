# Alanya-STX build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench model lock-bench early check-floorplan signoff-early signoff

all: site-abstract top-eco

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
include scripts/handoff/handoff.mk

# Whole sign-off: both levels to GDS, the command on the partition and then the top, then the own
# scripts. Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_ARGS ?= --record
OWN_CHECKS = check-scan check-reset check-flat-timing check-clocks check-utilization check-rules check-current

signoff: site-abstract top-eco
	status=0; \
	signoff run signoff/stx_site.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/alanya_stx.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status

# Everything that CI runs
ci: lock-bench site-gpl early check-floorplan check-floorplan-fails ci-gate-fails
