# ============================================================================
# bist.sdc : memory BIST mode constraints of narmada_chip
# ============================================================================

# The BIST mode clocks and pins are those of the functional mode. Only the
# macro ports in use differ, and both are timed in either mode.
source [file join [file dirname [info script]] func.sdc]
