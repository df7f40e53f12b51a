FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
DESIGN_JSON ?= design.json
BUILD ?= build/iex
PLATFORM = build/platform/asap7
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports

export FLOW_HOME NUM_CORES BUILD LOGS REPORTS
export TMPDIR = /tmp

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
TOP := $(call design,d["top"])
RTL_FILES := $(call design," ".join(d["files"]))
CLOCK_PERIOD_PS := $(call design,round(d["clocks"][0]["period_ns"] * 1000))

FLOW_SDC = constraints/iex_func.sdc

.PHONY: all setup synth floorplan pdn place ir image ci ci-flow checks check-floorplan check-withdrawn \
        check-unconstrained check-unmatched check-illegal-macro check-unconnected-supply check-floorplan-fails FORCE

all: place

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

# PLACEMENT
$(STAMPS)/place: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,build/platform/setup.done flow/place.tcl flow/pins.tcl flow/corners.tcl flow/dont_use.tcl flow/checks.tcl $(FLOW_SDC) $<,$(VT_LIST) $(MACROS))

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run,env SDC=$(FLOW_SDC) openroad -exit -no_init flow/place.tcl,3_place)

place: $(BUILD)/3_place.odb

# POWER GRID DROP
$(STAMPS)/ir: $(BUILD)/3_place.odb FORCE
	$(call stamp,flow/ir.tcl flow/corners.tcl $(FLOW_SDC) $<,)

$(REPORTS)/ir_VDD.csv: $(STAMPS)/ir
	$(call run,env SDC=$(FLOW_SDC) openroad -exit -no_init flow/ir.tcl,ir)

ir: $(REPORTS)/ir_VDD.csv

# PICTURE
STD_LEFS = asap7_tech_1x_201209.lef $(foreach flavour,$(VT_LIST),asap7sc7p5t_28_$(flavour:VT=)_1x_220121a.lef) \
  $(addsuffix .lef,$(MACROS))

$(BUILD)/3_place.png: $(BUILD)/3_place.odb
	$(call run,klayout -zz -rd def_file=$(BUILD)/3_place.def -rd image=$@ -rd lefs="$(STD_LEFS)" \
	  -r scripts/layout_image.py,3_place_image)

image: $(BUILD)/3_place.png

# CI
# The flow through placement, held to the floorplan and scan targets.
SCAN_CHAINS = 0

check-floorplan: $(BUILD)/3_place.odb
	$(call run,env FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$< SCAN_CHAINS=$(SCAN_CHAINS) \
	  openroad -exit -no_init scripts/check_floorplan.tcl,check_floorplan)

ci-flow: check-floorplan

ci: ci-flow
	signoff run signoff/iex.toml --only lock,design,bench
	signoff run signoff/iex.toml --early $(BUILD)/3_place.odb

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
	$(call expect_failure,env FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(CHECKS)/pin_side.odb SCAN_CHAINS=0 \
	  openroad -exit -no_init scripts/check_floorplan.tcl,not on the top edge)

checks: check-withdrawn check-unconstrained check-unmatched check-illegal-macro \
        check-unconnected-supply check-floorplan-fails

.DELETE_ON_ERROR:
