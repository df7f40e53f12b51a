source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# TEST MODE
# Functional mode: scan shift off, reset synchronizer and clock gates not bypassed
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK INTERFACES
set core [at_mean_arrival clk]

set_input_delay {*}$core -max 530 [get_ports {dec_valid* dec_op*}]
set_input_delay {*}$core -min 0 [get_ports {dec_valid* dec_op*}]
set_output_delay {*}$core -max 530 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

set_output_delay {*}$core -max 640 [get_ports rdr_*]
set_output_delay {*}$core -min 0 [get_ports rdr_*]

set_input_delay {*}$core -max 470 [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports mem_* -filter "direction == input"]
set_output_delay {*}$core -max 590 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports mem_* -filter "direction == output"]

set_input_delay {*}$core -max 590 [get_ports cpx_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports cpx_* -filter "direction == input"]
set_output_delay {*}$core -max 590 [get_ports cpx_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports cpx_* -filter "direction == output"]

# Chains 0 to 6 shift on clk.
set_input_delay {*}$core -max 590 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Test controls come from the tester on the core clock
set_input_delay {*}$core -max 590 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# AHB CLOCK INTERFACES
set fabric [at_mean_arrival hclk]

set_input_delay {*}$fabric -max 1000 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$fabric -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# Chain 7 shifts on hclk.
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESET
# rst_n asserts at any time and the reset synchronizer releases it, so it is
# bounded like a crossing.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# In shift mode the tester releases rst_n like a scan input, and its removal at
# the synchronizer counts from the registers' mean clock arrival. The flow's
# hold repair reads these constraints alone, so the same minimum stands here.
# The maximum delay above still bounds the late side.
set_input_delay {*}$core 0 [get_ports rst_n]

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
