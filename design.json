{
 "top": "narmada_chip",
 "files": [
  "rtl/narmada_pkg.sv",
  "rtl/solver_pkg.sv",
  "rtl/sram_512x64.sv",
  "rtl/sram_256x48.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/smp_rx.sv",
  "rtl/async_fifo.sv",
  "rtl/pkt_parse.sv",
  "rtl/cfg_regs.sv",
  "rtl/angle_track.sv",
  "rtl/resampler.sv",
  "rtl/angle_buf.sv",
  "rtl/order_extract.sv",
  "rtl/solver_lane.sv",
  "rtl/solver_vectors.sv",
  "rtl/solver_amp.sv",
  "rtl/solver_seq.sv",
  "rtl/solver.sv",
  "rtl/order_synth.sv",
  "rtl/drv_tx.sv",
  "rtl/mbist.sv",
  "rtl/test_clock.sv",
  "rtl/narmada_core.sv",
  "rtl/narmada_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "smp_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "narmada_tb",
  "files": [
   "tb/drive_checker.sv",
   "tb/narmada_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=smoke+tach_mute",
   "+test=workload",
   "+test=config_in_solve+core_reset_frame",
   "+test=bist_mid_solve+core_reset_bist",
   "+test=extract_ahead+tach_clear_mark",
   "+test=reset_domains+core_reset_commit",
   "+test=reset_pin",
   "+test=tach_range",
   "+test=errors+tach_clear",
   "+test=bank_per_order+tach_restart",
   "+test=random_a",
   "+test=random_b+core_reset_held"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/narmada_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "sg13g2_IOPadIn",
  "sg13g2_IOPadOut16mA",
  "sg13g2_IOPadVdd",
  "sg13g2_IOPadVss",
  "sg13g2_IOPadIOVdd",
  "sg13g2_IOPadIOVss"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_solve_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
