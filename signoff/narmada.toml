# ============================================================================
# narmada.toml : sign-off configuration of the flat chip
# ============================================================================

include = "signoff/narmada.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/narmada_chip.v"
def   = "build/flow/results/ihp-sg13g2/narmada/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/narmada/base/6_final.gds"

# ---------------------------------------------------------------- corners
# pad cells time with the kit's I/O libraries at the matching core corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ---------------------------------------------------------------- ports
# board load on every pad
[[timing.port]]
name    = "*"
load_ff = 2000

# ---------------------------------------------------------------- power
# the sustained workload's overlap window, marked by the bench
[power]
mode    = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
