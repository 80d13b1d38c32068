{
  "top": "dpe",
  "files": [
    "rtl/dpe.v",
    "rtl/dpe_ahb.v",
    "rtl/dpe_atan.v",
    "rtl/dpe_atan_table.v",
    "rtl/dpe_axis_in.v",
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_column.v",
    "rtl/dpe_delay.v",
    "rtl/dpe_depth.v",
    "rtl/dpe_divide.v",
    "rtl/dpe_filter.v",
    "rtl/dpe_lane.v",
    "rtl/dpe_phasor.v",
    "rtl/dpe_ray.v",
    "rtl/dpe_regs.v",
    "rtl/dpe_reset_sync.v",
    "rtl/dpe_scale.v",
    "rtl/dpe_sqrt.v",
    "rtl/dpe_sram_128x64.v",
    "rtl/dpe_sram_256x128.v",
    "rtl/dpe_sram_256x64.v",
    "rtl/dpe_sync.v",
    "rtl/dpe_unwrap.v",
    "rtl/dpe_wiggle.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    }
  ],
  "bench": {
    "top": "dpe_tb",
    "files": [
      "tb/dpe_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=tables",
      "+test=corners",
      "+test=far",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=framing",
      "+test=ahb_errors",
      "+test=abort",
      "+test=idle_end",
      "+test=disable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Ultra-Low-Power RISC-V Dedicated Processor for IToF Sensor, Computer Engineering, 2022, section 2.1"
    ]
  }
}
