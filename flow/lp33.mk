# mdm_top-lp release 3.3

# Release 3.3 is release 3.2 with the host access path of the core on the
# clocked core reset, the core answers sent one edge after their word, and
# the slave's extra check of a read removed. Its sources are release 3.2's
# copy with the patches in eco/lp33 applied last: the RTL and the new tests
# of the bench. It is a new implementation from synthesis, built as
# releases 3.0 to 3.2: release 1.0's stages in a
# build folder of its own, with release 1.0's core, release 1.3's spare plan
# and LP_CTS_SETTINGS given to the stages on make's command line, and the
# constraints of its own copy.
LP33_BUILD := build/lp33
LP33_SRC := $(LP33_BUILD)/src
LP33_CONFIG := signoff/mdm_top_lp33.toml
LP33_BENCH_PATCH := $(MDM_ROOT)/eco/lp33/bench.patch
LP33_PATCHES := $(MDM_ROOT)/eco/lp33/rtl.patch $(MDM_ROOT)/eco/lp33/formal.patch $(LP33_BENCH_PATCH)
LP33_SDC_FUNC = $(abspath $(LP33_SRC))/constraints/mdm_top_func.sdc
LP33_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(LP33_SRC)/design.json)

ifneq ($(MDM_BUILD),$(LP33_BUILD))

L33 := $(LP33_BUILD)
LP33_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(L33) MDM_VERILOG_FILES="$(LP33_VERILOG_FILES)" \
  VERILOG_FILES="$(LP33_VERILOG_FILES)" FIXED_CORE_SIZE="$(LP_CORE_SIZE)" SDC_FILE=$(LP33_SDC_FUNC) \
  SDC_FILES=$(LP33_SDC_FUNC) BACKEND_SDC=$(abspath $(LP33_SRC))/flow/merged.sdc MODE_SDC_FUNC=$(LP33_SDC_FUNC) \
  VIEWS_FUNC_SDC=$(LP33_SDC_FUNC) SPARE_PLAN=$(MDM_ROOT)/flow/spare_cells.json CHECKS_BUILD=$(L33)/checks \
  ROUTE_STAGE=route_room $(LP_CTS_SETTINGS)

.PHONY: lp33 lp33-src lp33-synth lp33-floorplan lp33-place lp33-cts lp33-grt lp33-route lp33-bench \
  lp33-bench-rtl-3-2 lp33-mutants lp33-rtl-checks lp33-gate-proofs lp33-gate-proofs-broken lp33-ci-flow \
  lp33-check-floorplan lp33-check-floorplan-broken lp33-early lp33-views lp33-antenna-gds lp33-own-checks lp33-signoff lp33-tx-power \
  signoff-lp33 signoff-release-3-3 lp33-picture lp33-rxlog-reset

lp33: $(L33)/12_final.gds
lp33-src: $(L33)/design.json

$(L33)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) $(LP31_PATCHES) $(LP32_PATCHES) $(LP33_PATCHES) \
	  $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) $(MDM_ROOT)/scripts/eco_design.py)

