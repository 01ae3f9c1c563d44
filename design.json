{
  "top": "skylark_dmc",
  "files": [
    "rtl/address_decode.sv",
    "rtl/be_frontend.sv",
    "rtl/be_queue.sv",
    "rtl/be_scheduler.sv",
    "rtl/buffers.sv",
    "rtl/cfg_regs.sv",
    "rtl/clkgen.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cmd_issue.sv",
    "rtl/cycle_timer.sv",
    "rtl/dfi_datapath.sv",
    "rtl/free_list.sv",
    "rtl/hc_frontend.sv",
    "rtl/hc_queue.sv",
    "rtl/l3_passthru.sv",
    "rtl/pattern_engine.sv",
    "rtl/regfile_64x64.sv",
    "rtl/register_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/skylark_dmc.sv",
    "rtl/slack_monitor.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ddr",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ddr_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cpu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "io_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skylark_dmc_tb",
    "files": [
      "sim/fakeram7_64x256.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/skylark_tb_pkg.sv",
      "tb/skylark_traffic_pkg.sv",
      "tb/divider_reference.sv",
      "tb/ddr4_device.sv",
      "tb/hc_agent.sv",
      "tb/be_agent.sv",
      "tb/l3_monitor.sv",
      "tb/hc_throughput.sv",
      "tb/test_sequencer.sv",
      "tb/skylark_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=alternate",
      "+test=config",
      "+test=ddr_reset",
      "+test=cpu_reset",
      "+test=io_reset",
      "+test=div_sync",
      "+test=refresh_slack",
      "+test=long_init",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/skylark_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}