OWN_CHECKS = build/checks
KIT = $(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -exit -no_init -threads 4

# The newest layout database, and the newest one with a clock tree
LAYOUT_DB = $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb))
TREE_DB = $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb))
FINAL_SPEF = $(BUILD)/6_final.spef

PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))

.PHONY: own-checks own-checks-fail check-four-state check-four-state-fails check-slvt-share check-slvt-share-fails \
        check-idle-power check-idle-power-fails check-clock-figures check-clock-figures-dry-run \
        check-clock-figures-fails check-scan-shift check-scan-shift-fails check-error-saturation \
        check-error-saturation-fails check-loads

own-checks: check-four-state check-slvt-share check-idle-power check-clock-figures check-scan-shift \
            check-error-saturation check-loads

own-checks-fail: check-four-state-fails check-slvt-share-fails check-idle-power-fails check-clock-figures-fails \
                 check-scan-shift-fails check-error-saturation-fails

# Runs a check on a broken input, which must fail with the given message.
define expect_own_failure
	@mkdir -p $(OWN_CHECKS)
	@if $(1) > $(OWN_CHECKS)/$@.log 2>&1; then tail -5 $(OWN_CHECKS)/$@.log; echo "$@: passed a broken input"; exit 1; fi
	@grep -q "$(2)" $(OWN_CHECKS)/$@.log || { tail -5 $(OWN_CHECKS)/$@.log; echo "$@: failed, but not with '$(2)'"; exit 1; }
	@echo "$@: failed as it should: $$(grep -m1 "$(2)" $(OWN_CHECKS)/$@.log)"
endef

# Writes the simulation netlist of a database, without taps, fill and decap.
define export_netlist
	@mkdir -p $(dir $(2))
	env DB=$(1) NETLIST=$(2) $(OPENROAD) scripts/idle_power/netlist.tcl > $(2).log 2>&1 \
	  || { tail -5 $(2).log; echo "$@: no netlist from $(1)"; exit 1; }
endef

# CELL AND MACRO MODELS
# The kit's SRAM model ORs each write into the old contents, and Icarus cannot
# parse its specify block, so both go in a copy made at build time.
$(OWN_CHECKS)/fakeram_256x64.v: $(KIT)/verilog/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	@grep -q '<= wd_in;' $@ || { echo "$@: the write was not corrected"; rm $@; exit 1; }

# Gate-level models of every flavour, from the typical Liberty.
LIBERTY_TT = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*)))))

$(OWN_CHECKS)/cells/cells.v: scripts/idle_power/cell_models.tcl
	@mkdir -p $(@D)
	env CELL_MODELS=$@ LIBERTY="$(LIBERTY_TT)" yosys -q -c $< > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

# FOUR-STATE RESET CHECK
FOUR_STATE_MODELS = models/fakeram7_64x28.sv $(OWN_CHECKS)/fakeram_256x64.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-four-state: $(OWN_CHECKS)/fakeram_256x64.v
	tclsh scripts/four_state/four_state.tcl $(OWN_CHECKS)/four_state \
	  $(RTL_FILES) $(FOUR_STATE_MODELS) scripts/four_state/four_state_tb.sv

# A redirect state flop without its reset stays unknown and reaches rdr_valid.
UNRESET = $(OWN_CHECKS)/four_state_unreset

check-four-state-fails: $(OWN_CHECKS)/fakeram_256x64.v
	@mkdir -p $(UNRESET)
	sed '0,/waiting_valid <= 1.b0;/s//waiting_valid <= waiting_valid;/' rtl/iex_redirect.sv > $(UNRESET)/iex_redirect.sv
	@! cmp -s rtl/iex_redirect.sv $(UNRESET)/iex_redirect.sv || { echo "$@: the reset was not removed"; exit 1; }
	$(call expect_own_failure,tclsh scripts/four_state/four_state.tcl $(UNRESET) \
	  $(patsubst rtl/iex_redirect.sv,$(UNRESET)/iex_redirect.sv,$(RTL_FILES)) $(FOUR_STATE_MODELS) \
	  scripts/four_state/four_state_tb.sv,control outputs unknown)

# SLVT SHARE
SLVT_DESIGN = $(or $(LAYOUT_DB),$(wildcard $(BUILD)/1_synth.v),$(BUILD)/1_synth.v)

check-slvt-share:
	env DESIGN=$(SLVT_DESIGN) $(OPENROAD) scripts/slvt_share.tcl

check-slvt-share-fails:
	$(call expect_own_failure,env DESIGN=tests/cases/slvt_heavy.v $(OPENROAD) scripts/slvt_share.tcl,above 25)

