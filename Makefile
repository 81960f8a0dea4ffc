# mdm_top build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/mdm_top.toml
THREADS ?= 4
# cores of the whole sign-off run, and its record of figures in runs/signoff.csv
SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?= --record

-include flow/flow.mk
-include model/model.mk
-include formal/model.mk
-include scripts/checks.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/density.mk
-include flow/eco.mk
-include flow/eco_sync.mk
-include flow/eco_spare.mk
-include flow/eco_drift.mk
-include flow/g130.mk
-include flow/lp.mk
-include flow/lp31.mk
-include flow/lp32.mk
-include flow/lp33.mk
-include flow/clock_gates.mk
-include formal/gates.mk
-include scripts/power.mk

.PHONY: help test bench antenna-gds-test rxlog-test rxlog-test-broken mutants early ci signoff signoff-release-1-0 signoff-release-1-1 \
  signoff-release-1-2 signoff-release-1-3 signoff-release-1-4 release-check release-check-broken own-checks picture

help:
	@echo "make test      the CI sequence (what .ci/run calls)"
	@echo "make bench     testbench runs on the RTL through the sign-off tool"
	@echo "make rxlog-test  rx_log unit testbench (ring wrap, release, drops)"
	@echo "make model     Murphi models of the ARQ protocol (outside CI)"
	@echo "make vectors   regenerate the bench vectors and compare them"
	@echo "make ci-flow   the flow through global placement with its checks"
	@echo "make signoff   releases 1.0 to 1.4, 2.0, 3.0, 3.1 and 3.2 to GDS, their hash check, and the sign-off of releases 1.4, 2.0, 3.0, 3.1 and 3.2"
	@echo "make eco       the ECO of release 1.1 on the built database of release 1.0"
	@echo "make sync      the ECO of release 1.2 on the built database of release 1.1"
	@echo "make spare     the ECO of release 1.3 (spare cells, near hclk leaf) on the built database of release 1.2"
	@echo "make drift     the metal-only change of release 1.4 on the built database of release 1.3"
	@echo "make g130      the database of the speed grade mdm_top_130, on release 1.4's RTL"
	@echo "make signoff-130  the whole sign-off run and own checks of mdm_top_130 (release 2.0)"
	@echo "make lp        the database of the low-power implementation mdm_top-lp, on release 1.4's RTL with the power patch"
	@echo "make signoff-lp  the whole sign-off run and own checks of mdm_top-lp (release 3.0)"
	@echo "make lp31      the database of release 3.1, mdm_top-lp with the RTL repairs, built as release 3.0"
	@echo "make lp31-bench  the bench with release 3.1's new tests on its repaired RTL"
	@echo "make lp31-bench-rtl-3-0  the same bench on release 3.0's RTL, which must fail on the listed lines"
	@echo "make lp31-rxlog-reset  the rx_log pointer reset testbench on release 3.1's units (and -rtl-3-0, which must fail)"
	@echo "make signoff-lp31  the whole sign-off run, own checks and transmit power of release 3.1"
	@echo "make lp32      the database of release 3.2, release 3.1 with three more RTL repairs and a diode at each SRAM input"
	@echo "make lp32-antenna-gds  antenna ratios on release 3.2's GDS with the SRAMs' own metal (lp33-antenna-gds for 3.3)"
	@echo "make antenna-gds-test  that GDS check on an SRAM input with a long wire, bare (must fail) and with a diode"
	@echo "make lp32-bench  the bench with release 3.2's new tests (and lp32-bench-rtl-3-1, which must fail)"
	@echo "make lp32-unit-tests  the answer and crossing reset testbenches on releases 3.2 and 3.1"
	@echo "make signoff-lp32  the whole sign-off run, own checks and transmit power of release 3.2"
	@echo "make lp33      the database of release 3.3, release 3.2 with the core's answers mended at rst_core_n"
	@echo "make lp33-bench  the bench with release 3.3's new test (and lp33-bench-rtl-3-2, which must fail)"
	@echo "make lp33-unit-tests  the answer, table and crossing reset testbenches on release 3.3, the table one also on 3.2"
	@echo "make signoff-lp33  the whole sign-off run, own checks and transmit power of release 3.3"
	@echo "make views     the hand-off views of the final database"
	@echo "make density   the kit's density rules on the final GDS, for chip fill"

# run the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# the GDS antenna check on an SRAM input with a long wire, which must fail
# bare and pass with a diode beside the pin
antenna-gds-test:
	python3 tests/test_antenna_gds.py --out build/antenna_gds_test --threads $(THREADS)

# rx_log unit testbench against the model's records
rxlog-test:
	python3 tests/test_rxlog.py --out build/rxlog --threads $(THREADS)

# Each copy of the RTL with one wrap fault must fail the unit testbench, so
# this target passes only when both do.
rxlog-test-broken:
	python3 tests/test_rxlog.py --out build/rxlog/broken_wrap_bit --broken wrap-bit --threads $(THREADS)
	python3 tests/test_rxlog.py --out build/rxlog/broken_index_254 --broken index-254 --threads $(THREADS)

# run the bench and its mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# judge constraints on the placed database
early: $(FLOW_PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_PLACED_ODB) --out build/signoff/early

