{
  "top": "mxs_slice",
  "files": [
    "rtl/common/mxs_cell_ram.sv",
    "rtl/common/mxs_clock_gate.sv",
    "rtl/common/mxs_sync.sv",
    "rtl/common/mxs_voq_ram.sv",
    "rtl/slice/mxs_slice.sv",
    "rtl/slice/mxs_slice_buffer.sv",
    "rtl/slice/mxs_slice_counter.sv",
    "rtl/slice/mxs_slice_crc.sv",
    "rtl/slice/mxs_slice_egress.sv",
    "rtl/slice/mxs_slice_fanout.sv",
    "rtl/slice/mxs_slice_free_list.sv",
    "rtl/slice/mxs_slice_ingress.sv",
    "rtl/slice/mxs_slice_regs.sv",
    "rtl/slice/mxs_slice_scheduler.sv",
    "rtl/slice/mxs_slice_voq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxs_tb",
    "files": [
      "rtl/spine/mxs_age_order.sv",
      "rtl/spine/mxs_apb_slave.sv",
      "rtl/spine/mxs_clock_control.sv",
      "rtl/spine/mxs_credit_counter.sv",
      "rtl/spine/mxs_crossbar.sv",
      "rtl/spine/mxs_output_arbiter.sv",
      "rtl/spine/mxs_register_bridge.sv",
      "rtl/spine/mxs_reset_control.sv",
      "rtl/spine/mxs_scheduler.sv",
      "rtl/spine/mxs_slot_timer.sv",
      "rtl/spine/mxs_spine.sv",
      "rtl/mxs_top.sv",
      "tb/mxs_tb_pkg.sv",
      "tb/mxs_tb.sv",
      "tb/mxs_tb_apb.sv",
      "tb/mxs_tb_receiver.sv",
      "tb/mxs_tb_scoreboard.sv",
      "tb/mxs_tb_source.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=multicast",
      "+test=credits",
      "+test=full,full_voq_rate",
      "+test=errors",
      "+test=egress_disable",
      "+test=apb",
      "+test=core_reset,reset_entry",
      "+test=apb_reset,scan_shift",
      "+test=clock_gate,stopped_reset",
      "+test=order"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxs_slice/config.mk",
    "sdc": [
      "constraints/mxs_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
