# ============================================================================
# narmada_common.toml : views, modes, crossings and ports of both layouts
# ============================================================================

# ---------------------------------------------------------------- corners
# the three corners of the specification; the I/O cells bring their own views below
[[corner]]
name      = "slow_1p08V_125C"
[[corner]]
name      = "typ_1p20V_25C"
[[corner]]
name      = "fast_1p32V_m40C"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# bond pads that the pad ring places over every I/O cell
[[macro]]
name = "bondpad_70x70"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib  = { slow = "signoff/views/bondpad_70x70.lib", typical = "signoff/views/bondpad_70x70.lib", fast = "signoff/views/bondpad_70x70.lib" }
model = ["signoff/views/bondpad_70x70.v"]

# I/O cells of the pad ring, with the kit's views
[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler200"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler400"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler1000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler2000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler4000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler10000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_IOPadIn"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["signoff/views/sg13g2_io_pads.v"]
[[macro]]
name = "sg13g2_IOPadOut16mA"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["signoff/views/sg13g2_io_pads.v"]
[[macro]]
name = "sg13g2_IOPadVdd"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["signoff/views/sg13g2_io_pads.v"]
[[macro]]
name = "sg13g2_IOPadVss"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["signoff/views/sg13g2_io_pads.v"]
[[macro]]
name = "sg13g2_IOPadIOVdd"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["signoff/views/sg13g2_io_pads.v"]
[[macro]]
name = "sg13g2_IOPadIOVss"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["signoff/views/sg13g2_io_pads.v"]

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

# ---------------------------------------------------------------- coverage
# code that no input reaches in the chip as built
[[coverage.exclude]]
module = "angle_track"
text   = ["if (slot_free) begin"]
reason = "the resampler queue holds four points and a frame emits at most three, which drain in 24 core cycles, while the next frame needs at least 33 cycles to cross the FIFO, so a point never waits"

[[coverage.exclude]]
module = "order_extract"
text   = ["value > 39'sd8388607", "value < -39'sd8388608"]
reason = "a correlation sum is at most 128 x 32768 x 32767, which is 8,388,352 after the shift by 14 and inside the 24-bit range, so the clamp never acts"

[[coverage.exclude]]
module = "mbist"
text   = ["default: begin"]
reason = "six states in a three-bit code, and no input leads to an unused code"

[[coverage.exclude]]
module = "mbist"
text   = ["(|wide_mismatch_q) || (|narrow_mismatch_q)"]
reason = "set only when a macro reads back other than was written, which the fault-free macro models never do, and no pin can inject a fault"

[[coverage.exclude]]
module = "order_synth"
text   = ["(swap_frames == 8'd0) ? 8'd1"]
reason = "the register block already reads a SWAP of 0 as 1, so swap_frames is never 0 here"

[[coverage.exclude]]
module = "solver"
text   = ["tm_read[1] && tm_macro[1]", "op_s2.error_b) ? err_dout"]
reason = "the second matrix read and the second error read are issued only at SOLVER_LANES = 3, and the chip is built with 2"

[[coverage.exclude]]
module = "solver_lane"
text   = ["lane_s2.source ?"]
reason = "a lane takes its operands from the second order only at SOLVER_LANES = 3, and the chip is built with 2"

# ---------------------------------------------------------------- scan
# Scan flops, the gates at the scan inputs and the multiplexers ahead of the
# scan outputs are added in layout and compared in functional mode.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0 }
stage  = "layout"
reason = "scan is added in layout, after synthesis"

# ---------------------------------------------------------------- crossings
# In test modes each reset synchronizer passes rst_n around its flops, and
# the tester moves rst_n only with the clocks stopped.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "reset bypass in test modes, moved by the tester with the clocks stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_test_clock.smp_hold_q"]
reason = "pin reset and the sample domain's stretched reset, each released through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["tach", "bist_start"]
reason = "asynchronous pins, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_async_fifo.wr_gray_q", "u_core.u_async_fifo.rd_gray_q", "u_core.u_async_fifo.overflow_toggle_q"]
reason = "Gray pointers and the overflow toggle of the sample FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_async_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

# In test modes the sample port registers run on clk_grp0, and the tester
# holds every sample pin that is not a scan input.
[[crossing]]
scheme = "other"
from   = ["smp_data", "smp_valid"]
modes  = ["shift", "capture"]
reason = "port pins held by the tester in test modes"

# ---------------------------------------------------------------- ports
# board load on every pad
[[timing.port]]
name    = "*"
load_ff = 2000

# the valid pin is held by the tester in test modes and timed like the scan inputs
[[timing.port]]
name     = "smp_valid"
modes    = ["shift", "capture"]
input_ns = [20.0, 20.0]
