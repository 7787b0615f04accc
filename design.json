{
  "top": "onyx_clu",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_regs.sv",
    "rtl/tp_pipe.sv",
    "rtl/rx_pointer_sync.sv",
    "rtl/rx_buffer.sv",
    "rtl/ring_writer.sv",
    "rtl/accept_control.sv",
    "rtl/correlation.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_loader.sv",
    "rtl/clusterer.sv",
    "rtl/output_formatter.sv",
    "rtl/readout_port.sv",
    "rtl/onyx_clu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "rx_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ro_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ro_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "onyx_clu_tb",
    "files": [
      "tb/onyx_clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=ro_reset",
      "+test=ro_stall",
      "+test=busy_burst",
      "+test=link_skew",
      "+test=clock_ratio",
      "+test=rx_fast",
      "+test=errors",
      "+test=config_running",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/onyx_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
