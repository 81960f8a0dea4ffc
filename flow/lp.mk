# mdm_top-lp: the low-power implementation of mdm_top at 115 MHz (the plan,
# Low-power implementation mdm_top-lp)
#
# Its sources are a copy with the patches of releases 1.1, 1.2 and 1.4
# applied in order, as for release 1.4, and then the power patch in eco/lp,
# which adds clock gates and changes no port, register or cycle timing. It is
# a new implementation from synthesis at 8.6957 ns, built by release 1.0's
# stages in a build folder of its own, with these differences, each given to
# the stages on make's command line:
# - the floorplan takes release 1.0's core as fixed values, so the outline,
#   macro places and pins repeat release 1.0's (FIXED_CORE_SIZE);
# - the spare clusters of release 1.3's plan are placed after global
#   placement (SPARE_PLAN);
# - the clock tree stage sizes leaf buffers by their load, moves each gate to
#   the centre of the sinks it drives and keeps a free load on one leaf of
#   every gated tree (LP_CTS_SETTINGS).
LP_BUILD := build/lp
LP_SRC := $(LP_BUILD)/src
LP_CONFIG := signoff/mdm_top_lp.toml
LP_TX_CONFIG := signoff/mdm_top_lp_tx.toml
LP_PATCHES := $(MDM_ROOT)/eco/lp/rtl.patch $(MDM_ROOT)/eco/lp/formal.patch
LP_CORE_SIZE := 1869.12 1247.40
LP_CTS_SETTINGS := CTS_LEAF_SIZES="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" CTS_GATE_PLACE=1 CTS_GATE_FREE_LOAD=1 \
  CTS_GATE_RULES=1
LP_VERILOG_FILES = $(shell python3 $(MDM_ROOT)/scripts/design_files.py $(LP_SRC)/design.json)

ifneq ($(MDM_BUILD),$(LP_BUILD))

L := $(LP_BUILD)
LP_SUBMAKE = $(MAKE) --no-print-directory MDM_BUILD=$(L) MDM_VERILOG_FILES="$(LP_VERILOG_FILES)" \
  VERILOG_FILES="$(LP_VERILOG_FILES)" FIXED_CORE_SIZE="$(LP_CORE_SIZE)" \
  SPARE_PLAN=$(MDM_ROOT)/flow/spare_cells.json CHECKS_BUILD=$(L)/checks $(LP_CTS_SETTINGS)

.PHONY: lp lp-src lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-bench lp-mutants lp-rtl-checks lp-ci-flow \
  lp-check-floorplan lp-check-floorplan-broken lp-early lp-gate-proofs lp-gate-proofs-broken lp-views \
  lp-own-checks lp-signoff lp-tx-power drift-tx-power signoff-lp signoff-release-3-0 lp-picture

lp: $(L)/12_final.gds
lp-src: $(L)/design.json

$(L)/stamps/src: flow-force
	$(call write_stamp,$(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES) \
	  $(addprefix $(MDM_ROOT)/,$(ECO_COPIED_FILES)) $(MDM_ROOT)/scripts/eco_design.py)

