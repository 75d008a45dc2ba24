{
  "top": "kvc",
  "files": [
    "build/kvc_eco/src/rtl/kvc_pkg.sv",
    "build/kvc_eco/src/rtl/kvc_clock_gate.sv",
    "build/kvc_eco/src/rtl/kvc_reset_sync.sv",
    "build/kvc_eco/src/rtl/kvc_codebook_sram.sv",
    "build/kvc_eco/src/rtl/kvc_table_sram.sv",
    "build/kvc_eco/src/rtl/kvc_key_register.sv",
    "build/kvc_eco/src/rtl/kvc_sequencer.sv",
    "build/kvc_eco/src/rtl/kvc_distance_lane.sv",
    "build/kvc_eco/src/rtl/kvc_argmin_tree.sv",
    "build/kvc_eco/src/rtl/kvc_running_min.sv",
    "build/kvc_eco/src/rtl/kvc_value_quantizer.sv",
    "build/kvc_eco/src/rtl/kvc_input_parser.sv",
    "build/kvc_eco/src/rtl/kvc_page_manager.sv",
    "build/kvc_eco/src/rtl/kvc_output_packer.sv",
    "build/kvc_eco/src/rtl/kvc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvc_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram7_256x32.v",
      "models/ICGx1_ASAP7_75t_R.v",
      "build/kvc_eco/src/tb/kvc_model.sv",
      "build/kvc_eco/src/tb/kvc_bench.sv",
      "build/kvc_eco/src/tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=gaps +seed=3",
      "+test=codebook +seed=4",
      "+test=extremes +seed=5",
      "+test=pages +seed=6",
      "+test=clear +seed=7",
      "+test=malformed +seed=8",
      "+test=reset +seed=9",
      "+test=isolated +seed=10",
      "+test=paging +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/kvc_eco/src/tb/kvc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kvc_func.sdc",
      "constraints/kvc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "latency_over_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}