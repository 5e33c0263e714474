{
 "top": "mbr_top",
 "files": [
  "rtl/mbr_top.v",
  "rtl/mbr_admission.v",
  "rtl/mbr_apb_bridge.v",
  "rtl/mbr_buckets.v",
  "rtl/mbr_clock_gate.v",
  "rtl/mbr_config_register.v",
  "rtl/mbr_crossbar.v",
  "rtl/mbr_crossbar_queue.v",
  "rtl/mbr_egress.v",
  "rtl/mbr_egress_fifo.v",
  "rtl/mbr_egress_port.v",
  "rtl/mbr_ingress.v",
  "rtl/mbr_ingress_age.v",
  "rtl/mbr_lanes.v",
  "rtl/mbr_occupancy.v",
  "rtl/mbr_park.v",
  "rtl/mbr_registers.v",
  "rtl/mbr_release.v",
  "rtl/mbr_reset_control.v",
  "rtl/mbr_reset_sync.v",
  "rtl/mbr_reweight.v",
  "rtl/mbr_rf_128x64.v",
  "rtl/mbr_slice.v",
  "rtl/mbr_slice_enqueue.v",
  "rtl/mbr_slice_first.v",
  "rtl/mbr_slice_input.v",
  "rtl/mbr_slice_pick.v",
  "rtl/mbr_slice_rows.v",
  "rtl/mbr_slice_rr.v",
  "rtl/mbr_slice_selector.v",
  "rtl/mbr_slice_slot.v",
  "rtl/mbr_slice_window.v",
  "rtl/mbr_sp_256x64.v",
  "rtl/mbr_sync2.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "mbr_tb",
  "files": [
   "model/mbr_model.sv",
   "tb/mbr_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency,batches,order +seed=1",
   "+test=bucket,buckets +seed=1",
   "+test=throttle,fill +seed=1",
   "+test=park,older,outside +seed=1",
   "+test=starve,corereset,backtoback +seed=1",
   "+test=reweight,stallrate +seed=1",
   "+test=rowrun +seed=1",
   "+test=credits,fetch,apb +seed=1",
   "+test=reset,beside,flush +seed=1",
   "+test=parked,lowest +seed=1",
   "+test=parkflow,apberr +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/mbr_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "mbr_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/1ghz/mbr_top.tcl",
  "sdc": [
   "constraints/mbr_top_1ghz_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_issue_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
