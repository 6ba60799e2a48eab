# ============================================================================
# equiv_netlist.tcl : netlist of a saved stage for eqcheck
# ============================================================================

read_db $::env(NETLIST_DB)
if {[info exists ::env(NETLIST_FILE)]} {
    write_verilog $::env(NETLIST_FILE)
}

# Bond pads, the ring's corners and fillers, and the supply pads carry no
# logic and have no counterpart in the reference, so the copy that the
# checker reads leaves them out.
write_verilog -remove_cells {
    bondpad_70x70
    sg13g2_Corner
    sg13g2_Filler*
    sg13g2_IOPadVdd
    sg13g2_IOPadVss
    sg13g2_IOPadIOVdd
    sg13g2_IOPadIOVss
} $::env(NETLIST_COPY)
