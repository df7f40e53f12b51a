FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
DESIGN_JSON ?= design.json
BUILD ?= build/iex
PLATFORM = build/platform/asap7
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports

export FLOW_HOME NUM_CORES BUILD LOGS REPORTS PLACE_MODE
export TMPDIR = /tmp

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
TOP := $(call design,d["top"])
RTL_FILES := $(call design," ".join(d["files"]))
CLOCK_PERIOD_PS := $(call design,round(d["clocks"][0]["period_ns"] * 1000))

FLOW_SDC = constraints/iex_func.sdc
ROUTE_THREADS ?= 8
PLACE_MODE ?= full

.PHONY: all setup synth floorplan pdn scan place cts route eco final gds image signoff views handoff digests ir ci ci-flow ci-function checks \
        check-floorplan check-withdrawn check-unconstrained check-unmatched check-illegal-macro \
        check-unconnected-supply check-floorplan-fails check-scan-chains-fail check-unloaded-buffer check-liberty-corrections-fail \
        check-eco-shift-fail FORCE

all: gds

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so stages restart on content and not on dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each tool's log ends with its run time and peak memory.
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(2): $(firstword $(filter yosys openroad klayout,$(1)))"
	@/usr/bin/time -f "$(2): %e s, %M kB" -o $(LOGS)/$(2).time $(1) > $(LOGS)/$(2).log 2>&1 \
	  || { tail -20 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; }
	@cat $(LOGS)/$(2).time
endef

FORCE:

# SETUP
TAG_MODEL = models/fakeram7_64x28.sv
export TAG_MODEL

$(STAMPS)/setup: FORCE
	$(call stamp,flow/setup_platform.sh $(wildcard $(TAG_MODEL)),$(FLOW_HOME))

build/platform/setup.done: $(STAMPS)/setup
	flow/setup_platform.sh
	cp $< $@

setup: build/platform/setup.done

# SYNTHESIS
VT_LIST = LVT RVT
MACROS = fakeram_256x64 fakeram7_64x28
export VT_LIST MACROS

$(STAMPS)/synth: build/platform/setup.done FORCE
	$(call stamp,flow/synth.tcl flow/dont_use.tcl $(RTL_FILES) $<,$(TOP) $(VT_LIST) $(MACROS) $(CLOCK_PERIOD_PS) $(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,env TOP=$(TOP) RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  OUTPUT=$@ yosys -c flow/synth.tcl,1_synth)

synth: $(BUILD)/1_synth.v

# FLOORPLAN
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,build/platform/setup.done flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/corners.tcl flow/checks.tcl $<,$(TOP) $(VT_LIST) $(MACROS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,env TOP=$(TOP) openroad -exit -no_init flow/floorplan.tcl,2_floorplan)

floorplan: $(BUILD)/2_floorplan.odb

# POWER GRID
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,build/platform/setup.done flow/pdn.tcl flow/checks.tcl $<,)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(call run,openroad -exit -no_init flow/pdn.tcl,2_pdn)

pdn: $(BUILD)/2_pdn.odb

# SCAN FLOPS
$(STAMPS)/scan: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,flow/scan_swap.tcl flow/scan_netlist.tcl $<,)

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(call run,env INPUT_DB=$(BUILD)/2_pdn.odb OUTPUT_DB=$@ openroad -exit -no_init flow/scan_swap.tcl,2_scan)

scan: $(BUILD)/2_scan.odb

# PLACEMENT
# Global placement, scan chains stitched by the placed flops, then repair and
# detailed placement.
$(STAMPS)/place_global: $(BUILD)/2_scan.odb FORCE
	$(call stamp,build/platform/setup.done flow/place.tcl flow/pins.tcl flow/corners.tcl flow/dont_use.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS) $(PLACE_MODE))

$(BUILD)/3_1_place_global.odb: $(STAMPS)/place_global
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/2_scan.odb OUTPUT_DB=$@ openroad -exit -no_init flow/place.tcl,3_1_place_global)

$(STAMPS)/stitch: $(BUILD)/3_1_place_global.odb FORCE
	$(call stamp,flow/scan_stitch.tcl flow/scan_netlist.tcl $<,)

