# ============================================================================
# narmada.toml : sign-off configuration of the flat chip
# ============================================================================

include = ["signoff/narmada.limits.toml", "signoff/narmada_common.toml"]
design  = "design.json"
patience = 12

[files]
synth = "build/flow/synth/narmada_chip.v"
def   = "build/flow/results/ihp-sg13g2/narmada/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/narmada/eco/6_final.gds"

# ---------------------------------------------------------------- decks
# The extra rules take over two hours on this die, most of it in one deck on
# a single thread. They ran complete on the r10 layout (run r11) and on the
# final layout in a drc run of their own (run r12); routine runs leave them out.
[decks]
extra_rules = false

# ---------------------------------------------------------------- power
# the sustained workload's overlap window, marked by the bench
[power]
mode    = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
