{
  "top": "rsp_bank",
  "files": [
    "build/eco2/src/rtl/rsp_pkg.sv",
    "build/eco2/src/rtl/rsp_sync.sv",
    "build/eco2/src/rtl/rsp_reset_sync.sv",
    "build/eco2/src/rtl/rsp_clock_gate.sv",
    "build/eco2/src/rtl/rsp_sram_2p.sv",
    "build/eco2/src/rtl/rsp_sram_1p.sv",
    "build/eco2/src/rtl/rsp_slot_control.sv",
    "build/eco2/src/rtl/rsp_fold.sv",
    "build/eco2/src/rtl/rsp_lane.sv",
    "build/eco2/src/rtl/rsp_correlator.sv",
    "build/eco2/src/rtl/rsp_window_store.sv",
    "build/eco2/src/rtl/rsp_bank_registers.sv",
    "build/eco2/src/rtl/rsp_ring_node.sv",
    "build/eco2/src/rtl/rsp_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsp_tb",
    "files": [
      "build/eco2/src/rtl/rsp_magnitude.sv",
      "build/eco2/src/rtl/rsp_peak_edge.sv",
      "build/eco2/src/rtl/rsp_interpolator.sv",
      "build/eco2/src/rtl/rsp_resolver.sv",
      "build/eco2/src/rtl/rsp_profile_writer.sv",
      "build/eco2/src/rtl/rsp_search.sv",
      "build/eco2/src/rtl/rsp_ingress_write.sv",
      "build/eco2/src/rtl/rsp_ingress_read.sv",
      "build/eco2/src/rtl/rsp_ingress.sv",
      "build/eco2/src/rtl/rsp_broadcast.sv",
      "build/eco2/src/rtl/rsp_command.sv",
      "build/eco2/src/rtl/rsp_result_queue.sv",
      "build/eco2/src/rtl/rsp_profile.sv",
      "build/eco2/src/rtl/rsp_top_registers.sv",
      "build/eco2/src/rtl/rsp_top.sv",
      "build/eco2/src/tb/rsp_tb_pkg.sv",
      "build/eco2/src/tb/rsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slots.hex"
    ],
    "seconds": 40,
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=vectors",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=backpressure",
      "+test=profile",
      "+test=ring",
      "+test=timebase",
      "+test=commands",
      "+test=contention",
      "+test=fifo_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rsp_bank/config.mk",
    "sdc": [
      "constraints/rsp_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
