# scan capture of the memory wrappers' write-data multiplexers
# The chains are traced in SCAN_DB and the patterns run on SCAN_NETLIST, which
# must come from the same stage. The cell models are those of flow/scan.mk.
CAPTURE_DIR ?= build/capture
CAPTURE_TIMEOUT ?= 2h
CAPTURE_SOURCES = tests/capture/tte_capture_tb.sv $(SCAN_DIR)/cells/*.v tb/models/*.sv
CAPTURE_RUN = set -o pipefail; timeout $(CAPTURE_TIMEOUT) vvp -n

.PHONY: capture capture-bad

$(CAPTURE_DIR)/chains.txt $(CAPTURE_DIR)/expected.txt &: $(SCAN_DB) scripts/scan_chains.tcl tests/capture/chain_order.tcl
	mkdir -p $(CAPTURE_DIR)
	SCAN_DB=$(patsubst $(CURDIR)/%,%,$(abspath $(SCAN_DB))) SCAN_DOC=$(CAPTURE_DIR)/scan_chains.rst \
	  SCAN_EXPECT=$(CAPTURE_DIR)/expected.txt CAPTURE_CHAINS=$(CAPTURE_DIR)/chains.txt \
	  $(OPENROAD) -threads 1 -exit -no_splash tests/capture/chain_order.tcl

$(CAPTURE_DIR)/tte_capture: $(SCAN_NETLIST) $(SCAN_DIR)/cells.done tests/capture/tte_capture_tb.sv $(wildcard tb/models/*.sv)
	mkdir -p $(CAPTURE_DIR)
	iverilog -g2012 -o $@ -s tte_capture_tb $(CAPTURE_SOURCES) $(SCAN_NETLIST) 2> $(CAPTURE_DIR)/iverilog.log \
	  || { cat $(CAPTURE_DIR)/iverilog.log; exit 1; }

capture: $(CAPTURE_DIR)/tte_capture $(CAPTURE_DIR)/chains.txt $(CAPTURE_DIR)/expected.txt
	$(CAPTURE_RUN) $< +chains=$(CAPTURE_DIR)/chains.txt $$(cat $(CAPTURE_DIR)/expected.txt) | tee $(CAPTURE_DIR)/capture.log
	grep -q '^CAPTURE PASS' $(CAPTURE_DIR)/capture.log
	! grep -q -e '^CAPTURE FAIL' -e 'VVP ERROR' $(CAPTURE_DIR)/capture.log

# The same patterns must fail on a copy of the netlist in which bit 5 of the
# link wrapper's multiplexer output (u_chunk.u_link.macro_wdata[5], bist_active
# ? background_pattern ^ bist_wbit : wdata) is tied low at all its loads, the
# macro pin and the capture register alike. The bit then ignores both inputs
# and the select, which is a stuck-at fault of the multiplexer.
CAPTURE_STUCK = u_chunk\.u_link\.macro_wdata\[5\]

CAPTURE_BREAK = $$loads += s/(?<!\.Y\()\\$(CAPTURE_STUCK) /1\x27b0 /g unless /^\s*wire\b/; \
  END { die "no load of $(CAPTURE_STUCK)\n" unless $$loads }

$(CAPTURE_DIR)/broken.v: $(SCAN_NETLIST)
	mkdir -p $(CAPTURE_DIR)
	perl -pe '$(CAPTURE_BREAK)' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(CAPTURE_DIR)/tte_capture_broken: $(CAPTURE_DIR)/broken.v $(SCAN_DIR)/cells.done tests/capture/tte_capture_tb.sv $(wildcard tb/models/*.sv)
	iverilog -g2012 -o $@ -s tte_capture_tb $(CAPTURE_SOURCES) $< 2> $(CAPTURE_DIR)/iverilog_broken.log \
	  || { cat $(CAPTURE_DIR)/iverilog_broken.log; exit 1; }

capture-bad: $(CAPTURE_DIR)/tte_capture_broken $(CAPTURE_DIR)/chains.txt $(CAPTURE_DIR)/expected.txt
	$(CAPTURE_RUN) $< +chains=$(CAPTURE_DIR)/chains.txt $$(cat $(CAPTURE_DIR)/expected.txt) | tee $(CAPTURE_DIR)/capture_bad.log
	grep -q '^CAPTURE FAIL' $(CAPTURE_DIR)/capture_bad.log
	grep -q '^miss: .*u_chunk\.u_link\.capture_q\[5\] ' $(CAPTURE_DIR)/capture_bad.log
	! grep '^miss: ' $(CAPTURE_DIR)/capture_bad.log | grep -qv 'u_chunk\.u_link\.capture_q\[5\] '