$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/stitch
	$(call run,env INPUT_DB=$(BUILD)/3_1_place_global.odb OUTPUT_DB=$@ openroad -exit -no_init flow/scan_stitch.tcl,3_2_scan_stitch)

$(STAMPS)/place: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,build/platform/setup.done flow/detail_place.tcl flow/corners.tcl flow/dont_use.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS) $(PLACE_MODE))

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/3_2_scan_stitch.odb OUTPUT_DB=$@ openroad -exit -no_init flow/detail_place.tcl,3_place)

place: $(BUILD)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,build/platform/setup.done flow/cts.tcl flow/clock_slew.tcl flow/clock_balance.tcl flow/corners.tcl flow/dont_use.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/3_place.odb OUTPUT_DB=$@ openroad -exit -no_init flow/cts.tcl,4_cts)

cts: $(BUILD)/4_cts.odb

# ROUTING
$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,build/platform/setup.done flow/route.tcl flow/corners.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run,env SDC=$(FLOW_SDC) ROUTE_THREADS=$(ROUTE_THREADS) INPUT_DB=$(BUILD)/4_cts.odb OUTPUT_DB=$@ \
	  openroad -exit -no_init flow/route.tcl,5_route)

route: $(BUILD)/5_route.odb

# ECO
# Setup, hold, slew and capacitance are repaired on extracted parasitics. Only
# the cells that the repair touched are legalized, and only their nets are
# routed again. Extraction drops the router's patches from the database in
# memory, so the parasitics come from a session of their own.
$(STAMPS)/extract: $(BUILD)/5_route.odb FORCE
	$(call stamp,build/platform/setup.done flow/extract.tcl flow/corners.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_route.spef: $(STAMPS)/extract
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/5_route.odb OUTPUT_SPEF=$@ \
	  openroad -exit -no_init flow/extract.tcl,5_extract)

