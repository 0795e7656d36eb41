# plrx_eco1 gate simulation of the sky130 synthesized netlist, on the design copy that make eco-gatesim writes
include = "signoff/plrx.limits.toml"
design = "build/eco1/gates/plrx_eco1_gates.json"

[files]
synth = "build/plrx_eco1/synth.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
