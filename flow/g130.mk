# mdm_top_130: the 130 MHz speed grade of mdm_top (the plan, Speed grade
# mdm_top_130)
#
# The grade has release 1.4's function: its sources are a copy with the
# patches of releases 1.1, 1.2 and 1.4 applied in order, as for release 1.4.
# It is a new implementation from synthesis at 7.6923 ns, built by release
# 1.0's stages in a build folder of its own, with these differences, each
# given to the stages on make's command line:
# - ABC maps for the grade's clk_core period;
# - the floorplan takes release 1.0's core as fixed values, so the outline,
#   macro places and pins repeat release 1.0's (FIXED_CORE_SIZE);
# - the constraints of both modes are the grade's (the shift mode's file has
#   no bound from the clk_core period and is shared);
# - the spare clusters of release 1.3's plan are placed after global
#   placement (SPARE_PLAN).
G130_BUILD := build/g130
G130_SRC := $(G130_BUILD)/src
G130_CONFIG := signoff/mdm_top_130.toml
G130_PERIOD := 7.6923
G130_ABC_PERIOD_PS := 7692
# the dechirp's clk_core cycles per sample at a window boundary in release
# 1.4's RTL as the plan gives them, which set the fastest clk_adc that the
# bench may run
G130_CYCLES_PER_SAMPLE := 12
# the fewest clk_core edges between two chip starts that release 1.4's
# dechirp allows: a chip keeps it busy for sequence steps 0 to 9, and its
# sequence assertion fires on a trigger while busy. Below 11 cycles a sample
# the crossing hands two samples over 10 edges apart.
G130_PROBE_CYCLES := 11
# release 1.0's core (run release_1_0), width and height in um
G130_CORE_SIZE := 1869.12 1247.40
G130_SDC_FUNC := $(MDM_ROOT)/constraints/mdm_top_130_func.sdc
G130_SDC_SHIFT := $(MDM_ROOT)/constraints/mdm_top_shift.sdc
G130_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(G130_SRC)/design.json)

ifneq ($(MDM_BUILD),$(G130_BUILD))

G := $(G130_BUILD)
G130_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(G) MDM_VERILOG_FILES="$(G130_VERILOG_FILES)" \
  VERILOG_FILES="$(G130_VERILOG_FILES)" ABC_CLOCK_PERIOD_IN_PS=$(G130_ABC_PERIOD_PS) \
  FIXED_CORE_SIZE="$(G130_CORE_SIZE)" SDC_FILE=$(G130_SDC_FUNC) SDC_FILES=$(G130_SDC_FUNC) \
  BACKEND_SDC=$(MDM_ROOT)/flow/merged_130.sdc MODE_SDC_FUNC=$(G130_SDC_FUNC) MODE_SDC_SHIFT=$(G130_SDC_SHIFT) \
  SPARE_PLAN=$(MDM_ROOT)/flow/spare_cells.json CHECKS_BUILD=$(G)/checks VIEWS_FUNC_SDC=$(G130_SDC_FUNC)

.PHONY: g130 g130-src g130-synth g130-floorplan g130-place g130-cts g130-grt g130-route g130-ci-flow \
  g130-check-floorplan g130-check-floorplan-broken g130-signoff signoff-130 signoff-release-2-0 g130-early \
  g130-own-checks g130-views g130-bench \
  g130-bench-slow-adc g115-bench-slow-adc g130-bench-rtl-bound g115-bench-rtl-bound \
  g130-slack-classes g130-picture

g130: $(G)/12_final.gds
g130-src: $(G)/design.json

$(G)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) \
	  $(MDM_ROOT)/scripts/eco_design.py $(MDM_ROOT)/scripts/grade_design.py,G130_PERIOD G130_CYCLES_PER_SAMPLE)

