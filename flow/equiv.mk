# logic equivalence of the synthesized netlist against the RTL (scripts/rtl_equiv)
RTL_EQUIV_NETLIST ?= $(FLOW_BUILD_DIR)/1_synth.v
RTL_EQUIV_DIR ?= build/rtl-equiv

.PHONY: rtl-equiv rtl-equiv-bad

rtl-equiv: $(RTL_EQUIV_NETLIST)
	mkdir -p $(RTL_EQUIV_DIR)/good
	scripts/rtl_equiv --netlist $(RTL_EQUIV_NETLIST) --out $(RTL_EQUIV_DIR)/good | tee $(RTL_EQUIV_DIR)/rtl_equiv.log
	grep -q '^RTL-EQUIV PASS' $(RTL_EQUIV_DIR)/rtl_equiv.log

# the same check must fail on a copy of the netlist with one XOR gate turned
# into XNOR, and fail by the proof, at outputs that the gate reaches
rtl-equiv-bad: $(RTL_EQUIV_NETLIST)
	mkdir -p $(RTL_EQUIV_DIR)/bad
	sed -f tests/cases/rtl_equiv_bad.sed $(RTL_EQUIV_NETLIST) > $(RTL_EQUIV_DIR)/bad/1_synth_bad.v
	! cmp -s $(RTL_EQUIV_NETLIST) $(RTL_EQUIV_DIR)/bad/1_synth_bad.v
	-scripts/rtl_equiv --netlist $(RTL_EQUIV_DIR)/bad/1_synth_bad.v --out $(RTL_EQUIV_DIR)/bad | tee $(RTL_EQUIV_DIR)/rtl_equiv_bad.log
	grep -q '^failing output ' $(RTL_EQUIV_DIR)/rtl_equiv_bad.log
	grep -q '^RTL-EQUIV FAIL [0-9]* compared outputs differ' $(RTL_EQUIV_DIR)/rtl_equiv_bad.log

# every RTL register bit that something reads has a flip-flop of its own name
# in the synthesized netlist (scripts/register_audit)
REGISTER_AUDIT_DIR ?= build/register-audit

.PHONY: register-audit register-audit-bad

register-audit: $(RTL_EQUIV_NETLIST)
	mkdir -p $(REGISTER_AUDIT_DIR)
	scripts/register_audit --netlist $(RTL_EQUIV_NETLIST) --out $(REGISTER_AUDIT_DIR)/good | tee $(REGISTER_AUDIT_DIR)/register_audit.log
	grep -q '^REGISTER-AUDIT PASS' $(REGISTER_AUDIT_DIR)/register_audit.log

# the same check must fail on a copy of the netlist with one flip-flop renamed,
# and name that register
register-audit-bad: $(RTL_EQUIV_NETLIST)
	mkdir -p $(REGISTER_AUDIT_DIR)/bad
	sed -f tests/cases/register_audit_bad.sed $(RTL_EQUIV_NETLIST) > $(REGISTER_AUDIT_DIR)/bad/1_synth_bad.v
	! cmp -s $(RTL_EQUIV_NETLIST) $(REGISTER_AUDIT_DIR)/bad/1_synth_bad.v
	-scripts/register_audit --netlist $(REGISTER_AUDIT_DIR)/bad/1_synth_bad.v --out $(REGISTER_AUDIT_DIR)/bad | tee $(REGISTER_AUDIT_DIR)/register_audit_bad.log
	grep -q '^missing u_egress.tx_valid$$' $(REGISTER_AUDIT_DIR)/register_audit_bad.log
	grep -q '^REGISTER-AUDIT FAIL 1 of [0-9]* register bits without a flip-flop' $(REGISTER_AUDIT_DIR)/register_audit_bad.log
