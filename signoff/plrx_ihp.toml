# plrx IHP SG13G2 reference: synthesized from the same RTL, not placed
include = "signoff/plrx_ihp.limits.toml"
design = "designs/plrx_ihp.json"

[files]
synth = "build/plrx_ihp/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/plrx_ihp.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
