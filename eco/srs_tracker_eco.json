{
  "top": "srs_tracker",
  "files": [
    "build/eco/src/rtl/common/srs_clock_gate.sv",
    "build/eco/src/rtl/common/srs_filter_bank.sv",
    "build/eco/src/rtl/common/srs_leakage_ram.sv",
    "build/eco/src/rtl/tracker/srs_ager.sv",
    "build/eco/src/rtl/tracker/srs_leakage_port.sv",
    "build/eco/src/rtl/tracker/srs_query.sv",
    "build/eco/src/rtl/tracker/srs_table_clear.sv",
    "build/eco/src/rtl/tracker/srs_tracker_merge.sv",
    "build/eco/src/rtl/tracker/srs_update_pipeline.sv",
    "build/eco/src/rtl/tracker/srs_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srs_engine_tb",
    "files": [
      "build/eco/src/rtl/common/srs_bin_bank.sv",
      "build/eco/src/rtl/common/srs_buffer_ram.sv",
      "build/eco/src/rtl/common/srs_config_ram.sv",
      "build/eco/src/rtl/common/srs_queue_ram.sv",
      "build/eco/src/rtl/common/srs_reset_sync.sv",
      "build/eco/src/rtl/common/srs_sync.sv",
      "build/eco/src/rtl/lane/srs_block_power.sv",
      "build/eco/src/rtl/lane/srs_booth_encoder.sv",
      "build/eco/src/rtl/lane/srs_booth_sum.sv",
      "build/eco/src/rtl/lane/srs_carry_save_tree.sv",
      "build/eco/src/rtl/lane/srs_correlator.sv",
      "build/eco/src/rtl/lane/srs_derotator.sv",
      "build/eco/src/rtl/lane/srs_lane.sv",
      "build/eco/src/rtl/lane/srs_lane_descriptor.sv",
      "build/eco/src/rtl/lane/srs_lane_reader.sv",
      "build/eco/src/rtl/lane/srs_lane_report.sv",
      "build/eco/src/rtl/lane/srs_lane_writer.sv",
      "build/eco/src/rtl/lane/srs_peak_search.sv",
      "build/eco/src/rtl/lane/srs_prefix_adder.sv",
      "build/eco/src/rtl/lane/srs_zc_generator.sv",
      "build/eco/src/rtl/top/srs_apb_bridge_core.sv",
      "build/eco/src/rtl/top/srs_apb_slave.sv",
      "build/eco/src/rtl/top/srs_config_scan.sv",
      "build/eco/src/rtl/top/srs_engine.sv",
      "build/eco/src/rtl/top/srs_registers.sv",
      "build/eco/src/rtl/top/srs_report_arbiter.sv",
      "build/eco/src/rtl/top/srs_report_queue.sv",
      "build/eco/src/rtl/top/srs_reset_block.sv",
      "build/eco/src/rtl/top/srs_sequencer.sv",
      "build/eco/src/tb/srs_tb_pkg.sv",
      "build/eco/src/tb/srs_engine_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl/lane"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "instance": "dut.u_tracker",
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
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/srs_tracker.tcl",
    "sdc": [
      "constraints/srs_tracker_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
