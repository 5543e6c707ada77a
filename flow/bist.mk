# memory BIST on a netlist, through the TAP
BIST_NETLIST ?= $(FLOW_BUILD_DIR)/3_place.v
BIST_DIR ?= build/bist
BIST_TIMEOUT ?= 4h
BIST_STUCK = +stuck=u_macro +stuck_addr=45 +stuck_bit=21 +stuck_val=0
BIST_SOURCES = tests/bist/tte_bist_tb.sv $(SCAN_DIR)/cells/*.v tb/models/*.sv
BIST_RUN = set -o pipefail; timeout $(BIST_TIMEOUT) vvp -n

# address bits 0 and 1 of the link macro swapped at its pins
BIST_SWAP = $$n = s/(\\u_chunk\.u_link\.u_macro\s+\([^;]*?\.addr_in\(\{[^{}]*?)([^\s,{}]+)\s*,\s*([^\s,{}]+)\s*\}/$$1$$3 ,\n    $$2 }/; \
  die "no address bus on u_chunk.u_link.u_macro\n" unless $$n;

.PHONY: bist-netlist bist-netlist-good bist-netlist-stuck bist-netlist-bad

$(BIST_DIR)/tte_bist: $(BIST_NETLIST) $(SCAN_DIR)/cells.done tests/bist/tte_bist_tb.sv $(wildcard tb/models/*.sv)
	mkdir -p $(BIST_DIR)
	iverilog -g2012 -o $@ -s tte_bist_tb $(BIST_SOURCES) $(BIST_NETLIST) 2> $(BIST_DIR)/iverilog.log \
	  || { cat $(BIST_DIR)/iverilog.log; exit 1; }

bist-netlist: bist-netlist-good bist-netlist-stuck

bist-netlist-good: $(BIST_DIR)/tte_bist
	$(BIST_RUN) $< | tee $(BIST_DIR)/good.log
	grep -q '^BIST PASS: good memories' $(BIST_DIR)/good.log

bist-netlist-stuck: $(BIST_DIR)/tte_bist
	$(BIST_RUN) $< $(BIST_STUCK) | tee $(BIST_DIR)/stuck.log
	grep -q '^BIST PASS: 12 faulty macros reported at address 45 bit 21,' $(BIST_DIR)/stuck.log

# The stuck-bit run must fail on a copy of the netlist with the swap above.
# Good memories would pass on that copy, because the swap only renames the
# rows, but the planted row 45 of the link macro (macro 11) is then reported
# at address 46. The failure must be that record.
$(BIST_DIR)/broken.v: $(BIST_NETLIST)
	mkdir -p $(BIST_DIR)
	perl -0777 -pe '$(BIST_SWAP)' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(BIST_DIR)/tte_bist_broken: $(BIST_DIR)/broken.v $(SCAN_DIR)/cells.done tests/bist/tte_bist_tb.sv $(wildcard tb/models/*.sv)
	iverilog -g2012 -o $@ -s tte_bist_tb $(BIST_SOURCES) $< 2> $(BIST_DIR)/iverilog_broken.log \
	  || { cat $(BIST_DIR)/iverilog_broken.log; exit 1; }

bist-netlist-bad: $(BIST_DIR)/tte_bist_broken
	$(BIST_RUN) $< $(BIST_STUCK) | tee $(BIST_DIR)/bad.log
	grep -q '^BIST FAIL' $(BIST_DIR)/bad.log
	grep -q '^ERROR: .* macro 11 record [0-9a-f]* (fail 1 address 46 bit 21 ' $(BIST_DIR)/bad.log
