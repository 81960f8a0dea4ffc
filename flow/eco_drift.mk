# mdm_top release 1.4, metal-only ECO on the final database of release 1.3

# Release 1.4's patches in eco/drift go on top of those of releases 1.1 and
# 1.2, in a copy of the sources of its own. The change itself is made by hand
# on spare cells of release 1.3: eco/drift/change.json names them and their
# connections, and flow/eco_metal.tcl rewires and reroutes only those nets.
DRIFT_BUILD := build/drift
DRIFT_SRC := $(DRIFT_BUILD)/src
DRIFT_PATCHES := $(MDM_ROOT)/eco/drift/rtl.patch $(MDM_ROOT)/eco/drift/model.patch $(MDM_ROOT)/eco/drift/bench.patch
DRIFT_CHANGE := $(MDM_ROOT)/eco/drift/change.json
DRIFT_CONFIG := signoff/mdm_top_drift.toml
DRIFT_START := $(SPARE_BUILD)/12_final.odb
DRIFT_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(DRIFT_SRC)/design.json)

ifeq ($(filter $(MDM_BUILD),$(ECO_BUILD) $(SYNC_BUILD) $(SPARE_BUILD) $(DRIFT_BUILD)),)

DR := $(DRIFT_BUILD)
DRIFT_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(DR) MDM_VERILOG_FILES="$(DRIFT_VERILOG_FILES)" \
  VERILOG_FILES="$(DRIFT_VERILOG_FILES)" \
  CHECKS_BUILD=$(DR)/checks -o $(DR)/1_synth.v -o $(DR)/11_fill.odb -o $(DR)/12_final.odb

.PHONY: drift drift-src drift-synth drift-metal drift-bench drift-bench-rtl-1-3 drift-sweep-model drift-own-checks \
  drift-signoff drift-picture drift-check-floorplan drift-check-floorplan-broken drift-hand-map drift-hand-map-broken \
  drift-masks drift-masks-broken

drift: $(DR)/12_final.gds $(DR)/1_synth.v
drift-src: $(DR)/design.json
drift-synth: $(DR)/1_synth.v
drift-metal: $(DR)/11_fill.odb

$(DR)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) \
	  $(MDM_ROOT)/scripts/eco_design.py)
$(DR)/stamps/metal: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/backend_common.tcl $(MDM_ROOT)/flow/eco_common.tcl \
	  $(MDM_ROOT)/flow/eco_metal.tcl $(DRIFT_CHANGE),ROUTE_THREADS ROUTE_END_ITERATION)

