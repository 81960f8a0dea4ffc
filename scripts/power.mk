# Power breakdown of release 1.4

PB_BUILD := build/breakdown
PB_RECORD := runs/power_breakdown.rst
PB_DB := $(DRIFT_BUILD)/12_final.odb
PB_DESIGN := $(DRIFT_BUILD)/design.json
PB_WORKLOAD_RUN := build/signoff/drift_power
PB_TX_RUN := build/signoff/drift_tx_power
PB_WORKLOAD_CONFIG := signoff/mdm_top_drift.toml
PB_TX_CONFIG := signoff/mdm_top_lp_tx.toml
PB_BREAKDOWN = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/power_breakdown.py \
  --db $(PB_DB)
PB_BANKS = python3 $(MDM_ROOT)/scripts/bank_activity.py --design $(PB_DESIGN) --jobs $(THREADS)

.PHONY: drift-power power-breakdown power-breakdown-workload power-breakdown-tx bank-activity-workload \
  bank-activity-tx power-breakdown-broken bank-activity-broken

# the sign-off's power run of release 1.4 on its workload
drift-power: $(PB_DB)
	signoff run $(PB_WORKLOAD_CONFIG) -j $(THREADS) --only power --out $(PB_WORKLOAD_RUN)

# Each step writes its tables into the run record, so the steps run one after
# the other. The power runs come from drift-power and drift-tx-power.
power-breakdown: bank-activity-tx

power-breakdown-workload:
	@mkdir -p $(PB_BUILD)/workload
	set -o pipefail; $(PB_BREAKDOWN) --run $(PB_WORKLOAD_RUN) --label workload --out $(PB_BUILD)/workload \
	  --record $(PB_RECORD) 2>&1 | tee $(PB_BUILD)/workload/breakdown.log

power-breakdown-tx: power-breakdown-workload
	@mkdir -p $(PB_BUILD)/transmit
	set -o pipefail; $(PB_BREAKDOWN) --run $(PB_TX_RUN) --label transmit --out $(PB_BUILD)/transmit \
	  --record $(PB_RECORD) 2>&1 | tee $(PB_BUILD)/transmit/breakdown.log

bank-activity-workload: power-breakdown-tx
	@mkdir -p $(PB_BUILD)/banks_workload
	set -o pipefail; $(PB_BANKS) --config $(PB_WORKLOAD_CONFIG) --breakdown $(PB_BUILD)/workload --label workload \
	  --out $(PB_BUILD)/banks_workload --record $(PB_RECORD) 2>&1 | tee $(PB_BUILD)/banks_workload.log

bank-activity-tx: bank-activity-workload
	@mkdir -p $(PB_BUILD)/banks_transmit
	set -o pipefail; $(PB_BANKS) --config $(PB_TX_CONFIG) --breakdown $(PB_BUILD)/transmit --label transmit \
	  --out $(PB_BUILD)/banks_transmit --record $(PB_RECORD) 2>&1 | tee $(PB_BUILD)/banks_transmit.log

# A copy of instances.tsv cut in the middle of a line must stop the breakdown
# on that line, so this target passes only then.
power-breakdown-broken:
	@mkdir -p $(PB_BUILD)/broken
	$(PB_BREAKDOWN) --run $(PB_WORKLOAD_RUN) --label workload --out $(PB_BUILD)/broken \
	  --broken truncated-instances > $(PB_BUILD)/broken/breakdown.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "power_breakdown: FAIL  the truncated copy passed"; exit 1; fi
	grep "^power_breakdown: FAIL  .*broken_instances.tsv:[0-9]*: unparsed line" $(PB_BUILD)/broken/breakdown.log

# A build that leaves one bank's monitor out must fail on the missing count.
bank-activity-broken: power-breakdown-workload
	@mkdir -p $(PB_BUILD)/banks_broken
	$(PB_BANKS) --config $(PB_WORKLOAD_CONFIG) --breakdown $(PB_BUILD)/workload --label workload \
	  --out $(PB_BUILD)/banks_broken --broken missing-monitor > $(PB_BUILD)/banks_broken.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "bank_activity: FAIL  the broken build passed"; exit 1; fi
	grep "^bank_activity: FAIL  1 banks printed no count" $(PB_BUILD)/banks_broken.log
