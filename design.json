{
  "top": "sdp_top",
  "files": [
    "rtl/sdp_pkg.sv",
    "rtl/sdp_bank.sv",
    "rtl/sdp_cfg.sv",
    "rtl/sdp_clock_gate.sv",
    "rtl/sdp_fb.sv",
    "rtl/sdp_fb_queue.sv",
    "rtl/sdp_fb_ring.sv",
    "rtl/sdp_fb_tx.sv",
    "rtl/sdp_ingress.sv",
    "rtl/sdp_linemgr.sv",
    "rtl/sdp_rdissue.sv",
    "rtl/sdp_reset.sv",
    "rtl/sdp_sched.sv",
    "rtl/sdp_sched_choose.sv",
    "rtl/sdp_sched_lane.sv",
    "rtl/sdp_sched_pick.sv",
    "rtl/sdp_sched_pop.sv",
    "rtl/sdp_sram_2p.sv",
    "rtl/sdp_sram_sp.sv",
    "rtl/sdp_sync.sv",
    "rtl/sdp_top.sv",
    "rtl/sdp_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sdp_tb",
    "files": [
      "tb/sdp_ref_pkg.sv",
      "tb/sdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=starve,queue_fill",
      "+test=reject,ports",
      "+test=reset,lane_blip,map_reset",
      "+test=export_back,ring_stall",
      "+test=export_split,drr",
      "+test=remote_close,chain_race",
      "+test=backpressure,port_abort",
      "+test=rebind,nak,map_close",
      "+test=port_down,pair_cap,map_open",
      "+test=reuse,map_edge,map_gap,abort_empty",
      "+test=config,failover,map_live"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sdp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
