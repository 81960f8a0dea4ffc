# Project checks outside the sign-off tool

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= build/checks
SCAN_DB ?= $(B)/12_final.odb
SPARE_DB ?= $(B)/12_final.odb
SPARE_CLUSTERS ?= 1
SPARE_DISTANCE ?= 1000
SPARE_CHANGE ?=

.PHONY: checks checks-broken check-latency check-xprop check-structure check-scan check-scan-trace check-scan-broken \
  check-latency-broken check-xprop-broken check-structure-broken check-spares check-spares-broken

checks: check-latency check-xprop check-structure check-scan

# Each check on a planted fault must fail, so these targets pass only then.
checks-broken: check-latency-broken check-xprop-broken check-structure-broken check-scan-broken
# The late close must give the proof's own counterexample, not any failure:
# a missing tool, a crash or a time-out (LATENCY_TIMEOUT=1 shows it) fails
# this target too.
LATENCY_TIMEOUT ?= 1200
check-latency-broken:
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency_broken --broken \
	  --timeout $(LATENCY_TIMEOUT) 2>&1 | tee $(CHECKS_BUILD)/latency_broken.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "latency: FAIL  the broken copy passed"; exit 1; fi
	@log=$(CHECKS_BUILD)/latency_broken.log; \
	  if grep -q '^latency: FAIL  closing word within 8 cycles of the final symbol decision: FAIL$$' $$log \
	     && grep -q '^latency: FAIL  .*failed assertion' $$log \
	     && [ $$(grep -c '^latency: FAIL  ' $$log) -eq $$(grep -c '^latency: FAIL  \(closing word\|.*failed assertion\)' $$log) ]; then \
	    echo "latency: broken copy failed on its counterexample alone, as it must"; \
	  else echo "latency: FAIL  the broken copy failed for another reason than its late close (see $$log)"; exit 1; fi
check-xprop-broken:
	! python3 $(CHECKS_ROOT)/scripts/check_xprop.py --out $(CHECKS_BUILD)/xprop_broken --broken
check-structure-broken:
	! python3 $(CHECKS_ROOT)/scripts/check_structure.py --out $(CHECKS_BUILD)/structure_broken --broken

# prove the 8-cycle control-frame close on mdm_decoder
check-latency:
	python3 $(CHECKS_ROOT)/scripts/check_latency.py --out $(CHECKS_BUILD)/latency

# four-state reset run of the whole RTL
check-xprop:
	python3 $(CHECKS_ROOT)/scripts/check_xprop.py --out $(CHECKS_BUILD)/xprop

# reset structure at the SRAM inputs and the request crossing
check-structure: $(B)/1_synth.v
	python3 $(CHECKS_ROOT)/scripts/check_structure.py --netlist $(B)/1_synth.v --out $(CHECKS_BUILD)/structure

# trace the chains in the database and write its netlist
SCAN_OUT = $(CHECKS_BUILD)/scan
check-scan-trace:
	@mkdir -p $(SCAN_OUT)
	SCAN_DB=$(SCAN_DB) SCAN_OUT=$(SCAN_OUT) MDM_BUILD=$(SCAN_OUT) openroad -no_init -no_splash -threads $(NUM_CORES) \
	  -exit $(CHECKS_ROOT)/scripts/scan_chains.tcl 2>&1 | tee $(SCAN_OUT)/scan_chains.log; exit $${PIPESTATUS[0]}

# shift 0 and 1 through every scan chain of the netlist
check-scan: check-scan-trace
	python3 $(CHECKS_ROOT)/scripts/check_scan.py --netlist $(SCAN_OUT)/netlist.v --chains $(SCAN_OUT)/chains.txt \
	  --max-flops $(SCAN_MAX_FLOPS) --out $(SCAN_OUT)

# The same shift on a copy in which the scan input of one first synchronizer
# stage is cut must fail on that chain alone and on the stage count, so this
# target passes only when the check catches the cut.
check-scan-broken: check-scan-trace
	python3 $(CHECKS_ROOT)/scripts/check_scan.py --netlist $(SCAN_OUT)/netlist.v --chains $(SCAN_OUT)/chains.txt \
	  --max-flops $(SCAN_MAX_FLOPS) --out $(SCAN_OUT)/broken --broken 2>&1 | tee $(SCAN_OUT)/broken.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "scan: FAIL  the broken copy passed"; exit 1; fi
	@log=$(SCAN_OUT)/broken.log; \
	  chain=$$(sed -n 's/^scan: broken copy .*, chain \([0-9]*\),.*/\1/p' $$log); \
	  if [ -n "$$chain" ] && grep -q "^scan: FAIL  chain $$chain " $$log \
	     && [ $$(grep -c '^scan: FAIL  chain ' $$log) -eq 1 ] \
	     && grep -q '^scan: FAIL  .* first synchronizer stages took' $$log; then \
	    echo "scan: the broken copy fails on chain $$chain alone and on the first-stage count, as it must"; \
	  else \
	    echo "scan: FAIL  the broken copy did not fail as expected, see $$log"; exit 1; \
	  fi

# spare clusters, their ties and their reach on the routed database
# SPARE_CHANGE names a metal-only change whose taken spares are checked
# against it, with the rest held to the plan.
SPARE_OUT = $(CHECKS_BUILD)/spares
SPARE_CHECK = openroad -no_init -no_splash -threads 1 -exit -python $(CHECKS_ROOT)/scripts/check_spares.py \
  --db $(SPARE_DB) --config $(CHECKS_ROOT)/flow/spare_cells.json --clusters $(SPARE_CLUSTERS) --distance $(SPARE_DISTANCE) \
  $(if $(SPARE_CHANGE),--change $(SPARE_CHANGE))
check-spares:
	@mkdir -p $(SPARE_OUT)
	$(SPARE_CHECK) 2>&1 | tee $(SPARE_OUT)/check_spares.log; exit $${PIPESTATUS[0]}

# Each fault is planted in memory and must fail the check on a line that
# names the cell or cluster it touched, so this target passes only then.
SPARE_FAULTS = cluster-missing input-open output-loaded clock-open \
  $(if $(SPARE_CHANGE),taken-input-tied taken-output-unloaded unlisted-input-moved taken-flop-clock)
check-spares-broken:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	for fault in $(SPARE_FAULTS); do \
	  log=$(SPARE_OUT)/broken_$$fault.log; \
	  $(SPARE_CHECK) --broken $$fault 2>&1 | tee $$log; code=$${PIPESTATUS[0]}; \
	  victim=$$(sed -n "s/^spares: broken copy, $$fault, \([^:]*\):.*/\1/p" $$log); \
	  if [ $$code -ne 0 ] && [ -n "$$victim" ] && grep -q -F "spares: FAIL  $$victim " $$log; then \
	    echo "spares: $$fault fails on $$victim, as it must"; \
	  else \
	    echo "spares: FAIL  $$fault did not fail as expected, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
