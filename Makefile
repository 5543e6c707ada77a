# one command rebuilds every result from the committed files: make
SHELL := /bin/bash
.DEFAULT_GOAL := all

NUM_CORES ?= 8
SIGNOFF_JOBS ?= 8
SIGNOFF = signoff run signoff/tte.toml -j $(SIGNOFF_JOBS)
PLATFORM_VERILOG = /opt/orfs/flow/platforms/asap7/verilog/stdcell
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include flow/scan.mk
include flow/bist.mk
include flow/capture.mk
include flow/handoff.mk
include flow/picture.mk
include flow/equiv.mk
include flow/formal.mk

.PHONY: all ci lint bench function early xcheck xcheck-bad model own-checks signoff bump-sources

all: place check-placement xcheck

# continuous integration
# The function checks and the layout checks run side by side. CI places in
# its own build folder without the timing-driven pass of global placement,
# which took most of the stage and which none of its checks reads. Global
# placement barely gains from threads, so the layout side keeps to 3 and the
# mutants take the cores. The early run starts as the function checks end,
# and takes the cores in turn.
CI_FLOW = FLOW_BUILD_DIR=$(CURDIR)/build/ci PLACE_SCRIPT=$(CURDIR)/flow/scripts/place_quick.tcl NUM_CORES=3

.PHONY: ci-function ci-layout
ci:
	$(MAKE) --jobs=2 --output-sync=target ci-function ci-layout

ci-function: lint
	$(MAKE) SIGNOFF_JOBS=10 function

ci-layout:
	$(MAKE) $(CI_FLOW) place
	$(MAKE) --jobs=4 --output-sync=target $(CI_FLOW) SIGNOFF_JOBS=10 \
	  early xcheck xcheck-bad check-placement check-placement-bad scan-check scan-check-bad \
	  register-audit register-audit-bad layout-figures-bad header-proof header-proof-bad

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module tte $(RTL_FILES) tb/models/*.sv

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(FLOW_BUILD_DIR)/3_place.odb
	$(SIGNOFF) --early $< --out build/signoff/early

# four-state reset check on the synthesized netlist: no control output may be unknown after reset.
# The kit ships cell models for the R flavour only, so the L and SL names are made from them at run time.
XCHECK_NETLIST ?= $(FLOW_BUILD_DIR)/1_synth.v
XCHECK_DIR ?= build/xcheck
XCHECK_SOURCES = $(XCHECK_NETLIST) $(XCHECK_DIR)/cells/*.v tb/models/*.sv tests/xcheck/tte_xcheck_tb.sv

$(XCHECK_DIR)/tte_xcheck: $(XCHECK_NETLIST) tests/xcheck/tte_xcheck_tb.sv $(wildcard tb/models/*.sv)
	rm -rf $(XCHECK_DIR)/cells
	mkdir -p $(XCHECK_DIR)/cells
	for model in $(PLATFORM_VERILOG)/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  for flavour in R L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(XCHECK_DIR)/cells/$${name}_$$flavour.v; done; \
	done
	iverilog -g2012 -o $@ -s tte_xcheck_tb $(XCHECK_SOURCES) 2> $(XCHECK_DIR)/iverilog.log

xcheck: $(XCHECK_DIR)/tte_xcheck
	vvp -n $< | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# the same check must fail when reset is never applied
xcheck-bad: $(XCHECK_DIR)/tte_xcheck
	vvp -n $< +no_reset | tee $(XCHECK_DIR)/xcheck_bad.log
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/xcheck_bad.log

model:
	$(MAKE) -C model all

# sign-off of the final layout: the project's own checks, the signoff command in every mode,
# and power and IR drop once more on the scan shift workload (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
FINAL_ODB = $(FLOW_BUILD_DIR)/6_final.odb
FINAL_NETLIST = $(FLOW_BUILD_DIR)/6_final.v
FINAL_CHECKS = XCHECK_NETLIST=$(FINAL_NETLIST) XCHECK_DIR=build/xcheck-final \
  SCAN_DB=$(FINAL_ODB) SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=build/scan-final \
  BIST_NETLIST=$(FINAL_NETLIST) BIST_DIR=build/bist-final CAPTURE_DIR=build/capture-final

# the project's own checks on the final layout, each with its failing case,
# the equivalence of the synthesized netlist with the RTL, and the register audit
# The simulations are independent and run side by side, OWN_JOBS at a time.
OWN_JOBS ?= 6
own-checks: final
	@$(STAGE_ENV) CHECK_DB=$(FINAL_ODB) $(OPENROAD) -exit -no_splash $(FLOW_ROOT)/scripts/check_placement.tcl
	scripts/slvt_share $(FINAL_NETLIST)
	$(MAKE) -j$(OWN_JOBS) $(FINAL_CHECKS) scan-chains xcheck xcheck-bad scan-check scan-check-bad scan scan-bad \
	  capture capture-bad bist-netlist bist-netlist-bad rtl-equiv rtl-equiv-bad register-audit register-audit-bad

# The own checks, the sign-off and the shift workload's power and IR run are
# independent once the final layout stands, so they run side by side, and
# each runs to its end even when another fails; the target fails if any does.
.PHONY: signoff-run signoff-shift
signoff: final
	$(MAKE) --keep-going --jobs=3 own-checks signoff-run signoff-shift

signoff-run: final
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/tte

signoff-shift: final
	$(SIGNOFF) -D variant=shift --only power,ir --out build/signoff/tte-shift

# power sources of the sign-off configuration, from the bumps over the grid
bump-sources: $(FLOW_BUILD_DIR)/2_pdn.odb
	BUMP_DB=$< BUMP_OUT=signoff/tte_power_workload.toml BUMP_MODE=func BUMP_WORKLOAD="+test=workload +seed=1" \
	  $(OPENROAD) -exit -no_splash scripts/bump_sources.tcl
	BUMP_DB=$< BUMP_OUT=signoff/tte_power_shift.toml BUMP_MODE=shift \
	  BUMP_WORKLOAD="+test=shift +seed=1 +period_ns=10 +reg_period_ns=10" \
	  $(OPENROAD) -exit -no_splash scripts/bump_sources.tcl
