# mdm_top release 1.1, functional ECO on the routed database of release 1.0

# Release 1.0's sources and scripts stay as they are. The RTL, model and
# bench changes are patches in eco/, applied to a copy of the sources, and the
# ECO's stages write a build folder of their own in the flow's stage names.
ECO_BUILD := build/eco
E := $(ECO_BUILD)
ECO_SRC := $(E)/src
ECO_PATCHES := $(MDM_ROOT)/eco/rtl.patch $(MDM_ROOT)/eco/model.patch $(MDM_ROOT)/eco/bench.patch
ECO_COPIED := Makefile design.json rtl tb model tests scripts formal flow constraints
ECO_CONFIG := signoff/mdm_top_eco.toml
ECO_START := $(FINAL_ODB)
# Python's byte-code caches are left out: the checks write them while other
# jobs of the same make read the copies.
ECO_COPIED_FILES := $(sort $(shell cd $(MDM_ROOT) && find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))
ECO_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(ECO_SRC)/design.json)

# The ECO's rules exist only in the main make. Release 1.0's rules, made in
# the ECO's build folder, must not find them there.
ifneq ($(MDM_BUILD),$(ECO_BUILD))

# Release 1.0's rules finish the ECO's database and run its own checks in
# the ECO's build folder. They see the ECO's stages as given and never remake
# them, so a target is removed before it is made again.
# VERILOG_FILES is given too, because the main make has exported release
# 1.0's list to the environment, where the flow's settings would find it.
ECO_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(E) MDM_VERILOG_FILES="$(ECO_VERILOG_FILES)" \
  VERILOG_FILES="$(ECO_VERILOG_FILES)" \
  CHECKS_BUILD=$(E)/checks -o $(E)/1_synth.v -o $(E)/11_fill.odb -o $(E)/12_final.odb

.PHONY: eco eco-src eco-synth eco-patch eco-bench eco-mutants eco-rtl-checks eco-own-checks eco-signoff eco-picture \
  eco-check-floorplan eco-check-floorplan-broken eco-bench-rtl-1-0

eco: $(E)/12_final.gds
eco-src: $(E)/design.json
eco-synth: $(E)/1_synth.v
eco-patch: $(E)/11_fill.odb

$(E)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) $(MDM_ROOT)/scripts/eco_design.py)
$(E)/stamps/repair: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/eco_common.tcl $(MDM_ROOT)/flow/eco_repair.tcl,$(ECO_SETTINGS) \
	  $(GRT_SETTINGS) $(ROUTE_SETTINGS) DONT_USE_CELLS SETUP_REPAIR_ITERATIONS ROUTE_THREADS)
$(E)/stamps/patch: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/backend_common.tcl $(MDM_ROOT)/flow/eco_common.tcl $(MDM_ROOT)/flow/eco_patch.tcl \
	  $(MDM_ROOT)/scripts/eco_cones.py,FILL_CELLS ANTENNA_DIODE ROUTE_THREADS ROUTE_END_ITERATION ROUTE_ANTENNA_ROUNDS)

# copy the sources and apply the patches in order
$(E)/design.json: $(E)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(ECO_SRC))
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# synthesize the patched copy with the flow's settings
$(E)/1_synth.v: $(E)/design.json
	$(MAKE) --no-print-directory MDM_BUILD=$(E) MDM_VERILOG_FILES="$(ECO_VERILOG_FILES)" \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" $@

# Take the changed registers' fan-in cones of the patched netlist into the
# routed database of release 1.0, then place, route, repair antennas and fill.
$(E)/11_fill.odb: $(ECO_START) $(E)/1_synth.v $(E)/stamps/patch
	@mkdir -p $(E)/logs $(E)/reports
	python3 $(MDM_ROOT)/scripts/eco_cones.py --old-design $(MDM_ROOT)/design.json --new-design $(ECO_SRC)/design.json \
	  --netlist $(E)/1_synth.v --out $(E)/patch 2>&1 | tee $(E)/logs/11_cones.log; exit $${PIPESTATUS[0]}
	MDM_BUILD=$(E) ECO_START=$(ECO_START) ECO_PATCH=$(E)/patch/patch.json $(OPENROAD_RUN) \
	  $(MDM_ROOT)/flow/eco_patch.tcl 2>&1 | tee $(E)/logs/11_patch.log; exit $${PIPESTATUS[0]}

