# Scan shift and reset simulations

FLOW_HOME ?= /opt/orfs/flow
CHECKS_SIM ?= build/checks_sim
SCAN_SITE_NETLIST ?= build/orfs/results/ihp-sg13g2/stx_site/eco/6_final.v
SCAN_TOP_NETLIST ?= build/orfs/results/ihp-sg13g2/alanya_stx/$(TOP_RELEASE)/6_final.v
RESET_SITE_NETLIST ?= $(SCAN_SITE_NETLIST)
RESET_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
SCAN_SIMULATOR ?= verilator
SCAN_JOBS ?= 4

SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) python3 scripts/checks/scan_shift.py --simulator $(SCAN_SIMULATOR) --jobs $(SCAN_JOBS)
RESET_SIM = FLOW_HOME=$(FLOW_HOME) bash scripts/checks/reset_sim.sh
CASES_SIM = $(CHECKS_SIM)/cases

.PHONY: check-scan check-scan-site check-scan-top check-scan-fails
.PHONY: check-reset check-reset-rtl check-reset-gates check-reset-fails

# Scan chains of the partition, then of the top with the partition's netlist under it
check-scan: check-scan-site check-scan-top

check-scan-site:
	$(SCAN_SHIFT) --top stx_site --netlist $(SCAN_SITE_NETLIST) --build $(CHECKS_SIM)/scan/stx_site

check-scan-top: check-scan-site
	$(SCAN_SHIFT) --top alanya_stx --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SITE_NETLIST) \
		--build $(CHECKS_SIM)/scan/alanya_stx

# Show the scan check failing on a cut chain link and on a flip-flop without its clock
check-scan-fails:
	mkdir -p $(CASES_SIM)
	bash tests/cases/bad_scan_link.sh $(SCAN_SITE_NETLIST) $(CASES_SIM)/bad_scan_link.v
	status=0; $(SCAN_SHIFT) --top stx_site --netlist $(CASES_SIM)/bad_scan_link.v \
		--build $(CASES_SIM)/scan_link > $(CASES_SIM)/bad_scan_link.log 2>&1 || status=$$?; \
	cat $(CASES_SIM)/bad_scan_link.log; \
	if [ $$status -eq 0 ]; then echo "check-scan-fails: the cut chain passed"; exit 1; fi; \
	if ! grep -q "is broken after" $(CASES_SIM)/bad_scan_link.log || \
		! grep -q "marker not seen" $(CASES_SIM)/bad_scan_link.log; then \
		echo "check-scan-fails: the cut chain failed for another reason"; exit 1; fi
	bash tests/cases/bad_scan_clock.sh $(SCAN_SITE_NETLIST) $(CASES_SIM)/bad_scan_clock.v
	status=0; $(SCAN_SHIFT) --top stx_site --netlist $(CASES_SIM)/bad_scan_clock.v \
		--build $(CASES_SIM)/scan_clock > $(CASES_SIM)/bad_scan_clock.log 2>&1 || status=$$?; \
	cat $(CASES_SIM)/bad_scan_clock.log; \
	if [ $$status -eq 0 ]; then echo "check-scan-fails: the flip-flop without clock passed"; exit 1; fi; \
	if ! grep -q "SHIFT FAIL" $(CASES_SIM)/bad_scan_clock.log; then \
		echo "check-scan-fails: the flip-flop without clock failed for another reason"; exit 1; fi
	echo "check-scan-fails: both faulty netlists were refused"

# Reset simulation of the RTL, then of the top's netlist with the partition's under it
check-reset: check-reset-rtl check-reset-gates

check-reset-rtl:
	$(RESET_SIM) rtl $(CHECKS_SIM)/reset/rtl

check-reset-gates: check-reset-rtl
	$(RESET_SIM) gates $(CHECKS_SIM)/reset/gates $(RESET_TOP_NETLIST) $(RESET_SITE_NETLIST)

# Show the reset check failing on an RTL copy with one reset removed
check-reset-fails:
	bash tests/cases/bad_reset_merger.sh $(CASES_SIM)/bad_reset_merger
	status=0; $(RESET_SIM) rtl $(CASES_SIM)/reset_merger $(CASES_SIM)/bad_reset_merger \
		> $(CASES_SIM)/bad_reset_merger.log 2>&1 || status=$$?; \
	cat $(CASES_SIM)/bad_reset_merger.log; \
	if [ $$status -eq 0 ]; then echo "check-reset-fails: the missing reset passed"; exit 1; fi; \
	if ! grep -q "fail_valid *unknown" $(CASES_SIM)/bad_reset_merger.log; then \
		echo "check-reset-fails: the missing reset failed for another reason"; exit 1; fi
	echo "check-reset-fails: the missing reset was found"
