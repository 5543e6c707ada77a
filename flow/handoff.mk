# hand-off views for chip integration
HANDOFF_DIR ?= build/handoff
# HANDOFF_DEPS= takes the final layout in FLOW_BUILD_DIR as it stands
HANDOFF_DEPS ?= final
HANDOFF_THREADS ?= 4
HANDOFF_DB = $(FLOW_BUILD_DIR)/6_final.odb
HANDOFF_MODES = func shift capture bist tap

HANDOFF_SPEF = $(VIEW_CORNERS:%=$(HANDOFF_DIR)/tte_%.spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/sdc/tte_$(mode)_$(corner).sdc))
HANDOFF_LIBS = $(VIEW_CORNERS:%=$(HANDOFF_DIR)/tte_%.lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/tte.gds $(HANDOFF_DIR)/tte.lef $(HANDOFF_DIR)/tte.v $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_LIBS) $(HANDOFF_DIR)/tte_scan_chains.txt

HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  HANDOFF_CORNERS='$(VIEW_CORNERS)'
HANDOFF_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_LOG = $(HANDOFF_DIR)/logs

# wall time and peak memory of each step, in steps.txt
handoff_time = /usr/bin/time -a -o $(HANDOFF_DIR)/steps.txt -f "$(1) %e s %M kB"

.PHONY: handoff handoff-layout handoff-readback handoff-readback-bad handoff-figures layout-figures-bad

# Each session holds the whole layout (up to 2.3 GB), so the steps run one
# at a time even under make -j.
.NOTPARALLEL: handoff

handoff: $(HANDOFF_DEPS) $(HANDOFF_VIEWS) handoff-readback handoff-readback-bad
	@echo "hand-off views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l tte* sdc
	@cat $(HANDOFF_DIR)/steps.txt

# The views are written again whenever the final layout changes.
handoff-layout:

$(HANDOFF_DIR)/layout.sha256: handoff-layout
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/work $(HANDOFF_LOG) $(HANDOFF_DIR)/readback
	@test $(FLOW_BUILD_DIR)/6_final.gds -nt $(HANDOFF_DB) || { echo "6_final.gds is older than 6_final.odb"; exit 1; }
	@sha256sum $(HANDOFF_DB) $(FLOW_BUILD_DIR)/6_final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(HANDOFF_DIR)/steps.txt; echo "hand-off layout changed"; fi

# layout and abstract
$(HANDOFF_DIR)/tte.gds: $(HANDOFF_DIR)/layout.sha256
	$(call handoff_time,gds) cp $(FLOW_BUILD_DIR)/6_final.gds $@

$(HANDOFF_DIR)/tte.lef: $(HANDOFF_DIR)/layout.sha256 flow/scripts/handoff_lef.tcl
	$(call handoff_time,lef) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/lef.log flow/scripts/handoff_lef.tcl

$(HANDOFF_DIR)/tte.v $(HANDOFF_DIR)/tte_pwr.v &: $(HANDOFF_DIR)/layout.sha256 flow/scripts/handoff_netlist.tcl
	$(call handoff_time,netlist) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/netlist.log flow/scripts/handoff_netlist.tcl