$(STAMPS)/eco: $(BUILD)/5_route.spef FORCE
	$(call stamp,build/platform/setup.done flow/eco.tcl flow/corners.tcl flow/dont_use.tcl flow/checks.tcl $(FLOW_SDC) $(BUILD)/5_route.odb $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(call run,env SDC=$(FLOW_SDC) ROUTE_THREADS=$(ROUTE_THREADS) INPUT_DB=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route.spef \
	  OUTPUT_DB=$@ openroad -exit -no_init flow/eco.tcl,5_eco)

# Nets that the ECO stage's router left with markers are routed again.
$(STAMPS)/eco_clean: $(BUILD)/5_eco.odb FORCE
	$(call stamp,build/platform/setup.done flow/eco_clean.tcl $(REPORTS)/eco_drc.rpt $<,)

$(BUILD)/5_eco_clean.odb: $(STAMPS)/eco_clean
	$(call run,env ROUTE_THREADS=$(ROUTE_THREADS) INPUT_DB=$(BUILD)/5_eco.odb OUTPUT_DB=$@ \
	  openroad -exit -no_init flow/eco_clean.tcl,5_eco_clean)

# Paths under the margins after the clean-up get other cells, on fresh
# parasitics, and delay cells where no swap is left.
$(STAMPS)/extract_clean: $(BUILD)/5_eco_clean.odb FORCE
	$(call stamp,build/platform/setup.done flow/extract.tcl flow/corners.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_eco_clean.spef: $(STAMPS)/extract_clean
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/5_eco_clean.odb OUTPUT_SPEF=$@ \
	  openroad -exit -no_init flow/extract.tcl,5_extract_clean)

$(STAMPS)/eco_hold: $(BUILD)/5_eco_clean.spef FORCE
	$(call stamp,build/platform/setup.done flow/eco_hold.tcl flow/extract.tcl flow/corners.tcl flow/dont_use.tcl flow/checks.tcl $(FLOW_SDC) $(BUILD)/5_eco_clean.odb $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_eco_hold.odb: $(STAMPS)/eco_hold
	$(call run,env SDC=$(FLOW_SDC) ROUTE_THREADS=$(ROUTE_THREADS) INPUT_DB=$(BUILD)/5_eco_clean.odb SPEF=$(BUILD)/5_eco_clean.spef OUTPUT_DB=$@ \
	  openroad -exit -no_init flow/eco_hold.tcl,5_eco_hold)

# The shift constraints time paths that func leaves out: scan_en counted from
# hclk at the hclk registers, and rst_n through the reset synchronizer's
# bypass in the capture cycle. On fresh parasitics of the hold stage's
# database, delay cells go where such a path is under the hold margin and func
# cannot see them, and only their nets are routed again.
SHIFT_SDC = constraints/iex_shift.sdc

$(STAMPS)/extract_hold: $(BUILD)/5_eco_hold.odb FORCE
	$(call stamp,build/platform/setup.done flow/extract.tcl flow/corners.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_eco_hold_extract.spef: $(STAMPS)/extract_hold
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/5_eco_hold.odb OUTPUT_SPEF=$@ \
	  openroad -exit -no_init flow/extract.tcl,5_extract_hold)

$(STAMPS)/eco_shift: $(BUILD)/5_eco_hold_extract.spef FORCE
	$(call stamp,build/platform/setup.done flow/eco_shift.tcl flow/clock_gate_liberty.tcl flow/extract.tcl flow/corners.tcl flow/checks.tcl $(FLOW_SDC) $(SHIFT_SDC) $(BUILD)/5_eco_hold.odb $<,$(VT_LIST) $(MACROS))

$(BUILD)/5_eco_shift.odb: $(STAMPS)/eco_shift
	$(call run,env SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) ROUTE_THREADS=$(ROUTE_THREADS) INPUT_DB=$(BUILD)/5_eco_hold.odb \
	  SPEF=$(BUILD)/5_eco_hold_extract.spef OUTPUT_DB=$@ openroad -exit -no_init flow/eco_shift.tcl,5_eco_shift)

eco: $(BUILD)/5_eco_shift.odb

# FINAL DATABASE
# Fill, the final database, DEF, netlist and parasitics.
$(STAMPS)/final: $(BUILD)/5_eco_shift.odb FORCE
	$(call stamp,build/platform/setup.done flow/finish.tcl flow/scan_netlist.tcl flow/corners.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run,env SDC=$(FLOW_SDC) INPUT_DB=$(BUILD)/5_eco_shift.odb openroad -exit -no_init flow/finish.tcl,6_final)

final: $(BUILD)/6_final.odb

# GDS
# Streamed with the kit's layer map, each cell kept as an instance of its
# library layout.
STD_GDS = $(foreach flavour,$(VT_LIST),asap7sc7p5t_28_$(flavour:VT=)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py
	$(call run,klayout -zz -rd design=$(TOP) -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ \
	  -rd lefs="$(STD_LEFS)" -rd gds_files="$(STD_GDS)" -rd macros="$(MACROS)" -r flow/stream_gds.py,6_final_gds)

$(BUILD)/6_final.png: $(BUILD)/6_final.odb scripts/layout_image.py
	$(call run,klayout -zz -rd def_file=$(BUILD)/6_final.def -rd image=$@ -rd lefs="$(STD_LEFS)" \
	  -r scripts/layout_image.py,6_final_image)

gds: $(BUILD)/6_final.gds $(BUILD)/6_final.png $(BUILD)/3_place.png

# POWER GRID DROP
$(STAMPS)/ir: $(BUILD)/3_place.odb FORCE
	$(call stamp,flow/ir.tcl flow/corners.tcl $(FLOW_SDC) $<,)

$(REPORTS)/ir_VDD.csv: $(STAMPS)/ir
	$(call run,env SDC=$(FLOW_SDC) openroad -exit -no_init flow/ir.tcl,ir)

ir: $(REPORTS)/ir_VDD.csv

# PICTURE
STD_LEFS = asap7_tech_1x_201209.lef $(foreach flavour,$(VT_LIST),asap7sc7p5t_28_$(flavour:VT=)_1x_220121a.lef) \
  $(addsuffix .lef,$(MACROS))

$(BUILD)/3_place.png: $(BUILD)/3_place.odb scripts/layout_image.py
	$(call run,klayout -zz -rd def_file=$(BUILD)/3_place.def -rd image=$@ -rd lefs="$(STD_LEFS)" \
	  -r scripts/layout_image.py,3_place_image)

image: $(BUILD)/3_place.png

# CI
# The flow through a quick placement, without timing or routability, held to
# the floorplan and scan targets.
SCAN_CHAINS = 8

ci ci-flow: PLACE_MODE = quick

check-floorplan: $(BUILD)/3_place.odb
	$(call run,env FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$< SCAN_CHAINS=$(SCAN_CHAINS) \
	  openroad -exit -no_init scripts/check_floorplan.tcl,check_floorplan)

ci-flow: check-floorplan

# The function groups run beside the flow (make -j 2 ci), each run of the
# command in a folder of its own.
CI_CORES ?= 6

ci-function:
	signoff run signoff/iex.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci-function

ci: ci-flow ci-function
	signoff run signoff/iex.toml --early $(BUILD)/3_place.odb -j 8 --out build/signoff/ci-early

# CHECKS SEEN TO FAIL
# Each of the flow's own checks runs once on a broken input and must fail
# with its own message.
CHECKS = $(BUILD)/checks

define expect_failure
	@mkdir -p $(CHECKS)
	@if $(1) > $(CHECKS)/$@.log 2>&1; then echo "$@: passed a broken input"; exit 1; fi
	@grep -q "$(2)" $(CHECKS)/$@.log || { tail -5 $(CHECKS)/$@.log; echo "$@: failed, but not with '$(2)'"; exit 1; }
	@echo "$@: failed as it should: $$(grep -m1 "$(2)" $(CHECKS)/$@.log)"
endef

check-withdrawn: build/platform/setup.done
	@mkdir -p $(CHECKS)
	printf 'module withdrawn (input logic clk, output logic [127:0] q);\n  fakeram_256x128 u_ram (.clk(clk), .ce_in(1'"'"'b1), .we_in(1'"'"'b0), .addr_in(8'"'"'d0), .wd_in(128'"'"'d0), .rd_out(q));\nendmodule\n' > $(CHECKS)/withdrawn.sv
	$(call expect_failure,env TOP=withdrawn RTL_FILES=$(CHECKS)/withdrawn.sv \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) OUTPUT=$(CHECKS)/withdrawn.v REPORTS=$(CHECKS) yosys -c flow/synth.tcl,fakeram_256x128)
	$(call expect_failure,env TOP=withdrawn RTL_FILES=$(CHECKS)/withdrawn.sv MACROS="$(MACROS) fakeram_256x128" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) OUTPUT=$(CHECKS)/withdrawn.v REPORTS=$(CHECKS) yosys -c flow/synth.tcl,fakeram_256x128.lib)

