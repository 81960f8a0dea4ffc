# Clock gate proofs

GATES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATE_DESIGN ?= build/lp/design.json
GATE_BUILD ?= build/proofs
GATE_JOBS ?= 4
GATE_LISTS ?= $(wildcard $(GATES_ROOT)/formal/gates/*.json)
GATE_CASE := $(GATES_ROOT)/tests/cases/gate_proofs
GATE_TOOL := python3 $(GATES_ROOT)/scripts/gate_proofs.py --jobs $(GATE_JOBS)

.PHONY: gate-proofs gate-proofs-broken gate-proofs-case

# prove every gate on its unit's RTL without the gate
gate-proofs:
	$(GATE_TOOL) --design $(GATE_DESIGN) --gates $(GATE_LISTS) --out $(GATE_BUILD)/prove

# The tool exits 0 in --broken mode only when every proof with its enable
# taken as 0 fails with a counterexample from reset.
gate-proofs-broken:
	$(GATE_TOOL) --design $(GATE_DESIGN) --gates $(GATE_LISTS) --out $(GATE_BUILD)/broken --broken

# The test unit must pass in both modes, its copy with a late enable must
# fail, and its gate list with a wrong count, enable and loop must stop the
# tool before any proof.
gate-proofs-case:
	$(GATE_TOOL) --design $(GATE_CASE)/design.json --gates $(GATE_CASE)/mdm_gate_case.json \
	  --out $(GATE_BUILD)/case/prove
	$(GATE_TOOL) --design $(GATE_CASE)/design.json --gates $(GATE_CASE)/mdm_gate_case.json \
	  --out $(GATE_BUILD)/case/broken --broken
	@mkdir -p $(GATE_BUILD)/case
	@if $(GATE_TOOL) --design $(GATE_CASE)/design.json --gates $(GATE_CASE)/mdm_gate_case_late.json \
	  --out $(GATE_BUILD)/case/late > $(GATE_BUILD)/case/late.log 2>&1; then \
	  echo "gates: FAIL  the late enable passed, see $(GATE_BUILD)/case/late.log"; exit 1; fi
	@grep -q "^gates: FAIL  mdm_gate_case u_config_gate .* counterexample" $(GATE_BUILD)/case/late.log \
	  && [ $$(grep -c "^gates: FAIL " $(GATE_BUILD)/case/late.log) -eq 1 ] \
	  || { echo "gates: FAIL  the late enable did not fail on u_config_gate alone, see $(GATE_BUILD)/case/late.log"; exit 1; }
	@echo "gates: pass  the late enable fails on u_config_gate alone"
	@if $(GATE_TOOL) --design $(GATE_CASE)/design.json --gates $(GATE_CASE)/mdm_gate_case_wrong.json \
	  --out $(GATE_BUILD)/case/wrong > $(GATE_BUILD)/case/wrong.log 2>&1; then \
	  echo "gates: FAIL  the wrong gate list passed, see $(GATE_BUILD)/case/wrong.log"; exit 1; fi
	@grep -q "g_entry\[3\].u_gate has no entry" $(GATE_BUILD)/case/wrong.log \
	  && grep -q "enable pin of u_stage_gate is driven by stage_busy" $(GATE_BUILD)/case/wrong.log \
	  && grep -q "u_config_gate drives 16 flops, the gate list says 15" $(GATE_BUILD)/case/wrong.log \
	  && grep -q "proofs of 0 gates" $(GATE_BUILD)/case/wrong.log \
	  || { echo "gates: FAIL  the wrong gate list was not caught in full, see $(GATE_BUILD)/case/wrong.log"; exit 1; }
	@echo "gates: pass  the wrong count, enable and loop stop the tool"

# Release 1.4's gates are part of the function: without the gate their
# registers load on every edge, so the proofs of all 17 must fail, and the
# new gate of the same unit must still pass.
GATE_OLD_LISTS := $(GATES_ROOT)/formal/gates/mdm_fft.json $(GATES_ROOT)/formal/gates/mdm_arq.json \
  $(GATES_ROOT)/formal/gates/mdm_arq_lp.json
.PHONY: gate-proofs-release-1-4
gate-proofs-release-1-4:
	@mkdir -p $(GATE_BUILD)
	@if $(GATE_TOOL) --design $(GATE_DESIGN) --gates $(GATE_OLD_LISTS) --include-unproved \
	  --out $(GATE_BUILD)/release_1_4 > $(GATE_BUILD)/release_1_4.log 2>&1; then \
	  echo "gates: FAIL  release 1.4's gates passed, see $(GATE_BUILD)/release_1_4.log"; exit 1; fi
	@test $$(grep -c -E '^gates: FAIL  mdm_(fft u_datapath_gate|arq g_descriptor\[[0-9]+\]\.u_gate) ' \
	  $(GATE_BUILD)/release_1_4.log) -eq 17 \
	  && grep -q '^gates: PASS  mdm_arq u_state_gate ' $(GATE_BUILD)/release_1_4.log \
	  && [ $$(grep -c '^gates: FAIL ' $(GATE_BUILD)/release_1_4.log) -eq 17 ] \
	  || { echo "gates: FAIL  not exactly release 1.4's 17 gates failed, see $(GATE_BUILD)/release_1_4.log"; exit 1; }
	@echo "gates: pass  release 1.4's 17 gates fail their hold proofs, as gates that are part of the function"
