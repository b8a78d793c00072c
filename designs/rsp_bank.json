{
  "top": "rsp_bank",
  "files": [
    "rtl/rsp_pkg.sv",
    "rtl/rsp_sync.sv",
    "rtl/rsp_reset_sync.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_sram_2p.sv",
    "rtl/rsp_sram_1p.sv",
    "rtl/rsp_slot_control.sv",
    "rtl/rsp_fold.sv",
    "rtl/rsp_lane.sv",
    "rtl/rsp_correlator.sv",
    "rtl/rsp_window_store.sv",
    "rtl/rsp_bank_registers.sv",
    "rtl/rsp_ring_node.sv",
    "rtl/rsp_bank.sv"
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
      "rtl/rsp_port_reset_sync.sv",
      "rtl/rsp_magnitude.sv",
      "rtl/rsp_peak_edge.sv",
      "rtl/rsp_interpolator.sv",
      "rtl/rsp_resolver.sv",
      "rtl/rsp_profile_writer.sv",
      "rtl/rsp_search.sv",
      "rtl/rsp_ingress_write.sv",
      "rtl/rsp_ingress_read.sv",
      "rtl/rsp_ingress.sv",
      "rtl/rsp_broadcast.sv",
      "rtl/rsp_command.sv",
      "rtl/rsp_result_queue.sv",
      "rtl/rsp_profile.sv",
      "rtl/rsp_top_registers.sv",
      "rtl/rsp_top.sv",
      "tb/rsp_tb_pkg.sv",
      "tb/rsp_tb.sv"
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
