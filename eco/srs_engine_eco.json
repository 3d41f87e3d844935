{
  "top": "srs_engine",
  "files": [
    "rtl/common/srs_bin_bank.sv",
    "rtl/common/srs_buffer_ram.sv",
    "rtl/common/srs_clock_gate.sv",
    "rtl/common/srs_config_ram.sv",
    "rtl/common/srs_filter_bank.sv",
    "rtl/common/srs_leakage_ram.sv",
    "rtl/common/srs_queue_ram.sv",
    "rtl/common/srs_reset_sync.sv",
    "rtl/common/srs_sync.sv",
    "rtl/lane/srs_block_power.sv",
    "rtl/lane/srs_booth_encoder.sv",
    "rtl/lane/srs_booth_sum.sv",
    "rtl/lane/srs_carry_save_tree.sv",
    "rtl/lane/srs_correlator.sv",
    "rtl/lane/srs_derotator.sv",
    "rtl/lane/srs_lane.sv",
    "rtl/lane/srs_lane_descriptor.sv",
    "rtl/lane/srs_lane_reader.sv",
    "rtl/lane/srs_lane_report.sv",
    "rtl/lane/srs_lane_writer.sv",
    "rtl/lane/srs_peak_search.sv",
    "rtl/lane/srs_prefix_adder.sv",
    "rtl/lane/srs_zc_generator.sv",
    "build/eco/src/rtl/tracker/srs_ager.sv",
    "build/eco/src/rtl/tracker/srs_leakage_port.sv",
    "build/eco/src/rtl/tracker/srs_query.sv",
    "build/eco/src/rtl/tracker/srs_table_clear.sv",
    "build/eco/src/rtl/tracker/srs_tracker.sv",
    "build/eco/src/rtl/tracker/srs_tracker_merge.sv",
    "build/eco/src/rtl/tracker/srs_update_pipeline.sv",
    "rtl/top/srs_apb_bridge_core.sv",
    "rtl/top/srs_apb_slave.sv",
    "rtl/top/srs_config_scan.sv",
    "rtl/top/srs_engine.sv",
    "rtl/top/srs_registers.sv",
    "rtl/top/srs_report_arbiter.sv",
    "rtl/top/srs_report_queue.sv",
    "rtl/top/srs_reset_block.sv",
    "rtl/top/srs_sequencer.sv"
  ],
  "inc": [
    "rtl/lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "srs_engine_tb",
    "files": [
      "build/eco/src/tb/srs_tb_pkg.sv",
      "build/eco/src/tb/srs_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=eco_workload",
      "+test=eco_reset_core",
      "+test=eco_reset_apb",
      "+test=eco_reset_cut",
      "+test=eco_backpressure",
      "+test=eco_shifts",
      "+test=eco_framing",
      "+test=eco_sequencer",
      "+test=eco_config",
      "+test=eco_overflow",
      "+test=eco_tracker",
      "+test=eco_registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/srs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x64",
    "srs_lane",
    "srs_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srs_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
