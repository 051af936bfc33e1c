{
  "top": "dwc",
  "files": [
    "rtl/dwc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_in.sv",
    "rtl/config_unit.sv",
    "rtl/line_buffer.sv",
    "rtl/window_former.sv",
    "rtl/group_scheduler.sv",
    "rtl/tap_select.sv",
    "rtl/coef_store.sv",
    "rtl/prefix_adder.sv",
    "rtl/lane.sv",
    "rtl/result_fifo.sv",
    "rtl/requantizer.sv",
    "rtl/stream_out.sv",
    "rtl/dwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dwc_tb",
    "files": [
      "model/dwc_model_pkg.sv",
      "tb/dwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=all3x3 +seed=3",
      "+test=all9x9 +seed=4",
      "+test=rows +seed=5",
      "+test=channels +seed=6",
      "+test=backpressure +seed=7",
      "+test=malformed +seed=8",
      "+test=reset_traffic +seed=9",
      "+test=reset_min +seed=10",
      "+test=review +seed=11",
      "+test=abandon +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwc_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}