FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ORFS_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_HOME)/platforms/asap7
FLOW_BUILD_DIR ?= $(FLOW_ROOT)/build/tte
RTL_DIR ?= $(FLOW_ROOT)/rtl
NUM_CORES ?= 8
ROUTE_CORES ?= 10
PLACE_SCRIPT ?= $(FLOW_ROOT)/flow/scripts/place.tcl
OPENROAD ?= openroad

# DFFHQx4 has no scan twin, and the platform resets this list, so it is set here on every call
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# libraries for the openroad stages
VT_TAGS = L R SL
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLOW_GROUPS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz \
              SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib
SLOW_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(SLOW_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) $(MACRO_LIBS)

STAGE_ENV = env TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  SLOW_LIBS='$(SLOW_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl SET_RC=$(PLATFORM_DIR)/setRC.tcl \
  FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts CONSTRAINTS_DIR=$(FLOW_ROOT)/constraints STAGE_DIR=$(FLOW_BUILD_DIR)
OPENROAD_STAGE = cd $(FLOW_BUILD_DIR) && $(STAGE_ENV) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES)

ORFS_WORK = $(FLOW_BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/tte/base
ORFS_MAKE = env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C $(ORFS_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) RTL_DIR=$(RTL_DIR) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# stage inputs
# A stage reruns only when the hash of its inputs changes, so a touched but
# unchanged file costs nothing.
SYNTH_INPUTS = $(wildcard $(RTL_DIR)/*.sv) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth.tcl \
  $(FLOW_ROOT)/flow/kept_registers.txt
FLOORPLAN_INPUTS = $(FLOW_BUILD_DIR)/1_synth.v $(FLOW_ROOT)/flow/scripts/floorplan.tcl $(FLOW_ROOT)/flow/scripts/libraries.tcl
PDN_INPUTS = $(FLOW_BUILD_DIR)/2_floorplan.odb $(FLOW_ROOT)/flow/scripts/pdn.tcl $(FLOW_ROOT)/flow/scripts/libraries.tcl
PLACE_INPUTS = $(FLOW_BUILD_DIR)/2_pdn.odb $(FLOW_ROOT)/flow/scripts/place.tcl $(FLOW_ROOT)/flow/scripts/scan.tcl $(PLACE_SCRIPT) \
  $(FLOW_ROOT)/flow/scripts/libraries.tcl \
  $(FLOW_ROOT)/constraints/tte_func.sdc $(FLOW_ROOT)/constraints/tte_common.tcl

.PHONY: synth floorplan pdn place flow-inputs-changed
synth: $(FLOW_BUILD_DIR)/1_synth.v
floorplan: $(FLOW_BUILD_DIR)/2_floorplan.odb
pdn: $(FLOW_BUILD_DIR)/2_pdn.odb
place: $(FLOW_BUILD_DIR)/3_place.odb

flow-inputs-changed:

$(FLOW_BUILD_DIR)/%.inputs: flow-inputs-changed
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE_CELLS) $(RTL_DIR)'; sha256sum $(sort $($(shell echo $* | tr a-z A-Z)_INPUTS)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

.PRECIOUS: $(FLOW_BUILD_DIR)/%.inputs

$(FLOW_BUILD_DIR)/1_synth.v: $(FLOW_BUILD_DIR)/synth.inputs
	rm -rf $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/clock_period.txt
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/tte/base/synth_stat.txt $(FLOW_BUILD_DIR)/synth_stat.txt

$(FLOW_BUILD_DIR)/2_floorplan.odb: $(FLOW_BUILD_DIR)/floorplan.inputs
	@echo "floorplan: $(FLOW_BUILD_DIR)/2_floorplan.log"
	@$(OPENROAD_STAGE) -log 2_floorplan.log $(FLOW_ROOT)/flow/scripts/floorplan.tcl

$(FLOW_BUILD_DIR)/2_pdn.odb: $(FLOW_BUILD_DIR)/pdn.inputs
	@echo "pdn: $(FLOW_BUILD_DIR)/2_pdn.log"
	@$(OPENROAD_STAGE) -log 2_pdn.log $(FLOW_ROOT)/flow/scripts/pdn.tcl

$(FLOW_BUILD_DIR)/3_place.odb: $(FLOW_BUILD_DIR)/place.inputs
	@echo "place: $(FLOW_BUILD_DIR)/3_place.log"
	@$(OPENROAD_STAGE) -log 3_place.log $(PLACE_SCRIPT)

$(FLOW_BUILD_DIR)/floorplan.inputs: $(FLOW_BUILD_DIR)/1_synth.v
$(FLOW_BUILD_DIR)/pdn.inputs: $(FLOW_BUILD_DIR)/2_floorplan.odb
$(FLOW_BUILD_DIR)/place.inputs: $(FLOW_BUILD_DIR)/2_pdn.odb

# placement check
.PHONY: check-placement check-placement-bad
check-placement: $(FLOW_BUILD_DIR)/3_place.odb
	@$(STAGE_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_splash $(FLOW_ROOT)/scripts/check_placement.tcl
	$(FLOW_ROOT)/scripts/slvt_share $(FLOW_BUILD_DIR)/3_place.v

# The check must reject this deliberately wrong floorplan.
# The failure must come from the check itself, not from a missing tool.
check-placement-bad:
	@mkdir -p $(FLOW_BUILD_DIR)
	@! $(STAGE_ENV) CHECK_DEF=$(FLOW_ROOT)/tests/cases/bad_floorplan.def \
	  $(OPENROAD) -exit -no_splash $(FLOW_ROOT)/scripts/check_placement.tcl > $(FLOW_BUILD_DIR)/check_placement_bad.log
	grep -q '^check_placement: [0-9]* failures' $(FLOW_BUILD_DIR)/check_placement_bad.log

# clock tree, routing and final
FAST_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(subst _SS_,_FF_,$(SLOW_GROUPS)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) $(MACRO_LIBS)
TYPICAL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(subst _SS_,_TT_,$(SLOW_GROUPS)),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) $(MACRO_LIBS)
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Fill is placed per threshold flavour, so each flavour needs its own cells.
# It goes in after detailed routing, and the decap cells carry M1 shapes that
# can meet the router's M1 wires in the gaps, so only plain fillers are used.
FILL_NAMES = FILLERxp5 FILLER
FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach name,$(FILL_NAMES),$(name)_ASAP7_75t_$(vt)))

VIEW_CORNERS = slow typical fast

# Setup repair after the tree and after global routing can be left out
# (SETUP_REPAIR=0) to judge the tree and the routing quickly while the
# netlist still misses the clock by far.
SETUP_REPAIR ?= 1

LAYOUT_ENV = $(STAGE_ENV) FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' \
  SETUP_REPAIR=$(SETUP_REPAIR) FILL_CELLS='$(FILL_CELLS)' \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  CELL_GDS='$(CELL_GDS)' ORFS_UTILS=$(ORFS_HOME)/util
OPENROAD_LAYOUT = cd $(FLOW_BUILD_DIR) && $(LAYOUT_ENV) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES)

CTS_INPUTS = $(FLOW_BUILD_DIR)/3_place.odb $(FLOW_ROOT)/flow/scripts/cts.tcl $(FLOW_ROOT)/flow/scripts/scan_order.tcl \
  $(FLOW_ROOT)/flow/scripts/clock_slew.tcl $(FLOW_ROOT)/flow/scripts/modes.tcl \
  $(FLOW_ROOT)/constraints/tte_func.sdc $(FLOW_ROOT)/constraints/tte_shift.sdc $(FLOW_ROOT)/constraints/tte_common.tcl
GRT_INPUTS = $(FLOW_BUILD_DIR)/4_cts.odb $(FLOW_ROOT)/flow/scripts/global_route.tcl $(FLOW_ROOT)/flow/scripts/modes.tcl \
  $(FLOW_ROOT)/constraints/tte_func.sdc $(FLOW_ROOT)/constraints/tte_shift.sdc $(FLOW_ROOT)/constraints/tte_common.tcl
ROUTE_INPUTS = $(FLOW_BUILD_DIR)/5_1_global_route.odb $(FLOW_ROOT)/flow/scripts/route.tcl
ECO_INPUTS = $(FLOW_BUILD_DIR)/5_route.odb $(FLOW_ROOT)/flow/scripts/eco.tcl $(FLOW_ROOT)/flow/scripts/modes.tcl \
  $(FLOW_ROOT)/constraints/tte_func.sdc $(FLOW_ROOT)/constraints/tte_shift.sdc $(FLOW_ROOT)/constraints/tte_common.tcl
ECO_ROUTE_INPUTS = $(FLOW_BUILD_DIR)/5_2_eco.odb $(FLOW_ROOT)/flow/scripts/eco_route.tcl
VT_ECO_INPUTS = $(FLOW_BUILD_DIR)/5_route.odb $(FLOW_ROOT)/flow/scripts/vt_eco.tcl $(FLOW_ROOT)/flow/scripts/modes.tcl \
  $(FLOW_ROOT)/constraints/tte_func.sdc $(FLOW_ROOT)/constraints/tte_shift.sdc $(FLOW_ROOT)/constraints/tte_common.tcl
FINAL_INPUTS = $(FLOW_BUILD_DIR)/5_4_vt_eco.odb $(FLOW_ROOT)/flow/scripts/final.tcl \
  $(FLOW_ROOT)/flow/scripts/timing_view.tcl \
  $(FLOW_ROOT)/constraints/tte_func.sdc $(FLOW_ROOT)/constraints/tte_common.tcl

.PHONY: cts grt route eco eco-route vt-eco final
cts: $(FLOW_BUILD_DIR)/4_cts.odb
grt: $(FLOW_BUILD_DIR)/5_1_global_route.odb
route: $(FLOW_BUILD_DIR)/5_route.odb
eco: $(FLOW_BUILD_DIR)/5_2_eco.odb
eco-route: $(FLOW_BUILD_DIR)/5_3_eco_route.odb
vt-eco: $(FLOW_BUILD_DIR)/5_4_vt_eco.odb
final: $(FLOW_BUILD_DIR)/6_final.gds

$(FLOW_BUILD_DIR)/4_cts.odb: $(FLOW_BUILD_DIR)/cts.inputs
	@echo "cts: $(FLOW_BUILD_DIR)/4_cts.log"
	@$(OPENROAD_LAYOUT) -log 4_cts.log $(FLOW_ROOT)/flow/scripts/cts.tcl

$(FLOW_BUILD_DIR)/5_1_global_route.odb: $(FLOW_BUILD_DIR)/grt.inputs
	@echo "global route: $(FLOW_BUILD_DIR)/5_1_global_route.log"
	@$(OPENROAD_LAYOUT) -log 5_1_global_route.log $(FLOW_ROOT)/flow/scripts/global_route.tcl

# Detailed routing holds most of the machine's memory at this size (about
# 38 GB at 10 threads), so its thread count is set on its own.
$(FLOW_BUILD_DIR)/5_route.odb: $(FLOW_BUILD_DIR)/route.inputs
	@echo "route: $(FLOW_BUILD_DIR)/5_route.log"
	@cd $(FLOW_BUILD_DIR) && $(LAYOUT_ENV) $(OPENROAD) -exit -no_splash -threads $(ROUTE_CORES) \
	  -log 5_route.log $(FLOW_ROOT)/flow/scripts/route.tcl

# The ECO repairs slew, setup and hold on the extracted routed layout, and
# its nets are routed in a session of their own. A routing session that
# starts from a saved database reroutes every net (E12), so the ECO costs a
# full detailed route and stays outside the chain.
$(FLOW_BUILD_DIR)/5_2_eco.odb: $(FLOW_BUILD_DIR)/eco.inputs
	@echo "eco: $(FLOW_BUILD_DIR)/5_2_eco.log"
	@$(OPENROAD_LAYOUT) -log 5_2_eco.log $(FLOW_ROOT)/flow/scripts/eco.tcl

# Without guides the ECO's routing session grew past 46 GB on 10 threads
# (R12). With them it follows the full detailed route (E12).
ECO_ROUTE_CORES ?= 8
$(FLOW_BUILD_DIR)/5_3_eco_route.odb: $(FLOW_BUILD_DIR)/eco_route.inputs
	@echo "eco route: $(FLOW_BUILD_DIR)/5_3_eco_route.log"
	@cd $(FLOW_BUILD_DIR) && $(LAYOUT_ENV) $(OPENROAD) -exit -no_splash -threads $(ECO_ROUTE_CORES) \
	  -log 5_3_eco_route.log $(FLOW_ROOT)/flow/scripts/eco_route.tcl

# The threshold-flavour ECO repairs setup, slew and hold on the extracted
# routed layout by swaps between flavours of one footprint, which leave every
# wire in place, so it needs no routing and the final stage takes its result.
$(FLOW_BUILD_DIR)/5_4_vt_eco.odb: $(FLOW_BUILD_DIR)/vt_eco.inputs
	@echo "vt eco: $(FLOW_BUILD_DIR)/5_4_vt_eco.log"
	@$(OPENROAD_LAYOUT) -log 5_4_vt_eco.log $(FLOW_ROOT)/flow/scripts/vt_eco.tcl

# The stage's proof must stop it when a repair step also resizes a cell
# (tests/cases/vt_eco_resize.tcl), before it writes a database.
VT_ECO_BAD_DIR = $(FLOW_BUILD_DIR)/vt-eco-bad
.PHONY: vt-eco-bad
vt-eco-bad: $(FLOW_BUILD_DIR)/5_route.odb
	mkdir -p $(VT_ECO_BAD_DIR)
	ln -sf $< $(VT_ECO_BAD_DIR)/5_route.odb
	rm -f $(VT_ECO_BAD_DIR)/5_4_vt_eco.odb
	! cd $(VT_ECO_BAD_DIR) && $(LAYOUT_ENV) STAGE_DIR=$(VT_ECO_BAD_DIR) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	  $(FLOW_ROOT)/tests/cases/vt_eco_resize.tcl > $(VT_ECO_BAD_DIR)/vt_eco_bad.log 2>&1
	grep -q '^failing case: .* resized from BUFx2_ASAP7_75t_[SLR]* to BUFx3_ASAP7_75t_[SLR]*$$' $(VT_ECO_BAD_DIR)/vt_eco_bad.log
	grep -q 'vt eco: [0-9]* changes beyond flavour swaps: .*changed from BUFx2_ASAP7_75t_[SLR]* to BUFx3_ASAP7_75t_[SLR]*' \
	  $(VT_ECO_BAD_DIR)/vt_eco_bad.log
	test ! -e $(VT_ECO_BAD_DIR)/5_4_vt_eco.odb

# The final stage writes the layout and GDS, then one timing view a corner,
# each in a session of its own.
$(FLOW_BUILD_DIR)/6_final.gds: $(FLOW_BUILD_DIR)/final.inputs
	@echo "final: $(FLOW_BUILD_DIR)/6_final.log"
	@$(OPENROAD_LAYOUT) -log 6_final.log $(FLOW_ROOT)/flow/scripts/final.tcl
	@for corner in $(VIEW_CORNERS); do \
	  cd $(FLOW_BUILD_DIR) && $(LAYOUT_ENV) VIEW_CORNER=$$corner $(OPENROAD) -exit -no_splash \
	    -log 6_view_$$corner.log $(FLOW_ROOT)/flow/scripts/timing_view.tcl || exit 1; \
	done

$(FLOW_BUILD_DIR)/cts.inputs: $(FLOW_BUILD_DIR)/3_place.odb
$(FLOW_BUILD_DIR)/grt.inputs: $(FLOW_BUILD_DIR)/4_cts.odb
$(FLOW_BUILD_DIR)/route.inputs: $(FLOW_BUILD_DIR)/5_1_global_route.odb
$(FLOW_BUILD_DIR)/eco.inputs: $(FLOW_BUILD_DIR)/5_route.odb
$(FLOW_BUILD_DIR)/eco_route.inputs: $(FLOW_BUILD_DIR)/5_2_eco.odb
$(FLOW_BUILD_DIR)/vt_eco.inputs: $(FLOW_BUILD_DIR)/5_route.odb
$(FLOW_BUILD_DIR)/final.inputs: $(FLOW_BUILD_DIR)/5_4_vt_eco.odb
