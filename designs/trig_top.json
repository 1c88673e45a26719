{
  "top": "trig_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_line.sv",
    "rtl/sram_record.sv",
    "rtl/qf_input.sv",
    "rtl/qf_road.sv",
    "rtl/qf_select.sv",
    "rtl/qf_stereo.sv",
    "rtl/qf_time.sv",
    "rtl/qf_line.sv",
    "rtl/qf_pack.sv",
    "rtl/qf_config.sv",
    "rtl/quad_fit.sv",
    "rtl/pair_fit.sv",
    "rtl/z_hist.sv",
    "rtl/veto_form.sv",
    "rtl/record_buf.sv",
    "rtl/apb_if.sv",
    "rtl/cfg_station.sv",
    "rtl/cfg_regs.sv",
    "rtl/trig_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.792,
      "target_ns": 11.792
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trig_tb",
    "files": [
      "tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=registers",
      "+test=readout",
      "+test=reset_clk +seed=1",
      "+test=reset_clk +seed=11",
      "+test=reset_apb +seed=2",
      "+test=reset_apb +seed=12",
      "+test=reset_both +seed=3",
      "+test=reset_both +seed=13",
      "+test=reset_part +seed=4",
      "+test=reset_part +seed=14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trigger.py",
  "macros": [
    "quad_fit",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/trig_top/config.mk",
    "sdc": [
      "constraints/trig_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