# extract the patched database
$(E)/11_fill.spef: $(E)/11_fill.odb
	rm -f $@
	$(ECO_SUBMAKE) $@

# repair setup and hold with every cell kept in place
$(E)/12_final.odb: $(E)/11_fill.odb $(E)/11_fill.spef $(E)/stamps/repair
	MDM_BUILD=$(E) $(OPENROAD_RUN) $(MDM_ROOT)/flow/eco_repair.tcl 2>&1 | tee $(E)/logs/12_repair.log; exit $${PIPESTATUS[0]}

# extract, write the netlist and DEF, and stream
$(E)/12_final.gds: $(E)/12_final.odb
	rm -f $(E)/12_final.spef $(E)/12_final.def $(E)/12_final.v $@
	$(ECO_SUBMAKE) backend $(E)/12_final.def

# the patched bench through the sign-off tool, as CI runs it
eco-bench: $(E)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/eco_bench

# The patched bench on release 1.0's RTL must fail, on the frames cut after
# their first block and on nothing else.
ECO_RTL_1_0 := build/eco_rtl_1_0
eco-bench-rtl-1-0:
	$(MAKE) --no-print-directory ECO_BUILD=$(ECO_RTL_1_0) \
	  ECO_PATCHES="$(MDM_ROOT)/eco/model.patch $(MDM_ROOT)/eco/bench.patch" $(ECO_RTL_1_0)/design.json
	rm -rf build/signoff/eco_bench_rtl_1_0
	set -o pipefail; ! signoff run $(ECO_CONFIG) -D build=$(ECO_RTL_1_0) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/eco_bench_rtl_1_0 2>&1 | tee $(ECO_RTL_1_0)/bench.log
	grep -rhI '^BENCH FAIL' build/signoff/eco_bench_rtl_1_0 | sort -u | tee $(ECO_RTL_1_0)/bench_fail.txt
	grep -q 'BENCH FAIL stream: RX_DROPS after control X2' $(ECO_RTL_1_0)/bench_fail.txt
	grep -q 'BENCH FAIL stream: RX_DROPS after control X3' $(ECO_RTL_1_0)/bench_fail.txt
	! grep -v '^BENCH FAIL stream: ' $(ECO_RTL_1_0)/bench_fail.txt
	grep -q '^FAIL  bench .*16 of 17 items passed' $(ECO_RTL_1_0)/bench.log

eco-mutants: $(E)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_mutants

# model self-test, rx_log unit bench and its faults, X-propagation and latency proof on the copy
eco-rtl-checks: $(E)/design.json
	cd $(ECO_SRC) && python3 tests/test_model.py
	$(MAKE) --no-print-directory eco-bench-rtl-1-0
	$(MAKE) --no-print-directory -C $(ECO_SRC) rxlog-test rxlog-test-broken check-latency check-latency-broken \
	  check-xprop check-xprop-broken CHECKS_BUILD=$(abspath $(E))/checks THREADS=$(THREADS)

# hand-off views of the ECO database
$(E)/views/mdm_top.gds: $(E)/12_final.gds
	rm -rf $(E)/views
	$(ECO_SUBMAKE) views

# floorplan and scan targets on the ECO database, against release 1.0's floorplan
eco-check-floorplan: eco
	openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(E)/12_final.odb --config $(MDM_ROOT)/flow/config.mk
eco-check-floorplan-broken: eco
	@mkdir -p $(E)/reports
	set -o pipefail; ! openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(E)/12_final.odb --config $(MDM_ROOT)/flow/config.mk --broken \
	  2>&1 | tee $(E)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(E)/reports/check_floorplan_broken.log

# own checks on the ECO database, as on release 1.0's
eco-own-checks: eco $(E)/views/mdm_top.gds
	status=0; \
	$(MAKE) --no-print-directory eco-rtl-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan eco-check-floorplan-broken eco-bench-rtl-1-0 || status=1; \
	$(ECO_SUBMAKE) -k clock-report clock-report-broken hold-split hold-split-broken views-check views-broken \
	  check-scan check-scan-broken check-structure check-structure-broken SCAN_DB=$(E)/12_final.odb || status=1; \
	exit $$status

eco-signoff: eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-eco

eco-picture: eco
	klayout -zz -rd gds=$(E)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_eco_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(E)/12_final.odb doc/images/mdm_top_eco_placed.png
	openroad -python -no_splash -exit scripts/eco_picture.py $(ECO_START) $(E)/12_final.odb doc/images/mdm_top_eco_change.png

endif