# parasitics, constraints and timing views
$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/layout.sha256 flow/scripts/handoff_spef.tcl
	$(call handoff_time,spef) $(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/spef.log flow/scripts/handoff_spef.tcl

# one session for each mode and corner, with the stem MODE_CORNER
$(HANDOFF_DIR)/sdc/tte_%.sdc: $(HANDOFF_SPEF) flow/scripts/handoff_sdc.tcl $(wildcard constraints/tte_*)
	$(call handoff_time,sdc $*) $(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/sdc_$*.log flow/scripts/handoff_sdc.tcl

$(HANDOFF_DIR)/tte_%.lib: $(HANDOFF_DIR)/sdc/tte_func_%.sdc $(HANDOFF_DIR)/tte_%.spef flow/scripts/handoff_view.tcl
	$(call handoff_time,view $*) $(HANDOFF_ENV) HANDOFF_CORNER=$* \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/view_$*.log flow/scripts/handoff_view.tcl

# scan chains, traced as for the chain description
$(HANDOFF_DIR)/tte_scan_chains.txt: $(HANDOFF_DIR)/layout.sha256 flow/scripts/handoff_scan.tcl scripts/scan_chains.tcl
	$(call handoff_time,scan) $(HANDOFF_ENV) SCAN_DB=$(abspath $(HANDOFF_DB)) SCAN_DOC=$(HANDOFF_DIR)/work/scan_chains.rst \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOG)/scan.log flow/scripts/handoff_scan.tcl

# read-backs
# Each corner's constraints are read in plain sta with the final netlist,
# where the design's arcs are traced as well, and each view is read with a
# small top. The mission mode comes first, because its file is read into the
# default mode and the arcs are traced there.
HANDOFF_READBACK = $(HANDOFF_DIR)/readback
HANDOFF_CHECK_ENV = $(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/tte.v HANDOFF_PWR_NETLIST=$(HANDOFF_DIR)/tte_pwr.v \
  HANDOFF_TOP_DIR=$(HANDOFF_READBACK)

handoff-readback: $(HANDOFF_VIEWS)
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
	  $(call handoff_time,constraints $$corner) $(HANDOFF_CHECK_ENV) HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC_FILES="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/tte_$(mode)_$$corner.sdc)" \
	    HANDOFF_ARCS=$(HANDOFF_READBACK)/arcs_$$corner.txt \
	    $(HANDOFF_STA) flow/scripts/handoff_readback.tcl | tee $(HANDOFF_LOG)/readback_$$corner.log || exit 1; \
	  $(call handoff_time,liberty $$corner) $(HANDOFF_CHECK_ENV) HANDOFF_VIEW=$(HANDOFF_DIR)/tte_$$corner.lib \
	    HANDOFF_ARCS=$(HANDOFF_READBACK)/arcs_$$corner.txt HANDOFF_CLOCKS=$(HANDOFF_DIR)/sdc/tte_func_$$corner.sdc \
	    $(HANDOFF_STA) flow/scripts/handoff_liberty.tcl | tee $(HANDOFF_LOG)/liberty_$$corner.log || exit 1; \
	done

# The read-backs must fail on constraints that name objects the netlist does
# not have, on a view without the pin tx_valid and on a view without the arcs
# of rx_valid.
HANDOFF_DROP_PIN = $$n = s/\n\s*pin\("tx_valid"\)\s*(\{(?:[^{}]++|(?1))*\})//; die "no pin tx_valid\n" unless $$n
HANDOFF_DROP_ARCS = $$n = s<(pin\("rx_valid"\)\s*)(\{(?:[^{}]++|(?2))*\})> \
  <my ($$head, $$body) = ($$1, $$2); $$body =~ s/\s*timing\(\)\s*(\{(?:[^{}]++|(?1))*\})//g; "$$head$$body">e; \
  die "no pin rx_valid\n" unless $$n

$(HANDOFF_READBACK)/tte_typical_without_pin.lib: $(HANDOFF_DIR)/tte_typical.lib
	perl -0777 -pe '$(HANDOFF_DROP_PIN)' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(HANDOFF_READBACK)/tte_typical_without_arcs.lib: $(HANDOFF_DIR)/tte_typical.lib
	perl -0777 -pe '$(HANDOFF_DROP_ARCS)' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

handoff-readback-bad: $(HANDOFF_DIR)/tte.v $(HANDOFF_READBACK)/tte_typical_without_pin.lib $(HANDOFF_READBACK)/tte_typical_without_arcs.lib
	set -o pipefail; ! $(HANDOFF_CHECK_ENV) HANDOFF_CORNER=typical HANDOFF_SDC_FILES=tests/cases/handoff_unmatched.sdc \
	  $(HANDOFF_STA) flow/scripts/handoff_readback.tcl | tee $(HANDOFF_LOG)/readback_bad.log
	grep -q "port 'scan_enable' not found" $(HANDOFF_LOG)/readback_bad.log
	grep -q "pin 'u_mbist.run_q/QN' not found" $(HANDOFF_LOG)/readback_bad.log
	set -o pipefail; ! $(HANDOFF_CHECK_ENV) HANDOFF_VIEW=$(HANDOFF_READBACK)/tte_typical_without_pin.lib \
	  HANDOFF_ARCS=$(HANDOFF_READBACK)/arcs_typical.txt HANDOFF_CLOCKS=$(HANDOFF_DIR)/sdc/tte_func_typical.sdc \
	  $(HANDOFF_STA) flow/scripts/handoff_liberty.tcl | tee $(HANDOFF_LOG)/liberty_bad_pin.log
	grep -q "port tx_valid output of the netlist is missing from the view" $(HANDOFF_LOG)/liberty_bad_pin.log
	set -o pipefail; ! $(HANDOFF_CHECK_ENV) HANDOFF_VIEW=$(HANDOFF_READBACK)/tte_typical_without_arcs.lib \
	  HANDOFF_ARCS=$(HANDOFF_READBACK)/arcs_typical.txt HANDOFF_CLOCKS=$(HANDOFF_DIR)/sdc/tte_func_typical.sdc \
	  $(HANDOFF_STA) flow/scripts/handoff_liberty.tcl | tee $(HANDOFF_LOG)/liberty_bad_arcs.log
	grep -q "arc rx_valid core_clk rise setup of the design is missing from the view" $(HANDOFF_LOG)/liberty_bad_arcs.log

# port margins and clock insertion delays of the integration notes, one sta
# session for each mode and corner, and the outline, pins, wire lengths,
# straps and obstructions from the final DEF and the abstract
HANDOFF_FIGURES = $(HANDOFF_DIR)/figures

handoff-figures: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_FIGURES)
	@set -o pipefail; for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(HANDOFF_CHECK_ENV) CONSTRAINTS_DIR=$(abspath constraints) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(HANDOFF_STA) flow/scripts/handoff_figures.tcl > $(HANDOFF_FIGURES)/$${mode}_$$corner.txt || exit 1; \
	  grep -q "^port $$mode $$corner tap_out min" $(HANDOFF_FIGURES)/$${mode}_$$corner.txt || \
	    { echo "$(HANDOFF_FIGURES)/$${mode}_$$corner.txt is incomplete"; exit 1; }; \
	done; done
	@for corner in $(VIEW_CORNERS); do grep -q "^Clock tck" $(HANDOFF_FIGURES)/func_$$corner.txt || \
	  { echo "$(HANDOFF_FIGURES)/func_$$corner.txt has no clock latency"; exit 1; }; done
	@grep -h "^port\|^mean" $(HANDOFF_FIGURES)/*_*.txt > $(HANDOFF_FIGURES)/summary.txt
	@cat $(HANDOFF_FIGURES)/summary.txt
	python3 scripts/layout_figures.py $(FLOW_BUILD_DIR)/6_final.def $(HANDOFF_DIR)/tte.lef > $(HANDOFF_FIGURES)/layout.txt
	@cat $(HANDOFF_FIGURES)/layout.txt

# the layout figures stop on a pin that stands off the die's edge
layout-figures-bad:
	@mkdir -p build
	! python3 scripts/layout_figures.py tests/cases/layout_figures_off_edge.def /dev/null 2> build/layout_figures_bad.log
	grep -q "pin tx_valid is not on an edge" build/layout_figures_bad.log