# IDLE POWER
# The database is copied first, so that the simulated netlist and the one
# whose power is read stay the same while the flow writes a new one.
IDLE_POWER = $(OWN_CHECKS)/idle_power

check-idle-power: $(OWN_CHECKS)/cells/cells.v $(OWN_CHECKS)/fakeram_256x64.v
	@test -n "$(LAYOUT_DB)" || { echo "idle_power: FAIL: no netlist, since $(BUILD) holds no placed or final database"; exit 1; }
	@mkdir -p $(IDLE_POWER)
	cp $(LAYOUT_DB) $(IDLE_POWER)/design.odb
	$(call export_netlist,$(IDLE_POWER)/design.odb,$(IDLE_POWER)/netlist.v)
	tclsh scripts/idle_power/simulate.tcl $(IDLE_POWER) $(PERIOD_NS) $(BENCH_FILES) scripts/idle_power/dump.sv \
	  $(IDLE_POWER)/netlist.v $(OWN_CHECKS)/cells/cells.v $(OWN_CHECKS)/fakeram_256x64.v models/fakeram7_64x28.sv
	env DB=$(IDLE_POWER)/design.odb WINDOWS=$(IDLE_POWER)/windows.txt SDC=$(FLOW_SDC) SCOPE=idle_power_dump/bench/dut \
	  SPEF=$(if $(filter %6_final.odb,$(LAYOUT_DB)),$(FINAL_SPEF)) $(OPENROAD) scripts/idle_power/power.tcl

# The idle window is given the load window's activity.
LOADED = $(IDLE_POWER)/loaded

check-idle-power-fails:
	@mkdir -p $(LOADED)
	sed 's#^\(idle [0-9.]* [0-9.]*\) .*#\1 '"$$(awk '$$1 == "load" {print $$4}' $(IDLE_POWER)/windows.txt)"'#' \
	  $(IDLE_POWER)/windows.txt > $(LOADED)/windows.txt
	@grep -q '^idle .*/load.vcd$$' $(LOADED)/windows.txt || { echo "$@: no loaded idle window"; exit 1; }
	$(call expect_own_failure,env DB=$(IDLE_POWER)/design.odb WINDOWS=$(LOADED)/windows.txt SDC=$(FLOW_SDC) \
	  SCOPE=idle_power_dump/bench/dut $(OPENROAD) scripts/idle_power/power.tcl,above the limit)

# LOADS
# Every buffer and inverter of the newest layout drives a pin or a port.
check-loads:
	env DB=$(LAYOUT_DB) CHECK=loads NUM_CORES=4 openroad -exit -no_init scripts/flow_check.tcl

# CLOCK FIGURES
TREE_SPEF = $(if $(filter %6_final.odb,$(TREE_DB)),$(FINAL_SPEF))

check-clock-figures:
	env DB=$(or $(TREE_DB),$(BUILD)/4_cts.odb) SPEF=$(TREE_SPEF) CORNER=slow SDC=$(FLOW_SDC) $(OPENROAD) scripts/clock_figures.tcl
	env DB=$(or $(TREE_DB),$(BUILD)/4_cts.odb) SPEF=$(TREE_SPEF) CORNER=fast SDC=$(FLOW_SDC) $(OPENROAD) scripts/clock_figures.tcl

check-clock-figures-dry-run:
	env DB=$(LAYOUT_DB) CORNER=slow SDC=$(FLOW_SDC) DRY_RUN=1 $(OPENROAD) scripts/clock_figures.tcl
	env DB=$(LAYOUT_DB) CORNER=fast SDC=$(FLOW_SDC) DRY_RUN=1 $(OPENROAD) scripts/clock_figures.tcl

check-clock-figures-fails:
	$(call expect_own_failure,env DB=$(BUILD)/3_place.odb CORNER=slow SDC=$(FLOW_SDC) \
	  $(OPENROAD) scripts/clock_figures.tcl,no clock tree)

# SCAN SHIFT
SCAN_CHAIN_FILE = $(REPORTS)/scan_chains.txt
SCAN_SHIFT = $(OWN_CHECKS)/scan_shift
SCAN_MODELS = $(OWN_CHECKS)/cells/cells.v $(OWN_CHECKS)/fakeram_256x64.v models/fakeram7_64x28.sv

check-scan-shift: $(OWN_CHECKS)/cells/cells.v $(OWN_CHECKS)/fakeram_256x64.v
	@test -f $(SCAN_CHAIN_FILE) || { echo "scan_shift: FAIL: no chain description at $(SCAN_CHAIN_FILE), so no scanned netlist yet"; exit 1; }
	@test -n "$(LAYOUT_DB)" || { echo "scan_shift: FAIL: no scanned netlist, since $(BUILD) holds no layout database"; exit 1; }
	$(call export_netlist,$(LAYOUT_DB),$(SCAN_SHIFT)/netlist.v)
	tclsh scripts/scan_shift.tcl $(SCAN_SHIFT) $(SCAN_CHAIN_FILE) iex $(SCAN_SHIFT)/netlist.v $(SCAN_MODELS) scripts/scan_shift.sv