check-unconstrained: $(BUILD)/2_pdn.odb
	@mkdir -p $(CHECKS)
	sed '/rdr_/d' $(FLOW_SDC) > $(CHECKS)/unconstrained.sdc
	$(call expect_failure,env DB=$< CHECK=constraints SDC=$(CHECKS)/unconstrained.sdc \
	  openroad -exit -no_init scripts/flow_check.tcl,unconstrained endpoints)

check-unmatched: $(BUILD)/2_pdn.odb
	@mkdir -p $(CHECKS)
	sed 's/get_ports rdr_\*/get_ports rdr_withdrawn_*/' $(FLOW_SDC) > $(CHECKS)/unmatched.sdc
	$(call expect_failure,env DB=$< CHECK=constraints SDC=$(CHECKS)/unmatched.sdc \
	  openroad -exit -no_init scripts/flow_check.tcl,match nothing)

check-illegal-macro: $(BUILD)/2_floorplan.odb
	$(call expect_failure,env DB=$< BREAK=macro_overlap CHECK=macros \
	  openroad -exit -no_init scripts/flow_check.tcl,illegal macros)

check-unconnected-supply: $(BUILD)/2_pdn.odb
	$(call expect_failure,env DB=$< BREAK=macro_supply CHECK=supplies \
	  openroad -exit -no_init scripts/flow_check.tcl,unconnected supplies)

