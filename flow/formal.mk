# fragment header queue overflow proof (tests/formal/header_room.sby)
FORMAL_DIR = build/formal
FORMAL_TIMEOUT ?= 30m
SBY = timeout $(FORMAL_TIMEOUT) sby -f -j 2

.PHONY: header-proof header-proof-bad

header-proof:
	mkdir -p $(FORMAL_DIR)
	$(SBY) -d $(FORMAL_DIR)/header_room_good tests/formal/header_room.sby good | tee $(FORMAL_DIR)/header_proof.log
	grep -q 'summary: engine_0 (abc pdr) returned PASS$$' $(FORMAL_DIR)/header_proof.log
	grep -q '\] DONE (PASS, rc=0)$$' $(FORMAL_DIR)/header_proof.log

# the same check must fail with one spill entry fewer, at the queue's check
# The sby file reads the copy from build/formal/bad.
header-proof-bad:
	mkdir -p $(FORMAL_DIR)/bad
	sed -f tests/cases/header_room_bad.sed rtl/tte_frag.sv > $(FORMAL_DIR)/bad/tte_frag.sv
	! cmp -s rtl/tte_frag.sv $(FORMAL_DIR)/bad/tte_frag.sv
	-$(SBY) -d $(FORMAL_DIR)/header_room_bad tests/formal/header_room.sby bad | tee $(FORMAL_DIR)/header_proof_bad.log
	grep -q 'summary: counterexample trace: ' $(FORMAL_DIR)/header_proof_bad.log
	grep -q 'summary:   failed assertion tte.u_frag.u_header_room.header_room ' $(FORMAL_DIR)/header_proof_bad.log
	grep -q '\] DONE (FAIL, rc=2)$$' $(FORMAL_DIR)/header_proof_bad.log
