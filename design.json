{
  "top": "cancale_tex",
  "files": [
    "rtl/common/cancale_buffer_sram.sv",
    "rtl/common/cancale_clock_gate.sv",
    "rtl/common/cancale_reset_sync.sv",
    "rtl/common/cancale_sync.sv",
    "rtl/tile/cancale_address_generator.sv",
    "rtl/tile/cancale_alignment.sv",
    "rtl/tile/cancale_carry_save_tree.sv",
    "rtl/tile/cancale_chroma_filter.sv",
    "rtl/tile/cancale_dispatch_queue.sv",
    "rtl/tile/cancale_extract.sv",
    "rtl/tile/cancale_line_staging.sv",
    "rtl/tile/cancale_matrix_channel.sv",
    "rtl/tile/cancale_matrix_lane.sv",
    "rtl/tile/cancale_mixed_adder.sv",
    "rtl/tile/cancale_pair_sequencer.sv",
    "rtl/tile/cancale_pixel_output.sv",
    "rtl/tile/cancale_pixel_pipe.sv",
    "rtl/tile/cancale_tile.sv",
    "rtl/tile/cancale_word_reader.sv",
    "rtl/top/cancale_commit_core.sv",
    "rtl/top/cancale_data_register.sv",
    "rtl/top/cancale_pixel_collector.sv",
    "rtl/top/cancale_receive_buffer.sv",
    "rtl/top/cancale_register_file.sv",
    "rtl/top/cancale_request_arbiter.sv",
    "rtl/top/cancale_request_queue.sv",
    "rtl/top/cancale_reset_control.sv",
    "rtl/top/cancale_return_router.sv",
    "rtl/top/cancale_setting_register.sv",
    "rtl/top/cancale_span_dispatch.sv",
    "rtl/cancale_tex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cancale_tex_tb",
    "files": [
      "tb/cancale_l1_model.sv",
      "tb/cancale_tex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=toggle",
      "+test=groups",
      "+test=commit",
      "+test=l1slow",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1 +apb_first_access",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +apb_first_access",
      "+test=random +seed=1",
      "+test=ctrl_reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cancale_model.py",
  "macros": [
    "cancale_tile",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
