{
  "top": "ccu_top",
  "files": [
    "rtl/ccu_clock_gate.v",
    "rtl/ccu_clock_mux.v",
    "rtl/ccu_port.v",
    "rtl/ccu_reset_sync.v",
    "rtl/ccu_sram_data.v",
    "rtl/ccu_sram_link.v",
    "rtl/ccu_sync.v",
    "rtl/ccu_top.v",
    "rtl/port_credit.v",
    "rtl/port_decide.v",
    "rtl/port_drain.v",
    "rtl/port_lane_sync.v",
    "rtl/port_rx_fifo.v",
    "rtl/port_throttle.v",
    "rtl/port_voq.v",
    "rtl/top_backpressure.v",
    "rtl/top_bank.v",
    "rtl/top_clock_root.v",
    "rtl/top_drain.v",
    "rtl/top_egress.v",
    "rtl/top_link_queue.v",
    "rtl/top_park_alloc.v",
    "rtl/top_park_queue.v",
    "rtl/top_parking.v",
    "rtl/top_rate_loop.v",
    "rtl/top_reset_root.v",
    "rtl/top_ring.v",
    "rtl/top_write_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pcs0_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs1_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs2_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs3_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs4_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs5_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs6_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs7_rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "pcs0_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs1_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs2_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs3_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs4_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs5_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs6_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs7_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcs0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs7_tx_rst_n",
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
    "top": "ccu_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "model/ccu_model.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=forward,ppm",
      "+test=congestion",
      "+test=recovery_late,ring,lanes",
      "+test=order",
      "+test=collide",
      "+test=resets",
      "+test=reset_min",
      "+test=link_reuse",
      "+test=tail_park,few_ports",
      "+test=drain_streams",
      "+test=recovery_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "ccu_port"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
