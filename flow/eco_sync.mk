# mdm_top release 1.2, functional ECO on the final database of release 1.1

# Release 1.2's patches in eco/sync go on top of release 1.1's three, in a
# copy of the sources of its own. Its stages are those of eco.mk, started
# from release 1.1's final database with release 1.1's copy as the old design.
SYNC_BUILD := build/sync
SYNC_SRC := $(SYNC_BUILD)/src
SYNC_PATCHES := $(MDM_ROOT)/eco/sync/rtl.patch $(MDM_ROOT)/eco/sync/model.patch $(MDM_ROOT)/eco/sync/bench.patch
SYNC_CONFIG := signoff/mdm_top_sync.toml
SYNC_START := $(ECO_BUILD)/12_final.odb
SYNC_OLD_DESIGN := $(ECO_SRC)/design.json
SYNC_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(SYNC_SRC)/design.json)

# The rules exist only in the main make, not in the makes that finish
# release 1.1's or this release's database with release 1.0's rules.
ifeq ($(filter $(MDM_BUILD),$(ECO_BUILD) $(SYNC_BUILD)),)

S := $(SYNC_BUILD)
SYNC_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(S) MDM_VERILOG_FILES="$(SYNC_VERILOG_FILES)" \
  VERILOG_FILES="$(SYNC_VERILOG_FILES)" \
  CHECKS_BUILD=$(S)/checks -o $(S)/1_synth.v -o $(S)/11_fill.odb -o $(S)/12_final.odb

.PHONY: sync sync-src sync-synth sync-patch sync-bench sync-mutants sync-rtl-checks sync-own-checks sync-signoff \
  sync-picture sync-check-floorplan sync-check-floorplan-broken sync-bench-rtl-1-1 sync-sweep-model sync-sweep-rtl

sync: $(S)/12_final.gds
sync-src: $(S)/design.json
sync-synth: $(S)/1_synth.v
sync-patch: $(S)/11_fill.odb

$(S)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) \
	  $(MDM_ROOT)/scripts/eco_design.py)
$(S)/stamps/repair: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/eco_common.tcl $(MDM_ROOT)/flow/eco_repair.tcl,$(ECO_SETTINGS) \
	  $(GRT_SETTINGS) $(ROUTE_SETTINGS) DONT_USE_CELLS SETUP_REPAIR_ITERATIONS ROUTE_THREADS)
$(S)/stamps/patch: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/backend_common.tcl $(MDM_ROOT)/flow/eco_common.tcl $(MDM_ROOT)/flow/eco_patch.tcl \
	  $(MDM_ROOT)/scripts/eco_cones.py,FILL_CELLS ANTENNA_DIODE ROUTE_THREADS ROUTE_END_ITERATION ROUTE_ANTENNA_ROUNDS)