# copy the sources, apply the four patch sets in order, and write the design
# file of the copy
$(L)/design.json: $(L)/stamps/src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cd $(MDM_ROOT) && cp -r --parents $(ECO_COPIED) $(abspath $(LP_SRC))
	for patch in $(ECO_PATCHES) $(SYNC_PATCHES) $(DRIFT_PATCHES) $(LP_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; \
	done
	python3 $(MDM_ROOT)/scripts/eco_design.py $(LP_SRC)/design.json $(LP_SRC) $@

# the locked bench on the patched RTL, and its mutants and coverage
lp-bench: $(L)/design.json
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/lp_bench
lp-mutants: $(L)/design.json
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/lp_mutants

# the control-frame latency proof and the four-state reset run on the
# patched copy, each with its planted fault
lp-rtl-checks: $(L)/design.json
	$(MAKE) --no-print-directory -C $(LP_SRC) check-latency check-latency-broken check-xprop check-xprop-broken \
	  CHECKS_BUILD=$(abspath $(L))/checks THREADS=$(THREADS)

# every new gate's proof on the patched RTL, and the same proofs with each
# enable held low, which must all fail
lp-gate-proofs: $(L)/design.json
	$(MAKE) --no-print-directory gate-proofs GATE_DESIGN=$(L)/design.json
lp-gate-proofs-broken: $(L)/design.json
	$(MAKE) --no-print-directory gate-proofs-broken GATE_DESIGN=$(L)/design.json

# Design review findings W2 and W4: the detector's restart after rx_active
# falls, proved on the detector of release 1.4 (whose RTL release 2.0 keeps)
# and of release 3.0, and three planted faults that must each fail on their
# own assertions (scripts/check_restart.py)
RESTART_PROOF := python3 $(MDM_ROOT)/scripts/check_restart.py
restart-proofs: $(DR)/design.json $(L)/design.json
	$(RESTART_PROOF) --rtl $(DR)/src/rtl --out build/checks/restart/release_1_4
	$(RESTART_PROOF) --rtl $(L)/src/rtl --out build/checks/restart/release_3_0
restart-proofs-broken: $(DR)/design.json $(L)/design.json
	status=0; for fault in abort decision slot; do \
	  $(RESTART_PROOF) --rtl $(DR)/src/rtl --out build/checks/restart/broken_$$fault --broken $$fault || status=1; \
	done; \
	$(RESTART_PROOF) --rtl $(L)/src/rtl --out build/checks/restart/broken_lp_abort --broken abort || status=1; \
	exit $$status

# the stages, each in mdm_top-lp's build folder
lp-synth: $(L)/design.json
	$(LP_SUBMAKE) synth
lp-floorplan: $(L)/design.json
	$(LP_SUBMAKE) floorplan
lp-place: $(L)/design.json
	$(LP_SUBMAKE) place
lp-cts: $(L)/design.json
	$(LP_SUBMAKE) cts
lp-grt: $(L)/design.json
	$(LP_SUBMAKE) grt
lp-route: $(L)/design.json
	$(LP_SUBMAKE) route
$(L)/12_final.gds: $(L)/design.json
	$(LP_SUBMAKE) backend $(L)/12_final.def

# floorplan and scan check of the placed design against release 1.0's
# outline, macro places and pins, and the same check with hop_table moved in
# memory, which must fail
LP_CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit -python $(MDM_ROOT)/scripts/check_floorplan.py \
  --floorplan $(L)/2_floorplan.odb --placed $(L)/5_place.odb --config $(MDM_ROOT)/flow/config.mk \
  --reference $(B)/2_floorplan.odb
lp-check-floorplan: lp-place $(B)/2_floorplan.odb
	@mkdir -p $(L)/reports
	$(LP_CHECK_FLOORPLAN) 2>&1 | tee $(L)/reports/check_floorplan.log; exit $${PIPESTATUS[0]}
lp-check-floorplan-broken: lp-place $(B)/2_floorplan.odb
	@mkdir -p $(L)/reports
	set -o pipefail; ! $(LP_CHECK_FLOORPLAN) --broken 2>&1 | tee $(L)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table position' $(L)/reports/check_floorplan_broken.log
	grep '^FAIL macro hop_table as reference' $(L)/reports/check_floorplan_broken.log

# mdm_top-lp's flow through global placement with its checks, as CI runs it
lp-ci-flow: lp-check-floorplan lp-check-floorplan-broken

# constraints and taps of the placed design, before routing
lp-early: lp-place
	signoff run $(LP_CONFIG) -j $(THREADS) --early $(L)/5_place.odb --out build/signoff/lp_early

# hand-off views of mdm_top-lp, written from its database and constraints
lp-views: lp
	$(LP_SUBMAKE) views

# own checks on mdm_top-lp's final database, each with its planted fault:
# floorplan, RTL checks and gate proofs of the patched copy, hold buffers by
# cause, clock report, spare clusters, scan chains, the clock gate rules
# after the clock tree stage and on the final database, and the hand-off
# views (checked when they are written)
# The clusters follow the logic placed at global placement, which gave 48.
LP_SPARE_CLUSTERS := 48
lp-own-checks: lp
	status=0; \
	$(MAKE) --no-print-directory lp-views || status=1; \
	$(MAKE) --no-print-directory lp-check-floorplan lp-check-floorplan-broken || status=1; \
	$(MAKE) --no-print-directory lp-rtl-checks || status=1; \
	$(MAKE) --no-print-directory lp-gate-proofs lp-gate-proofs-broken || status=1; \
	$(MAKE) --no-print-directory gate-proofs-release-1-4 GATE_DESIGN=$(L)/design.json || status=1; \
	$(LP_SUBMAKE) -k check-clock-gates check-clock-gates-broken CLOCK_GATES_DB=$(L)/8_cts.odb \
	  CHECKS_BUILD=$(L)/checks/cts || status=1; \
	$(LP_SUBMAKE) -k hold-split hold-split-broken clock-report clock-report-broken check-spares check-spares-broken \
	  check-scan check-scan-broken views-broken check-clock-gates check-clock-gates-broken \
	  CLOCK_GATES_DB=$(L)/12_final.odb SPARE_DB=$(L)/12_final.odb SPARE_CLUSTERS=$(LP_SPARE_CLUSTERS) \
	  SPARE_DISTANCE=300 SCAN_DB=$(L)/12_final.odb || status=1; \
	exit $$status

# The transmit run's power on release 1.4 and on mdm_top-lp: the second
# configuration differs from mdm_top-lp's only in its workload.
drift-tx-power: $(DRIFT_BUILD)/12_final.odb
	signoff run $(LP_TX_CONFIG) -D build=$(DRIFT_BUILD) -j $(THREADS) --only power --out build/signoff/drift_tx_power
lp-tx-power: lp
	signoff run $(LP_TX_CONFIG) -j $(THREADS) --only power --out build/signoff/lp_tx_power

# [frozen] of signoff/mdm_top_lp.toml compares ports, pins, pin order and
# outline with release 1.4's final database, so a clean checkout builds
# releases 1.0 to 1.4 first.
lp-signoff: lp $(DRIFT_BUILD)/12_final.odb
	$(SIGNOFF_SLOT) signoff run $(LP_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top-lp

# release 3.0: mdm_top-lp's sign-off run beside its own checks and the
# transmit run's power
signoff-lp signoff-release-3-0: lp $(DRIFT_BUILD)/12_final.odb
	$(MAKE) -k -j 2 lp-signoff lp-own-checks

# layout pictures of mdm_top-lp's final database
lp-picture: lp
	klayout -zz -rd gds=$(L)/12_final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_lp_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(L)/12_final.odb doc/images/mdm_top_lp_placed.png

endif
