# SDC VIEWS
# One view a mode and corner. Its port delays count from the clock edge at
# the clock port, so they carry the slice's insertion delay, which differs by
# corner.
SDC_VIEW_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/write_sdc_view.tcl flow/corners.tcl

define write_sdc_view
	@mkdir -p $(@D)
	$(call run,env DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef SDC=$(1) MODE=$(2) CORNER=$(3) OUTPUT=$@ \
	  openroad -exit -no_init scripts/write_sdc_view.tcl,sdc_view_$(2)_$(3))
endef

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_func_$(corner).sdc): $(VIEWS)/$(TOP)_func_%.sdc: \
    constraints/$(TOP)_func.sdc $(SDC_VIEW_INPUTS)
	$(call write_sdc_view,$<,func,$*)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).sdc): $(VIEWS)/$(TOP)_shift_%.sdc: \
    constraints/$(TOP)_shift.sdc $(SDC_VIEW_INPUTS)
	$(call write_sdc_view,$<,shift,$*)

sdc-views: $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))

# VIEWS READ BACK
# A fresh session a mode and corner reads the netlist, parasitics and SDC
# views with the kit's LEF and Liberty alone.
define check_views
	$(call run,env VIEWS=$(VIEWS) TOP=$(TOP) MODE=$(1) CORNER=$(2) openroad -exit -no_init scripts/check_views.tcl,check_views_$(1)_$(2))
endef

$(addprefix check-views-func-,$(VIEW_CORNERS)): check-views-func-%: \
    $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_func_%.sdc scripts/check_views.tcl
	$(call check_views,func,$*)

$(addprefix check-views-shift-,$(VIEW_CORNERS)): check-views-shift-%: \
    $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_shift_%.sdc scripts/check_views.tcl
	$(call check_views,shift,$*)

check-views: $(foreach mode,func shift,$(addprefix check-views-$(mode)-,$(VIEW_CORNERS)))

# A port renamed in a copy of the func view must fail the read-back.
check-views-fail: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_func_slow.sdc scripts/check_views.tcl
	@mkdir -p $(CHECKS)/views
	ln -sf $(abspath $(VIEWS)/$(TOP).v) $(CHECKS)/views/$(TOP).v
	ln -sf $(abspath $(VIEWS)/$(TOP)_slow.spef) $(CHECKS)/views/$(TOP)_slow.spef
	sed 's/get_ports {rdr_valid}/get_ports {rdr_withdrawn}/' $(VIEWS)/$(TOP)_func_slow.sdc > $(CHECKS)/views/$(TOP)_func_slow.sdc
	@! cmp -s $(VIEWS)/$(TOP)_func_slow.sdc $(CHECKS)/views/$(TOP)_func_slow.sdc || { echo "$@: no port renamed"; exit 1; }
	$(call expect_failure,env VIEWS=$(CHECKS)/views TOP=$(TOP) MODE=func CORNER=slow \
	  openroad -exit -no_init scripts/check_views.tcl,match nothing)

.PHONY: sdc-views check-views check-views-fail $(foreach mode,func shift,$(addprefix check-views-$(mode)-,$(VIEW_CORNERS)))
