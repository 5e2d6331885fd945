# Alanya-STX build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench model lock-bench early check-floorplan signoff-early

all: site-place top-place

# Flow targets of both levels
include flow/flow.mk

# Sign-off of the sources: lock, design and bench (mutants once the bench passes)
lock-bench:
	signoff run signoff/alanya_stx.toml --only lock,design,bench,mutants

# Own quick bench runs without sign-off
bench:
	bash tb/run_bench.sh

# Murphi models of the tag and retire protocol, outside CI
model:
	$(MAKE) -C model model

# Everything that CI runs
ci: lock-bench site-gpl early check-floorplan check-floorplan-fails ci-gate-fails
