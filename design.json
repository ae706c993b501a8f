{
 "top": "detmold_kkr",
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
  "rtl/kkr_lane.sv",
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
  "rtl/detmold_kkr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[0]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[1]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[2]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[3]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[4]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[5]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[6]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "lane_clk[7]",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "cfg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "detmold_kkr_tb",
  "files": [
   "tb/detmold_kkr_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=datapath",
   "+test=resets_alone",
   "+test=resets_min",
   "+test=lane_stop+lane_slip",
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
 "macros": [
  "fakeregfile_128x64",
  "kkr_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/detmold_kkr.func.sdc"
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