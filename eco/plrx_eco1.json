{
  "top": "plrx",
  "files": [
    "build/eco1/rtl/plrx_sync.sv",
    "build/eco1/rtl/plrx_reset_sync.sv",
    "build/eco1/rtl/sky130/plrx_clock_gate.sv",
    "build/eco1/rtl/sky130/plrx_sram_sp.sv",
    "build/eco1/rtl/sky130/plrx_sram_2p.sv",
    "build/eco1/rtl/plrx_bin_fifo.sv",
    "build/eco1/rtl/plrx_demapper.sv",
    "build/eco1/rtl/plrx_combiner.sv",
    "build/eco1/rtl/plrx_acs.sv",
    "build/eco1/rtl/plrx_traceback.sv",
    "build/eco1/rtl/plrx_viterbi.sv",
    "build/eco1/rtl/plrx_fc_decoder.sv",
    "build/eco1/rtl/plrx_config.sv",
    "build/eco1/rtl/plrx_output.sv",
    "build/eco1/rtl/plrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "fe_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "plrx_tb",
    "files": ["build/eco1/tb/plrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=robo",
      "+test=dbpsk",
      "+test=dqpsk",
      "+test=fc_noise",
      "+test=config",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_frontend",
      "+test=reset_both",
      "+test=errors",
      "+test=burst",
      "+test=fc_errors_uncorrected",
      "+test=fc_errors_corrected",
      "+test=fc_errors_readback",
      "+test=fc_errors_reset",
      "+test=fc_errors_saturation +fc_errors_preset=fffe"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plrx_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/plrx/setup.tcl", "sdc": ["constraints/plrx.sdc"]},
  "goal": {"figure": "bench_decode_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
