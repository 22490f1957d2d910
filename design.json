{
  "top": "ace",
  "files": [
    "rtl/ace_clock_gate.sv",
    "rtl/ace_classifier.sv",
    "rtl/ace_csa_tree.sv",
    "rtl/ace_rsqrt_rom.sv",
    "rtl/ace_tmul_tree.sv",
    "rtl/ace_clipper.sv",
    "rtl/ace_cmul.sv",
    "rtl/ace_sram_256x32.sv",
    "rtl/ace_twiddle_rom.sv",
    "rtl/ace_twiddle.sv",
    "rtl/ace_phase_twiddle.sv",
    "rtl/ace_engine.sv",
    "rtl/ace_output.sv",
    "rtl/ace_sram_512x32.sv",
    "rtl/ace_tmul.sv",
    "rtl/ace_projector.sv",
    "rtl/ace_regs.sv",
    "rtl/ace_reset_sync.sv",
    "rtl/ace_divider.sv",
    "rtl/ace_update.sv",
    "rtl/ace_sequencer.sv",
    "rtl/ace.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.594,
      "target_ns": 12.594
    },
    {
      "port": "axil_clk",
      "period_ns": 25.188,
      "target_ns": 25.188
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ace_tb",
    "files": [
      "tb/ace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=constellations",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=iter0_then3",
      "+test=edge",
      "+test=framing",
      "+test=clock_phase",
      "+test=symbol_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ace_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
