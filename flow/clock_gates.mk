# clock gate and clock edge check after the clock tree stage

CLOCK_GATES_DB ?= $(B)/8_cts.odb
CHECKS_BUILD ?= build/checks
CLOCK_GATES_OUT = $(CHECKS_BUILD)/clock_gates
CLOCK_GATES_CHECK = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_clock_gates.py \
  --db $(CLOCK_GATES_DB) --cluster-size $(CTS_CLUSTER_SIZE)

# each planted fault and the rule that it must fail
CLOCK_GATES_FAULTS = inverted-clock:edge nested-gate:nesting full-tree:room adc-gate:clk_adc

.PHONY: check-clock-gates check-clock-gates-broken

check-clock-gates:
	@mkdir -p $(CLOCK_GATES_OUT)
	$(CLOCK_GATES_CHECK) 2>&1 | tee $(CLOCK_GATES_OUT)/check_clock_gates.log; exit $${PIPESTATUS[0]}

# Each fault is planted in memory and must fail its own rule and no other,
# so this target passes only then.
check-clock-gates-broken:
	@mkdir -p $(CLOCK_GATES_OUT)
	@status=0; \
	for entry in $(CLOCK_GATES_FAULTS); do \
	  fault=$${entry%%:*}; rule=$${entry#*:}; log=$(CLOCK_GATES_OUT)/broken_$$fault.log; \
	  $(CLOCK_GATES_CHECK) --broken $$fault 2>&1 | tee $$log; code=$${PIPESTATUS[0]}; \
	  failed=$$(sed -n 's/^clock_gates: FAIL  \([a-z_]*\): .*/\1/p' $$log | sort -u | tr '\n' ' '); \
	  others=$$(grep '^clock_gates: FAIL  ' $$log | grep -c -v -E '^clock_gates: FAIL  [a-z_]+: '); \
	  if [ $$code -ne 0 ] && grep -q "^clock_gates: broken copy, $$fault, " $$log && [ "$$failed" = "$$rule " ] \
	     && [ "$$others" = 0 ]; then \
	    echo "clock_gates: $$fault fails the $$rule rule alone, as it must"; \
	  else \
	    echo "clock_gates: FAIL  $$fault did not fail the $$rule rule alone (exit $$code, failed: $${failed:-none}), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