# The check passes on a small chained netlist, and fails on it with one chain
# cut or two lengths exchanged.
SCAN_CASE = $(OWN_CHECKS)/scan_case

check-scan-shift-fails: $(OWN_CHECKS)/cells/cells.v
	@mkdir -p $(SCAN_CASE)
	tclsh scripts/scan_shift.tcl $(SCAN_CASE)/good tests/cases/scan_chains_case.txt scan_chains_case \
	  tests/cases/scan_chains_case.v $(OWN_CHECKS)/cells/cells.v scripts/scan_shift.sv
	$(call expect_own_failure,tclsh scripts/scan_shift.tcl $(SCAN_CASE)/wrong_length tests/cases/scan_chains_wrong_length.txt \
	  scan_chains_case tests/cases/scan_chains_case.v $(OWN_CHECKS)/cells/cells.v scripts/scan_shift.sv,does not shift)
	sed 's/\.SI(chain2_q1)/.SI(1'"'"'b0)/' tests/cases/scan_chains_case.v > $(SCAN_CASE)/cut.v
	@! cmp -s tests/cases/scan_chains_case.v $(SCAN_CASE)/cut.v || { echo "$@: the chain was not cut"; exit 1; }
	$(call expect_own_failure,tclsh scripts/scan_shift.tcl $(SCAN_CASE)/cut tests/cases/scan_chains_case.txt \
	  scan_chains_case $(SCAN_CASE)/cut.v $(OWN_CHECKS)/cells/cells.v scripts/scan_shift.sv,does not shift)

# ERROR COUNTER SATURATION
# The bench's error_saturation case counts 65,538 tag parity errors on one way,
# about 2 ms of simulated time, so it runs here and not among the sign-off runs.
SATURATION = $(OWN_CHECKS)/error_saturation
SATURATION_MODELS = models/fakeram7_64x28.sv $(OWN_CHECKS)/fakeram_256x64.v $(OWN_CHECKS)/cells/cells.v
SATURATION_SECONDS = 900

# Builds the bench on the given RTL files into a folder.
define saturation_build
	@mkdir -p $(1)
	verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module iex_tb -Mdir $(1)/obj -o bench $(2) $(SATURATION_MODELS) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -5 $(1)/build.log; echo "error_saturation: FAIL: the bench does not build, see $(1)/build.log"; exit 1; }
endef

# Runs the case from a build folder. It passes only when the bench ends in time
# and prints its pass line and no failure.
saturation_run = { timeout $(SATURATION_SECONDS) $(1)/obj/bench +verilator+seed+1 +test=error_saturation \
  +period_ns=$(PERIOD_NS) > $(1)/run.log 2>&1; status=$$?; \
  grep -E '^(cycle [0-9]+: error_saturation|BENCH)|%Error|Assertion failed|walltime|cpu ' $(1)/run.log; \
  test $$status -ne 124 || echo "error_saturation: timed out after $(SATURATION_SECONDS) s"; \
  test $$status -eq 0 && grep -qx 'BENCH PASS' $(1)/run.log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)/run.log; }

check-error-saturation: $(OWN_CHECKS)/fakeram_256x64.v $(OWN_CHECKS)/cells/cells.v
	$(call saturation_build,$(SATURATION),$(RTL_FILES))
	@$(call saturation_run,$(SATURATION)) || { echo "error_saturation: FAIL, see $(SATURATION)/run.log"; exit 1; }

# The counter of a copy of the RTL wraps past 0xFFFF.
WRAPPING = $(OWN_CHECKS)/error_saturation_wrapping

check-error-saturation-fails: $(OWN_CHECKS)/fakeram_256x64.v $(OWN_CHECKS)/cells/cells.v
	@mkdir -p $(WRAPPING)
	sed 's/ && error_count\[way\] != 16.hFFFF)/)/' rtl/iex_config_regs.sv > $(WRAPPING)/iex_config_regs.sv
	@! cmp -s rtl/iex_config_regs.sv $(WRAPPING)/iex_config_regs.sv || { echo "$@: the saturation was not removed"; exit 1; }
	$(call saturation_build,$(WRAPPING),$(patsubst rtl/iex_config_regs.sv,$(WRAPPING)/iex_config_regs.sv,$(RTL_FILES)))
	$(call expect_own_failure,$(call saturation_run,$(WRAPPING)),PERR_WAY2 reads 00000000 after 65536 errors)
