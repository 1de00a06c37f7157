{
  "top": "bf_lane",
  "files": [
    "rtl/common/bf_clock_gate.sv",
    "rtl/common/bf_clock_mux.sv",
    "rtl/common/bf_reset_sync.sv",
    "rtl/common/bf_sync.sv",
    "rtl/lane/bf_lane_aligner.sv",
    "rtl/lane/bf_lane_buffer.sv",
    "rtl/lane/bf_lane_capture.sv",
    "rtl/lane/bf_lane_config.sv",
    "rtl/lane/bf_lane_compress.sv",
    "rtl/lane/bf_lane_multiply.sv",
    "rtl/lane/bf_lane_correct.sv",
    "rtl/lane/bf_lane_rotate.sv",
    "rtl/lane/bf_lane_fft.sv",
    "rtl/lane/bf_lane_output.sv",
    "rtl/lane/bf_lane_reader.sv",
    "rtl/lane/bf_lane_watchdog.sv",
    "rtl/lane/bf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_fclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "bf_tb",
    "files": [
      "rtl/common/bf_ram_256x256.sv",
      "rtl/common/bf_ram_64x28.sv",
      "rtl/common/bf_regfile_128x64.sv",
      "rtl/common/bf_regfile_64x64.sv",
      "rtl/top/bf_axi_slave.sv",
      "rtl/top/bf_carry_save_tree.sv",
      "rtl/top/bf_product_pair.sv",
      "rtl/top/bf_beam_rotation.sv",
      "rtl/top/bf_twiddle_product.sv",
      "rtl/top/bf_column_fft.sv",
      "rtl/top/bf_corner_turn.sv",
      "rtl/top/bf_drain_queue.sv",
      "rtl/top/bf_gate_accumulator.sv",
      "rtl/top/bf_gate_counter.sv",
      "rtl/top/bf_beam_path.sv",
      "rtl/top/bf_core_access.sv",
      "rtl/top/bf_ddr_serializer.sv",
      "rtl/top/bf_integration_control.sv",
      "rtl/top/bf_lag_accumulators.sv",
      "rtl/top/bf_lag_multiplier.sv",
      "rtl/top/bf_output_formatter.sv",
      "rtl/top/bf_lag_unit.sv",
      "rtl/top/bf_link_scheduler.sv",
      "rtl/top/bf_packetizer.sv",
      "rtl/top/bf_tx_divider.sv",
      "rtl/top/bf_written_flags.sv",
      "rtl/top/bf_link_out.sv",
      "rtl/top/bf_registers.sv",
      "rtl/top/bf_release.sv",
      "rtl/top/bf_top.sv",
      "tb/bf_axi_master.sv",
      "tb/bf_link_driver.sv",
      "tb/bf_link_receiver.sv",
      "tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency_resets",
      "+test=r1_early_lane_last",
      "+test=r3_link_stop",
      "+test=r4_saturation",
      "+test=r6_r7_back_to_back",
      "+test=r8_lane_reset_restart",
      "+test=registers",
      "+test=resets",
      "+test=case2_marker_lockup",
      "+test=case4_loss_in_last_profile",
      "+test=lane_reader_reset"
    ],
    "timescale": "1ns/1fs",
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/bf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bf_lane/config.mk",
    "sdc": [
      "constraints/bf_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Front-End Digital Signal Processing for a Phased Array Radar Demonstrator"
    ]
  }
}
