{
  "top": "sar_lane",
  "files": [
    "rtl/sar_pkg.sv",
    "rtl/sar_lane.sv",
    "rtl/sar_lane_fifo.sv",
    "rtl/sar_lane_fifo_pointer.sv",
    "rtl/sar_lane_fill.sv",
    "rtl/sar_lane_pulse_sync.sv",
    "rtl/sar_lane_rx.sv",
    "rtl/sar_lane_tx.sv",
    "rtl/sar_reset_sync.sv",
    "rtl/sar_sync.sv",
    "rtl/sar_tx_clock_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sicuani_sar_tb",
    "files": [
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
      "rtl/sar_sram_128x64.sv",
      "rtl/sar_sram_256x64.sv",
      "rtl/sar_sram_64x256.sv",
      "rtl/sar_test_clock_mux.sv",
      "rtl/sicuani_sar.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sar_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sar_lane/config.mk",
    "sdc": [
      "sdc/sar_lane/func_50G.sdc"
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
