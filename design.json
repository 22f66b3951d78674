{
  "top": "dms",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cfg_regs.sv",
    "rtl/chroma_nr.sv",
    "rtl/chroma_store.sv",
    "rtl/clock_gate.sv",
    "rtl/csc.sv",
    "rtl/data_delay.sv",
    "rtl/diff_store.sv",
    "rtl/dms.sv",
    "rtl/green_interp.sv",
    "rtl/line_position.sv",
    "rtl/line_ring.sv",
    "rtl/luma_nr.sv",
    "rtl/luma_store.sv",
    "rtl/pipe_ctrl.sv",
    "rtl/pix_in.sv",
    "rtl/pix_out.sv",
    "rtl/position_delay.sv",
    "rtl/raw_store.sv",
    "rtl/rb_refine.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_line.sv",
    "rtl/sync_2ff.sv",
    "rtl/var_blend.sv",
    "rtl/window_columns.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dms_tb",
    "files": [
      "tb/dms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=toggle +seed=2",
      "+test=malformed +seed=3",
      "+test=reset_pix +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=commit_cfg +seed=6",
      "+test=commit_pix +seed=7",
      "+test=commit_stripe +seed=8",
      "+test=geometry +seed=9",
      "+test=registers +seed=10",
      "+test=directed +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A 30-frames/s megapixel real-time CMOS image processor, IEEE JSSC, November 2000"
    ]
  }
}
