{
 "top": "fbs",
 "files": [
  "build/wide/src/rtl/fbs_pkg.sv",
  "build/wide/src/rtl/fbs_sync.sv",
  "build/wide/src/rtl/fbs_reset_sync.sv",
  "build/wide/src/rtl/fbs_clock_gate.sv",
  "build/wide/src/rtl/fbs_ram_256x64.sv",
  "build/wide/src/rtl/fbs_ram_256x256.sv",
  "build/wide/src/rtl/fbs_regfile_128x64.sv",
  "build/wide/src/rtl/fbs_fi.sv",
  "build/wide/src/rtl/fbs_fb.sv",
  "build/wide/src/rtl/fbs_sd.sv",
  "build/wide/src/rtl/fbs_pt.sv",
  "build/wide/src/rtl/fbs_ms.sv",
  "build/wide/src/rtl/fbs_rp.sv",
  "build/wide/src/rtl/fbs_cfg.sv",
  "build/wide/src/rtl/fbs.sv",
  "build/wide/src/rtl/macros/fakeram_256x64.sv",
  "build/wide/src/rtl/macros/fakeregfile_128x64.sv",
  "build/wide/src/rtl/macros/fakeram7_256x256.sv"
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
   "build/wide/src/tb/fbs_model.sv",
   "build/wide/src/tb/fbs_tb.sv"
  ],
  "inc": [
   "build/wide/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=join",
   "+test=split",
   "+test=limits_table",
   "+test=limits_queue",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=upgrade +seed=1",
   "+test=switch"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/wide/src/tb/fbs_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_256x256"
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
