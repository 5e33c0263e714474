{
  "top": "mbr_slice",
  "files": [
    "rtl/mbr_slice.v",
    "rtl/mbr_clock_gate.v",
    "rtl/mbr_rf_128x64.v",
    "rtl/mbr_slice_enqueue.v",
    "rtl/mbr_slice_first.v",
    "rtl/mbr_slice_input.v",
    "rtl/mbr_slice_pick.v",
    "rtl/mbr_slice_rows.v",
    "rtl/mbr_slice_rr.v",
    "rtl/mbr_slice_selector.v",
    "rtl/mbr_slice_slot.v",
    "rtl/mbr_slice_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mbr_tb",
    "files": [
      "build/1ghz/eco13/src/rtl/mbr_top.v",
      "build/1ghz/eco13/src/rtl/mbr_admission.v",
      "build/1ghz/eco13/src/rtl/mbr_apb_bridge.v",
      "build/1ghz/eco13/src/rtl/mbr_buckets.v",
      "build/1ghz/eco13/src/rtl/mbr_config_register.v",
      "build/1ghz/eco13/src/rtl/mbr_crossbar.v",
      "build/1ghz/eco13/src/rtl/mbr_crossbar_queue.v",
      "build/1ghz/eco13/src/rtl/mbr_egress.v",
      "build/1ghz/eco13/src/rtl/mbr_egress_fifo.v",
      "build/1ghz/eco13/src/rtl/mbr_egress_port.v",
      "build/1ghz/eco13/src/rtl/mbr_ingress.v",
      "build/1ghz/eco13/src/rtl/mbr_ingress_age.v",
      "build/1ghz/eco13/src/rtl/mbr_lanes.v",
      "build/1ghz/eco13/src/rtl/mbr_occupancy.v",
      "build/1ghz/eco13/src/rtl/mbr_park.v",
      "build/1ghz/eco13/src/rtl/mbr_registers.v",
      "build/1ghz/eco13/src/rtl/mbr_release.v",
      "build/1ghz/eco13/src/rtl/mbr_reset_control.v",
      "build/1ghz/eco13/src/rtl/mbr_reset_sync.v",
      "build/1ghz/eco13/src/rtl/mbr_reweight.v",
      "build/1ghz/eco13/src/rtl/mbr_sp_256x64.v",
      "build/1ghz/eco13/src/rtl/mbr_sync2.v",
      "build/1ghz/eco13/src/model/mbr_model.sv",
      "build/1ghz/eco13/src/tb/mbr_tb.sv"
    ],
    "inc": [
      "build/1ghz/eco13/src/tb"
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
      "+test=reweight +seed=1",
      "+test=rowrun +seed=1",
      "+test=credits,fetch,apb +seed=1",
      "+test=reset,beside,flush +seed=1",
      "+test=parked,lowest +seed=1",
      "+test=parkflow,apberr +seed=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "build/1ghz/eco13/src/model/mbr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1ghz/mbr_slice.tcl",
    "sdc": [
      "constraints/mbr_slice_1ghz_func.sdc"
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
