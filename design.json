{
  "top": "margam_te",
  "files": [
    "rtl/margam_clock_gate.sv",
    "rtl/margam_reset_sync.sv",
    "rtl/margam_skid.sv",
    "rtl/margam_sram_64x256.sv",
    "rtl/margam_sram_256x128.sv",
    "rtl/margam_regfile_128x64.sv",
    "rtl/margam_crc32c.sv",
    "rtl/margam_comparator.sv",
    "rtl/margam_window_check.sv",
    "rtl/margam_result.sv",
    "rtl/margam_regs.sv",
    "rtl/margam_host_intake.sv",
    "rtl/margam_tower.sv",
    "rtl/margam_rsp_intake.sv",
    "rtl/margam_staging.sv",
    "rtl/margam_step.sv",
    "rtl/margam_request.sv",
    "rtl/margam_te.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "margam_te_tb",
    "files": [
      "tb/margam_te_tb_pkg.sv",
      "tb/margam_te_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/lists.txt"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lists",
      "+test=checks",
      "+test=tags",
      "+test=registers",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=resets_min",
      "+test=timeout_unanswered",
      "+test=timeout_visit",
      "+test=timeout_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/margam_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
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
    "documents": []
  }
}
