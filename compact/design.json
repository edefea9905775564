{
 "top": "fbs",
 "files": [
  "build/compact/src/rtl/fbs_pkg.sv",
  "build/compact/src/rtl/fbs_sync.sv",
  "build/compact/src/rtl/fbs_reset_sync.sv",
  "build/compact/src/rtl/fbs_clock_gate.sv",
  "build/compact/src/rtl/fbs_ram_256x64.sv",
  "build/compact/src/rtl/fbs_regfile_128x64.sv",
  "build/compact/src/rtl/fbs_fi.sv",
  "build/compact/src/rtl/fbs_fb.sv",
  "build/compact/src/rtl/fbs_sd.sv",
  "build/compact/src/rtl/fbs_pt.sv",
  "build/compact/src/rtl/fbs_ms.sv",
  "build/compact/src/rtl/fbs_rp.sv",
  "build/compact/src/rtl/fbs_cfg.sv",
  "build/compact/src/rtl/fbs.sv",
  "build/compact/src/rtl/macros/fakeram_256x64.sv",
  "build/compact/src/rtl/macros/fakeregfile_128x64.sv"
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
   "build/compact/src/tb/fbs_model.sv",
   "build/compact/src/tb/fbs_tb.sv"
  ],
  "inc": [
   "build/compact/src/tb"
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
 "model": "build/compact/src/tb/fbs_model.sv",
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