# copy the sources, apply the seven patch sets in order, and write the design
# file of the copy
$(L33)/design.json: $(L33)/stamps/src
	rm -rf $(LP33_SRC)
	mkdir -p $(LP33_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(LP33_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) $(LP31_PATCHES) $(LP32_PATCHES) $(LP33_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(LP33_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(LP33_SRC)/design.json $(LP33_SRC) $@

# the bench with the new tests on the repaired RTL, and its mutants and
# coverage
lp33-bench: $(L33)/design.json
	signoff run $(LP33_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/lp33_bench
lp33-mutants: $(L33)/design.json
	signoff run $(LP33_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/lp33_mutants

# The new tests on release 3.2's RTL must fail. List the BENCH FAIL lines
# that they must give there between define and endef, one a line, as the run
# logs print them (a part of a line will do, and a dollar sign is written
# $$). Each listed line must be found, and an empty list fails.
LP33_RTL_3_2 := build/lp33_rtl_3_2
define LP33_RTL_3_2_FAILS
core-side wait states with the core idle: SLOT read took 5 wait states, expected 4
core-side wait states with the core idle: TX_STATS read took 5 wait states, expected 4
core-side wait states with the core idle: ARQ_STATUS read took 5 wait states, expected 4
core-side wait states with the core idle: RX_STATS read took 5 wait states, expected 4
core-side wait states with the core idle: IRQ_STATUS read took 5 wait states, expected 4
core-side wait states with the core idle: RXLOG_WPTR read took 5 wait states, expected 4
core-side wait states with the core idle: RELEASE read took 6 wait states, expected 5
core-side wait states with the core idle: slot_table read took 7 wait states, expected 6
core-side wait states with the core idle: hop_table read took 7 wait states, expected 6
endef
ifneq ($(LP33_BUILD),$(LP33_RTL_3_2))
$(LP33_RTL_3_2)/design.json: flow-force
	$(MAKE) --no-print-directory LP33_BUILD=$(LP33_RTL_3_2) LP33_PATCHES=$(LP33_BENCH_PATCH) $(LP33_RTL_3_2)/design.json
endif
lp33-bench-rtl-3-2: export LP33_EXPECTED_FAILS = $(LP33_RTL_3_2_FAILS)
lp33-bench-rtl-3-2: $(LP33_RTL_3_2)/design.json
	rm -rf build/signoff/lp33_bench_rtl_3_2
	set -o pipefail; ! signoff run $(LP33_CONFIG) -D build=$(LP33_RTL_3_2) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/lp33_bench_rtl_3_2 2>&1 | tee $(LP33_RTL_3_2)/bench.log
	grep -rhI '^BENCH FAIL' build/signoff/lp33_bench_rtl_3_2 | sort -u | tee $(LP33_RTL_3_2)/bench_fail.txt
	@status=0; count=0; \
	while IFS= read -r line; do \
	  [ -n "$$line" ] || continue; \
	  count=$$((count + 1)); \
	  if grep -q -F -- "$$line" $(LP33_RTL_3_2)/bench_fail.txt; then echo "found: $$line"; \
	  else echo "missing: $$line"; status=1; fi; \
	done <<< "$$LP33_EXPECTED_FAILS"; \
	if [ $$count -eq 0 ]; then echo "lp33-bench-rtl-3-2: FAIL  LP33_RTL_3_2_FAILS lists no line"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "lp33-bench-rtl-3-2: FAIL  a listed line is missing"; exit 1; fi; \
	echo "lp33-bench-rtl-3-2: PASS  $$count of $$count listed lines found"

# the control-frame latency proof and the four-state reset run on the
# repaired copy, each with its planted fault
lp33-rtl-checks: $(L33)/design.json
	$(MAKE) --no-print-directory -C $(LP33_SRC) check-latency check-latency-broken check-xprop check-xprop-broken \
	  CHECKS_BUILD=$(abspath $(L33))/checks THREADS=$(THREADS)

# Each gate's proof on the repaired RTL, and the same proofs with each enable
# held low, which must all fail, with the gate lists of the copy. The proofs
# write under the release's own build folder.
LP33_GATE_LISTS = $(LP33_SRC)/formal/gates
LP33_GATES = GATE_DESIGN=$(L33)/design.json GATE_BUILD=$(L33)/proofs GATE_LISTS="$(LP33_GATE_LISTS)/*.json" \
  GATE_OLD_LISTS="$(addprefix $(LP33_GATE_LISTS)/,mdm_fft.json mdm_arq.json mdm_arq_lp.json)"
lp33-gate-proofs: $(L33)/design.json
	$(MAKE) --no-print-directory gate-proofs $(LP33_GATES)
lp33-gate-proofs-broken: $(L33)/design.json
	$(MAKE) --no-print-directory gate-proofs-broken $(LP33_GATES)

# the stages, each in release 3.3's build folder
lp33-synth: $(L33)/design.json
	$(LP33_SUBMAKE) synth
lp33-floorplan: $(L33)/design.json
	$(LP33_SUBMAKE) floorplan
lp33-place: $(L33)/design.json
	$(LP33_SUBMAKE) place
lp33-cts: $(L33)/design.json
	$(LP33_SUBMAKE) cts
lp33-grt: $(L33)/design.json
	$(LP33_SUBMAKE) grt
lp33-route: $(L33)/design.json
	$(LP33_SUBMAKE) route
$(L33)/12_final.gds: $(L33)/design.json
	$(LP33_SUBMAKE) $(L33)/stamps/clock_fanout
	$(LP33_SUBMAKE) $(L33)/stamps/slew
	$(LP33_SUBMAKE) backend $(L33)/12_final.def

# floorplan and scan check of the placed design against release 1.0's
# outline, macro places and pins, and the same check with hop_table moved in
# memory, which must fail
LP33_CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
  --floorplan $(L33)/2_floorplan.odb --placed $(L33)/5_place.odb --config $(MDM_ROOT)/flow/config.mk \
  --reference $(B)/2_floorplan.odb
lp33-check-floorplan: lp33-place $(B)/2_floorplan.odb
	@mkdir -p $(L33)/reports
	$(LP33_CHECK_FLOORPLAN) 2>&1 | tee $(L33)/reports/check_floorplan.log; exit $${PIPESTATUS[0]}
lp33-check-floorplan-broken: lp33-place $(B)/2_floorplan.odb
	@mkdir -p $(L33)/reports
	set -o pipefail; ! $(LP33_CHECK_FLOORPLAN) --broken 2>&1 | tee $(L33)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(L33)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table as reference' $(L33)/reports/check_floorplan_broken.log

# release 3.3's flow through global placement with its checks, as CI runs it
lp33-ci-flow: lp33-check-floorplan lp33-check-floorplan-broken

# constraints and taps of the placed design, before routing
lp33-early: lp33-place
	signoff run $(LP33_CONFIG) -j $(THREADS) --early $(L33)/5_place.odb --out build/signoff/lp33_early

# hand-off views of release 3.3, written from its database and constraints
lp33-views: lp33
	$(LP33_SUBMAKE) views

# Own checks on release 3.3's final database, as for release 3.0, each with
# its planted fault. The spare clusters follow the logic placed at global
# placement. The count is release 3.0's until release 3.3's own first build
# gives its count.
LP33_SPARE_CLUSTERS := $(LP_SPARE_CLUSTERS)
lp33-own-checks: lp33
	status=0; \
	$(MAKE) --no-print-directory lp33-views || status=1; \
	$(MAKE) --no-print-directory lp33-check-floorplan lp33-check-floorplan-broken || status=1; \
	$(MAKE) --no-print-directory lp33-rtl-checks || status=1; \
	$(MAKE) --no-print-directory lp33-bench-rtl-3-2 || status=1; \
	$(MAKE) --no-print-directory lp33-rxlog-reset lp33-unit-tests || status=1; \
	$(MAKE) --no-print-directory lp33-gate-proofs lp33-gate-proofs-broken || status=1; \
	$(MAKE) --no-print-directory gate-proofs-release-1-4 $(LP33_GATES) || status=1; \
	$(MAKE) --no-print-directory antenna-gds-test lp33-antenna-gds || status=1; \
	$(LP33_SUBMAKE) -k check-clock-gates check-clock-gates-broken CLOCK_GATES_DB=$(L33)/8_cts.odb \
	  CHECKS_BUILD=$(L33)/checks/cts || status=1; \
	$(LP33_SUBMAKE) -k hold-split hold-split-broken clock-report clock-report-broken check-spares check-spares-broken \
	  check-scan check-scan-broken views-broken check-clock-gates check-clock-gates-broken \
	  CLOCK_GATES_DB=$(L33)/12_final.odb SPARE_DB=$(L33)/12_final.odb SPARE_CLUSTERS=$(LP33_SPARE_CLUSTERS) \
	  SPARE_DISTANCE=300 SCAN_DB=$(L33)/12_final.odb || status=1; \
	exit $$status

# antenna ratios on release 3.3's GDS, with the metal inside the SRAMs
lp33-antenna-gds: lp33
	$(LP33_SUBMAKE) antenna-gds

# The transmit run's power on release 3.3, by release 3.0's transmit
# configuration in release 3.3's build folder
lp33-tx-power: lp33
	signoff run $(LP_TX_CONFIG) -D build=$(L33) -j $(THREADS) --only power --out build/signoff/lp33_tx_power

# [frozen] of signoff/mdm_top_lp33.toml compares ports, pins, pin order and
# outline with release 1.0's final database, which releases 1.1 to 1.4 keep,
# so the run waits only for release 1.0's flow.
lp33-signoff: lp33 $(FINAL_ODB)
	$(SIGNOFF_SLOT) signoff run $(LP33_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-lp33

# release 3.3: its sign-off run beside its own checks and the transmit run's
# power
signoff-lp33 signoff-release-3-3: lp33 $(FINAL_ODB)
	$(MAKE) -k -j 2 lp33-signoff lp33-own-checks lp33-tx-power

# layout pictures of release 3.3's final database
lp33-picture: lp33
	klayout -zz -rd gds=$(L33)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd png=doc/images/mdm_top_lp33_routed.png -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(L33)/12_final.odb doc/images/mdm_top_lp33_placed.png

endif

# The clock net fanout fix and the slew ECO of release 3.2, run in release
# 3.3's own build folder. Each runs again only when the database that it
# starts from changes.
ifeq ($(MDM_BUILD),$(LP33_BUILD))
$(B)/stamps/clock_fanout: $(B)/9_grt.odb $(MDM_ROOT)/flow/clock_fanout.tcl $(MDM_ROOT)/flow/clock_leaves.tcl
	$(call stage,clock_fanout,9_clock_fanout)
	touch $@

$(B)/stamps/slew: $(B)/11_fill.odb $(B)/stamps/eco $(MDM_ROOT)/flow/eco_slew.tcl | $(B)/12_final.spef
	$(call stage,eco_slew,12_slew)
	touch $@
endif

ifneq ($(MDM_BUILD),$(LP33_BUILD))
# the rx_log pointer reset testbench on the units of release 3.3's copy
LP33_RXLOG_RESET := build/lp33_rxlog_reset

lp33-rxlog-reset: $(L33)/design.json
	$(RXLOG_RESET_TEST) --rtl $(LP33_SRC)/rtl --out $(LP33_RXLOG_RESET)/release_3_3

# Unit testbenches of the core's answers at rst_core_n: a core register
# read with the fall at its word and acknowledge edges (four-state), a
# table write and a table read with the fall on either side of the edge that
# issues or answers them, and the converter crossing's reset. Each runs on
# release 3.3's copy, where it must pass; the table testbench also runs on
# release 3.2's RTL, where it must fail on the listed lines.
LP33_UNITS := build/lp33_units
TABLE_RESET_TEST = python3 $(MDM_ROOT)/tests/test_table_reset.py

.PHONY: lp33-answer-reset lp33-crossing-reset lp33-table-reset lp33-table-reset-rtl-3-2 lp33-unit-tests

lp33-answer-reset: $(L33)/design.json
	$(ANSWER_RESET_TEST) --rtl $(LP33_SRC)/rtl --out $(LP33_UNITS)/answer_3_3
lp33-crossing-reset: $(L33)/design.json
	$(CROSSING_RESET_TEST) --rtl $(LP33_SRC)/rtl --out $(LP33_UNITS)/crossing_3_3
lp33-table-reset: $(L33)/design.json
	$(TABLE_RESET_TEST) --rtl $(LP33_SRC)/rtl --out $(LP33_UNITS)/table_3_3

define LP33_TABLE_3_2_FAILS
TABLE RESET FAIL write, fall at the edge, slot_table.en_q as with the fall before it: the write was answered OKAY but the word reads
TABLE RESET FAIL write, fall at the edge, slot_table.we_q as with the fall before it: the write was answered OKAY but the word reads
TABLE RESET FAIL write, fall at the edge, slot_table.en_q, slot_table.we_q as with the fall before it: the write was answered OKAY but the word reads
TABLE RESET FAIL write, fall at the edge, u_core_port.hack_toggle as with the fall before it: the write was answered ERROR but the word reads
endef
lp33-table-reset-rtl-3-2: export LP33_TABLE_3_2_FAILS_LIST = $(LP33_TABLE_3_2_FAILS)
lp33-table-reset-rtl-3-2: $(LP33_RTL_3_2)/design.json
	$(call expect_fails,LP33_TABLE_3_2_FAILS_LIST,$(TABLE_RESET_TEST) --rtl $(LP33_RTL_3_2)/src/rtl,$(LP33_UNITS)/table_3_2,TABLE RESET FAIL)

lp33-unit-tests: lp33-answer-reset lp33-crossing-reset lp33-table-reset lp33-table-reset-rtl-3-2
endif