check-floorplan-fails: $(BUILD)/3_place.odb
	@mkdir -p $(CHECKS)
	env DB=$< BREAK=pin_side OUTPUT=$(CHECKS)/pin_side.odb openroad -exit -no_init scripts/flow_check.tcl > $(CHECKS)/pin_side.log 2>&1
	$(call expect_failure,env FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(CHECKS)/pin_side.odb SCAN_CHAINS=$(SCAN_CHAINS) \
	  openroad -exit -no_init scripts/check_floorplan.tcl,not on the top edge)

check-scan-chains-fail: $(BUILD)/3_place.odb
	@mkdir -p $(CHECKS)
	env DB=$< BREAK=scan_chain OUTPUT=$(CHECKS)/scan_chain.odb openroad -exit -no_init scripts/flow_check.tcl > $(CHECKS)/scan_chain.log 2>&1
	$(call expect_failure,env FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(CHECKS)/scan_chain.odb SCAN_CHAINS=$(SCAN_CHAINS) \
	  openroad -exit -no_init scripts/check_floorplan.tcl,scan chain)

check-unloaded-buffer: $(BUILD)/3_place.odb
	$(call expect_failure,env DB=$< BREAK=unloaded_buffer CHECK=loads \
	  openroad -exit -no_init scripts/flow_check.tcl,buffers that drive nothing)

# The shift-mode ECO stage on constraints with 300 ps of hold uncertainty,
# which puts func paths under its margin, must stop before it changes the
# database.
check-eco-shift-fail: $(BUILD)/5_eco_hold_extract.spef
	@mkdir -p $(CHECKS)/eco_shift
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 300 /' $(SHIFT_SDC) > $(CHECKS)/eco_shift/shift.sdc
	@! cmp -s $(SHIFT_SDC) $(CHECKS)/eco_shift/shift.sdc || { echo "$@: no uncertainty raised"; exit 1; }
	$(call expect_failure,env SDC=$(FLOW_SDC) SHIFT_SDC=$(CHECKS)/eco_shift/shift.sdc REPORTS=$(CHECKS)/eco_shift \
	  INPUT_DB=$(BUILD)/5_eco_hold.odb SPEF=$< OUTPUT_DB=$(CHECKS)/eco_shift/eco_shift.odb \
	  openroad -exit -no_init flow/eco_shift.tcl,would move func)

checks: check-eco-shift-fail check-unloaded-buffer check-withdrawn check-unconstrained check-unmatched check-illegal-macro \
        check-unconnected-supply check-floorplan-fails check-scan-chains-fail

# SIGN-OFF
# The flow to GDS and the hand-off views, every group of the sign-off command,
# then the project's own checks. The own checks run whatever the command's
# verdict; the target fails if either fails.
SIGNOFF_CORES ?= 8

signoff: gds views
	@status=0; \
	signoff run signoff/iex.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Liberty is written in one session a corner, from an SDC without driving
# cells, so that no corner borrows another's figures and no arc counts the
# clock port's driver.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast

$(VIEWS)/$(TOP)_func_undriven.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@: driving cells left"; exit 1; }

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v: $(BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call run,env VIEW=abstract VIEWS=$(VIEWS) INPUT_DB=$< openroad -exit -no_init flow/views.tcl,views_abstract)

# Each input of a Liberty view is characterized at the slew that sign-off's
# driving cell gives it.
$(BUILD)/$(TOP)_%_transitions.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(FLOW_SDC) flow/views.tcl
	$(call run,env VIEW=transitions TIMING_CORNERS=$* VIEWS=$(VIEWS) INPUT_DB=$< SDC=$(FLOW_SDC) OUTPUT=$@ \
	  openroad -exit -no_init flow/views.tcl,views_transitions_$*)

