{
  "top": "kvg_top",
  "files": [
    "build/eco/eco2/rtl/kvg_pkg.sv",
    "build/eco/eco2/rtl/kvg_top.sv",
    "build/eco/eco2/rtl/kvg_reset_pipe.sv",
    "build/eco/eco2/rtl/kvg_intake.sv",
    "build/eco/eco2/rtl/kvg_dedup_window.sv",
    "build/eco/eco2/rtl/kvg_translate.sv",
    "build/eco/eco2/rtl/kvg_park.sv",
    "build/eco/eco2/rtl/kvg_slot_manager.sv",
    "build/eco/eco2/rtl/kvg_distributor.sv",
    "build/eco/eco2/rtl/kvg_fill_port.sv",
    "build/eco/eco2/rtl/kvg_fetch_port.sv",
    "build/eco/eco2/rtl/kvg_config.sv",
    "build/eco/eco2/rtl/kvg_sram_2048x39.sv",
    "build/eco/eco2/rtl/kvg_sram_64x28.sv",
    "build/eco/eco2/rtl/kvg_part.sv",
    "build/eco/eco2/rtl/kvg_part_req_queue.sv",
    "build/eco/eco2/rtl/kvg_part_scheduler.sv",
    "build/eco/eco2/rtl/kvg_part_fill.sv",
    "build/eco/eco2/rtl/kvg_part_crossbar.sv",
    "build/eco/eco2/rtl/kvg_part_skid.sv",
    "build/eco/eco2/rtl/kvg_sram_256x128.sv",
    "build/eco/eco2/rtl/kvg_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvg_tb",
    "files": [
      "build/eco/eco2/model/kvg_ref_pkg.sv",
      "build/eco/eco2/tb/kvg_tb_pkg.sv",
      "build/eco/eco2/tb/kvg_tb.sv"
    ],
    "inc": [
      "build/eco/eco2/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=duplicates,evict_queued +seed=2",
      "+test=miss,evict_filling +seed=3",
      "+test=reuse +seed=4",
      "+test=config,evict_pointer +seed=5",
      "+test=backpressure,evict_races +seed=6",
      "+test=fill_errors,pending +seed=7",
      "+test=reset +seed=8",
      "+test=latency,evict_port +seed=9",
      "+test=invalid,evict_release_race +seed=10",
      "+test=random,evict_random +seed=11",
      "+test=random,evict_random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/eco2/model/kvg_ref_pkg.sv",
  "macros": [
    "kvg_part",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvg_top.cfg.tcl",
    "sdc": [
      "constraints/kvg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
