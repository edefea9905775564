{
 "top": "fbs",
 "files": [
  "rtl/fbs_pkg.sv",
  "rtl/fbs_sync.sv",
  "rtl/fbs_reset_sync.sv",
  "rtl/fbs_clock_gate.sv",
  "rtl/fbs_ram_256x64.sv",
  "rtl/fbs_regfile_128x64.sv",
  "rtl/fbs_fi.sv",
  "rtl/fbs_fb.sv",
  "rtl/fbs_sd.sv",
  "rtl/fbs_pt.sv",
  "rtl/fbs_ms.sv",
  "rtl/fbs_rp.sv",
  "rtl/fbs_cfg.sv",
  "rtl/fbs.sv",
  "rtl/macros/fakeram_256x64.sv",
  "rtl/macros/fakeregfile_128x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "apb_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fbs_tb",
  "files": [
   "tb/fbs_model.sv",
   "tb/fbs_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=join",
   "+test=split",
   "+test=limits_table",
   "+test=limits_queue",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=merge_order"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/fbs_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "tools/flow.mk",
  "sdc": [
   "constraints/fbs.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