$(VIEWS)/$(TOP)_%.lib: $(BUILD)/6_final.odb $(VIEWS)/$(TOP)_func_undriven.sdc $(BUILD)/$(TOP)_%_transitions.sdc flow/views.tcl
	$(call run,env VIEW=liberty TIMING_CORNERS=$* VIEWS=$(VIEWS) INPUT_DB=$< SDC=$(VIEWS)/$(TOP)_func_undriven.sdc \
	  TRANSITIONS=$(BUILD)/$(TOP)_$*_transitions.sdc openroad -exit -no_init flow/views.tcl,views_liberty_$*)

# The kit has one set of extraction rules, so every corner shares one extraction.
$(VIEWS)/$(TOP)_%.spef: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.spef $@

$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v sdc-views \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

# HAND-OFF FIGURES
# The figures that the integration notes and the rebank note quote, from the
# final database, the views and the results of a sign-off run in
# build/signoff/iex. One timing session a corner.
SIGNOFF_OUT ?= build/signoff/$(TOP)
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

$(REPORTS)/handoff_sta_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/handoff_sta.tcl $(FLOW_SDC)
	@mkdir -p $(LOGS)
	env DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$(call corner_name,$*) SDC=$(FLOW_SDC) OUTPUT=$@ \
	  openroad -exit -no_init -threads 4 scripts/handoff_sta.tcl > $(LOGS)/handoff_sta_$*.log 2>&1 \
	  || { tail -5 $(LOGS)/handoff_sta_$*.log; exit 1; }

$(REPORTS)/handoff.txt: $(foreach corner,SS TT FF,$(REPORTS)/handoff_sta_$(corner).txt) scripts/handoff_figures.py views \
                        $(SIGNOFF_OUT)/report.json
	python3 scripts/handoff_figures.py --signoff $(SIGNOFF_OUT) --views $(VIEWS) --reports $(REPORTS) \
	  --sta-reports $(REPORTS) --config signoff/iex.limits.toml signoff/iex.toml --design $(DESIGN_JSON) > $@

# LIBERTY CORRECTIONS
# What the slice's own timing counts and a Liberty arc does not, per port
# group, direction, check and corner: each term taken out of the sign-off
# constraints in turn, one timing session a corner
# (scripts/liberty_decompose.tcl), then the three corners in one table.
$(REPORTS)/liberty_decompose_%.tsv: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/liberty_decompose.tcl \
    flow/corners.tcl flow/checks.tcl $(FLOW_SDC)
	@mkdir -p $(LOGS)
	env DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$(call corner_name,$*) SDC=$(FLOW_SDC) OUTPUT=$@ \
	  NUM_CORES=4 openroad -exit -no_init -threads 4 scripts/liberty_decompose.tcl > $(LOGS)/liberty_decompose_$*.log 2>&1 \
	  || { tail -5 $(LOGS)/liberty_decompose_$*.log; rm -f $@; exit 1; }

$(REPORTS)/liberty_corrections.tsv: $(foreach corner,SS TT FF,$(REPORTS)/liberty_decompose_$(corner).tsv) \
    scripts/liberty_corrections.py
	python3 scripts/liberty_corrections.py $(filter %.tsv,$^) > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(REPORTS)/liberty_vs_sta.txt: $(foreach corner,SS TT FF,$(REPORTS)/handoff_sta_$(corner).txt) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) scripts/liberty_vs_sta.py $(FLOW_SDC) \
    $(REPORTS)/liberty_corrections.tsv
	python3 scripts/liberty_vs_sta.py --views $(VIEWS) --sta-reports $(REPORTS) --sdc $(FLOW_SDC) \
	  --corrections $(REPORTS)/liberty_corrections.tsv > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# A corrections table whose first sign-off slack is moved by 1 ps must fail
# the comparison, since it no longer comes from the same timing.
check-liberty-corrections-fail: $(REPORTS)/liberty_corrections.tsv $(foreach corner,SS TT FF,$(REPORTS)/handoff_sta_$(corner).txt) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) scripts/liberty_vs_sta.py
	@mkdir -p $(CHECKS)
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 3 { $$5 = sprintf("%.1f", $$5 + 1) } { print }' $< > $(CHECKS)/liberty_corrections.tsv
	@! cmp -s $< $(CHECKS)/liberty_corrections.tsv || { echo "$@: no slack moved"; exit 1; }
	$(call expect_failure,python3 scripts/liberty_vs_sta.py --views $(VIEWS) --sta-reports $(REPORTS) --sdc $(FLOW_SDC) \
	  --corrections $(CHECKS)/liberty_corrections.tsv,come from different timing)

