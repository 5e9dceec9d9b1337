{
  "top": "brambling_strip",
  "files": [
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/sync_bus.sv",
    "build/eco/src/rtl/sram_1p_512x32.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/capture_baseline.sv",
    "build/eco/src/rtl/cfd_divider.sv",
    "build/eco/src/rtl/cfd_channel.sv",
    "build/eco/src/rtl/sample_counter.sv",
    "build/eco/src/rtl/ring_writer.sv",
    "build/eco/src/rtl/trigger_arbiter.sv",
    "build/eco/src/rtl/trigger_fifo.sv",
    "build/eco/src/rtl/group_regs.sv",
    "build/eco/src/rtl/group_control.sv",
    "build/eco/src/rtl/ring_reader.sv",
    "build/eco/src/rtl/fitter_divider.sv",
    "build/eco/src/rtl/fitter.sv",
    "build/eco/src/rtl/result_order.sv",
    "build/eco/src/rtl/fit_engine.sv",
    "build/eco/src/rtl/brambling_group.sv",
    "build/eco/src/rtl/link_receiver.sv",
    "build/eco/src/rtl/merger.sv",
    "build/eco/src/rtl/window_entry.sv",
    "build/eco/src/rtl/coincidence.sv",
    "build/eco/src/rtl/event_buffer.sv",
    "build/eco/src/rtl/readout.sv",
    "build/eco/src/rtl/reg_frontend.sv",
    "build/eco/src/rtl/reg_bridge.sv",
    "build/eco/src/rtl/event_counter.sv",
    "build/eco/src/rtl/top_regs.sv",
    "build/eco/src/rtl/tclr_sequencer.sv",
    "build/eco/src/rtl/lockup_latch.sv",
    "build/eco/src/rtl/scan_link.sv",
    "build/eco/src/rtl/brambling_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "rdo_clk",
      "period_ns": 17.3913,
      "target_ns": 17.3913
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "smp_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "smp_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "smp_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "smp_clk3",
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
      "port": "rdo_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brambling_tb",
    "files": [
      "build/eco/src/tb/brambling_model_pkg.sv",
      "build/eco/src/tb/brambling_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pileup,train_rearm,pileup_phase,peak_midway,cfd_steps",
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
  "model": "build/eco/src/tb/brambling_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "brambling_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/strip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
