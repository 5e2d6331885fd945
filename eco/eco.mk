# Antenna ECO of the top after release 1.0 (release 1.1). It starts from the top's final database of
# release 1.0 (the flow variant eco, as top-eco writes it), changes wires and vias alone, and writes
# the flow variant eco1, which the flow then finishes and streams like the variant eco. No cell is
# added, removed, resized or moved; eco/README.rst says what it changes and why.

.PHONY: top-eco1

TOP_ECO1 = $(FLOW_WORK)/results/ihp-sg13g2/alanya_stx/eco1
TOP_ECO1_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/alanya_stx/eco1
TOP_ECO1_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/alanya_stx/eco1/jumpers
TOP_RESULTS_RELEASE = $(FLOW_WORK)/results/ihp-sg13g2/alanya_stx/$(TOP_RELEASE)

# The two output buffers that the stricter antenna deck finds above 220 on release 1.0's top (run r16)
ECO1_GATES ?= output1015 output1380

top-eco1: top-eco
	mkdir -p $(TOP_ECO1) $(TOP_ECO1_LOGS)
	rm -f $(TOP_ECO1)/6_1_fill.odb $(TOP_ECO1)/6_1_fill.sdc
	set -o pipefail; ECO1_IN_DB=$(TOP_ECO)/6_final.odb ECO1_OUT_DB=$(TOP_ECO1)/6_1_fill.odb ECO1_GATES="$(ECO1_GATES)" \
		openroad -python -no_init -no_splash -threads 1 -exit eco/antenna_jumpers.py 2>&1 | tee $(TOP_ECO1_LOGS)/6_0_antenna_jumpers.log
	test -s $(TOP_ECO1)/6_1_fill.odb
	set -o pipefail; ECO1_DB=$(TOP_ECO1)/6_1_fill.odb ECO1_GATES="$(ECO1_GATES)" ECO1_REPORT_DIR=$(TOP_ECO1_REPORTS) \
		openroad -no_init -no_splash -threads 1 -exit eco/check_jumpers.tcl 2>&1 | tee $(TOP_ECO1_LOGS)/6_0_check_jumpers.log
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO1)/6_1_fill.sdc
	$(ORFS_TOP) SITE_VIEWS=$(SITE_VIEWS) FLOW_VARIANT=eco1 do-6_report do-gds

# Show the ECO's design-rule check failing: a copy of the ECO's database whose jumpers run on 3 um
# past the diode's pad, over the neighbouring Metal2 tracks (tests/cases/bad_jumper.py), must give
# markers in both gates' boxes
TOP_ECO1_CASES = $(FLOW_WORK)/results/ihp-sg13g2/alanya_stx/eco1_cases

.PHONY: top-eco1-fails
top-eco1-fails:
	mkdir -p $(TOP_ECO1_CASES)
	rm -f $(TOP_ECO1_CASES)/bad_jumper.odb
	BAD_JUMPER_IN_DB=$(TOP_ECO1)/6_1_fill.odb BAD_JUMPER_OUT_DB=$(TOP_ECO1_CASES)/bad_jumper.odb BAD_JUMPER_GATES="$(ECO1_GATES)" \
		openroad -python -no_init -no_splash -threads 1 -exit tests/cases/bad_jumper.py
	test -s $(TOP_ECO1_CASES)/bad_jumper.odb
	if ECO1_DB=$(TOP_ECO1_CASES)/bad_jumper.odb ECO1_GATES="$(ECO1_GATES)" ECO1_REPORT_DIR=$(TOP_ECO1_CASES)/drc \
		openroad -no_init -no_splash -threads 1 -exit eco/check_jumpers.tcl > $(TOP_ECO1_CASES)/check_jumpers.log 2>&1; then \
		cat $(TOP_ECO1_CASES)/check_jumpers.log; echo "top-eco1-fails: the faulty jumpers passed"; exit 1; fi
	grep '^eco1-drc: ' $(TOP_ECO1_CASES)/check_jumpers.log
	test $$(grep -c '^eco1-drc: .*: [1-9][0-9]* markers' $(TOP_ECO1_CASES)/check_jumpers.log) -eq $(words $(ECO1_GATES))
	echo "top-eco1-fails: the faulty jumpers were refused in every gate's box"
