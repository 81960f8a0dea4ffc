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
VIEWS_FILES := $(VIEWS)/mdm_top.gds $(VIEWS)/mdm_top.lef $(VIEWS)/mdm_top.v $(VIEWS)/mdm_top_pg.v \
  $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS)/mdm_top_func.sdc $(VIEWS)/mdm_top_shift.sdc $(VIEWS)/mdm_top_pins.csv
VIEWS_CHECK = python3 $(MDM_ROOT)/flow/views_check.py --views $(VIEWS) --corners $(VIEWS_CORNERS)

.PHONY: views views-check

views: $(VIEWS_FILES)
	$(VIEWS_CHECK)

views-check:
	$(VIEWS_CHECK)

# One openroad session writes one view into a temporary file, which is
# renamed only when the session ends cleanly.
define write_view
	@mkdir -p $(VIEWS)/logs
	VIEW=$(1) VIEW_CORNER=$(2) VIEW_ODB=$(VIEWS_ODB) VIEW_OUT=$@.tmp $(3) \
	  $(OPENROAD_RUN) $(MDM_ROOT)/flow/views.tcl 2>&1 | tee $(VIEWS)/logs/$(notdir $@).log; exit $${PIPESTATUS[0]}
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
	$(call write_view,liberty,$*,VIEW_SPEF=$(VIEWS)/mdm_top_$*.spef VIEW_SDC=$(VIEWS_FUNC_SDC))

# constraints
$(VIEWS)/mdm_top_func.sdc: $(VIEWS_FUNC_SDC)
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/mdm_top_shift.sdc: $(VIEWS_SHIFT_SDC)
	@mkdir -p $(VIEWS)
	cp $< $@
