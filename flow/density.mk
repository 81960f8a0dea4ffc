# mdm_top metal density

# Either can be given on the command line, to judge another GDS under a run
# name of its own.
DENSITY_GDS ?= $(FINAL_GDS)
DENSITY_RUN ?= density
DENSITY_OUT = build/density/$(DENSITY_RUN)
DENSITY = $(or $(PYTHON_EXE),python3) $(MDM_ROOT)/scripts/density.py --top $(DESIGN_NAME) --threads $(NUM_CORES)

.PHONY: density density-broken density-broken-layer density-broken-dense

# run the kit's density rules once, as an analysis for chip fill
density: $(DENSITY_GDS)
	$(DENSITY) --gds $(DENSITY_GDS) --run $(DENSITY_RUN) --out $(DENSITY_OUT)

# Each planted fault must fail, so these targets pass only then.
density-broken: density-broken-layer density-broken-dense

# remove Metal3, which must stop the analysis before the deck runs
density-broken-layer: $(DENSITY_GDS)
	rm -rf $(DENSITY_OUT)_broken_layer
	! $(DENSITY) --gds $(DENSITY_GDS) --out $(DENSITY_OUT)_broken_layer --broken layer
	grep '^density: FAIL  Metal3 has shapes (0 ' $(DENSITY_OUT)_broken_layer/density.rpt

# add a solid Metal2 block in the south-west window, which must break M2Fil.k there alone
density-broken-dense: $(DENSITY_GDS)
	rm -rf $(DENSITY_OUT)_broken_dense
	! $(DENSITY) --gds $(DENSITY_GDS) --out $(DENSITY_OUT)_broken_dense --broken dense
	grep -E '^density: FAIL  Metal2 windows within M2Fil.k maximum 75%: 1 above, \(-?0\.[0-9],-?0\.[0-9]\)-' \
	  $(DENSITY_OUT)_broken_dense/density.rpt
