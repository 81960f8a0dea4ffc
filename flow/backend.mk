# mdm_top back-end targets, after detailed placement

# timing
export BACKEND_SDC = $(MDM_ROOT)/flow/merged.sdc
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export HOLD_SLACK_MARGIN = 0.05
# Setup repair stops after this many moves on the ARQ paths that it cannot
# close, rather than grinding on for tens of minutes.
export SETUP_REPAIR_ITERATIONS = 100
MODE_SDC_FUNC := $(MDM_ROOT)/constraints/mdm_top_func.sdc
MODE_SDC_SHIFT := $(MDM_ROOT)/constraints/mdm_top_shift.sdc

# clock trees
# Liberty's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TRUNK_STEP = 240
export CTS_LEAF_BUFFER = sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_SMALL_LOAD = 0.06
export CTS_WIRE_CAP = 0.000145
export CTS_ADC_CELLS = sg13g2_inv_8 sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_16
export CTS_STAGE_DELAY = 0.12
export CTS_SCAN_SPLIT_Y = 300
export CTS_CLOCK_LAYERS = Metal4-Metal5

# clock gates and leaf sizes
# Each of these is off by default, so releases 1.0 to 2.0 build exactly as
# before. The leaf slew target holds at slow, where 0.18 ns is about 0.12 ns
# at typical, under the 150 ps that sign-off allows at clock pins.
export CTS_LEAF_SIZES =
export CTS_LEAF_SLEW = 0.18
export CTS_GATE_PLACE = 0
export CTS_GATE_FREE_LOAD = 0
export CTS_GATE_RULES = 0

# routing
export ANTENNA_DIODE = sg13g2_antennanp
export ROUTE_THREADS = 8
export ROUTE_END_ITERATION = 64
export ROUTE_ANTENNA_ROUNDS = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ECO_HOLD_MARGIN = 0.05
export ECO_ELECTRICAL_MARGIN = 10

# stream
SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

FINAL_ODB := $(B)/12_final.odb
FINAL_GDS := $(B)/12_final.gds

.PHONY: cts grt route fill timing-eco final gds antenna-gds clock-report hold-split clock-report-broken hold-split-broken backend power-sources

cts: $(B)/8_cts.odb
grt: $(B)/9_grt.odb
route: $(B)/10_route.odb
fill: $(B)/11_fill.odb
timing-eco: $(FINAL_ODB)
final: $(B)/12_final.def
gds: $(FINAL_GDS)
backend: $(FINAL_GDS) $(B)/12_final.spef

CTS_SETTINGS := BACKEND_SDC DONT_USE_CELLS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SETUP_REPAIR_ITERATIONS CTS_CLUSTER_SIZE CTS_TRUNK_BUFFER \
  CTS_TRUNK_STEP CTS_LEAF_BUFFER CTS_ROOT_BUFFER CTS_SMALL_LOAD CTS_WIRE_CAP CTS_ADC_CELLS CTS_STAGE_DELAY \
  CTS_SCAN_SPLIT_Y CTS_CLOCK_LAYERS CTS_LEAF_SIZES CTS_LEAF_SLEW CTS_GATE_PLACE CTS_GATE_FREE_LOAD CTS_GATE_RULES
GRT_SETTINGS := GRT_ADJUST ANTENNA_DIODE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_SETTINGS := ROUTE_END_ITERATION ROUTE_ANTENNA_ROUNDS
ECO_SETTINGS := ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN FILL_CELLS CTS_CLUSTER_SIZE
BACKEND_TCL := $(FLOW_TCL) $(MDM_ROOT)/flow/backend_common.tcl $(BACKEND_SDC) $(SDC_FILES)

$(B)/stamps/cts: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/cts.tcl,$(CTS_SETTINGS))
$(B)/stamps/grt: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/grt.tcl,$(GRT_SETTINGS) $(CTS_SETTINGS))
# A release may route with a script of its own (ROUTE_STAGE).
ROUTE_STAGE ?= route
$(B)/stamps/route: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/$(ROUTE_STAGE).tcl $(MDM_ROOT)/flow/clock_leaves.tcl,$(ROUTE_SETTINGS))
$(B)/stamps/fill: flow-force
	$(call write_stamp,$(FLOW_TCL) $(MDM_ROOT)/flow/fill.tcl,FILL_CELLS)
$(B)/stamps/eco: flow-force
	$(call write_stamp,$(BACKEND_TCL) $(MDM_ROOT)/flow/eco.tcl $(MDM_ROOT)/flow/clock_leaves.tcl $(MDM_ROOT)/flow/extract.tcl,$(ECO_SETTINGS) $(GRT_SETTINGS))

# own stages in openroad
$(B)/8_cts.odb: $(B)/7_dplace.odb $(B)/stamps/cts
	$(call stage,cts,8_cts)
$(B)/9_grt.odb: $(B)/8_cts.odb $(B)/stamps/grt
	$(call stage,grt,9_grt)
$(B)/10_route.odb: $(B)/9_grt.odb $(B)/stamps/route
	$(call stage,$(ROUTE_STAGE),10_route)
$(B)/11_fill.odb: $(B)/10_route.odb $(B)/stamps/fill
	$(call stage,fill,11_fill)
$(B)/11_fill.spef: export EXTRACT_STAGE = 11_fill
$(B)/11_fill.spef: $(B)/11_fill.odb $(MDM_ROOT)/flow/extract.tcl
	$(call stage,extract,11_extract)
