{
  "top": "pdcp_rx_reorder",
  "files": [
    "build/pdcp_rx_reorder_eco/copy/rtl/pdcp_pkg.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/clock_gate.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/clock_mux.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/sync_2ff.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/reset_sync.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/sram_256x64.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/regfile_128x64.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/sram_256x32.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/ingress_buffer.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/replay_queue.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/timer_scan.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/state_pipe.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/delivery_queue.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/update_queue.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/release_queue.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/walker.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/node_xbar.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/node_bank.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/node_allocator.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/release_engine.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/cdc_handshake.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/ring_node.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/csr_block.sv",
    "build/pdcp_rx_reorder_eco/copy/rtl/pdcp_rx_reorder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcp_tb",
    "files": [
      "build/pdcp_rx_reorder_eco/copy/tb/pdcp_ref_model.sv",
      "build/pdcp_rx_reorder_eco/copy/tb/pdcp_tb_pkg.sv",
      "build/pdcp_rx_reorder_eco/copy/tb/pdcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=2",
      "+test=pipeline +seed=3",
      "+test=expiry +seed=4",
      "+test=discard +seed=5",
      "+test=config +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=reset_offsets +seed=9",
      "+test=random_start +seed=10 +verilator+rand+reset+2",
      "+test=test_mode +seed=11",
      "+test=contexts +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pdcp_rx_reorder_eco/copy/tb/pdcp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_delivered_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