# copy the sources, apply the three patch sets in order, and write the
# grade's design file from release 1.4's
$(G)/design.json: $(G)/stamps/src
	rm -rf $(G130_SRC)
	mkdir -p $(G130_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(G130_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(G130_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(G130_SRC)/design.json $(G130_SRC) $(G)/design_1_4.json
	python3 $(MDM_ROOT)/scripts/grade_design.py --source $(G)/design_1_4.json --out $@ \
	  --period $(G130_PERIOD) --cycles-per-sample $(G130_CYCLES_PER_SAMPLE) --sdc constraints/mdm_top_130_func.sdc

# the grade's bench through the sign-off tool
g130-bench: $(G)/design.json
	signoff run $(G130_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/g130_bench

# One run at a probe rate, a bound rounded down to 0.1 ns, must fail on the
# dechirp's sequence assertion and on nothing else. In sf7 mu wraps below 0
# at window boundaries, where the dechirp takes the next chip one sample
# after the last. The slow-adc targets probe the plan's bound of 12 cycles a
# sample (11.5 ns at 7.6923 ns, 13.0 ns at 8.6957 ns); their runs passed, so
# they fail and stay listed misses, outside CI. The rtl-bound targets probe
# the RTL's bound of 11 cycles (10.5 and 11.9 ns). The 115 MHz probes run on
# release 1.4's copy.
PROBE_TEST := sf7
PROBE_FAIL = '^ *fail run/period_ns=$(1),test=$(PROBE_TEST),adc_ns=$(2): %Error: mdm_dechirp.sv:[0-9]*: Assertion failed in mdm_tb\.dut\.u_dechirp[01]\.sequence_check: dechirp sample arrived during a chip;'
G130_SLOW_ADC := build/g130_slow_adc
G115_SLOW_ADC := build/g115_slow_adc
G130_RTL_BOUND := build/g130_rtl_bound
G115_RTL_BOUND := build/g115_rtl_bound
G115_PERIOD := 8.6957

# write the probe's design file, run it and keep the run's log
# (build, period, source design file, configuration, probe options)
define probe_bench
	rm -rf $(1) build/signoff/$(notdir $(1))
	mkdir -p $(1)
	python3 $(MDM_ROOT)/scripts/grade_design.py --source $(3) --out $(1)/design.json --period $(2) \
	  --cycles-per-sample $(G130_CYCLES_PER_SAMPLE) $(5) --probe $(PROBE_TEST)
	set -o pipefail; ! signoff run $(4) -D build=$(1) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/$(notdir $(1)) 2>&1 | tee $(1)/bench.log
	cp build/signoff/$(notdir $(1))/bench/run.*.log $(1)/run.log
	grep -q '^PASS  lock' $(1)/bench.log
	grep -q '^PASS  design' $(1)/bench.log
	grep -q '^FAIL  bench  *0 of 1 items passed' $(1)/bench.log
	grep -q $(call PROBE_FAIL,$(2),$(shell python3 $(MDM_ROOT)/scripts/grade_design.py --period $(2) \
	  --cycles-per-sample $(G130_CYCLES_PER_SAMPLE) $(5) --probe-rate)) $(1)/bench.log
	! grep '^BENCH ' $(1)/run.log
	! grep '%Error' $(1)/run.log | grep -v -e 'Assertion failed in mdm_tb\.dut\.u_dechirp[01]\.sequence_check' \
	  -e 'mdm_dechirp\.sv:[0-9]*: Verilog $$stop'
endef

g130-bench-slow-adc: $(G)/design.json
	$(call probe_bench,$(G130_SLOW_ADC),$(G130_PERIOD),$(G)/design_1_4.json,$(G130_CONFIG))

g115-bench-slow-adc: $(DRIFT_BUILD)/design.json
	$(call probe_bench,$(G115_SLOW_ADC),$(G115_PERIOD),$(DRIFT_BUILD)/design.json,$(DRIFT_CONFIG))

g130-bench-rtl-bound: $(G)/design.json
	$(call probe_bench,$(G130_RTL_BOUND),$(G130_PERIOD),$(G)/design_1_4.json,$(G130_CONFIG),--probe-cycles $(G130_PROBE_CYCLES))

g115-bench-rtl-bound: $(DRIFT_BUILD)/design.json
	$(call probe_bench,$(G115_RTL_BOUND),$(G115_PERIOD),$(DRIFT_BUILD)/design.json,$(DRIFT_CONFIG),--probe-cycles $(G130_PROBE_CYCLES))

# the stages, each in the grade's build folder
g130-synth: $(G)/design.json
	$(G130_SUBMAKE) synth
g130-floorplan: $(G)/design.json
	$(G130_SUBMAKE) floorplan
g130-place: $(G)/design.json
	$(G130_SUBMAKE) place
g130-cts: $(G)/design.json
	$(G130_SUBMAKE) cts
g130-grt: $(G)/design.json
	$(G130_SUBMAKE) grt
g130-route: $(G)/design.json
	$(G130_SUBMAKE) route
$(G)/12_final.gds: $(G)/design.json
	$(G130_SUBMAKE) backend $(G)/12_final.def

# hand-off views of the grade, under its own func constraints, and their
# check
g130-views: g130
	$(G130_SUBMAKE) views

# floorplan and scan check of the placed grade, with release 1.0's outline,
# macro places and pins as the reference, and the same check with hop_table
# moved in memory, which must fail
G130_CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
  --floorplan $(G)/2_floorplan.odb --placed $(G)/5_place.odb --config $(MDM_ROOT)/flow/config.mk \
  --reference $(B)/2_floorplan.odb
g130-check-floorplan: g130-place $(B)/2_floorplan.odb
	@mkdir -p $(G)/reports
	$(G130_CHECK_FLOORPLAN) 2>&1 | tee $(G)/reports/check_floorplan.log; exit $${PIPESTATUS[0]}
g130-check-floorplan-broken: g130-place $(B)/2_floorplan.odb
	@mkdir -p $(G)/reports
	set -o pipefail; ! $(G130_CHECK_FLOORPLAN) --broken 2>&1 | tee $(G)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(G)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table as reference' $(G)/reports/check_floorplan_broken.log

# the grade's flow through global placement with its checks, as CI runs it
g130-ci-flow: g130-check-floorplan g130-check-floorplan-broken

# constraints and taps of the placed grade, before routing
g130-early: g130-place
	signoff run $(G130_CONFIG) -j $(THREADS) --early $(G)/5_place.odb --out build/signoff/g130_early

# own checks on the grade's final database, each with its planted fault:
# floorplan, hold buffers by cause, clock report, spare clusters, scan chains
# and the hand-off views (checked when they are written)
# The clusters follow the logic placed at global placement, before repair
# buffers and the clock trees, which gave 47 clusters where release 1.3's
# routed logic gave 50; the distance rule binds.
G130_SPARE_CLUSTERS := 47
g130-own-checks: g130
	status=0; \
	$(MAKE) --no-print-directory g130-views || status=1; \
	$(MAKE) --no-print-directory g130-check-floorplan g130-check-floorplan-broken || status=1; \
	$(G130_SUBMAKE) -k hold-split hold-split-broken clock-report clock-report-broken check-spares check-spares-broken \
	  check-scan check-scan-broken views-broken SPARE_DB=$(G)/12_final.odb \
	  SPARE_CLUSTERS=$(G130_SPARE_CLUSTERS) SPARE_DISTANCE=300 SCAN_DB=$(G)/12_final.odb || status=1; \
	exit $$status

# endpoint slack by path class, setup at slow and hold at fast, for the
# closure plan
G130_CLASSES = CLASS_DB=$(G)/12_final.odb CLASS_SDC=$(G130_SDC_FUNC) CLASS_LIMIT=0.5 \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(MDM_ROOT)/scripts/slack_classes.tcl
g130-slack-classes: g130
	@mkdir -p $(G)/reports
	CLASS_SPEF=$(G)/12_final.slow.spef CLASS_CORNER=slow CLASS_CHECK=max CLASS_OUT=$(G)/reports/setup_classes.tsv \
	  $(G130_CLASSES) 2>&1 | tee $(G)/reports/setup_classes.log; exit $${PIPESTATUS[0]}
	CLASS_SPEF=$(G)/12_final.fast.spef CLASS_CORNER=fast CLASS_CHECK=min CLASS_OUT=$(G)/reports/hold_classes.tsv \
	  $(G130_CLASSES) 2>&1 | tee $(G)/reports/hold_classes.log; exit $${PIPESTATUS[0]}

# layout pictures of the grade's final database
g130-picture: g130
	klayout -zz -rd gds=$(G)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_130_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(G)/12_final.odb doc/images/mdm_top_130_placed.png

# [frozen] of signoff/mdm_top_130.toml compares ports, pins, pin order and
# outline with release 1.4's final database, so a clean checkout builds
# releases 1.0 to 1.4 first.
g130-signoff: g130 $(DRIFT_BUILD)/12_final.odb
	$(SIGNOFF_SLOT) signoff run $(G130_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top_130

# release 2.0: the grade's sign-off run beside its own checks
signoff-130 signoff-release-2-0: g130 $(DRIFT_BUILD)/12_final.odb
	$(MAKE) -k -j 2 g130-signoff g130-own-checks

endif