$(FINAL_ODB): $(B)/11_fill.odb $(B)/11_fill.spef $(B)/stamps/eco
	$(call stage,eco,12_eco)
$(B)/12_final.spef: export EXTRACT_STAGE = 12_final
$(B)/12_final.spef: $(FINAL_ODB) $(MDM_ROOT)/flow/extract.tcl
	$(call stage,extract,12_extract)
$(B)/12_final.def: $(FINAL_ODB) $(MDM_ROOT)/flow/final.tcl
	$(call stage,final,12_final)

# stream the GDS
# The layer file's LEF paths count from the DEF's folder, so it is written
# next to the DEF; streamed from elsewhere the GDS would lose its vias.
$(B)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(abspath $(B)) --map-files $(PLATFORM_DIR)/sg13g2.map
$(FINAL_GDS): $(B)/12_final.def $(B)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(B)/12_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(B)/12_final.tmp.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/12_gds.log; exit $${PIPESTATUS[0]}
	mv $(B)/12_final.tmp.gds $@

# own checks on the final database

# Antenna ratios on the GDS with the metal inside the SRAMs, which
# check_antennas reads only from their LEFs (scripts/antenna_gds.py).
antenna-gds: $(FINAL_GDS) $(B)/12_final.def
	python3 $(MDM_ROOT)/scripts/antenna_gds.py --gds $(FINAL_GDS) --top $(DESIGN_NAME) --out $(B)/reports/antenna_gds \
	  --def $(B)/12_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(ADDITIONAL_LEFS)) \
	  --threads $(NUM_CORES) 2>&1 | tee $(B)/reports/antenna_gds.log; exit $${PIPESTATUS[0]}

clock-report: $(FINAL_ODB) $(B)/12_final.spef
	python3 $(MDM_ROOT)/scripts/clock_report.py --db $(FINAL_ODB) --spef $(B)/12_final.spef \
	  --func-sdc $(MODE_SDC_FUNC) --shift-sdc $(MODE_SDC_SHIFT) --jobs $(NUM_CORES) --out $(B)/reports/clock

# HOLD_CHANGE names a metal-only change, whose spares taken for hold count as
# hold buffers.
hold-split: $(FINAL_ODB) $(B)/12_final.spef
	python3 $(MDM_ROOT)/scripts/hold_split.py --sdc $(BACKEND_SDC) --spef $(B)/12_final.spef \
	  --db $(FINAL_ODB) --threads $(NUM_CORES) --out $(B)/reports/hold $(if $(HOLD_CHANGE),--change $(HOLD_CHANGE))

# plant a late SRAM clock pin, which must fail clk_core skew at the slow corner
clock-report-broken: $(FINAL_ODB) $(B)/12_final.spef
	rm -rf $(B)/reports/clock_broken
	! python3 $(MDM_ROOT)/scripts/clock_report.py --db $(FINAL_ODB) --spef $(B)/12_final.spef \
	  --func-sdc $(MODE_SDC_FUNC) --shift-sdc $(MODE_SDC_SHIFT) --jobs $(NUM_CORES) \
	  --out $(B)/reports/clock_broken --broken
	grep '^FAIL func slow clk_core: skew' $(B)/reports/clock_broken/clock_report.txt

# name a clock-tree buffer as a hold buffer, which the split must refuse, and
# with a change, list for hold a spare delay cell that is still on its tie
hold-split-broken: $(FINAL_ODB) $(B)/12_final.spef
	rm -rf $(B)/reports/hold_broken $(B)/reports/hold_spare_broken
	! python3 $(MDM_ROOT)/scripts/hold_split.py --sdc $(BACKEND_SDC) --spef $(B)/12_final.spef \
	  --db $(FINAL_ODB) --threads $(NUM_CORES) --out $(B)/reports/hold_broken --broken \
	  $(if $(HOLD_CHANGE),--change $(HOLD_CHANGE))
	grep -E '^FAIL hold[0-9]+ \(sg13g2_buf_[0-9]+\) drives a clock network' $(B)/reports/hold_broken/hold_split.txt
	$(if $(HOLD_CHANGE),! python3 $(MDM_ROOT)/scripts/hold_split.py --sdc $(BACKEND_SDC) --spef $(B)/12_final.spef \
	  --db $(FINAL_ODB) --threads $(NUM_CORES) --out $(B)/reports/hold_spare_broken --change $(HOLD_CHANGE) \
	  --broken spare-open)
	$(if $(HOLD_CHANGE),grep -E '^FAIL spare_[0-9]+_delay_[0-9]+ \(sg13g2_dlygate4sd3_1\) is taken for hold but is not wired in' \
	  $(B)/reports/hold_spare_broken/hold_split.txt)

# feed points of the IR check, from the TopMetal1 straps of the power grid
POWER_CONFIG := signoff/mdm_top.common.toml
POWER_BEGIN := \# power sources begin
POWER_END := \# power sources end
power-sources: $(B)/4_pdn.odb
	POWER_DB=$< POWER_OUT=$(B)/power_sources.toml openroad -no_init -no_splash -exit $(MDM_ROOT)/scripts/power_sources.tcl
	python3 -c 'import sys; path, block = sys.argv[1:]; text = open(path).read(); \
	  begin = text.index("$(POWER_BEGIN)"); end = text.index("$(POWER_END)"); \
	  head = text[begin:].split("\n", 1)[0]; \
	  open(path, "w").write(text[:begin] + head + "\n[power]\n" + open(block).read() + text[end:])' \
	  $(POWER_CONFIG) $(B)/power_sources.toml
