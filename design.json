{
  "top": "galago_pea",
  "files": [
    "rtl/galago_pkg.sv",
    "rtl/acc_bank.sv",
    "rtl/act_dist.sv",
    "rtl/ahb_regs.sv",
    "rtl/bank_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/config_cdc.sv",
    "rtl/crossbar.sv",
    "rtl/decoder.sv",
    "rtl/drain_arbiter.sv",
    "rtl/drain_merge.sv",
    "rtl/drain_pack.sv",
    "rtl/drain_skid.sv",
    "rtl/galago_pea.sv",
    "rtl/galago_tile.sv",
    "rtl/index_gen.sv",
    "rtl/lane_buffer.sv",
    "rtl/mul_array.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/slot_queue.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tuple_counter.sv",
    "rtl/weight_bcast.sv",
    "rtl/weight_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "galago_pea_tb",
    "files": [
      "tb/galago_tb_pkg.sv",
      "tb/galago_stream_driver.sv",
      "tb/galago_drain_receiver.sv",
      "tb/galago_ahb_master.sv",
      "tb/galago_pea_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conv1x1",
      "+test=drain_stall",
      "+test=edge_cases",
      "+test=ahb,busy_done",
      "+test=compute_reset,start_dropped,reset_offer",
      "+test=fabric_reset",
      "+test=bank_conflict",
      "+test=tap_evict",
      "+test=latency",
      "+test=layer_order,start_ignored,withdraw",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/galago_model.py",
  "macros": [
    "galago_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/galago_pea/setup.tcl",
    "sdc": [
      "constraints/galago_pea_func.sdc",
      "constraints/galago_pea_shift.sdc"
    ]
  },
  "goal": {
    "figure": "mac_utilization_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
