# mdm_top-lp release 3.1

# Release 3.1 is release 3.0 with RTL repairs. Its sources are release 3.0's
# copy with the patches in eco/lp31 applied last: the RTL, the functional
# constraints of its resets, the gate list and latency proof that follow the
# RTL, and the new tests of the bench. It is a new implementation from
# synthesis, built as release 3.0: release 1.0's stages in a build folder of
# its own, with release 1.0's core, release 1.3's spare plan and
# LP_CTS_SETTINGS given to the stages on make's command line, and the
# constraints of its own copy.
LP31_BUILD := build/lp31
LP31_SRC := $(LP31_BUILD)/src
LP31_CONFIG := signoff/mdm_top_lp31.toml
LP31_BENCH_PATCH := $(MDM_ROOT)/eco/lp31/bench.patch
LP31_PATCHES := $(MDM_ROOT)/eco/lp31/rtl.patch $(MDM_ROOT)/eco/lp31/sdc.patch $(MDM_ROOT)/eco/lp31/formal.patch \
  $(LP31_BENCH_PATCH)
LP31_SDC_FUNC = $(abspath $(LP31_SRC))/constraints/mdm_top_func.sdc
LP31_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(LP31_SRC)/design.json)

ifneq ($(MDM_BUILD),$(LP31_BUILD))

L31 := $(LP31_BUILD)
LP31_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(L31) MDM_VERILOG_FILES="$(LP31_VERILOG_FILES)" \
  VERILOG_FILES="$(LP31_VERILOG_FILES)" FIXED_CORE_SIZE="$(LP_CORE_SIZE)" SDC_FILE=$(LP31_SDC_FUNC) \
  SDC_FILES=$(LP31_SDC_FUNC) BACKEND_SDC=$(abspath $(LP31_SRC))/flow/merged.sdc MODE_SDC_FUNC=$(LP31_SDC_FUNC) \
  VIEWS_FUNC_SDC=$(LP31_SDC_FUNC) SPARE_PLAN=$(MDM_ROOT)/flow/spare_cells.json CHECKS_BUILD=$(L31)/checks \
  $(LP_CTS_SETTINGS)

.PHONY: lp31 lp31-src lp31-synth lp31-floorplan lp31-place lp31-cts lp31-grt lp31-route lp31-bench \
  lp31-bench-rtl-3-0 lp31-mutants lp31-rtl-checks lp31-gate-proofs lp31-gate-proofs-broken lp31-restart-proofs \
  lp31-restart-proofs-broken lp31-ci-flow lp31-check-floorplan lp31-check-floorplan-broken lp31-early lp31-views \
  lp31-own-checks lp31-signoff lp31-tx-power signoff-lp31 signoff-release-3-1 lp31-picture lp31-rxlog-reset \
  lp31-rxlog-reset-rtl-3-0

lp31: $(L31)/12_final.gds
lp31-src: $(L31)/design.json

$(L31)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) $(LP31_PATCHES) \
	  $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) $(MDM_ROOT)/scripts/eco_design.py)

