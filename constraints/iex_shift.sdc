source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# TEST MODE
# Scan test: scan_mode bypasses the reset synchronizer and holds every clock
# gate open. scan_en is left free, so that its paths to the SE pin of every
# scan flop and clock gate are timed on both clocks against its budget below,
# and the capture cycle (scan_en at 0) is timed at the shift period too.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK INTERFACES
# Each functional port keeps its share of the period from func.
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 4510 [get_ports {dec_valid* dec_op*}]
set_input_delay {*}$core -min 0 [get_ports {dec_valid* dec_op*}]
set_output_delay {*}$core -max 4510 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

set_output_delay {*}$core -max 5440 [get_ports rdr_*]
set_output_delay {*}$core -min 0 [get_ports rdr_*]

set_input_delay {*}$core -max 4000 [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports mem_* -filter "direction == input"]
set_output_delay {*}$core -max 5020 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports mem_* -filter "direction == output"]

set_input_delay {*}$core -max 5020 [get_ports cpx_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports cpx_* -filter "direction == input"]
set_output_delay {*}$core -max 5020 [get_ports cpx_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports cpx_* -filter "direction == output"]

# Scan ports meet the tester's logic, which gets half the period.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# AHB CLOCK INTERFACES
set fabric [at_mean_arrival hclk]

set_input_delay {*}$fabric -max 4000 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$fabric -max 4000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# Chain 7 shifts on hclk, and scan_en reaches its flops too, with the same
# 5,000 ps budget counted from hclk.
set_input_delay {*}$fabric -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# scan_en is one tester signal with a budget on each clock: its delay counted
# from clk is timed at the clk registers and clock gates, and its delay
# counted from hclk at the hclk ones. Counted from the other clock, the same
# transition crosses between asynchronous clocks. The crossing bound below
# counts from the launching edge and would take the port's 5,000 ps budget as
# part of one core period, so this crossing is bounded to one shift period,
# which holds the path inside the slice to the 5,000 ps left after the budget,
# as at the registers of its own clock. It has no hold check (below).
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# RESET
# With the synchronizer bypassed, rst_n is driven by the tester like a scan input.
set_input_delay {*}$core -max 5000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. The bridge passes a toggle through two-flop
# synchronizers and holds its address and data stable while they are used.
# Core to AHB side: bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Core to AHB side: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# AHB to core side: bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# AHB to core side: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
