{
  "top": "kirkwall",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/reset_delay.v",
    "rtl/clock_gate.v",
    "rtl/clock_forward.v",
    "rtl/sram_64x64.v",
    "rtl/free_list.v",
    "rtl/priority_encoder_8.v",
    "rtl/ingress_mapper.v",
    "rtl/write_buffer.v",
    "rtl/age_select.v",
    "rtl/rank_timers.v",
    "rtl/scheduler.v",
    "rtl/tx_formatter.v",
    "rtl/rx_capture.v",
    "rtl/crossing_fifo.v",
    "rtl/return_order_queue.v",
    "rtl/ready_queue.v",
    "rtl/return_lane.v",
    "rtl/return_buffer.v",
    "rtl/register_file.v",
    "rtl/kirkwall.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk_a",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk_b",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kirkwall_tb",
    "files": [
      "model/fakeregfile_64x64.v",
      "model/kirkwall_model.sv",
      "tb/kirkwall_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=resets",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=backpressure",
      "+test=timing",
      "+test=age_order",
      "+test=registers",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kirkwall_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kirkwall_func.sdc"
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