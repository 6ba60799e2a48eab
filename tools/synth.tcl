# ============================================================================
# synth.tcl : gatesyn script, narmada_chip to SG13G2 cells
# ============================================================================

# ---------------------------------------------------------------- libraries
# The first Liberty sets the units, and the macros come last.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# The LEF gives the process wires, so no wire load model is used.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# ---------------------------------------------------------------- cells
# Pads would otherwise serve as buffers, and scan flops are swapped in only
# after the floorplan. Clock gates are used only where the RTL places them.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_slgcp_1
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlygate*
    sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- registers
# Each register of the RTL keeps its own flop and stores its own value, not the
# complement, so that registers pair by name in the equivalence and scan checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- design
# A lane count other than the default is given for sizing runs alone.
if {[info exists ::env(SYNTH_LANES)]} {
    read_rtl -parameter SOLVER_LANES=$::env(SYNTH_LANES)
}
read_rtl -top narmada_chip {*}$::env(SYNTH_RTL)
read_sdc $::env(SYNTH_SDC)

# The kit cells inside the clock gate and clock multiplexer wrappers carry the
# generated clocks and cuts of the constraints, so they stay as written.
set_dont_touch [get_cells -hierarchical *u_cell -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical *u_cell -filter "ref_name =~ sg13g2_mux2_*"]

# ---------------------------------------------------------------- synthesis
# The scan flops that layout swaps in cost about 0.18 ns on every path, which
# the plain flops here do not show, so synthesis aims at 97 % of the period.
set_layout_estimate -figures {aim 0.97}
set_thread_count $::env(SYNTH_THREADS)
synthesize

# ---------------------------------------------------------------- results
set folder $::env(SYNTH_DIR)
report_results > $folder/synth_results.txt
report_cell_usage > $folder/synth_cells.txt
report_design_area > $folder/synth_area.txt
report_checks -path_count 20 > $folder/synth_paths.txt
write_register_record $folder/synth_registers.tsv
write_netlist $folder/narmada_chip.v
