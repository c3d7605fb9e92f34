{
  "top": "courser_rtx",
  "files": [
    "rtl/courser_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_state.sv",
    "rtl/sram_timer.sv",
    "rtl/sram_ring.sv",
    "rtl/ahb_slave.sv",
    "rtl/csr.sv",
    "rtl/timer_sweep.sv",
    "rtl/req_intake.sv",
    "rtl/ack_intake.sv",
    "rtl/lane_queue.sv",
    "rtl/rr_arbiter.sv",
    "rtl/xbar_pair.sv",
    "rtl/event_xbar.sv",
    "rtl/bank_fifo.sv",
    "rtl/bank_park.sv",
    "rtl/ctx_bank.sv",
    "rtl/regen_fifo.sv",
    "rtl/regenerator.sv",
    "rtl/hdr_merge.sv",
    "rtl/cpl_merge.sv",
    "rtl/courser_rtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "courser_tb",
    "files": [
      "model/courser_ref.sv",
      "tb/courser_stimulus.sv",
      "tb/courser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter+idle",
      "+test=nak+stale",
      "+test=rnr+rnr7",
      "+test=timeout+partner",
      "+test=exhaust",
      "+test=backpressure+volley",
      "+test=config+tail+overtake+trail",
      "+test=reset",
      "+test=park+refuse",
      "+test=order+chain+pace+queue",
      "+test=seeds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/courser_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
