{
  "top": "shamal_pcc",
  "files": [
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_reset_late.sv",
    "rtl/pcc_reset_copy.sv",
    "rtl/pcc_sram_256x32.sv",
    "rtl/pcc_sram_512x32.sv",
    "rtl/pcc_sequencer.sv",
    "rtl/pcc_fine_delay.sv",
    "rtl/pcc_prefix_adder.sv",
    "rtl/pcc_complex_mult.sv",
    "rtl/pcc_fir_lane.sv",
    "rtl/pcc_canceller.sv",
    "rtl/pcc_power_monitor.sv",
    "rtl/pcc_gradient_engine.sv",
    "rtl/pcc_updater.sv",
    "rtl/pcc_axil_slave.sv",
    "rtl/pcc_regs.sv",
    "rtl/shamal_pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "axil_clk",
      "period_ns": 18.866,
      "target_ns": 18.866
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shamal_pcc_tb",
    "files": [
      "tb/pcc_tb_axil_master.sv",
      "tb/pcc_tb_axil_checker.sv",
      "tb/pcc_tb_stream_checker.sv",
      "tb/shamal_pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lead_phases",
      "+test=stalls",
      "+test=power_steps",
      "+test=interp",
      "+test=resets",
      "+test=unwritten",
      "+test=delay_steps",
      "+test=saturation",
      "+test=sets",
      "+test=axi",
      "+test=zeroing,power"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/shamal_pcc.sdc"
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
