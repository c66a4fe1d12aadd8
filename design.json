{
  "top": "sicuani_sar",
  "files": [
    "rtl/sar_pkg.sv",
    "rtl/sar_ctl.sv",
    "rtl/sar_ctl_ahb.sv",
    "rtl/sar_ctl_config.sv",
    "rtl/sar_ctl_counters.sv",
    "rtl/sar_ctl_regs.sv",
    "rtl/sar_egr_credit.sv",
    "rtl/sar_egr_far_route.sv",
    "rtl/sar_egr_parser.sv",
    "rtl/sar_egr_playout.sv",
    "rtl/sar_egr_round_robin.sv",
    "rtl/sar_egr_writer.sv",
    "rtl/sar_egress.sv",
    "rtl/sar_hec.sv",
    "rtl/sar_ing_arbiter.sv",
    "rtl/sar_ing_desc.sv",
    "rtl/sar_ing_far_route.sv",
    "rtl/sar_ing_gather.sv",
    "rtl/sar_ing_port.sv",
    "rtl/sar_ing_writer.sv",
    "rtl/sar_ingress.sv",
    "rtl/sar_lane.sv",
    "rtl/sar_lane_fifo.sv",
    "rtl/sar_lane_fifo_pointer.sv",
    "rtl/sar_lane_fill.sv",
    "rtl/sar_lane_pulse_sync.sv",
    "rtl/sar_lane_rx.sv",
    "rtl/sar_lane_tx.sv",
    "rtl/sar_reset_sync.sv",
    "rtl/sar_sram_128x64.sv",
    "rtl/sar_sram_256x64.sv",
    "rtl/sar_sram_64x256.sv",
    "rtl/sar_sync.sv",
    "rtl/sar_test_clock_mux.sv",
    "rtl/sar_tx_clock_mux.sv",
    "rtl/sicuani_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctl",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_rx0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_rx7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_tx50",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_tx25",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sicuani_sar_tb",
    "files": [
      "rtl/models/fakeram7_128x64.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/sar_tb_pkg.sv",
      "tb/sar_ref_model.sv",
      "tb/sar_tb_ahb_master.sv",
      "tb/sar_tb_fabric.sv",
      "tb/sar_tb_pcs_sink.sv",
      "tb/sar_tb_pcs_source.sv",
      "tb/sicuani_sar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate25",
      "+test=mixed",
      "+test=rate_switch",
      "+test=resets",
      "+test=reset_min",
      "+test=fabric_faults",
      "+test=credits",
      "+test=bursts",
      "+test=rx_errors",
      "+test=registers",
      "+test=ppm"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sar_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "sar_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sicuani_sar/config.mk",
    "sdc": [
      "sdc/sicuani_sar/drive.sdc",
      "sdc/sicuani_sar/func_50G.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