# release 1.0's flow to GDS with the ECOs of releases 1.1 to 1.4, the flows
# of release 2.0 (mdm_top_130) and releases 3.0 to 3.3 (mdm_top-lp) beside
# them, the check that every release came out as in its release run, the
# whole sign-off run and the own checks of releases 1.4, 2.0 and 3.0 to 3.3,
# and the transmit run's power on releases 1.4 and 3.0 to 3.3
# One make schedules every part, so each shared stage is built once, the grade
# and mdm_top-lp are built beside the ECO chain, and every check runs even
# when another one fails. The target fails if any part did.
SIGNOFF_JOBS ?= 4
# At most two whole sign-off runs at once: three in their DRC groups together
# need more than this machine's 47 GB (run release_3_0).
SIGNOFF_SLOTS ?= 2
SIGNOFF_SLOT = scripts/slot.sh $(SIGNOFF_SLOTS) build/locks/signoff
signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) release-check release-check-broken drift-signoff drift-own-checks \
	  g130-signoff g130-own-checks lp-signoff lp-own-checks lp31 lp31-signoff lp31-own-checks lp32 lp32-signoff \
	  lp32-own-checks lp33 lp33-signoff lp33-own-checks drift-tx-power lp-tx-power lp31-tx-power lp32-tx-power \
	  lp33-tx-power

# The DEF and netlist of releases 1.0 to 1.4, 2.0 and 3.0 to 3.3 must equal
# those of the release runs, whose sign-offs then stand for them. Release
# 3.3's lines came from its first build, in run release_3_3, and release
# 3.2's from its build with the SRAM diodes, in run lp32_diodes.
RELEASE_HASHES := runs/lp32_diodes.sha256
release-check: backend eco sync spare drift g130 lp lp31 lp32 lp33
	sha256sum --strict -c $(RELEASE_HASHES)
release-check-broken: backend eco sync spare drift g130 lp lp31 lp32 lp33
	@mkdir -p build/checks
	sed '1s/^./0/; 1s/^00/10/' $(RELEASE_HASHES) > build/checks/release.broken.sha256
	! sha256sum --strict -c build/checks/release.broken.sha256

signoff-release-1-0: backend
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/mdm_top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-release-1-1: backend
	status=0; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

# Each release's sign-off runs beside its own checks.
signoff-release-1-2: backend
	$(MAKE) -k -j 2 sync-signoff sync-own-checks
signoff-release-1-3: backend
	$(MAKE) -k -j 2 spare-signoff spare-own-checks
signoff-release-1-4: backend
	$(MAKE) -k -j 2 drift-signoff drift-own-checks

own-checks: rxlog-test rxlog-test-broken checks checks-broken clock-report clock-report-broken hold-split hold-split-broken views views-broken

# CI: model self-test, rx_log unit bench and its planted faults, bench with mutants, the patched benches of
# releases 1.1, 1.2 and 1.4, the reduced sync sweep and the model's drift runs, the bench of mdm_top_130,
# the benches of releases 3.0, 3.1 and 3.3, release 3.1's rx_log pointer reset testbench and its failure on
# release 3.0's RTL, release 3.3's rx_log pointer reset testbench, its unit testbenches and the table
# testbench's failure on release 3.2's RTL, the gate proofs with their test unit and planted faults, the
# detector's restart proofs with their planted faults, the GDS antenna check's test, and the flows through
# global placement of mdm_top, mdm_top_130 and releases 3.0, 3.1 and 3.3 side by side with their floorplan
# checks, then early sign-off
test: ci
ci:
	python3 tests/test_model.py
	$(MAKE) rxlog-test
	$(MAKE) rxlog-test-broken
	$(MAKE) mutants
	$(MAKE) eco-bench
	$(MAKE) sync-sweep-model
	$(MAKE) sync-bench
	$(MAKE) drift-sweep-model
	$(MAKE) drift-bench
	$(MAKE) g115-bench-rtl-bound
	$(MAKE) g130-bench
	$(MAKE) g130-bench-rtl-bound
	$(MAKE) lp-bench
	$(MAKE) lp31-bench
	$(MAKE) lp31-rxlog-reset
	$(MAKE) lp31-rxlog-reset-rtl-3-0
	$(MAKE) lp33-bench
	$(MAKE) lp33-rxlog-reset
	$(MAKE) lp33-unit-tests
	$(MAKE) gate-proofs-case
	$(MAKE) lp-gate-proofs
	$(MAKE) lp-gate-proofs-broken
	$(MAKE) restart-proofs
	$(MAKE) restart-proofs-broken
	$(MAKE) antenna-gds-test
	$(MAKE) -j 5 ci-flow g130-ci-flow lp-ci-flow lp31-ci-flow lp33-ci-flow
	$(MAKE) early

# layout pictures of the final database: routing layers, and cells by unit
picture: $(FINAL_GDS) $(FINAL_ODB)
	klayout -zz -rd gds=$(FINAL_GDS) -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/images/mdm_top_routed.png \
	  -r scripts/routed_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py $(FINAL_ODB) doc/images/mdm_top_placed.png
