{
  "top": "rxp_top",
  "files": [
    "build/eco1/rtl/rxp_pkg.sv",
    "build/eco1/rtl/rxp_clock_gate.sv",
    "build/eco1/rtl/rxp_sram_1r1w_128x64.sv",
    "build/eco1/rtl/rxp_sram_256x64.sv",
    "build/eco1/rtl/rxp_mbist.sv",
    "build/eco1/rtl/rxp_ingress.sv",
    "build/eco1/rtl/rxp_cache_state.sv",
    "build/eco1/rtl/rxp_take_queue.sv",
    "build/eco1/rtl/rxp_desc_cache.sv",
    "build/eco1/rtl/rxp_split.sv",
    "build/eco1/rtl/rxp_rotator.sv",
    "build/eco1/rtl/rxp_report.sv",
    "build/eco1/rtl/rxp_slice_control.sv",
    "build/eco1/rtl/rxp_slice.sv",
    "build/eco1/rtl/rxp_sync.sv",
    "build/eco1/rtl/rxp_reset_sync.sv",
    "build/eco1/rtl/rxp_sram_256x256.sv",
    "build/eco1/rtl/rxp_sram_64x256.sv",
    "build/eco1/rtl/rxp_skid.sv",
    "build/eco1/rtl/rxp_fifo.sv",
    "build/eco1/rtl/rxp_port_register.sv",
    "build/eco1/rtl/rxp_look_map.sv",
    "build/eco1/rtl/rxp_ring_index.sv",
    "build/eco1/rtl/rxp_prefetch.sv",
    "build/eco1/rtl/rxp_fill_port.sv",
    "build/eco1/rtl/rxp_completion.sv",
    "build/eco1/rtl/rxp_config.sv",
    "build/eco1/rtl/rxp_clock_control.sv",
    "build/eco1/rtl/rxp_tap.sv",
    "build/eco1/rtl/rxp_bist_control.sv",
    "build/eco1/rtl/rxp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxp_top_tb",
    "files": [
      "build/eco1/tb/rxp_top_tb_pkg.sv",
      "build/eco1/tb/rxp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=peak +seed=1",
      "+test=minsize +seed=1",
      "+test=buffers +seed=1",
      "+test=config +seed=1",
      "+test=order +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset +seed=1",
      "+test=bist +seed=1 +sram_fault",
      "+test=bist_reset +seed=1",
      "+test=shift +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rxp_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rxp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxp_top/config.mk",
    "sdc": [
      "constraints/rxp_top_func.sdc"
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
