{
  "top": "galago_tile",
  "files": [
    "rtl/galago_pkg.sv",
    "rtl/acc_bank.sv",
    "rtl/bank_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/crossbar.sv",
    "rtl/decoder.sv",
    "rtl/drain_pack.sv",
    "rtl/galago_tile.sv",
    "rtl/index_gen.sv",
    "rtl/lane_buffer.sv",
    "rtl/mul_array.sv",
    "rtl/slot_queue.sv",
    "rtl/tile_ctrl.sv",
    "rtl/weight_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.727,
      "target_ns": 0.727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "galago_pea_tb",
    "files": [
      "rtl/act_dist.sv",
      "rtl/ahb_regs.sv",
      "rtl/config_cdc.sv",
      "rtl/drain_arbiter.sv",
      "rtl/drain_merge.sv",
      "rtl/drain_skid.sv",
      "rtl/galago_pea.sv",
      "rtl/reset_sync.sv",
      "rtl/sequencer.sv",
      "rtl/sync_2ff.sv",
      "rtl/tuple_counter.sv",
      "rtl/weight_bcast.sv",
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
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/galago_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/galago_tile/setup.tcl",
    "sdc": [
      "constraints/galago_tile_1375_func.sdc",
      "constraints/galago_tile_1375_shift.sdc"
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
