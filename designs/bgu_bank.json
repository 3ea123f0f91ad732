{
  "top": "bgu_bank",
  "files": [
    "rtl/lane/bgu_compute_pkg.sv",
    "rtl/common/bgu_clock_gate.sv",
    "rtl/common/bgu_regfile_128x64.sv",
    "rtl/common/bgu_sram_256x128.sv",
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
    "rtl/bank/bgu_position_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bgu_tb",
    "files": [
      "rtl/common/bgu_reset_sync.sv",
      "rtl/common/bgu_sram_256x64.sv",
      "rtl/common/bgu_sync.sv",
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
      "rtl/spine/bgu_term_streamer.sv",
      "tb/bgu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_bank0",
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
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bgu_bank/setup.tcl",
    "sdc": [
      "constraints/bgu_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
