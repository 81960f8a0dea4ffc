# mdm_top-lp release 3.2

# Release 3.2 is release 3.1 with three more RTL repairs, in the reset of the
# converter crossing, the AHB slave's RXLOG_RPTR write and its answer to a
# core-side read. Its sources are release 3.2's copy with the patches in
# eco/lp32 applied last: the RTL, the comments of the functional constraints
# that follow it, and the new tests of the bench. It is a new implementation
# from synthesis, built as releases 3.0 and 3.1: release 1.0's stages in a
# build folder of its own, with release 1.0's core, release 1.3's spare plan
# and LP_CTS_SETTINGS given to the stages on make's command line, and the
# constraints of its own copy.
LP32_BUILD := build/lp32
LP32_SRC := $(LP32_BUILD)/src
LP32_CONFIG := signoff/mdm_top_lp32.toml
LP32_BENCH_PATCH := $(MDM_ROOT)/eco/lp32/bench.patch
LP32_PATCHES := $(MDM_ROOT)/eco/lp32/rtl.patch $(MDM_ROOT)/eco/lp32/sdc.patch $(LP32_BENCH_PATCH)
LP32_SDC_FUNC = $(abspath $(LP32_SRC))/constraints/mdm_top_func.sdc
LP32_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(LP32_SRC)/design.json)

ifneq ($(MDM_BUILD),$(LP32_BUILD))

L32 := $(LP32_BUILD)
LP32_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(L32) MDM_VERILOG_FILES="$(LP32_VERILOG_FILES)" \
  VERILOG_FILES="$(LP32_VERILOG_FILES)" FIXED_CORE_SIZE="$(LP_CORE_SIZE)" SDC_FILE=$(LP32_SDC_FUNC) \
  SDC_FILES=$(LP32_SDC_FUNC) BACKEND_SDC=$(abspath $(LP32_SRC))/flow/merged.sdc MODE_SDC_FUNC=$(LP32_SDC_FUNC) \
  VIEWS_FUNC_SDC=$(LP32_SDC_FUNC) SPARE_PLAN=$(MDM_ROOT)/flow/spare_cells.json CHECKS_BUILD=$(L32)/checks \
  $(LP_CTS_SETTINGS)

.PHONY: lp32 lp32-src lp32-synth lp32-floorplan lp32-place lp32-cts lp32-grt lp32-route lp32-bench \
  lp32-bench-rtl-3-1 lp32-mutants lp32-rtl-checks lp32-gate-proofs lp32-gate-proofs-broken lp32-ci-flow \
  lp32-check-floorplan lp32-check-floorplan-broken lp32-early lp32-views lp32-antenna-gds lp32-own-checks lp32-signoff lp32-tx-power \
  signoff-lp32 signoff-release-3-2 lp32-picture lp32-rxlog-reset

lp32: $(L32)/12_final.gds
lp32-src: $(L32)/design.json

$(L32)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) $(LP31_PATCHES) $(LP32_PATCHES) \
	  $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) $(MDM_ROOT)/scripts/eco_design.py)