# copy the sources, apply the five patch sets in order, and write the design
# file of the copy
$(L31)/design.json: $(L31)/stamps/src
	rm -rf $(LP31_SRC)
	mkdir -p $(LP31_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(LP31_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) $(LP31_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(LP31_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(LP31_SRC)/design.json $(LP31_SRC) $@

# the bench with the new tests on the repaired RTL, and its mutants and
# coverage
lp31-bench: $(L31)/design.json
	signoff run $(LP31_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/lp31_bench
lp31-mutants: $(L31)/design.json
	signoff run $(LP31_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/lp31_mutants

# The new tests on release 3.0's RTL must fail. List the BENCH FAIL lines
# that they must give there between define and endef, one a line, as the run
# logs print them (a part of a line will do, and a dollar sign is
# written $$). Each listed line must be found, and an empty list fails.
LP31_RTL_3_0 := build/lp31_rtl_3_0
define LP31_RTL_3_0_FAILS
short core reset on an hclk edge: ARQ_STATUS 0x00000001 once STATUS.core_up is 1, expected 0
core reset: after the reset: RXLOG_WPTR 0 and RXLOG_RPTR 2 are 510 words apart
host reset: after the reset: RXLOG_RPTR 0 and RXLOG_WPTR 2, expected 0 and 0
slot grid: slot 1001 lasted 2082 clk_adc cycles through the core reset, expected 4096
schedule restart: first slot after the restart is numbered 0x0000, the last before the stop 0x9c54
frame as long as its window was cut after 33 symbols
tx_en set in an idle slot: 0 transmissions in the transmit slot after it, expected 1
endef
lp31-bench-rtl-3-0: export LP31_EXPECTED_FAILS = $(LP31_RTL_3_0_FAILS)
lp31-bench-rtl-3-0:
	$(MAKE) --no-print-directory LP31_BUILD=$(LP31_RTL_3_0) LP31_PATCHES=$(LP31_BENCH_PATCH) $(LP31_RTL_3_0)/design.json
	rm -rf build/signoff/lp31_bench_rtl_3_0
	set -o pipefail; ! signoff run $(LP31_CONFIG) -D build=$(LP31_RTL_3_0) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/lp31_bench_rtl_3_0 2>&1 | tee $(LP31_RTL_3_0)/bench.log
	grep -rhI '^BENCH FAIL' build/signoff/lp31_bench_rtl_3_0 | sort -u | tee $(LP31_RTL_3_0)/bench_fail.txt
	@status=0; count=0; \
	while IFS= read -r line; do \
	  [ -n "$$line" ] || continue; \
	  count=$$((count + 1)); \
	  if grep -q -F -- "$$line" $(LP31_RTL_3_0)/bench_fail.txt; then echo "found: $$line"; \
	  else echo "missing: $$line"; status=1; fi; \
	done <<< "$$LP31_EXPECTED_FAILS"; \
	if [ $$count -eq 0 ]; then echo "lp31-bench-rtl-3-0: FAIL  LP31_RTL_3_0_FAILS lists no line"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "lp31-bench-rtl-3-0: FAIL  a listed line is missing"; exit 1; fi; \
	echo "lp31-bench-rtl-3-0: PASS  $$count of $$count listed lines found"

# the control-frame latency proof and the four-state reset run on the
# repaired copy, each with its planted fault
lp31-rtl-checks: $(L31)/design.json
	$(MAKE) --no-print-directory -C $(LP31_SRC) check-latency check-latency-broken check-xprop check-xprop-broken \
	  CHECKS_BUILD=$(abspath $(L31))/checks THREADS=$(THREADS)

# Each gate's proof on the repaired RTL, and the same proofs with each enable
# held low, which must all fail. The gate lists are the copy's, since the
# repairs add flops behind the ARQ's gate. The proofs write under the
# release's own build folder, because its own checks run beside those of
# release 3.0.
LP31_GATE_LISTS = $(LP31_SRC)/formal/gates
LP31_GATES = GATE_DESIGN=$(L31)/design.json GATE_BUILD=$(L31)/proofs GATE_LISTS="$(LP31_GATE_LISTS)/*.json" \
  GATE_OLD_LISTS="$(addprefix $(LP31_GATE_LISTS)/,mdm_fft.json mdm_arq.json mdm_arq_lp.json)"
lp31-gate-proofs: $(L31)/design.json
	$(MAKE) --no-print-directory gate-proofs $(LP31_GATES)
lp31-gate-proofs-broken: $(L31)/design.json
	$(MAKE) --no-print-directory gate-proofs-broken $(LP31_GATES)

# the detector's restart proofs on release 3.1's copy, with the abort fault
# planted there, run by restart-proofs and restart-proofs-broken
restart-proofs: lp31-restart-proofs
restart-proofs-broken: lp31-restart-proofs-broken
lp31-restart-proofs: $(L31)/design.json
	$(RESTART_PROOF) --rtl $(LP31_SRC)/rtl --out build/checks/restart/release_3_1
lp31-restart-proofs-broken: $(L31)/design.json
	$(RESTART_PROOF) --rtl $(LP31_SRC)/rtl --out build/checks/restart/broken_lp31_abort --broken abort

# the stages, each in release 3.1's build folder
lp31-synth: $(L31)/design.json
	$(LP31_SUBMAKE) synth
lp31-floorplan: $(L31)/design.json
	$(LP31_SUBMAKE) floorplan
lp31-place: $(L31)/design.json
	$(LP31_SUBMAKE) place
lp31-cts: $(L31)/design.json
	$(LP31_SUBMAKE) cts
lp31-grt: $(L31)/design.json
	$(LP31_SUBMAKE) grt
lp31-route: $(L31)/design.json
	$(LP31_SUBMAKE) route
$(L31)/12_final.gds: $(L31)/design.json
	$(LP31_SUBMAKE) $(L31)/stamps/slew
	$(LP31_SUBMAKE) backend $(L31)/12_final.def

# floorplan and scan check of the placed design against release 1.0's
# outline, macro places and pins, and the same check with hop_table moved in
# memory, which must fail
LP31_CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
  --floorplan $(L31)/2_floorplan.odb --placed $(L31)/5_place.odb --config $(MDM_ROOT)/flow/config.mk \
  --reference $(B)/2_floorplan.odb
lp31-check-floorplan: lp31-place $(B)/2_floorplan.odb
	@mkdir -p $(L31)/reports
	$(LP31_CHECK_FLOORPLAN) 2>&1 | tee $(L31)/reports/check_floorplan.log; exit $${PIPESTATUS[0]}
lp31-check-floorplan-broken: lp31-place $(B)/2_floorplan.odb
	@mkdir -p $(L31)/reports
	set -o pipefail; ! $(LP31_CHECK_FLOORPLAN) --broken 2>&1 | tee $(L31)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(L31)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table as reference' $(L31)/reports/check_floorplan_broken.log

# release 3.1's flow through global placement with its checks, as CI runs it
lp31-ci-flow: lp31-check-floorplan lp31-check-floorplan-broken

# constraints and taps of the placed design, before routing
lp31-early: lp31-place
	signoff run $(LP31_CONFIG) -j $(THREADS) --early $(L31)/5_place.odb --out build/signoff/lp31_early

# hand-off views of release 3.1, written from its database and constraints
lp31-views: lp31
	$(LP31_SUBMAKE) views

# Own checks on release 3.1's final database, as for release 3.0, each with
# its planted fault. The spare clusters follow the logic placed at global
# placement. The count is release 3.0's until release 3.1's own first build
# gives its count.
LP31_SPARE_CLUSTERS := $(LP_SPARE_CLUSTERS)
lp31-own-checks: lp31
	status=0; \
	$(MAKE) --no-print-directory lp31-views || status=1; \
	$(MAKE) --no-print-directory lp31-check-floorplan lp31-check-floorplan-broken || status=1; \
	$(MAKE) --no-print-directory lp31-rtl-checks || status=1; \
	$(MAKE) --no-print-directory lp31-bench-rtl-3-0 || status=1; \
	$(MAKE) --no-print-directory lp31-rxlog-reset lp31-rxlog-reset-rtl-3-0 || status=1; \
	$(MAKE) --no-print-directory lp31-gate-proofs lp31-gate-proofs-broken || status=1; \
	$(MAKE) --no-print-directory gate-proofs-release-1-4 $(LP31_GATES) || status=1; \
	$(LP31_SUBMAKE) -k check-clock-gates check-clock-gates-broken CLOCK_GATES_DB=$(L31)/8_cts.odb \
	  CHECKS_BUILD=$(L31)/checks/cts || status=1; \
	$(LP31_SUBMAKE) -k hold-split hold-split-broken clock-report clock-report-broken check-spares check-spares-broken \
	  check-scan check-scan-broken views-broken check-clock-gates check-clock-gates-broken \
	  CLOCK_GATES_DB=$(L31)/12_final.odb SPARE_DB=$(L31)/12_final.odb SPARE_CLUSTERS=$(LP31_SPARE_CLUSTERS) \
	  SPARE_DISTANCE=300 SCAN_DB=$(L31)/12_final.odb || status=1; \
	exit $$status

# The transmit run's power on release 3.1, by release 3.0's transmit
# configuration in release 3.1's build folder
lp31-tx-power: lp31
	signoff run $(LP_TX_CONFIG) -D build=$(L31) -j $(THREADS) --only power --out build/signoff/lp31_tx_power

# [frozen] of signoff/mdm_top_lp31.toml compares ports, pins, pin order and
# outline with release 1.4's final database, so a clean checkout builds
# releases 1.0 to 1.4 first.
lp31-signoff: lp31 $(DRIFT_BUILD)/12_final.odb
	$(SIGNOFF_SLOT) signoff run $(LP31_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-lp31

# release 3.1: its sign-off run beside its own checks and the transmit run's
# power
signoff-lp31 signoff-release-3-1: lp31 $(DRIFT_BUILD)/12_final.odb
	$(MAKE) -k -j 2 lp31-signoff lp31-own-checks lp31-tx-power

# layout pictures of release 3.1's final database
lp31-picture: lp31
	klayout -zz -rd gds=$(L31)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd png=doc/images/mdm_top_lp31_routed.png -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(L31)/12_final.odb doc/images/mdm_top_lp31_placed.png

endif

# The slew ECO of release 3.1, run in its own build folder: every input pin
# that the timing ECO left over its slew limit gets a buffer at its driver,
# on the routed database, which is then extracted and written again. It
# runs again only when the database before the timing ECO changes.
ifeq ($(MDM_BUILD),$(LP31_BUILD))
$(B)/stamps/slew: $(B)/11_fill.odb $(B)/stamps/eco $(MDM_ROOT)/flow/eco_slew.tcl | $(B)/12_final.spef
	$(call stage,eco_slew,12_slew)
	touch $@
endif

# The rx_log pointer reset testbench on the units of release 3.1's copy: the
# log and its pointers across hresetn alone after 311 words, and across
# rst_core_n alone, each while idle and in mid-frame.
ifneq ($(MDM_BUILD),$(LP31_BUILD))
LP31_RXLOG_RESET := build/lp31_rxlog_reset
RXLOG_RESET_TEST = python3 $(MDM_ROOT)/tests/test_rxlog_reset.py --threads $(THREADS)

lp31-rxlog-reset: $(L31)/design.json
	$(RXLOG_RESET_TEST) --rtl $(LP31_SRC)/rtl --out $(LP31_RXLOG_RESET)/release_3_1

# The same testbench on release 3.0's RTL must fail. List the RXLOG RESET
# FAIL lines that it must give there between define and endef, one a line, as
# the run prints them (a part of a line will do, and a dollar sign is written
# $$). Each listed line must be found, and an empty list fails.
define LP31_RXLOG_RESET_3_0_FAILS
RXLOG RESET FAIL host reset: after the reset: RXLOG_WPTR 311 and RXLOG_RPTR 0 show 311 words published, at most 256
RXLOG RESET FAIL host reset: frame 1 after the reset not logged: IRQ_STATUS 0x00000004 and RXLOG_WPTR 311, expected 0x00000002 and 17
RXLOG RESET FAIL core reset: after the reset: RXLOG_WPTR 0 and RXLOG_RPTR 2 show 510 words published, at most 256
RXLOG RESET FAIL core reset: frame 1 after the reset not logged: IRQ_STATUS 0x00000004 and RXLOG_WPTR 0, expected 0x00000002 and 2
endef
lp31-rxlog-reset-rtl-3-0: export LP31_RXLOG_RESET_EXPECTED = $(LP31_RXLOG_RESET_3_0_FAILS)
lp31-rxlog-reset-rtl-3-0: $(LP_BUILD)/design.json
	mkdir -p $(LP31_RXLOG_RESET)/release_3_0
	set -o pipefail; ! $(RXLOG_RESET_TEST) --rtl $(LP_SRC)/rtl --out $(LP31_RXLOG_RESET)/release_3_0 2>&1 \
	  | tee $(LP31_RXLOG_RESET)/release_3_0/run.log
	grep -h '^RXLOG RESET FAIL' $(LP31_RXLOG_RESET)/release_3_0/run.log | sort -u \
	  | tee $(LP31_RXLOG_RESET)/release_3_0/fail.txt
	@status=0; count=0; \
	while IFS= read -r line; do \
	  [ -n "$$line" ] || continue; \
	  count=$$((count + 1)); \
	  if grep -q -F -- "$$line" $(LP31_RXLOG_RESET)/release_3_0/fail.txt; then echo "found: $$line"; \
	  else echo "missing: $$line"; status=1; fi; \
	done <<< "$$LP31_RXLOG_RESET_EXPECTED"; \
	if [ $$count -eq 0 ]; then echo "lp31-rxlog-reset-rtl-3-0: FAIL  LP31_RXLOG_RESET_3_0_FAILS lists no line"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "lp31-rxlog-reset-rtl-3-0: FAIL  a listed line is missing"; exit 1; fi; \
	echo "lp31-rxlog-reset-rtl-3-0: PASS  $$count of $$count listed lines found"
endif
