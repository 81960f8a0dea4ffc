# mdm_top hand-off views

VIEWS := $(B)/views
# Either input can be given on the command line to write the views of
# another database.
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_TCL := $(FLOW_TCL) $(MDM_ROOT)/flow/views.tcl
VIEWS_FUNC_SDC := $(MDM_ROOT)/constraints/mdm_top_func.sdc
VIEWS_SHIFT_SDC := $(MDM_ROOT)/constraints/mdm_top_shift.sdc
VIEWS_CORNERS := slow typ fast
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mdm_top_$(corner).spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mdm_top_$(corner).lib)
VIEWS_SHIFT_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mdm_top_shift_$(corner).lib)
VIEWS_SDC := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/mdm_top_$(mode)_$(corner).sdc))
VIEWS_FILES := $(VIEWS)/mdm_top.gds $(VIEWS)/mdm_top.lef $(VIEWS)/mdm_top.v $(VIEWS)/mdm_top_pg.v \
  $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SHIFT_LIB) $(VIEWS_SDC) $(VIEWS)/mdm_top_pins.csv
VIEWS_CHECK = python3 $(MDM_ROOT)/flow/views_check.py --views $(VIEWS) --corners $(VIEWS_CORNERS) \
  --sdc func $(VIEWS_FUNC_SDC) --sdc shift $(VIEWS_SHIFT_SDC) --jobs $(NUM_CORES)

.PHONY: views views-check views-broken

views: $(VIEWS_FILES)
	$(VIEWS_CHECK) --out $(B)/reports/views

views-check:
	$(VIEWS_CHECK) --out $(B)/reports/views

# Move one signal pin of the LEF 0.5 um beyond the outline and raise one AHB
# input budget of the generated func constraints at the slow corner by 0.1 ns.
# The check must fail on both, so this target passes only then.
views-broken: $(VIEWS_FILES)
	rm -rf $(B)/reports/views_broken
	set -o pipefail; ! $(VIEWS_CHECK) --out $(B)/reports/views_broken --broken 2>&1 | tee $(B)/reports/views_broken.log
	grep -E '^FAIL LEF shapes inside the outline: .*planted' $(B)/reports/views_broken.log
	grep -E '^  outside: PIN [^ ]+ .* by 0\.500 um \(planted\)$$' $(B)/reports/views_broken.log
	grep -E '^FAIL func slow port timing against constraints/: [0-9]+ slacks differ' $(B)/reports/views_broken.log

# One openroad session writes one view into a temporary file, which is
# renamed only when the session ends cleanly.
define write_view
	@mkdir -p $(VIEWS)/logs
	VIEW=$(1) VIEW_CORNER=$(2) VIEW_ODB=$(VIEWS_ODB) VIEW_OUT=$@.tmp $(3) \
	  $(OPENROAD_RUN) $(or $(4),$(MDM_ROOT)/flow/views.tcl) 2>&1 | tee $(VIEWS)/logs/$(notdir $@).log; \
	  exit $${PIPESTATUS[0]}
	mv $@.tmp $@
endef

# layout and abstract
$(VIEWS)/mdm_top.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/mdm_top.lef: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call write_view,lef)

# netlists
$(VIEWS)/mdm_top.v: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call write_view,netlist)
$(VIEWS)/mdm_top_pg.v: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call write_view,pg_netlist)

# pins
$(VIEWS)/mdm_top_pins.csv: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call write_view,pins)

# parasitics and timing models, one session each
$(VIEWS_SPEF): $(VIEWS)/mdm_top_%.spef: $(VIEWS_ODB) $(VIEWS_TCL)
	$(call write_view,spef,$*)
$(VIEWS_LIB): $(VIEWS)/mdm_top_%.lib: $(VIEWS_ODB) $(VIEWS)/mdm_top_%.spef $(VIEWS_TCL) $(VIEWS_FUNC_SDC)
	$(call write_view,liberty,$*,VIEW_MODE=func VIEW_SPEF=$(VIEWS)/mdm_top_$*.spef VIEW_SDC=$(VIEWS_FUNC_SDC))
$(VIEWS_SHIFT_LIB): $(VIEWS)/mdm_top_shift_%.lib: $(VIEWS_ODB) $(VIEWS)/mdm_top_%.spef $(VIEWS_TCL) $(VIEWS_SHIFT_SDC)
	$(call write_view,liberty,$*,VIEW_MODE=shift VIEW_SPEF=$(VIEWS)/mdm_top_$*.spef VIEW_SDC=$(VIEWS_SHIFT_SDC))

# constraints of each mode and corner, with the budgets resolved
VIEWS_SDC_TCL := $(FLOW_TCL) $(MDM_ROOT)/flow/views_sdc.tcl
$(VIEWS)/mdm_top_func_%.sdc: $(VIEWS_ODB) $(VIEWS)/mdm_top_%.spef $(VIEWS_SDC_TCL) $(VIEWS_FUNC_SDC)
	$(call write_view,sdc,$*,VIEW_MODE=func VIEW_SPEF=$(VIEWS)/mdm_top_$*.spef VIEW_SDC=$(VIEWS_FUNC_SDC),$(MDM_ROOT)/flow/views_sdc.tcl)
$(VIEWS)/mdm_top_shift_%.sdc: $(VIEWS_ODB) $(VIEWS)/mdm_top_%.spef $(VIEWS_SDC_TCL) $(VIEWS_SHIFT_SDC)
	$(call write_view,sdc,$*,VIEW_MODE=shift VIEW_SPEF=$(VIEWS)/mdm_top_$*.spef VIEW_SDC=$(VIEWS_SHIFT_SDC),$(MDM_ROOT)/flow/views_sdc.tcl)