# copy the sources and apply the three patch sets in order
$(DR)/design.json: $(DR)/stamps/src
	rm -rf $(DRIFT_SRC)
	mkdir -p $(DRIFT_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(DRIFT_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(DRIFT_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(DRIFT_SRC)/design.json $(DRIFT_SRC) $@

# Synthesize the copy with the flow's settings. The netlist is the
# reference of the hand map and of the sign-off's equivalence check, and the
# metal-only stage does not read it.
$(DR)/1_synth.v: $(DR)/design.json
	$(MAKE) --no-print-directory MDM_BUILD=$(DR) MDM_VERILOG_FILES="$(DRIFT_VERILOG_FILES)" \
	  VERILOG_FILES="$(DRIFT_VERILOG_FILES)" $@

# Rewire the spares of the hand map and route the touched nets, with every
# cell, its place and the fill kept.
$(DR)/11_fill.odb: $(DRIFT_START) $(DR)/stamps/metal
	@mkdir -p $(DR)/logs $(DR)/reports
	MDM_BUILD=$(DR) DRIFT_START=$(DRIFT_START) DRIFT_CHANGE=$(DRIFT_CHANGE) $(OPENROAD_RUN) \
	  $(MDM_ROOT)/flow/eco_metal.tcl 2>&1 | tee $(DR)/logs/11_metal.log; exit $${PIPESTATUS[0]}

# The change adds no cell, so no repair runs and the routed database is final.
$(DR)/12_final.odb: $(DR)/11_fill.odb
	cp $< $@

# extract, write the netlist and DEF, and stream
$(DR)/12_final.gds: $(DR)/12_final.odb
	rm -f $(DR)/12_final.spef $(DR)/12_final.def $(DR)/12_final.v $@
	$(DRIFT_SUBMAKE) backend $(DR)/12_final.def

# hand-off views
$(DR)/views/mdm_top.gds: $(DR)/12_final.gds
	rm -rf $(DR)/views
	$(DRIFT_SUBMAKE) views

# the patched bench through the sign-off tool, as CI runs it
drift-bench: $(DR)/design.json
	signoff run $(DRIFT_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/drift_bench

# The patched bench on release 1.3's RTL must fail, on the three frames
# after quiet receive slots and on nothing else.
DRIFT_RTL_1_3 := build/drift_rtl_1_3
drift-bench-rtl-1-3:
	$(MAKE) --no-print-directory DRIFT_BUILD=$(DRIFT_RTL_1_3) \
	  DRIFT_PATCHES="$(MDM_ROOT)/eco/drift/model.patch $(MDM_ROOT)/eco/drift/bench.patch" $(DRIFT_RTL_1_3)/design.json
	rm -rf build/signoff/drift_bench_rtl_1_3
	set -o pipefail; ! signoff run $(DRIFT_CONFIG) -D build=$(DRIFT_RTL_1_3) -j $(THREADS) --only lock,design,bench \
	  --out build/signoff/drift_bench_rtl_1_3 2>&1 | tee $(DRIFT_RTL_1_3)/bench.log
	grep -rhI '^BENCH FAIL' build/signoff/drift_bench_rtl_1_3 | sort -u | tee $(DRIFT_RTL_1_3)/bench_fail.txt
	grep -q 'BENCH FAIL sf6: control V6 (after quiet receive slots with DC on chain 0): 7 stream frames' \
	  $(DRIFT_RTL_1_3)/bench_fail.txt
	grep -q 'BENCH FAIL sf7: control V7 (after quiet receive slots with DC on chain 0): 3 stream frames' \
	  $(DRIFT_RTL_1_3)/bench_fail.txt
	grep -q 'BENCH FAIL cut: control V8 (after quiet receive slots with DC on chain 0): 1 stream frames' \
	  $(DRIFT_RTL_1_3)/bench_fail.txt
	! grep -v -e 'control V[678] (after quiet receive slots with DC on chain 0): ' -e ': [0-9]* errors$$' \
	  $(DRIFT_RTL_1_3)/bench_fail.txt
	grep -q '^FAIL  bench .*14 of 17 items passed' $(DRIFT_RTL_1_3)/bench.log

# The model's drift runs: 8 quiet slots of 48 windows and 64 of 48, with DC
# on either chain, on both in opposite directions and on neither. Release
# 1.3's model must miss frames in the first.
drift-sweep-model: $(DR)/design.json
	cd $(DRIFT_SRC) && python3 model/sync_sweep.py --drift 8 --jobs $(THREADS)
	cd $(DRIFT_SRC) && python3 model/sync_sweep.py --drift 64 --slot-windows 48 --jobs $(THREADS)
	set -o pipefail; cd $(DRIFT_SRC) && ! python3 model/sync_sweep.py --drift 8 --jobs $(THREADS) \
	  --model $(abspath $(SYNC_SRC))/model 2>&1 | tee $(abspath $(DR))/drift_rtl_1_3_model.log
	grep -q '^sync sweep: FAIL  [1-9][0-9]* of 17 drift frames missed' $(DR)/drift_rtl_1_3_model.log

# floorplan and scan targets, against release 1.0's floorplan
drift-check-floorplan: drift
	openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(DR)/12_final.odb --config $(MDM_ROOT)/flow/config.mk
drift-check-floorplan-broken: drift
	@mkdir -p $(DR)/reports
	set -o pipefail; ! openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(DR)/12_final.odb --config $(MDM_ROOT)/flow/config.mk --broken \
	  2>&1 | tee $(DR)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(DR)/reports/check_floorplan_broken.log

# Prove the hand map on release 1.3's netlist equal to the synthesized
# patched RTL, and fail with one mux2 input on a wrong net.
DRIFT_HAND_MAP := $(HAND_MAP_PROOF) --release 1.4 --old $(P)/12_final.v --new $(DR)/1_synth.v
drift-hand-map: $(DR)/1_synth.v
	@mkdir -p $(DR)/checks
	$(DRIFT_HAND_MAP) --out $(DR)/checks/hand_map 2>&1 | tee $(DR)/checks/hand_map.log; exit $${PIPESTATUS[0]}
drift-hand-map-broken: $(DR)/1_synth.v
	@mkdir -p $(DR)/checks
	set -o pipefail; ! $(DRIFT_HAND_MAP) --out $(DR)/checks/hand_map_broken --broken 2>&1 \
	  | tee $(DR)/checks/hand_map_broken.log
	grep -q '^hand_map: broken copy, mux2 inactive S on _05958_' $(DR)/checks/hand_map_broken.log
	grep -q '^hand_map: FAIL  hand-mapped release 1.3 differs from release 1.4' $(DR)/checks/hand_map_broken.log

# The masks that the change needs: the layers whose shapes differ from
# release 1.3's GDS. A Metal5 box added in memory must show as a new mask.
DRIFT_MASKS := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
DRIFT_GDS_DIFF = $(or $(PYTHON_EXE),python3) $(MDM_ROOT)/scripts/gds_layer_diff.py --before $(P)/12_final.gds --after $(DR)/12_final.gds \
  --lyp $(PLATFORM_DIR)/sg13g2.lyp --expect $(DRIFT_MASKS)
drift-masks: drift
	$(DRIFT_GDS_DIFF) --out $(DR)/checks/masks.tsv
drift-masks-broken: drift
	@mkdir -p $(DR)/checks
	set -o pipefail; ! $(DRIFT_GDS_DIFF) --out $(DR)/checks/masks_broken.tsv --broken 2>&1 | tee $(DR)/checks/masks_broken.log
	grep -q '^gds_diff: FAIL  masks Metal1, Metal2, Metal3, Metal4, Metal5, Via1' $(DR)/checks/masks_broken.log

# own checks on the database, with the spares that the change takes, the
# hand-map proof and the masks
drift-own-checks: drift $(DR)/views/mdm_top.gds
	status=0; \
	$(MAKE) --no-print-directory drift-check-floorplan drift-check-floorplan-broken || status=1; \
	$(MAKE) --no-print-directory drift-hand-map drift-hand-map-broken || status=1; \
	$(MAKE) --no-print-directory drift-masks drift-masks-broken || status=1; \
	$(DRIFT_SUBMAKE) -k check-spares check-spares-broken hold-split hold-split-broken \
	  clock-report clock-report-broken views-check views-broken check-scan check-scan-broken \
	  SCAN_DB=$(DR)/12_final.odb SPARE_DB=$(DR)/12_final.odb SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
	  SPARE_DISTANCE=$(SPARE_DISTANCE) SPARE_CHANGE=$(DRIFT_CHANGE) HOLD_CHANGE=$(DRIFT_CHANGE) || status=1; \
	exit $$status

drift-signoff: drift
	$(SIGNOFF_SLOT) signoff run $(DRIFT_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-drift

drift-picture: drift
	klayout -zz -rd gds=$(DR)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_drift_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/eco_picture.py $(DRIFT_START) $(DR)/12_final.odb doc/images/mdm_top_drift_change.png

endif
