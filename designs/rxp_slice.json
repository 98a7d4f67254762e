{
  "top": "rxp_slice",
  "files": [
    "rtl/rxp_pkg.sv",
    "rtl/rxp_clock_gate.sv",
    "rtl/rxp_sram_1r1w_128x64.sv",
    "rtl/rxp_sram_256x64.sv",
    "rtl/rxp_mbist.sv",
    "rtl/rxp_ingress.sv",
    "rtl/rxp_cache_state.sv",
    "rtl/rxp_take_queue.sv",
    "rtl/rxp_desc_cache.sv",
    "rtl/rxp_split.sv",
    "rtl/rxp_rotator.sv",
    "rtl/rxp_report.sv",
    "rtl/rxp_slice_control.sv",
    "rtl/rxp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxp_slice_tb",
    "files": [
      "tb/rxp_slice_tb_pkg.sv",
      "tb/rxp_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice_vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=peak +seed=1",
      "+test=minsize +seed=1",
      "+test=buffers +seed=1",
      "+test=hazards +seed=1",
      "+test=config +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset +seed=1",
      "+test=bist +seed=1 +sram_fault=fakeram_256x64",
      "+test=shift +seed=1 +sram_fault=fakeregfile_128x64",
      "+test=vectors +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rxp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxp_slice/config.mk",
    "sdc": [
      "constraints/rxp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
