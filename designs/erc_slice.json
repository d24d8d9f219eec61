{
  "top": "erc_slice",
  "files": [
    "rtl/lib/erc_clock_gate.sv",
    "rtl/lib/erc_reset_sync.sv",
    "rtl/lib/erc_sram_256x64.sv",
    "rtl/lib/erc_sync.sv",
    "rtl/slice/erc_slice.sv",
    "rtl/slice/slice_copy_port.sv",
    "rtl/slice/slice_head_lookup.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_ring_node.sv",
    "rtl/slice/slice_table_access.sv",
    "rtl/slice/slice_walk_queue.sv",
    "rtl/slice/slice_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "erc_tb",
    "files": [
      "rtl/lib/erc_rf_128x64.sv",
      "rtl/top/erc_bank.sv",
      "rtl/top/erc_bank_cache.sv",
      "rtl/top/erc_bank_flow.sv",
      "rtl/top/erc_bank_free_queue.sv",
      "rtl/top/erc_bank_rmw.sv",
      "rtl/top/erc_count_merge.sv",
      "rtl/top/erc_free_port.sv",
      "rtl/top/erc_ingress.sv",
      "rtl/top/erc_ring_top.sv",
      "rtl/top/erc_ring_top_core.sv",
      "rtl/top/erc_station.sv",
      "rtl/top/erc_top.sv",
      "rtl/top/erc_txd_port.sv",
      "tb/erc_ref_model.sv",
      "tb/erc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_banks +seed=14",
      "+test=latency +seed=2",
      "+test=replication +seed=3",
      "+test=answer_timing +seed=4",
      "+test=hot_handle +seed=5",
      "+test=free_burst +seed=6",
      "+test=counter_errors +seed=7",
      "+test=ring_traffic +seed=8",
      "+test=credit_stall +seed=9",
      "+test=reset_traffic +seed=10 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=reset_sweep +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/erc_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
