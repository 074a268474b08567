{
 "top": "lonato_rvr",
 "files": [
  "build/rev4/src/rtl/rvr_sync.sv",
  "build/rev4/src/rtl/rvr_reset_sync.sv",
  "build/rev4/src/rtl/rvr_clock_gate.sv",
  "build/rev4/src/rtl/rvr_sram_256x16.sv",
  "build/rev4/src/rtl/rvr_sram_256x32.sv",
  "build/rev4/src/rtl/rvr_sram_256x48.sv",
  "build/rev4/src/rtl/rvr_demod.sv",
  "build/rev4/src/rtl/rvr_rotate.sv",
  "build/rev4/src/rtl/rvr_window.sv",
  "build/rev4/src/rtl/rvr_autocorr.sv",
  "build/rev4/src/rtl/rvr_fft_stage.sv",
  "build/rev4/src/rtl/rvr_fft.sv",
  "build/rev4/src/rtl/rvr_lane_control.sv",
  "build/rev4/src/rtl/rvr_lane.sv",
  "build/rev4/src/rtl/rvr_decision.sv",
  "build/rev4/src/rtl/rvr_sequencer.sv",
  "build/rev4/src/rtl/rvr_log2.sv",
  "build/rev4/src/rtl/rvr_normalize.sv",
  "build/rev4/src/rtl/rvr_cordic.sv",
  "build/rev4/src/rtl/rvr_dealias.sv",
  "build/rev4/src/rtl/rvr_reorder.sv",
  "build/rev4/src/rtl/rvr_censored_count.sv",
  "build/rev4/src/rtl/rvr_regs.sv",
  "build/rev4/src/rtl/lonato_rvr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.4516,
   "target_ns": 6.4516
  },
  {
   "port": "s_axi_aclk",
   "period_ns": 12.9032,
   "target_ns": 12.9032
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lonato_rvr_tb",
  "files": [
   "build/rev4/src/tb/lonato_rvr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_both +seed=1 +rounds=8",
   "+test=tables",
   "+test=core_reset_axi",
   "+test=stall",
   "+test=gaps +seed=1",
   "+test=length",
   "+test=registers",
   "+test=censored",
   "+test=recovery_boundary"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/rev4/src/model/rvr_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_recovered_gate_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
