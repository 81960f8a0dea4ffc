# mdm_top flow targets

MDM_ROOT ?= $(CURDIR)
MDM_BUILD ?= build/mdm_top
ifndef MDM_VERILOG_FILES
MDM_VERILOG_FILES := $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(MDM_ROOT)/design.json)
endif

include $(MDM_ROOT)/flow/config.mk

B := $(MDM_BUILD)
FLOW_PLACED_ODB := $(B)/5_place.odb
ORFS_WORK := $(abspath $(B))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD_RUN := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
FLOW_TCL := $(MDM_ROOT)/flow/common.tcl
SDC_FILES := $(MDM_ROOT)/constraints/mdm_top_func.sdc

export FLOW_SDC := $(SDC_FILES)
export MDM_ROOT MDM_BUILD

.PHONY: synth floorplan scan pdn place repair dplace ci-flow check-floorplan check-floorplan-broken flow-force
flow-force:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
pdn: $(B)/4_pdn.odb
place: $(B)/5_place.odb
repair: $(B)/6_repair.odb
dplace: $(B)/7_dplace.odb

# Rewrite a stage's stamp only when the content of its inputs or the values of
# its settings change, so a touched but unchanged file rebuilds nothing.
# The new stamp is written under a name of its own process, because sub-makes
# that run side by side can check the same stamp.
define write_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $$new || exit 1; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "changed inputs of $(notdir $@)"; fi
endef

SYNTH_SETTINGS := DESIGN_NAME PLATFORM MDM_VERILOG_FILES ADDITIONAL_LIBS ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
  SYNTH_HIERARCHICAL SYNTH_HDL_FRONTEND SYNTH_MEMORY_MAX_BITS VERILOG_TOP_PARAMS
FLOORPLAN_SETTINGS := ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS REMOVE_ABC_BUFFERS CORE_UTILIZATION CORE_ASPECT FIXED_CORE_SIZE DIE_MARGIN \
  MACRO_HALO CHANNEL_HALO FFT_STACK_X FFT_CHANNEL TABLE_GAP STRAP_TM1_PITCH STRAP_TM1_WIDTH
PDN_SETTINGS := RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH
PLACE_SETTINGS := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_MAX_FLOPS SPARE_PLAN
REPAIR_SETTINGS := SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(B)/stamps/synth: flow-force
	$(call write_stamp,$(MDM_VERILOG_FILES),$(SYNTH_SETTINGS))
$(B)/stamps/floorplan: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/floorplan.tcl $(PIN_ORDER),$(FLOORPLAN_SETTINGS))
$(B)/stamps/scan: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/scan_replace.tcl)
$(B)/stamps/pdn: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/pdn.tcl,$(PDN_SETTINGS))
$(B)/stamps/place: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/place.tcl $(MDM_ROOT)/flow/scan_stitch.tcl $(if $(SPARE_PLAN),$(MDM_ROOT)/flow/spare_place.tcl $(SPARE_PLAN)) $(SDC_FILES),$(PLACE_SETTINGS))
$(B)/stamps/repair: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/repair.tcl $(SDC_FILES),$(REPAIR_SETTINGS))
$(B)/stamps/dplace: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/dplace.tcl $(SDC_FILES))

# synthesis in ORFS
$(B)/1_synth.v: $(B)/stamps/synth
	rm -rf $(ORFS_WORK)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MDM_ROOT)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) MDM_ROOT=$(MDM_ROOT) MDM_VERILOG_FILES="$(MDM_VERILOG_FILES)" \
	  $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(B)/reports
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(B)/reports/1_synth_stat.txt
	python3 $(MDM_ROOT)/scripts/synth_count.py $(B)/reports/1_synth_stat.txt | tee $(B)/reports/1_synth_count.txt

# own stages in openroad, each writing its database
define stage
	@mkdir -p $(B)/logs $(B)/reports
	$(OPENROAD_RUN) $(MDM_ROOT)/flow/$(1).tcl 2>&1 | tee $(B)/logs/$(2).log; exit $${PIPESTATUS[0]}
endef

SHELL := /bin/bash

$(B)/2_floorplan.odb: $(B)/1_synth.v $(B)/stamps/floorplan
	$(call stage,floorplan,2_floorplan)
$(B)/3_scan.odb: $(B)/2_floorplan.odb $(B)/stamps/scan
	$(call stage,scan_replace,3_scan)
$(B)/4_pdn.odb: $(B)/3_scan.odb $(B)/stamps/pdn
	$(call stage,pdn,4_pdn)
$(B)/5_place.odb: $(B)/4_pdn.odb $(B)/stamps/place
	$(call stage,place,5_place)
$(B)/6_repair.odb: $(B)/5_place.odb $(B)/stamps/repair
	$(call stage,repair,6_repair)
$(B)/7_dplace.odb: $(B)/6_repair.odb $(B)/stamps/dplace
	$(call stage,dplace,7_dplace)

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_PLACED_ODB)
	openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(FLOW_PLACED_ODB) --config $(MDM_ROOT)/flow/config.mk

# move hop_table in memory, which the floorplan check must report
check-floorplan-broken: $(FLOW_PLACED_ODB)
	@mkdir -p $(B)/reports
	set -o pipefail; ! openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(B)/2_floorplan.odb --placed $(FLOW_PLACED_ODB) --config $(MDM_ROOT)/flow/config.mk --broken \
	  2>&1 | tee $(B)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(B)/reports/check_floorplan_broken.log

ci-flow: $(FLOW_PLACED_ODB) check-floorplan check-floorplan-broken
