{
  "top": "ers_slice",
  "files": [
    "rtl/ers_pkg.sv",
    "rtl/lib/ers_clock_gate.sv",
    "rtl/lib/ers_sram_256x128.sv",
    "rtl/lib/ers_sram_256x64.sv",
    "rtl/lib/ers_sync_bit.sv",
    "rtl/lib/ers_sync_reset.sv",
    "rtl/ers_age_matrix.sv",
    "rtl/ers_assembly.sv",
    "rtl/ers_async_fifo.sv",
    "rtl/ers_bank.sv",
    "rtl/ers_classifier.sv",
    "rtl/ers_conn_cache.sv",
    "rtl/ers_conn_table.sv",
    "rtl/ers_core_reset.sv",
    "rtl/ers_counters.sv",
    "rtl/ers_crc16.sv",
    "rtl/ers_credit.sv",
    "rtl/ers_crossbar.sv",
    "rtl/ers_ddr_capture.sv",
    "rtl/ers_drain_hold.sv",
    "rtl/ers_event_sync.sv",
    "rtl/ers_handshake.sv",
    "rtl/ers_insert_rule.sv",
    "rtl/ers_link_framer.sv",
    "rtl/ers_link_reset.sv",
    "rtl/ers_link_rx.sv",
    "rtl/ers_near_queue.sv",
    "rtl/ers_output.sv",
    "rtl/ers_release_step.sv",
    "rtl/ers_ring.sv",
    "rtl/ers_ring_cfg.sv",
    "rtl/ers_ring_cnt.sv",
    "rtl/ers_ring_node.sv",
    "rtl/ers_rob_bank.sv",
    "rtl/ers_sched.sv",
    "rtl/ers_slice.sv",
    "rtl/ers_slot_copy.sv",
    "rtl/ers_slot_states.sv",
    "rtl/ers_wheel_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ers_slice_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/ers_tb_pkg.sv",
      "tb/ers_tb_link.sv",
      "tb/ers_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=duplicates",
      "+test=late",
      "+test=macro",
      "+test=overrun",
      "+test=span",
      "+test=reconfig +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_link +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ers_model.py",
  "macros": [
    "ers_link_rx",
    "ers_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "ICGx1_ASAP7_75t_L"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ers_slice.cfg",
    "sdc": [
      "constraints/ers_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