# copy the sources, apply the six patch sets in order, and write the design
# file of the copy
$(L32)/design.json: $(L32)/stamps/src
	rm -rf $(LP32_SRC)
	mkdir -p $(LP32_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(LP32_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) $(LP31_PATCHES) $(LP32_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(LP32_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(LP32_SRC)/design.json $(LP32_SRC) $@

# the bench with the new tests on the repaired RTL, and its mutants and
# coverage
lp32-bench: $(L32)/design.json
	signoff run $(LP32_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/lp32_bench
lp32-mutants: $(L32)/design.json
	signoff run $(LP32_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/lp32_mutants

# The new tests on release 3.2's RTL must fail. List the BENCH FAIL lines
# that they must give there between define and endef, one a line, as the run
# logs print them (a part of a line will do, and a dollar sign is written
# $$). Each listed line must be found, and an empty list fails.
LP32_RTL_3_1 := build/lp32_rtl_3_1
define LP32_RTL_3_1_FAILS
RXLOG_RPTR write in a core reset: hreadyout low for more than two wait states
RXLOG_RPTR write in a core reset: answered OKAY, expected ERROR
RXLOG_RPTR write in a core reset: RXLOG_RPTR not 0 once STATUS.core_up is 1
short core reset in a cut transmit slot: TX_STATS 0x00010000 once STATUS.core_up is 1, expected 0
short core reset in a cut transmit slot: IRQ_STATUS 0x00000008 once STATUS.core_up is 1, expected 0
short core reset in a cut transmit slot: SLOT reads the slot in progress once STATUS.core_up is 1, expected 0
short core reset in a cut transmit slot: SLOT 0x00020003 in the slot after the reset, expected free slot 0x0003
short core reset in a cut transmit slot: RELEASE 0x800000c2 at the first slot start after the reset, lifetime 1 ends at the second
endef
ifneq ($(LP32_BUILD),$(LP32_RTL_3_1))
$(LP32_RTL_3_1)/design.json: flow-force
	$(MAKE) --no-print-directory LP32_BUILD=$(LP32_RTL_3_1) LP32_PATCHES=$(LP32_BENCH_PATCH) $(LP32_RTL_3_1)/design.json
endif
lp32-bench-rtl-3-1: export LP32_EXPECTED_FAILS = $(LP32_RTL_3_1_FAILS)
lp32-bench-rtl-3-1: $(LP32_RTL_3_1)/design.json
	rm -rf build/signoff/lp32_bench_rtl_3_1
	set -o pipefail; ! signoff run $(LP32_CONFIG) -D build=$(LP32_RTL_3_1) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/lp32_bench_rtl_3_1 2>&1 | tee $(LP32_RTL_3_1)/bench.log
	grep -rhI '^BENCH FAIL' build/signoff/lp32_bench_rtl_3_1 | sort -u | tee $(LP32_RTL_3_1)/bench_fail.txt
	@status=0; count=0; \
	while IFS= read -r line; do \
	  [ -n "$$line" ] || continue; \
	  count=$$((count + 1)); \
	  if grep -q -F -- "$$line" $(LP32_RTL_3_1)/bench_fail.txt; then echo "found: $$line"; \
	  else echo "missing: $$line"; status=1; fi; \
	done <<< "$$LP32_EXPECTED_FAILS"; \
	if [ $$count -eq 0 ]; then echo "lp32-bench-rtl-3-1: FAIL  LP32_RTL_3_1_FAILS lists no line"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "lp32-bench-rtl-3-1: FAIL  a listed line is missing"; exit 1; fi; \
	echo "lp32-bench-rtl-3-1: PASS  $$count of $$count listed lines found"

# the control-frame latency proof and the four-state reset run on the
# repaired copy, each with its planted fault
lp32-rtl-checks: $(L32)/design.json
	$(MAKE) --no-print-directory -C $(LP32_SRC) check-latency check-latency-broken check-xprop check-xprop-broken \
	  CHECKS_BUILD=$(abspath $(L32))/checks THREADS=$(THREADS)

# Each gate's proof on the repaired RTL, and the same proofs with each enable
# held low, which must all fail, with the gate lists of the copy. The proofs
# write under the release's own build folder.
LP32_GATE_LISTS = $(LP32_SRC)/formal/gates
LP32_GATES = GATE_DESIGN=$(L32)/design.json GATE_BUILD=$(L32)/proofs GATE_LISTS="$(LP32_GATE_LISTS)/*.json" \
  GATE_OLD_LISTS="$(addprefix $(LP32_GATE_LISTS)/,mdm_fft.json mdm_arq.json mdm_arq_lp.json)"
lp32-gate-proofs: $(L32)/design.json
	$(MAKE) --no-print-directory gate-proofs $(LP32_GATES)
lp32-gate-proofs-broken: $(L32)/design.json
	$(MAKE) --no-print-directory gate-proofs-broken $(LP32_GATES)

# the stages, each in release 3.2's build folder
lp32-synth: $(L32)/design.json
	$(LP32_SUBMAKE) synth
lp32-floorplan: $(L32)/design.json
	$(LP32_SUBMAKE) floorplan
lp32-place: $(L32)/design.json
	$(LP32_SUBMAKE) place
lp32-cts: $(L32)/design.json
	$(LP32_SUBMAKE) cts
lp32-grt: $(L32)/design.json
	$(LP32_SUBMAKE) grt
lp32-route: $(L32)/design.json
	$(LP32_SUBMAKE) route
$(L32)/12_final.gds: $(L32)/design.json
	$(LP32_SUBMAKE) $(L32)/stamps/clock_fanout
	$(LP32_SUBMAKE) $(L32)/stamps/slew
	$(LP32_SUBMAKE) $(L32)/stamps/diodes
	$(LP32_SUBMAKE) backend $(L32)/12_final.def

# floorplan and scan check of the placed design against release 1.0's
# outline, macro places and pins, and the same check with hop_table moved in
# memory, which must fail
LP32_CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
  --floorplan $(L32)/2_floorplan.odb --placed $(L32)/5_place.odb --config $(MDM_ROOT)/flow/config.mk \
  --reference $(B)/2_floorplan.odb
lp32-check-floorplan: lp32-place $(B)/2_floorplan.odb
	@mkdir -p $(L32)/reports
	$(LP32_CHECK_FLOORPLAN) 2>&1 | tee $(L32)/reports/check_floorplan.log; exit $${PIPESTATUS[0]}
lp32-check-floorplan-broken: lp32-place $(B)/2_floorplan.odb
	@mkdir -p $(L32)/reports
	set -o pipefail; ! $(LP32_CHECK_FLOORPLAN) --broken 2>&1 | tee $(L32)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(L32)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table as reference' $(L32)/reports/check_floorplan_broken.log

# release 3.2's flow through global placement with its checks, as CI runs it
lp32-ci-flow: lp32-check-floorplan lp32-check-floorplan-broken

# constraints and taps of the placed design, before routing
lp32-early: lp32-place
	signoff run $(LP32_CONFIG) -j $(THREADS) --early $(L32)/5_place.odb --out build/signoff/lp32_early

# hand-off views of release 3.2, written from its database and constraints
lp32-views: lp32
	$(LP32_SUBMAKE) views

# Own checks on release 3.2's final database, as for release 3.0, each with
# its planted fault. The spare clusters follow the logic placed at global
# placement. The count is release 3.0's until release 3.2's own first build
# gives its count.
LP32_SPARE_CLUSTERS := $(LP_SPARE_CLUSTERS)
lp32-own-checks: lp32
	status=0; \
	$(MAKE) --no-print-directory lp32-views || status=1; \
	$(MAKE) --no-print-directory lp32-check-floorplan lp32-check-floorplan-broken || status=1; \
	$(MAKE) --no-print-directory lp32-rtl-checks || status=1; \
	$(MAKE) --no-print-directory lp32-bench-rtl-3-1 || status=1; \
	$(MAKE) --no-print-directory lp32-rxlog-reset lp32-unit-tests || status=1; \
	$(MAKE) --no-print-directory lp32-gate-proofs lp32-gate-proofs-broken || status=1; \
	$(MAKE) --no-print-directory gate-proofs-release-1-4 $(LP32_GATES) || status=1; \
	$(MAKE) --no-print-directory antenna-gds-test lp32-antenna-gds || status=1; \
	$(LP32_SUBMAKE) -k check-clock-gates check-clock-gates-broken CLOCK_GATES_DB=$(L32)/8_cts.odb \
	  CHECKS_BUILD=$(L32)/checks/cts || status=1; \
	$(LP32_SUBMAKE) -k hold-split hold-split-broken clock-report clock-report-broken check-spares check-spares-broken \
	  check-scan check-scan-broken views-broken check-clock-gates check-clock-gates-broken \
	  CLOCK_GATES_DB=$(L32)/12_final.odb SPARE_DB=$(L32)/12_final.odb SPARE_CLUSTERS=$(LP32_SPARE_CLUSTERS) \
	  SPARE_DISTANCE=300 SCAN_DB=$(L32)/12_final.odb || status=1; \
	exit $$status

# antenna ratios on release 3.2's GDS, with the metal inside the SRAMs
lp32-antenna-gds: lp32
	$(LP32_SUBMAKE) antenna-gds

# The transmit run's power on release 3.2, by release 3.0's transmit
# configuration in release 3.2's build folder
lp32-tx-power: lp32
	signoff run $(LP_TX_CONFIG) -D build=$(L32) -j $(THREADS) --only power --out build/signoff/lp32_tx_power

# [frozen] of signoff/mdm_top_lp32.toml compares ports, pins, pin order and
# outline with release 1.0's final database, which releases 1.1 to 1.4 keep,
# so the run waits only for release 1.0's flow.
lp32-signoff: lp32 $(FINAL_ODB)
	$(SIGNOFF_SLOT) signoff run $(LP32_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-lp32

# release 3.2: its sign-off run beside its own checks and the transmit run's
# power
signoff-lp32 signoff-release-3-2: lp32 $(FINAL_ODB)
	$(MAKE) -k -j 2 lp32-signoff lp32-own-checks lp32-tx-power

# layout pictures of release 3.2's final database, and its diodes along
# hop_table's pins
lp32-picture: lp32
	klayout -zz -rd gds=$(L32)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd png=doc/images/mdm_top_lp32_routed.png -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(L32)/12_final.odb doc/images/mdm_top_lp32_placed.png
	openroad -python -no_splash -exit scripts/diode_picture.py $(L32)/12_final.odb doc/images/mdm_top_lp32_diodes.png \
	  600 90 880 200

endif

# The slew ECO of release 3.2, run in its own build folder: every input pin
# that the timing ECO left over its slew limit gets a buffer at its driver,
# on the routed database, which is then extracted and written again. It
# runs again only when the database before the timing ECO changes.
ifeq ($(MDM_BUILD),$(LP32_BUILD))
# A clock net that antenna repair in global routing took over the fanout
# limit gets a copy of its driver (flow/clock_fanout.tcl), on the database of
# global routing, before detailed routing. It runs again when that database
# changes.
$(B)/stamps/clock_fanout: $(B)/9_grt.odb $(MDM_ROOT)/flow/clock_fanout.tcl $(MDM_ROOT)/flow/clock_leaves.tcl
	$(call stage,clock_fanout,9_clock_fanout)
	touch $@

$(B)/stamps/slew: $(B)/11_fill.odb $(B)/stamps/eco $(MDM_ROOT)/flow/eco_slew.tcl | $(B)/12_final.spef
	$(call stage,eco_slew,12_slew)
	touch $@

# After the slew ECO, every SRAM input gets an antenna diode beside it
# (flow/sram_diodes.tcl), on the routed database, which is then extracted and
# written again. It runs again when the slew ECO runs or when its scripts or
# settings change.
export SRAM_DIODE_REACH = 80
$(B)/stamps/diodes_inputs: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/sram_diodes.tcl $(MDM_ROOT)/flow/eco_common.tcl \
	  $(MDM_ROOT)/flow/clock_leaves.tcl,SRAM_DIODE_REACH ANTENNA_DIODE CTS_CLUSTER_SIZE FILL_CELLS ROUTE_THREADS \
	  ROUTE_END_ITERATION ROUTE_ANTENNA_ROUNDS $(GRT_SETTINGS))
$(B)/stamps/diodes: $(B)/stamps/slew $(B)/stamps/diodes_inputs
	$(call stage,sram_diodes,12_diodes)
	touch $@
endif

# The rx_log pointer reset testbench on the units of release 3.2's copy: the
# log and its pointers across hresetn alone after 311 words, and across
# rst_core_n alone, each while idle and in mid-frame.
ifneq ($(MDM_BUILD),$(LP32_BUILD))
LP32_RXLOG_RESET := build/lp32_rxlog_reset
RXLOG_RESET_TEST = python3 $(MDM_ROOT)/tests/test_rxlog_reset.py --threads $(THREADS)

lp32-rxlog-reset: $(L32)/design.json
	$(RXLOG_RESET_TEST) --rtl $(LP32_SRC)/rtl --out $(LP32_RXLOG_RESET)/release_3_2

endif

# Unit testbenches of release 3.2's repairs: the answer to a core-side read
# when rst_core_n falls at the edge that loads it (four-state), and the reset
# of the converter crossing with synchronizers that resolve one edge late at
# random, at three clk_adc periods. Each runs on release 3.2's copy, where it
# must pass, and on release 3.1's RTL, where it must fail on the listed lines.
ifneq ($(MDM_BUILD),$(LP32_BUILD))
LP32_UNITS := build/lp32_units
ANSWER_RESET_TEST = python3 $(MDM_ROOT)/tests/test_answer_reset.py
CROSSING_RESET_TEST = python3 $(MDM_ROOT)/tests/test_crossing_reset.py --threads 3

.PHONY: lp32-answer-reset lp32-answer-reset-rtl-3-1 lp32-crossing-reset lp32-crossing-reset-rtl-3-1 lp32-unit-tests

lp32-answer-reset: $(L32)/design.json
	$(ANSWER_RESET_TEST) --rtl $(LP32_SRC)/rtl --out $(LP32_UNITS)/answer_3_2
lp32-crossing-reset: $(L32)/design.json
	$(CROSSING_RESET_TEST) --rtl $(LP32_SRC)/rtl --out $(LP32_UNITS)/crossing_3_2

# Run a unit testbench that must fail, and find each line of the list in
# the variable named by $(1) among its failure lines (a part of a line will
# do); an empty list fails. $(2) is the command, $(3) the output folder and
# $(4) the failure prefix.
define expect_fails
	mkdir -p $(3)
	set -o pipefail; ! $(2) --out $(3) 2>&1 | tee $(3)/run.log
	grep -h '^$(4)' $(3)/run.log | sort -u | tee $(3)/fail.txt
	@status=0; count=0; \
	while IFS= read -r line; do \
	  [ -n "$$line" ] || continue; \
	  count=$$((count + 1)); \
	  if grep -q -F -- "$$line" $(3)/fail.txt; then echo "found: $$line"; \
	  else echo "missing: $$line"; status=1; fi; \
	done <<< "$$$(1)"; \
	if [ $$count -eq 0 ]; then echo "$@: FAIL  $(1) lists no line"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL  a listed line is missing"; exit 1; fi; \
	echo "$@: PASS  $$count of $$count listed lines found"
endef

define LP32_ANSWER_3_1_FAILS
ANSWER RESET FAIL fall at the word edge, word unknown: TX_STATS read ended OKAY with 0xxxxxxxxx (hresp 0), expected ERROR or 0xc3a55a3c
endef
lp32-answer-reset-rtl-3-1: export LP32_ANSWER_3_1_FAILS_LIST = $(LP32_ANSWER_3_1_FAILS)
lp32-answer-reset-rtl-3-1: $(LP32_RTL_3_1)/design.json
	$(call expect_fails,LP32_ANSWER_3_1_FAILS_LIST,$(ANSWER_RESET_TEST) --rtl $(LP32_RTL_3_1)/src/rtl,$(LP32_UNITS)/answer_3_1,ANSWER RESET FAIL)

define LP32_CROSSING_3_1_FAILS
CROSSING RESET FAIL clk_adc 13100 ps, rst_core_n low for 0.4 clk_adc periods: u_sample_fifo: the clk_core half (reader) left reset before the clk_adc half (writer) had cleared
CROSSING RESET FAIL clk_adc 100000 ps, rst_core_n low for 0.4 clk_adc periods: u_sample_fifo: the clk_core half (reader) left reset before the clk_adc half (writer) had cleared
CROSSING RESET FAIL clk_adc 39062 ps, rst_core_n low for 0.4 clk_adc periods: u_symbol_fifo: the clk_adc reader restarted at a word written before the crossing's release
CROSSING RESET FAIL clk_adc 39062 ps, rst_adc_n low for 2 clk_core periods: u_sample_fifo: the clk_core reader took a word that is not the next one written
CROSSING RESET FAIL clk_adc 13100 ps, rst_adc_n low for 0.4 clk_core periods: u_symbol_fifo: the clk_adc half (reader) left reset before the clk_core half (writer) had cleared
endef
lp32-crossing-reset-rtl-3-1: export LP32_CROSSING_3_1_FAILS_LIST = $(LP32_CROSSING_3_1_FAILS)
lp32-crossing-reset-rtl-3-1: $(LP32_RTL_3_1)/design.json
	$(call expect_fails,LP32_CROSSING_3_1_FAILS_LIST,$(CROSSING_RESET_TEST) --rtl $(LP32_RTL_3_1)/src/rtl,$(LP32_UNITS)/crossing_3_1,CROSSING RESET FAIL)

lp32-unit-tests: lp32-answer-reset lp32-answer-reset-rtl-3-1 lp32-crossing-reset lp32-crossing-reset-rtl-3-1
endif
