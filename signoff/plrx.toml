# plrx on sky130_fd_sc_hd: what follows the implementation
include = "signoff/plrx.limits.toml"
design = "designs/plrx.json"

[files]
synth = "build/plrx/synth.v"
odb = "build/plrx/final.odb"
gds = "build/plrx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plrx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plrx_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
