{
  "top": "galeras_tsw",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/mii_rx.sv",
    "rtl/mii_tx.sv",
    "rtl/rx_port.sv",
    "rtl/tx_port.sv",
    "rtl/clock_monitor.sv",
    "rtl/psfp.sv",
    "rtl/fdb.sv",
    "rtl/header_stage.sv",
    "rtl/queue_manager.sv",
    "rtl/tx_select.sv",
    "rtl/reg_port.sv",
    "rtl/csr.sv",
    "rtl/clock_stop.sv",
    "rtl/pass_through.sv",
    "rtl/galeras_tsw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "mii0_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii1_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii2_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii3_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii4_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii5_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii0_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii1_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii2_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii3_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii4_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii5_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low"
    },
    {
      "port": "mii0_rx_rst_n",
      "active": "low"
    },
    {
      "port": "mii1_rx_rst_n",
      "active": "low"
    },
    {
      "port": "mii2_rx_rst_n",
      "active": "low"
    },
    {
      "port": "mii3_rx_rst_n",
      "active": "low"
    },
    {
      "port": "mii4_rx_rst_n",
      "active": "low"
    },
    {
      "port": "mii5_rx_rst_n",
      "active": "low"
    },
    {
      "port": "mii0_tx_rst_n",
      "active": "low"
    },
    {
      "port": "mii1_tx_rst_n",
      "active": "low"
    },
    {
      "port": "mii2_tx_rst_n",
      "active": "low"
    },
    {
      "port": "mii3_tx_rst_n",
      "active": "low"
    },
    {
      "port": "mii4_tx_rst_n",
      "active": "low"
    },
    {
      "port": "mii5_tx_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "galeras_tsw_tb",
    "files": [
      "tb/galeras_tsw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=12.05",
      "+test=cutthrough",
      "+test=fdb",
      "+test=psfp",
      "+test=gates",
      "+test=badfcs",
      "+test=resets",
      "+test=clockstop",
      "+test=regport",
      "+test=passthrough",
      "+test=admission",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/relay_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.1Q: the bridge, its architecture, data-plane actions and forwarding process",
      "Update on Cut-Through Forwarding (CTF)"
    ]
  }
}