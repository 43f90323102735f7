{
  "top": "combiner",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/first_path.sv",
    "rtl/ingest.sv",
    "rtl/lane.sv",
    "rtl/lane_acc.sv",
    "rtl/lane_peak.sv",
    "rtl/peak_search.sv",
    "rtl/phase_gen.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/rotator.sv",
    "rtl/shift_xbar.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/stage_buffer.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/tap_file.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "combiner_tb",
    "files": [
      "tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=latency_recovery",
      "+test=latency_discard",
      "+test=arith",
      "+test=drift",
      "+test=lanes",
      "+test=config",
      "+test=backpressure",
      "+test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/combiner_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
