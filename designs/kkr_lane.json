{
 "top": "kkr_lane",
 "files": [
  "rtl/kkr_pkg.sv",
  "rtl/kkr_tables_pkg.sv",
  "rtl/kkr_sync2.sv",
  "rtl/kkr_rst_sync.sv",
  "rtl/kkr_clk_mux.sv",
  "rtl/kkr_clk_gate.sv",
  "rtl/kkr_clk_buf.sv",
  "rtl/kkr_lookup.sv",
  "rtl/kkr_prefix_adder.sv",
  "rtl/kkr_booth_rows.sv",
  "rtl/kkr_carry_save_tree.sv",
  "rtl/kkr_lane_rx.sv",
  "rtl/kkr_lane_read.sv",
  "rtl/kkr_linearizer.sv",
  "rtl/kkr_log_sqrt.sv",
  "rtl/kkr_hilbert.sv",
  "rtl/kkr_phase.sv",
  "rtl/kkr_field.sv",
  "rtl/kkr_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "scan_clk",
   "period_ns": 0.941,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "lane_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst",
   "active": "high",
   "sync": true
  }
 ],
 "bench": {
  "top": "detmold_kkr_tb",
  "files": [
   "rtl/kkr_clock.sv",
   "rtl/kkr_coef.sv",
   "rtl/kkr_err_input.sv",
   "rtl/kkr_freeze.sv",
   "rtl/kkr_hist_ram.sv",
   "rtl/kkr_history.sv",
   "rtl/kkr_lane_health.sv",
   "rtl/kkr_lane_status.sv",
   "rtl/kkr_lms.sv",
   "rtl/kkr_reg_file.sv",
   "rtl/kkr_reg_port.sv",
   "rtl/detmold_kkr.sv",
   "tb/detmold_kkr_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.u_lane0",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=datapath",
   "+test=resets_alone",
   "+test=resets_min",
   "+test=lane_stop",
   "+test=lanes_apart",
   "+test=tags",
   "+test=freeze",
   "+test=lms",
   "+test=registers",
   "+test=phase",
   "+test=rounding"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/kkr_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/kkr_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}