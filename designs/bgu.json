{
  "top": "bgu",
  "files": [
    "rtl/lane/bgu_compute_pkg.sv",
    "rtl/common/bgu_clock_gate.sv",
    "rtl/common/bgu_regfile_128x64.sv",
    "rtl/common/bgu_reset_sync.sv",
    "rtl/common/bgu_sram_256x128.sv",
    "rtl/common/bgu_sram_256x64.sv",
    "rtl/common/bgu_sync.sv",
    "rtl/lane/bgu_arctangent.sv",
    "rtl/lane/bgu_atan_table.sv",
    "rtl/lane/bgu_context_store.sv",
    "rtl/lane/bgu_delay.sv",
    "rtl/lane/bgu_displacement.sv",
    "rtl/lane/bgu_force_former.sv",
    "rtl/lane/bgu_fu_multiplier.sv",
    "rtl/lane/bgu_function_unit.sv",
    "rtl/lane/bgu_lane.sv",
    "rtl/lane/bgu_lane_age_matrix.sv",
    "rtl/lane/bgu_lane_compute.sv",
    "rtl/lane/bgu_lane_gather.sv",
    "rtl/lane/bgu_lane_latency_monitor.sv",
    "rtl/lane/bgu_lane_oldest.sv",
    "rtl/lane/bgu_lane_operands.sv",
    "rtl/lane/bgu_lane_port_register.sv",
    "rtl/lane/bgu_lane_scatter.sv",
    "rtl/lane/bgu_lane_slots.sv",
    "rtl/lane/bgu_lane_tags.sv",
    "rtl/lane/bgu_narrow.sv",
    "rtl/lane/bgu_normalize.sv",
    "rtl/lane/bgu_rsqrt.sv",
    "rtl/lane/bgu_rsqrt_table.sv",
    "rtl/lane/bgu_vector_unit.sv",
    "rtl/bank/bgu_accumulator.sv",
    "rtl/bank/bgu_bank.sv",
    "rtl/bank/bgu_drain_buffer.sv",
    "rtl/bank/bgu_position_cache.sv",
    "rtl/spine/bgu.sv",
    "rtl/spine/bgu_atom_input.sv",
    "rtl/spine/bgu_cfg_port.sv",
    "rtl/spine/bgu_core_port.sv",
    "rtl/spine/bgu_crossbar.sv",
    "rtl/spine/bgu_force_output.sv",
    "rtl/spine/bgu_gated_register.sv",
    "rtl/spine/bgu_param_table.sv",
    "rtl/spine/bgu_registers.sv",
    "rtl/spine/bgu_reset_control.sv",
    "rtl/spine/bgu_rr_arbiter.sv",
    "rtl/spine/bgu_spine.sv",
    "rtl/spine/bgu_step_control.sv",
    "rtl/spine/bgu_term_store.sv",
    "rtl/spine/bgu_term_streamer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bgu_tb",
    "files": [
      "tb/bgu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=back_to_back",
      "+test=param_rewrite",
      "+test=box",
      "+test=collide",
      "+test=errors",
      "+test=buffers",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bgu_model.py",
  "macros": [
    "bgu_bank",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bgu/setup.tcl",
    "sdc": [
      "constraints/bgu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_terms_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
