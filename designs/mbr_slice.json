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
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "rtl/mbr_top.v",
      "rtl/mbr_admission.v",
      "rtl/mbr_apb_bridge.v",
      "rtl/mbr_buckets.v",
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
      "rtl/mbr_sp_256x64.v",
      "rtl/mbr_sync2.v",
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
      "+test=latency,batches +seed=1",
      "+test=order +seed=1",
      "+test=bucket +seed=1",
      "+test=throttle,fill +seed=1",
      "+test=park,lowest +seed=1",
      "+test=starve +seed=1",
      "+test=rowrun +seed=1",
      "+test=reweight +seed=1",
      "+test=credits,fetch +seed=1",
      "+test=reset,flush +seed=1",
      "+test=apb +seed=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mbr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbr_slice/settings.tcl",
    "sdc": [
      "constraints/mbr_slice_func.sdc"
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