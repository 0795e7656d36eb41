# plrx_eco1 gate simulation of the IHP synthesized netlist, on the design copy that make eco-gatesim writes
include = "signoff/plrx_ihp.limits.toml"
design = "build/eco1/gates/plrx_eco1_ihp_gates.json"

[files]
synth = "build/plrx_eco1_ihp/synth.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
