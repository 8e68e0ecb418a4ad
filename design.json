{
  "top": "core",
  "files": [
    "rtl/core_pkg.sv",
    "rtl/pipe_pkg.sv",
    "rtl/pipe_decode.sv",
    "rtl/pipe_pair_buffer.sv",
    "rtl/pipe_window.sv",
    "rtl/pipe_redirect.sv",
    "rtl/pipe_thread.sv",
    "rtl/issue.sv",
    "rtl/regfile.sv",
    "rtl/apipe.sv",
    "rtl/epipe.sv",
    "rtl/delay_queue.sv",
    "rtl/sram_queue.sv",
    "rtl/multiplier.sv",
    "rtl/divider.sv",
    "rtl/pipeline.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv",
    "rtl/store_buffer.sv",
    "rtl/mem_wait_slots.sv",
    "rtl/miss_buffer.sv",
    "rtl/dcache.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_packet.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_node.sv",
    "rtl/core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "core_tb",
    "files": [
      "tb/check.sv",
      "tb/rv32.sv",
      "tb/memory_image.sv",
      "tb/device_model.sv",
      "tb/ref_model.sv",
      "tb/program_builder.sv",
      "tb/programs.sv",
      "tb/fetch_model.sv",
      "tb/bus_model.sv",
      "tb/ring_master.sv",
      "tb/core_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=hazards",
      "+test=halts,restart_late_store,restart_held_fill,restart_uncached_data,restart_stale_repeat,restart_reused_slot,misaligned_target",
      "+test=uncached,restart_uncached_hang",
      "+test=redirect,misaligned_target_late",
      "+test=backpressure",
      "+test=bus_error,write_back_error,halt_pending,error_pc_branch,error_pc_transfers",
      "+test=memory_order,miss_other_thread",
      "+test=fence,dependent_chain",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hilton, Nagarakatte and Roth, iCFP: Tolerating All-Level Cache Misses in In-Order Processors, HPCA 2009"
    ]
  }
}