# copy the sources and apply both patch sets in order
$(S)/design.json: $(S)/stamps/src
	rm -rf $(SYNC_SRC)
	mkdir -p $(SYNC_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(SYNC_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(SYNC_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(SYNC_SRC)/design.json $(SYNC_SRC) $@

# synthesize the copy with the flow's settings
$(S)/1_synth.v: $(S)/design.json
	$(MAKE) --no-print-directory MDM_BUILD=$(S) MDM_VERILOG_FILES="$(SYNC_VERILOG_FILES)" \
	  VERILOG_FILES="$(SYNC_VERILOG_FILES)" $@

# Take the cones of the changed registers into release 1.1's final database.
# The new names begin with sync, because release 1.1's already begin with eco.
$(S)/11_fill.odb: $(SYNC_START) $(S)/1_synth.v $(S)/stamps/patch
	@mkdir -p $(S)/logs $(S)/reports
	python3 $(MDM_ROOT)/scripts/eco_cones.py --old-design $(SYNC_OLD_DESIGN) --new-design $(SYNC_SRC)/design.json \
	  --netlist $(S)/1_synth.v --prefix sync --out $(S)/patch 2>&1 | tee $(S)/logs/11_cones.log; exit $${PIPESTATUS[0]}
	MDM_BUILD=$(S) ECO_START=$(SYNC_START) ECO_PATCH=$(S)/patch/patch.json $(OPENROAD_RUN) \
	  $(MDM_ROOT)/flow/eco_patch.tcl 2>&1 | tee $(S)/logs/11_patch.log; exit $${PIPESTATUS[0]}

# extract the patched database
$(S)/11_fill.spef: $(S)/11_fill.odb
	rm -f $@
	$(SYNC_SUBMAKE) $@

# repair setup and hold with every cell kept in place
$(S)/12_final.odb: $(S)/11_fill.odb $(S)/11_fill.spef $(S)/stamps/repair
	MDM_BUILD=$(S) $(OPENROAD_RUN) $(MDM_ROOT)/flow/eco_repair.tcl 2>&1 | tee $(S)/logs/12_repair.log; exit $${PIPESTATUS[0]}

# extract, write the netlist and DEF, and stream
$(S)/12_final.gds: $(S)/12_final.odb
	rm -f $(S)/12_final.spef $(S)/12_final.def $(S)/12_final.v $@
	$(SYNC_SUBMAKE) backend $(S)/12_final.def

# hand-off views
$(S)/views/mdm_top.gds: $(S)/12_final.gds
	rm -rf $(S)/views
	$(SYNC_SUBMAKE) views

# the patched bench through the sign-off tool, as CI runs it
sync-bench: $(S)/design.json
	signoff run $(SYNC_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/sync_bench

sync-mutants: $(S)/design.json
	signoff run $(SYNC_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/sync_mutants

# model self-test, rx_log unit bench and its faults, X-propagation and latency proof on the copy
sync-rtl-checks: $(S)/design.json
	cd $(SYNC_SRC) && python3 tests/test_model.py
	$(MAKE) --no-print-directory -C $(SYNC_SRC) rxlog-test rxlog-test-broken check-latency check-latency-broken \
	  check-xprop check-xprop-broken CHECKS_BUILD=$(abspath $(S))/checks THREADS=$(THREADS)

# floorplan and scan targets, against release 1.0's floorplan
sync-check-floorplan: sync
	openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(S)/12_final.odb --config $(MDM_ROOT)/flow/config.mk
sync-check-floorplan-broken: sync
	@mkdir -p $(S)/reports
	set -o pipefail; ! openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(S)/12_final.odb --config $(MDM_ROOT)/flow/config.mk --broken \
	  2>&1 | tee $(S)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(S)/reports/check_floorplan_broken.log

# The patched bench on release 1.1's RTL must fail, on the three frames
# after quiet input and on nothing else.
SYNC_RTL_1_1 := build/sync_rtl_1_1
sync-bench-rtl-1-1:
	$(MAKE) --no-print-directory SYNC_BUILD=$(SYNC_RTL_1_1) \
	  SYNC_PATCHES="$(MDM_ROOT)/eco/sync/model.patch $(MDM_ROOT)/eco/sync/bench.patch" $(SYNC_RTL_1_1)/design.json
	rm -rf build/signoff/sync_bench_rtl_1_1
	set -o pipefail; ! signoff run $(SYNC_CONFIG) -D build=$(SYNC_RTL_1_1) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/sync_bench_rtl_1_1 2>&1 | tee $(SYNC_RTL_1_1)/bench.log
	grep -rhI '^BENCH FAIL' build/signoff/sync_bench_rtl_1_1 | sort -u | tee $(SYNC_RTL_1_1)/bench_fail.txt
	grep -q 'BENCH FAIL sf6: control Q6 (after silence): 5 stream frames' $(SYNC_RTL_1_1)/bench_fail.txt
	grep -q 'BENCH FAIL sf7: control Q7 (after silence): 2 stream frames' $(SYNC_RTL_1_1)/bench_fail.txt
	grep -q 'BENCH FAIL cut: control Q8 (after silence): 0 stream frames' $(SYNC_RTL_1_1)/bench_fail.txt
	! grep -v -e 'control Q[678] (after silence): ' -e ': [0-9]* errors$$' $(SYNC_RTL_1_1)/bench_fail.txt
	grep -q '^FAIL  bench .*14 of 17 items passed' $(SYNC_RTL_1_1)/bench.log

# Reduced model sweep, as CI runs it: no miss at the offsets that cross each
# miss of release 1.1's model, which must give exactly its misses there, and
# no miss after a long sync on a DC offset of one chain.
sync-sweep-model: $(S)/design.json
	cd $(SYNC_SRC) && python3 model/sync_sweep.py --cross tests/cases/sync_sweep_1_1.txt --jobs $(THREADS)
	cd $(SYNC_SRC) && python3 model/sync_sweep.py --cross tests/cases/sync_sweep_1_1.txt --jobs $(THREADS) \
	  --model $(abspath $(ECO_SRC))/model --expect tests/cases/sync_sweep_1_1.txt
	cd $(SYNC_SRC) && python3 model/sync_sweep.py --drift 1 --jobs $(THREADS)

# RTL sweep at the points that cross each miss, on both RTLs against their
# own models (outside CI)
sync-sweep-rtl: $(S)/design.json sync-bench-rtl-1-1
	cd $(SYNC_SRC) && python3 scripts/sync_sweep_rtl.py --points tests/cases/sync_sweep_points.txt --model \
	  --jobs $(THREADS) --out $(abspath $(S))/sync_sweep
	cd $(SYNC_RTL_1_1)/src && python3 scripts/sync_sweep_rtl.py --points tests/cases/sync_sweep_points.txt --model \
	  --model-dir $(abspath $(ECO_SRC))/model --jobs $(THREADS) --out $(abspath $(SYNC_RTL_1_1))/sync_sweep

# own checks on the database, as on release 1.1's
sync-own-checks: sync $(S)/views/mdm_top.gds
	status=0; \
	$(MAKE) --no-print-directory sync-rtl-checks || status=1; \
	$(MAKE) --no-print-directory sync-sweep-model sync-sweep-rtl || status=1; \
	$(MAKE) --no-print-directory sync-check-floorplan sync-check-floorplan-broken || status=1; \
	$(SYNC_SUBMAKE) -k clock-report clock-report-broken hold-split hold-split-broken views-check views-broken \
	  check-scan check-scan-broken check-structure check-structure-broken SCAN_DB=$(S)/12_final.odb || status=1; \
	exit $$status

sync-signoff: sync
	signoff run $(SYNC_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-sync

sync-picture: sync
	klayout -zz -rd gds=$(S)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_sync_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(S)/12_final.odb doc/images/mdm_top_sync_placed.png
	openroad -python -no_splash -exit scripts/eco_picture.py $(SYNC_START) $(S)/12_final.odb doc/images/mdm_top_sync_change.png

endif
