# mdm_top release 1.3, physical ECO on the final database of release 1.2

# Release 1.3 adds spare-cell clusters and a near hclk leaf with no change
# of function, so it keeps release 1.2's patched copy of the sources and its
# synthesized netlist. Its stages write a build folder of their own.
SPARE_BUILD := build/spare
SPARE_CONFIG := signoff/mdm_top_spare.toml
SPARE_START := $(SYNC_BUILD)/12_final.odb
SPARE_CELLS := $(MDM_ROOT)/flow/spare_cells.json
export SPARE_LEAF_ROOT := hclk_tree_2_0_x
export SPARE_LEAF_BUFFER := sg13g2_buf_16

ifeq ($(filter $(MDM_BUILD),$(ECO_BUILD) $(SYNC_BUILD) $(SPARE_BUILD)),)

P := $(SPARE_BUILD)
SPARE_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(P) MDM_VERILOG_FILES="$(SYNC_VERILOG_FILES)" \
  VERILOG_FILES="$(SYNC_VERILOG_FILES)" \
  CHECKS_BUILD=$(P)/checks -o $(P)/1_synth.v -o $(P)/11_fill.odb -o $(P)/12_final.odb

.PHONY: spare spare-place spare-own-checks spare-signoff spare-picture spare-check-floorplan \
  spare-check-floorplan-broken hand-map-proof hand-map-proof-broken

spare: $(P)/12_final.gds
spare-place: $(P)/11_fill.odb

$(P)/stamps/spare: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/backend_common.tcl $(MDM_ROOT)/flow/eco_common.tcl \
	  $(MDM_ROOT)/flow/eco_spare.tcl $(SPARE_CELLS),FILL_CELLS ANTENNA_DIODE ROUTE_THREADS ROUTE_END_ITERATION \
	  ROUTE_ANTENNA_ROUNDS SPARE_LEAF_ROOT SPARE_LEAF_BUFFER)
$(P)/stamps/repair: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/eco_common.tcl $(MDM_ROOT)/flow/eco_repair.tcl,$(ECO_SETTINGS) \
	  $(GRT_SETTINGS) $(ROUTE_SETTINGS) DONT_USE_CELLS SETUP_REPAIR_ITERATIONS ROUTE_THREADS)

# release 1.2's netlist, since the function does not change
$(P)/1_synth.v: $(SYNC_BUILD)/1_synth.v
	@mkdir -p $(P)
	cp $< $@

# Place and tie the clusters and split the crowded hclk leaf, with every
# start cell in place, then route, repair antennas and fill.
$(P)/11_fill.odb: $(SPARE_START) $(P)/1_synth.v $(P)/stamps/spare
	@mkdir -p $(P)/logs $(P)/reports
	MDM_BUILD=$(P) SPARE_START=$(SPARE_START) SPARE_CELLS=$(SPARE_CELLS) $(OPENROAD_RUN) \
	  $(MDM_ROOT)/flow/eco_spare.tcl 2>&1 | tee $(P)/logs/11_spare.log; exit $${PIPESTATUS[0]}

# extract the database with the spares
$(P)/11_fill.spef: $(P)/11_fill.odb
	rm -f $@
	$(SPARE_SUBMAKE) $@

# repair setup and hold with every cell kept in place
$(P)/12_final.odb: $(P)/11_fill.odb $(P)/11_fill.spef $(P)/stamps/repair
	MDM_BUILD=$(P) $(OPENROAD_RUN) $(MDM_ROOT)/flow/eco_repair.tcl 2>&1 | tee $(P)/logs/12_repair.log; exit $${PIPESTATUS[0]}

# extract, write the netlist and DEF, and stream
$(P)/12_final.gds: $(P)/12_final.odb
	rm -f $(P)/12_final.spef $(P)/12_final.def $(P)/12_final.v $@
	$(SPARE_SUBMAKE) backend $(P)/12_final.def

# hand-off views
$(P)/views/mdm_top.gds: $(P)/12_final.gds
	rm -rf $(P)/views
	$(SPARE_SUBMAKE) views

# floorplan and scan targets, against release 1.0's floorplan
spare-check-floorplan: spare
	openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(P)/12_final.odb --config $(MDM_ROOT)/flow/config.mk
spare-check-floorplan-broken: spare
	@mkdir -p $(P)/reports
	set -o pipefail; ! openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(P)/12_final.odb --config $(MDM_ROOT)/flow/config.mk --broken \
	  2>&1 | tee $(P)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(P)/reports/check_floorplan_broken.log

# The plan's cluster count and the distance within which every logic cell
# finds a spare of each kind.
SPARE_CLUSTERS := 50
SPARE_DISTANCE := 300

# Prove each hand map of the plan against its ECO's netlist, as release,
# netlist before and netlist after.
HAND_MAP_OUT := $(P)/checks/hand_map
HAND_MAP_PROOF := python3 $(MDM_ROOT)/scripts/hand_map_proof.py
HAND_MAP_RUNS := 1.1:$(B)/12_final.v:$(E)/12_final.v 1.2:$(E)/12_final.v:$(S)/12_final.v

hand-map-proof:
	@mkdir -p $(HAND_MAP_OUT)
	@status=0; \
	for run in $(HAND_MAP_RUNS); do \
	  IFS=: read release old new <<< "$$run"; \
	  out=$(HAND_MAP_OUT)/release_$${release/./_}; \
	  $(HAND_MAP_PROOF) --release $$release --old $$old --new $$new --out $$out 2>&1 | tee $$out.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Each hand map with one a21oi input on a wrong net must fail its proof, so
# this target passes only when both do.
hand-map-proof-broken:
	@mkdir -p $(HAND_MAP_OUT)
	@status=0; \
	for run in $(HAND_MAP_RUNS); do \
	  IFS=: read release old new <<< "$$run"; \
	  out=$(HAND_MAP_OUT)/broken_$${release/./_}; \
	  $(HAND_MAP_PROOF) --release $$release --old $$old --new $$new --out $$out --broken 2>&1 | tee $$out.log; \
	  code=$${PIPESTATUS[0]}; \
	  if [ $$code -ne 0 ] && grep -q '^hand_map: broken copy, ' $$out.log \
	     && grep -q '^hand_map: FAIL  hand-mapped release ' $$out.log; then \
	    echo "hand_map: release $$release with a wrong a21oi input fails its proof, as it must"; \
	  else \
	    echo "hand_map: FAIL  release $$release with a wrong a21oi input did not fail its proof, see $$out.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# own checks on the database, as on release 1.2's, the spare-cell check and
# the hand-map proofs
spare-own-checks: spare $(P)/views/mdm_top.gds
	status=0; \
	$(MAKE) --no-print-directory spare-check-floorplan spare-check-floorplan-broken || status=1; \
	$(MAKE) --no-print-directory hand-map-proof hand-map-proof-broken || status=1; \
	$(SPARE_SUBMAKE) -k check-spares check-spares-broken clock-report clock-report-broken hold-split hold-split-broken \
	  views-check views-broken check-scan check-scan-broken SCAN_DB=$(P)/12_final.odb SPARE_DB=$(P)/12_final.odb \
	  SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_DISTANCE=$(SPARE_DISTANCE) || status=1; \
	exit $$status

spare-signoff: spare
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-spare

spare-picture: spare
	klayout -zz -rd gds=$(P)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_spare_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(P)/12_final.odb doc/images/mdm_top_spare_placed.png
	openroad -python -no_splash -exit scripts/eco_picture.py $(SPARE_START) $(P)/12_final.odb doc/images/mdm_top_spare_change.png

endif
