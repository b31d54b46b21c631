{
  "top": "jpegdec",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ed_bit_window.sv",
    "rtl/ed_block_counter.sv",
    "rtl/ed_header_parser.sv",
    "rtl/ed_limit_builder.sv",
    "rtl/ed_scan_decoder.sv",
    "rtl/ed_stream_input.sv",
    "rtl/entropy_decoder.sv",
    "rtl/pm_dc_store.sv",
    "rtl/pm_geometry.sv",
    "rtl/pm_link.sv",
    "rtl/pm_record_reader.sv",
    "rtl/pm_record_writer.sv",
    "rtl/pm_sequencer.sv",
    "rtl/pm_width_table.sv",
    "rtl/page_manager.sv",
    "rtl/record_unpacker.sv",
    "rtl/refine_merge.sv",
    "rtl/record_packer.sv",
    "rtl/fp_coefficient_buffer.sv",
    "rtl/fp_column_pass.sv",
    "rtl/fp_column_transform.sv",
    "rtl/fp_row_pass.sv",
    "rtl/fp_transform.sv",
    "rtl/final_pass.sv",
    "rtl/hr_ahb_slave.sv",
    "rtl/hr_core_regs.sv",
    "rtl/host_regs.sv",
    "rtl/jpegdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jpegdec_tb",
    "files": [
      "tb/page_mover_model.sv",
      "tb/stream_source.sv",
      "tb/pixel_sink.sv",
      "tb/ahb_master.sv",
      "tb/jpegdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wide420 +seed=1",
      "+test=wide444 +seed=2",
      "+test=tenscan +seed=3",
      "+test=features +seed=4",
      "+test=bad_streams +seed=5",
      "+test=core_reset +seed=6",
      "+test=host_reset +seed=7",
      "+test=reset_min +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=mixed +seed=10",
      "+test=mixed +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jpegdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/jpegdec_func.sdc"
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
