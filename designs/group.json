{
  "top": "brambling_group",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bus.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/capture_baseline.sv",
    "rtl/cfd_divider.sv",
    "rtl/cfd_channel.sv",
    "rtl/sample_counter.sv",
    "rtl/ring_writer.sv",
    "rtl/trigger_arbiter.sv",
    "rtl/trigger_fifo.sv",
    "rtl/group_regs.sv",
    "rtl/group_control.sv",
    "rtl/ring_reader.sv",
    "rtl/fitter_divider.sv",
    "rtl/fitter.sv",
    "rtl/result_order.sv",
    "rtl/fit_engine.sv",
    "rtl/brambling_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "smp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brambling_tb",
    "files": [
      "rtl/link_receiver.sv",
      "rtl/merger.sv",
      "rtl/window_entry.sv",
      "rtl/coincidence.sv",
      "rtl/event_buffer.sv",
      "rtl/readout.sv",
      "rtl/reg_frontend.sv",
      "rtl/reg_bridge.sv",
      "rtl/event_counter.sv",
      "rtl/top_regs.sv",
      "rtl/tclr_sequencer.sv",
      "rtl/lockup_latch.sv",
      "rtl/scan_link.sv",
      "rtl/brambling_strip.sv",
      "tb/brambling_model_pkg.sv",
      "tb/brambling_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=pileup",
      "+test=registers",
      "+test=backpressure",
      "+test=wrap,order",
      "+test=timeclear",
      "+test=smp_reset",
      "+test=reg_resets",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=coincidence",
      "+test=order_ties,join,preload,watchdog_reset,join_discard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/brambling_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/group/settings.tcl",
    "sdc": [
      "constraints/group_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
