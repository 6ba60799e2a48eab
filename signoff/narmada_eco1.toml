# ============================================================================
# narmada_eco1.toml : sign-off configuration of ECO 1 (release 1.2)
# ============================================================================

include = ["signoff/narmada_eco1.limits.toml", "signoff/narmada_common.toml"]
design  = "build/eco1/src/design.json"
patience = 12

# The patched RTL's own synthesis is the reference of the equivalence check,
# and the ECO's final layout is judged.
[files]
synth = "build/eco1/synth/narmada_chip.v"
def   = "build/flow/results/ihp-sg13g2/narmada/eco1/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/narmada/eco1/6_final.gds"

# ---------------------------------------------------------------- decks
# The extra rules run in a drc run of their own, as for release 1.1.
[decks]
extra_rules = false

# ---------------------------------------------------------------- frozen layout
# A metal-only change on the final layout of release 1.1. Cells, fill cells,
# placement, ports, pins, outline and clock tree stay, and so do the wires,
# vias and fill from Metal4 up, since the ECO routes on Metal2 and Metal3.
[frozen]
start  = "build/flow/results/ihp-sg13g2/narmada/eco/6_final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 is made in Metal1 to Metal3 and Via1 and Via2 on the spare cells of release 1.1"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- power
# the sustained workload's overlap window, marked by the bench
[power]
mode    = "func"
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
