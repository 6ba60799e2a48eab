# ============================================================================
# capture.sdc : scan capture mode constraints of narmada_chip
# ============================================================================

# Names follow the flat netlist, where synthesis joins levels with a dot.
set test_clock u_core.u_test_clock

# ---------------------------------------------------------------- mode
# Capture mode is entered with test_mode high and scan_en low, and the tester
# holds both there.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan flops take their enable from the register scan_enable_q, and case
# analysis on scan_en stops at that register, so its output is held low too.
# It changes only at the end of a round, followed by a round without pulses.
set_case_analysis 0 [get_pins $test_clock.scan_enable_q*/Q]

# The kit's scan flops put no condition on their SCD checks, so the timer keeps
# the chain links with SCE held low. Shift times the links, and capture cuts
# them so that it times the functional paths alone.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]

# ---------------------------------------------------------------- clk
create_clock -name clk -period 10.0 [get_ports clk]

# ---------------------------------------------------------------- clk_grp0 to clk_grp3
# In capture every group gate passes the same pulse of clk as group 0, one in
# four, so all groups capture on a common edge.
foreach group {0 1 2 3} {
    create_generated_clock -name clk_grp$group -source [get_ports clk] -edges {1 2 9} \
        [get_pins $test_clock.u_grp_gate$group.u_cell/GCLK]
}

# ---------------------------------------------------------------- drv_clk
# The divider is aligned to the stagger phase in test modes, so the drive
# clock rises with group 0 and stays high for 20 ns. It is made by the register
# drv_clk_q and counts at the output pin, with clk as master, so that its
# latency runs through the register and the pad. The drive domain runs on
# group 3 here, so drv_clk_div clocks nothing and is not defined.
create_generated_clock -name drv_clk -source [get_ports clk] -edges {1 5 9} [get_ports drv_clk]

# ---------------------------------------------------------------- clock multiplexers
# In test modes the sample domain runs on group 0 and the drive domain on
# group 3, so the functional input of each clock multiplexer is cut.
set_disable_timing -from A0 -to X [get_cells $test_clock.u_smp_mux.u_cell]
set_disable_timing -from A0 -to X [get_cells $test_clock.u_drv_mux.u_cell]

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

# ---------------------------------------------------------------- scan inputs and outputs
# Every port is a pad, and pad budgets count from the clock at its pin, so the
# delays name a group clock alone. The scan pins keep their shift budgets, on
# group 3 for the first flop of every chain and on group c/2 for the last flop
# of chain c, so that the port paths are timed alike in both test modes.
foreach chain {0 1 2 3 4 5 6 7} {
    set scan_input [get_ports "smp_data\[$chain\]"]
    set scan_output [get_ports "drv_data\[$chain\]"]
    set_input_delay -clock clk_grp3 -min 20.0 $scan_input
    set_input_delay -clock clk_grp3 -max 20.0 $scan_input
    set_output_delay -clock clk_grp[expr {$chain / 2}] -min 0.0 $scan_output
    set_output_delay -clock clk_grp[expr {$chain / 2}] -max 20.0 $scan_output
}

# ---------------------------------------------------------------- other port pins
set held_inputs [get_ports {smp_data[15] smp_data[14] smp_data[13] smp_data[12] smp_data[11] smp_data[10] smp_data[9] smp_data[8] smp_valid}]
set_input_delay -clock clk_grp0 -min 20.0 $held_inputs
set_input_delay -clock clk_grp0 -max 20.0 $held_inputs

set masked_outputs [get_ports {drv_data[15] drv_data[14] drv_data[13] drv_data[12] drv_data[11] drv_data[10] drv_data[9] drv_data[8] drv_valid sts_lock sts_alarm bist_done bist_fail}]
set_output_delay -clock drv_clk -min 0.0 $masked_outputs
set_output_delay -clock drv_clk -max 20.0 $masked_outputs

# The tester holds the other port inputs steady in test modes.
set_false_path -from $held_inputs

# The tester strobes only the scan outputs in test modes and masks the others.
set_false_path -to $masked_outputs

# ---------------------------------------------------------------- asynchronous inputs
set async_inputs [get_ports {tach rst_n bist_start}]

# The tach, reset and BIST pins have no clock at the tester. Each path from
# them is held within one core period, and hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
