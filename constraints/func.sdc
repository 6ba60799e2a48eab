# ============================================================================
# func.sdc : functional mode constraints of narmada_chip
# ============================================================================

# Names follow the flat netlist, where synthesis joins levels with a dot.
set test_clock u_core.u_test_clock

# ---------------------------------------------------------------- mode
# Functional mode is entered with both test pins low, and the board holds them
# there. Case analysis does not pass a register, so the registered scan enable,
# which follows the pins and is low from reset on, is held low as well.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins $test_clock.scan_enable_q*/Q]

# ---------------------------------------------------------------- clk
create_clock -name clk -period 8.695 [get_ports clk]

# ---------------------------------------------------------------- drv_clk_div
# The divided clock is defined on the clock gate after the divider register,
# because a clock on the register output stops the tree builder. The gate passes
# one pulse of clk in four, hence the edges.
create_generated_clock -name drv_clk_div -source [get_ports clk] -edges {1 2 9} \
    [get_pins $test_clock.u_drv_gate.u_cell/GCLK]

# ---------------------------------------------------------------- drv_clk
# The drive clock is the register drv_clk_q on clk, forwarded through its pad,
# so the drive port counts from the clock at the output pin. It is defined at
# the pin with clk as master, so that its latency runs through the tree, the
# register and the pad, and not on the register's output, which would stop
# the tree builder. It is high for two core cycles in four and rises with
# drv_clk_div.
create_generated_clock -name drv_clk -source [get_ports clk] -edges {1 5 9} [get_ports drv_clk]

# ---------------------------------------------------------------- smp_clk
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]

# ---------------------------------------------------------------- clock multiplexers
# The test pins are asynchronous inputs in this mode, so the test input of each
# clock multiplexer is cut, and the sample and drive domains see only their own clocks.
set_disable_timing -from A1 -to X [get_cells $test_clock.u_smp_mux.u_cell]
set_disable_timing -from A1 -to X [get_cells $test_clock.u_drv_mux.u_cell]

# ---------------------------------------------------------------- reset synchronizers
# Each reset synchronizer passes rst_n around its flops in test mode only. Its
# bypass input and select are cut here, so every domain reset is released on
# its own clock and rst_n is bounded at the synchronizers.
set reset_bypass [get_cells $test_clock.*_reset.u_cell]
set_disable_timing -from A1 -to X $reset_bypass
set_disable_timing -from S -to X $reset_bypass

# ---------------------------------------------------------------- margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- board
set_input_transition 1.0 [all_inputs]
set_load 2.0 [all_outputs]

# ---------------------------------------------------------------- sample port
# Every port is a pad, and pad budgets count from the clock at its pin, not
# from the mean arrival at the registers, so the delays name the clock alone.
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -min 2.0 $sample_inputs
set_input_delay -clock smp_clk -max 18.0 $sample_inputs

# Layout adds a gate u_scan_in_gate_<c> between smp_data[c] and the head of
# chain c. It passes scan data only in test mode, so its scan input is cut.
set scan_inputs [get_cells -quiet u_scan_in_gate_*]
if {[llength $scan_inputs]} {
    set_disable_timing -from A -to X $scan_inputs
}

# ---------------------------------------------------------------- drive port and status pins
set drive_outputs [get_ports {drv_data[*] drv_valid sts_lock sts_alarm bist_done bist_fail}]
set_output_delay -clock drv_clk -min 0.0 $drive_outputs
set_output_delay -clock drv_clk -max 14.0 $drive_outputs

# Layout adds a multiplexer u_scan_out_mux_<c> ahead of each scan output pad.
# The chain end passes it only in test mode, so its test input is cut.
set scan_outputs [get_cells -quiet u_scan_out_mux_*]
if {[llength $scan_outputs]} {
    set_disable_timing -from A1 -to X $scan_outputs
}

# ---------------------------------------------------------------- asynchronous inputs
set async_inputs [get_ports {tach rst_n bist_start}]

# The tach, reset and BIST pins have no clock at the board. Each path from
# them is held within one core period, and hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ---------------------------------------------------------------- sample to core crossing
# Gray pointers and FIFO words cross between the asynchronous sample clock and
# the core clock. Each crossing is held within one core period, with no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
