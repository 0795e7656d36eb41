# plrx_eco1 function checks: bench and mutants on the patched RTL
include = "signoff/plrx.limits.toml"
design = "eco/plrx_eco1.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The mutant build flattens the RTL, and only a kept module keeps its names.
[[mutants.keep]]
module = "plrx_config"
reason = "the bench deposits the start value of FC_ERRORS in u_config.fc_error_count for fc_errors_saturation, and reads it every cycle to check its steps, so the module must keep its names"
