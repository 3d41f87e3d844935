{
  "top": "srs_tracker",
  "files": [
    "rtl/common/srs_clock_gate.sv",
    "rtl/common/srs_filter_bank.sv",
    "rtl/common/srs_leakage_ram.sv",
    "rtl/tracker/srs_ager.sv",
    "rtl/tracker/srs_leakage_port.sv",
    "rtl/tracker/srs_query.sv",
    "rtl/tracker/srs_table_clear.sv",
    "rtl/tracker/srs_tracker_merge.sv",
    "rtl/tracker/srs_update_pipeline.sv",
    "rtl/tracker/srs_tracker.sv"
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
      "rtl/common/srs_bin_bank.sv",
      "rtl/common/srs_buffer_ram.sv",
      "rtl/common/srs_config_ram.sv",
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
      "rtl/top/srs_apb_bridge_core.sv",
      "rtl/top/srs_apb_slave.sv",
      "rtl/top/srs_config_scan.sv",
      "rtl/top/srs_engine.sv",
      "rtl/top/srs_registers.sv",
      "rtl/top/srs_report_arbiter.sv",
      "rtl/top/srs_report_queue.sv",
      "rtl/top/srs_reset_block.sv",
      "rtl/top/srs_sequencer.sv",
      "tb/srs_tb_pkg.sv",
      "tb/srs_engine_tb.sv"
    ],
    "inc": [
      "rtl/lane"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "instance": "dut.u_tracker",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cut",
      "+test=backpressure",
      "+test=shifts",
      "+test=framing",
      "+test=sequencer",
      "+test=config",
      "+test=overflow",
      "+test=tracker",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srs_model.py",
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
