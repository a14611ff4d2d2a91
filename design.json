{
  "top": "attn_engine",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_reset_dist.sv",
    "rtl/attn_event_pulse.sv",
    "rtl/attn_stream_in.sv",
    "rtl/attn_query_buffer.sv",
    "rtl/attn_tile_ram.sv",
    "rtl/attn_score_bank.sv",
    "rtl/attn_job_ctrl.sv",
    "rtl/attn_regs.sv",
    "rtl/attn_row_sequencer.sv",
    "rtl/attn_score_array.sv",
    "rtl/attn_score_writer.sv",
    "rtl/attn_bank_arbiter.sv",
    "rtl/attn_slot_table.sv",
    "rtl/attn_exp2.sv",
    "rtl/attn_softmax.sv",
    "rtl/attn_reciprocal.sv",
    "rtl/attn_value_array.sv",
    "rtl/attn_out_fifo.sv",
    "rtl/attn_output_stage.sv",
    "rtl/attn_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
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
      "tb/attn_tb_pkg.sv",
      "tb/attn_tb_stim_pkg.sv",
      "tb/attn_engine_tb.sv"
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
      "+test=slots"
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
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/attn_engine_func.sdc"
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
