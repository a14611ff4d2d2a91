{
  "top": "attn_engine",
  "files": [
    "build/derivative/low_power/rtl/attn_pkg.sv",
    "build/derivative/low_power/rtl/attn_clock_gate.sv",
    "build/derivative/low_power/rtl/attn_reset_dist.sv",
    "build/derivative/low_power/rtl/attn_event_pulse.sv",
    "build/derivative/low_power/rtl/attn_stream_in.sv",
    "build/derivative/low_power/rtl/attn_query_buffer.sv",
    "build/derivative/low_power/rtl/attn_tile_ram.sv",
    "build/derivative/low_power/rtl/attn_score_bank.sv",
    "build/derivative/low_power/rtl/attn_job_ctrl.sv",
    "build/derivative/low_power/rtl/attn_metal_revision.sv",
    "build/derivative/low_power/rtl/attn_regs.sv",
    "build/derivative/low_power/rtl/attn_row_sequencer.sv",
    "build/derivative/low_power/rtl/attn_score_array.sv",
    "build/derivative/low_power/rtl/attn_score_writer.sv",
    "build/derivative/low_power/rtl/attn_bank_arbiter.sv",
    "build/derivative/low_power/rtl/attn_slot_table.sv",
    "build/derivative/low_power/rtl/attn_exp2.sv",
    "build/derivative/low_power/rtl/attn_softmax.sv",
    "build/derivative/low_power/rtl/attn_reciprocal.sv",
    "build/derivative/low_power/rtl/attn_value_array.sv",
    "build/derivative/low_power/rtl/attn_out_fifo.sv",
    "build/derivative/low_power/rtl/attn_output_stage.sv",
    "build/derivative/low_power/rtl/attn_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "attn_engine_tb",
    "files": [
      "build/derivative/low_power/tb/attn_tb_pkg.sv",
      "build/derivative/low_power/tb/attn_tb_stim_pkg.sv",
      "build/derivative/low_power/tb/attn_engine_tb.sv"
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
      "+test=resets",
      "+test=reset_min",
      "+test=extreme",
      "+test=recovery",
      "+test=vectors",
      "+test=registers",
      "+test=slots",
      "+test=irq_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivative/low_power/settings.tcl",
    "sdc": [
      "constraints/attn_engine_1200mhz_func.sdc"
    ]
  },
  "goal": {
    "figure": "row_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
