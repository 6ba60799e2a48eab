# Narmada-ANC chip: limits from the specification's targets

kind = "block"
kit  = "ihp-sg13g2"

# planned size about 98,000 cells at two solver lanes, corrected from the first estimate of 32,000 by the
# first synthesis; the check allows the synthesized netlist 1.5 times the plan, 147,000 logic cells
cells = 98000

# slow 1.08 V 125 C for setup, fast for hold, typical for power and IR drop
[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 24 mV (2% of 1.2 V) at 1.25 times the workload's peak; static drop scales with current, so 1.6% at the workload itself
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# crossings and asynchronous inputs (tach, reset, test pins) are bounded within one core period
max_delay_ns = 8.695

# ---------------------------------------------------------------- clocks
# core clock, 115 MHz from the pad
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

# core pad during scan, 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.26]

# stagger group clocks, 25 MHz, offset by 10 ns in shift and common in capture
[[timing.clock]]
name           = "clk_grp*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# drive port clock, core/4, internal and forwarded
[[timing.clock]]
name           = "drv_clk*"
modes          = ["func", "bist"]
period_ns      = 34.78
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "drv_clk*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]
optional       = true

# sample port clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name           = "smp_clk"
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------- ports
# sample port, source-synchronous to smp_clk
[[timing.port]]
name     = "smp_data"
modes    = ["func", "bist"]
input_ns = [2.0, 18.0]

[[timing.port]]
name     = "smp_valid"
modes    = ["func", "bist"]
input_ns = [2.0, 18.0]

# drive port and status pins, on the forwarded core/4 clock
[[timing.port]]
name      = "drv_data"
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]

[[timing.port]]
name      = "drv_valid"
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]

[[timing.port]]
name      = "sts_*"
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]

[[timing.port]]
name      = "bist_done"
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]

[[timing.port]]
name      = "bist_fail"
modes     = ["func", "bist"]
output_ns = [0.0, 14.0]

# scan in and out on the port data pins
[[timing.port]]
name     = "smp_data"
modes    = ["shift", "capture"]
input_ns = [20.0, 20.0]

[[timing.port]]
name      = "drv_data"
modes     = ["shift", "capture"]
output_ns = [0.0, 20.0]

# ---------------------------------------------------------------- throughput
# longest solve of the workload run, revolution mark to last amplitude write, at 2 lanes
[[goal]]
figure = "bench_solve_cycles"
max    = 4000

# ---------------------------------------------------------------- outline
# core fixed at RTL freeze for 53% utilization: 3,199.68 x 2,173.50 um, within two rows
[[goal]]
figure = "core_area_um2"
min    = 6930000
max    = 6980000

# die 4,000.00 x 2,977.28 um, its width set by the south pads; at most one row more
[[goal]]
figure = "die_area_um2"
max    = 11925000
