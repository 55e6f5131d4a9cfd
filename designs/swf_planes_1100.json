{
  "top": "swf_planes",
  "files": [
    "rtl/swf_banyan_element.sv",
    "rtl/swf_plane.sv",
    "rtl/swf_planes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "swf_slice_tb",
    "files": [
      "rtl/swf_clock_gate.sv",
      "rtl/swf_sram_64x256.sv",
      "rtl/swf_ingress.sv",
      "rtl/swf_dispatcher.sv",
      "rtl/swf_egress.sv",
      "rtl/swf_port_group.sv",
      "rtl/swf_sync.sv",
      "rtl/swf_reset_sync.sv",
      "rtl/swf_slot_sequencer.sv",
      "rtl/swf_payload_stage.sv",
      "rtl/swf_port_status.sv",
      "rtl/swf_ring_control.sv",
      "rtl/swf_ring_node.sv",
      "rtl/swf_slice.sv",
      "tb/swf_tb_pkg.sv",
      "tb/swf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_planes",
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=core_reset +period_ns=0.909",
      "+test=ring_reset +period_ns=0.909",
      "+test=full +period_ns=0.909",
      "+test=hotspot +period_ns=0.909",
      "+test=hotspot_share +period_ns=0.909",
      "+test=framing +period_ns=0.909",
      "+test=disable +period_ns=0.909",
      "+test=registers +period_ns=0.909",
      "+test=random +seed=1 +period_ns=0.909",
      "+test=random +seed=2 +period_ns=0.909",
      "+test=random +seed=3 +period_ns=0.909"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/swf_planes.toml",
    "sdc": [
      "constraints/swf_planes_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
