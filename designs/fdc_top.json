{
  "top": "fdc_top",
  "files": [
    "rtl/lib/fdc_clock_gate.sv",
    "rtl/lib/fdc_reset_retime.sv",
    "rtl/lib/fdc_reset_sync.sv",
    "rtl/lib/fdc_sram_1p_256x64.sv",
    "rtl/lib/fdc_sram_2p_256x32.sv",
    "rtl/lib/fdc_sync.sv",
    "rtl/engine/fdc_engine_twiddle.sv",
    "rtl/engine/fdc_engine_butterfly.sv",
    "rtl/engine/fdc_engine_datapath.sv",
    "rtl/engine/fdc_engine_control.sv",
    "rtl/engine/fdc_engine_bist.sv",
    "rtl/engine/fdc_engine.sv",
    "rtl/top/fdc_combine.sv",
    "rtl/top/fdc_event_sync.sv",
    "rtl/top/fdc_mbist.sv",
    "rtl/top/fdc_registers.sv",
    "rtl/top/fdc_sample_in.sv",
    "rtl/top/fdc_sequencer.sv",
    "rtl/top/fdc_slicer.sv",
    "rtl/top/fdc_spectrum_delay.sv",
    "rtl/top/fdc_sweep_products.sv",
    "rtl/top/fdc_tap.sv",
    "rtl/top/fdc_update.sv",
    "rtl/top/fdc_weight_sweep.sv",
    "rtl/top/fdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tst_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdc_top_tb",
    "files": [
      "tb/fdc_tb_ahb_master.sv",
      "tb/fdc_tb_jtag_driver.sv",
      "tb/fdc_tb_sample_driver.sv",
      "tb/fdc_tb_scenario.sv",
      "tb/fdc_tb_symbol_monitor.sv",
      "tb/fdc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_branch",
      "+test=idle",
      "+test=modulation",
      "+test=mode_change +case=fade +seed=1",
      "+test=mode_change +case=modes +seed=2",
      "+test=resets +seed=3",
      "+test=reset_crossing +seed=4",
      "+test=ahb_weights +seed=5",
      "+test=mbist",
      "+test=load",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fdc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fdc_top/setup.tcl",
    "sdc": [
      "flow/fdc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