handoff: $(REPORTS)/handoff.txt $(REPORTS)/liberty_corrections.tsv $(REPORTS)/liberty_vs_sta.txt

# STAGE DIGESTS
# A hash of each stage database's cells and places and of its wires, so that
# two builds can be compared stage by stage.
STAGE_DBS = 2_floorplan 2_pdn 2_scan 3_1_place_global 3_2_scan_stitch 3_place 4_cts 5_route 5_eco 5_eco_clean \
            5_eco_hold 5_eco_shift 6_final

digests: $(foreach stage,$(STAGE_DBS),$(BUILD)/$(stage).odb) scripts/stage_digest.tcl
	@rm -f $(REPORTS)/stage_digests.txt
	@for stage in $(STAGE_DBS); do \
	  env DB=$(BUILD)/$$stage.odb openroad -exit -no_init scripts/stage_digest.tcl > $(LOGS)/digest_$$stage.log 2>&1 \
	    || { tail -5 $(LOGS)/digest_$$stage.log; exit 1; }; \
	  tail -1 $(LOGS)/digest_$$stage.log | grep "^$$stage.odb: " >> $(REPORTS)/stage_digests.txt \
	    || { echo "digest of $$stage: no result line"; exit 1; }; \
	done
	@cat $(REPORTS)/stage_digests.txt

include scripts/checks.mk
include scripts/views.mk

.DELETE_ON_ERROR:

# HOLD PATHS
# The worst hold paths at FF with their clock paths and data wires, and the
# scan path that missed hold on a rebuild of release 1.0.
HOLD_ENDPOINTS = gen_pipe[0].u_pipe.hold$$_SDFF_PN0_/SI
$(REPORTS)/hold_paths_FF.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef scripts/hold_paths.tcl $(FLOW_SDC) flow/corners.tcl
	@mkdir -p $(LOGS)
	env DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=fast SDC=$(FLOW_SDC) OUTPUT=$@ \
	  ENDPOINTS='$(HOLD_ENDPOINTS)' openroad -exit -no_init -threads 4 scripts/hold_paths.tcl > $(LOGS)/hold_paths_FF.log 2>&1 \
	  || { tail -5 $(LOGS)/hold_paths_FF.log; rm -f $@; exit 1; }

hold-paths: $(REPORTS)/hold_paths_FF.txt

# SCAN ENABLE PATHS
# After make signoff: the worst setup at SS and hold at FF from scan_en to the
# SE pins of the scan flops and of the clock gates, with the shift
# constraints, into scan_en_paths_slow.txt and scan_en_paths_fast.txt. For
# other constraints give SCAN_EN_SDC, SCAN_EN_TAG (a name for the reports)
# and, where they time no scan_en path, REQUIRE_PATHS=0.
SCAN_EN_SDC = $(SHIFT_SDC)
SCAN_EN_TAG = shift
REQUIRE_PATHS = 1
scan-en-paths: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	@mkdir -p $(LOGS) $(REPORTS)
	for corner in slow fast; do \
	  env DB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef CORNER=$$corner SDC=$(SCAN_EN_SDC) \
	    REQUIRE_PATHS=$(REQUIRE_PATHS) OUTPUT=$(REPORTS)/scan_en_paths_$(SCAN_EN_TAG)_$$corner.txt \
	    openroad -exit -no_init -threads 4 scripts/scan_en_paths.tcl > $(LOGS)/scan_en_paths_$(SCAN_EN_TAG)_$$corner.log 2>&1 \
	  || { tail -5 $(LOGS)/scan_en_paths_$(SCAN_EN_TAG)_$$corner.log; rm -f $(REPORTS)/scan_en_paths_$(SCAN_EN_TAG)_$$corner.txt; exit 1; }; \
	done
.PHONY: hold-paths scan-en-paths check-liberty-corrections-fail
