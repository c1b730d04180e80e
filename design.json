{
  "top": "pdcp_rx_reorder",
  "files": [
    "rtl/pdcp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/ingress_buffer.sv",
    "rtl/replay_queue.sv",
    "rtl/timer_scan.sv",
    "rtl/state_pipe.sv",
    "rtl/delivery_queue.sv",
    "rtl/update_queue.sv",
    "rtl/release_queue.sv",
    "rtl/walker.sv",
    "rtl/node_xbar.sv",
    "rtl/node_bank.sv",
    "rtl/node_allocator.sv",
    "rtl/release_engine.sv",
    "rtl/cdc_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/csr_block.sv",
    "rtl/pdcp_rx_reorder.sv"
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
      "tb/pdcp_ref_model.sv",
      "tb/pdcp_tb_pkg.sv",
      "tb/pdcp_tb.sv"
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
  "model": "tb/pdcp_ref_model.sv",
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