{
  "top": "plrx",
  "files": [
    "rtl/plrx_sync.sv",
    "rtl/plrx_reset_sync.sv",
    "rtl/ihp/plrx_clock_gate.sv",
    "rtl/ihp/plrx_sram_sp.sv",
    "rtl/ihp/plrx_sram_2p.sv",
    "rtl/plrx_bin_fifo.sv",
    "rtl/plrx_demapper.sv",
    "rtl/plrx_combiner.sv",
    "rtl/plrx_acs.sv",
    "rtl/plrx_traceback.sv",
    "rtl/plrx_viterbi.sv",
    "rtl/plrx_fc_decoder.sv",
    "rtl/plrx_config.sv",
    "rtl/plrx_output.sv",
    "rtl/plrx.sv"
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
    "files": ["tb/plrx_tb.sv"],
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
      "+test=burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plrx_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/synth.tcl", "sdc": ["constraints/plrx_ihp.sdc"]},
  "goal": {"figure": "bench_decode_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
