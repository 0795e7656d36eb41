# plrx IHP SG13G2 reference: synthesized from the same RTL, not placed
include = "signoff/plrx_ihp.limits.toml"
design = "designs/plrx_ihp.json"

[files]
synth = "build/plrx_ihp/synth.v"
# the synthesized netlist linked into a database without placement, for the logic checks
odb = "build/plrx_ihp/synth.odb"

[[mode]]
name = "func"
sdc = ["constraints/plrx_ihp.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# no scan in the reference
[[allow]]
what = "constant_output"
names = ["scan_out*"]
reason = "the reference is synthesized without scan insertion, so the RTL's scan outputs stay tied low"

[[allow]]
what = "unread_input"
names = ["scan_in*"]
reason = "the reference is synthesized without scan insertion, so nothing reads the scan inputs"

# crossings of the input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_bin_fifo.write_gray*", "u_bin_fifo.write_busy*"]
reason = "Gray write pointer and the write side's busy flag, each through a two-stage plrx_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bin_fifo.read_gray*", "u_bin_fifo.read_busy*"]
reason = "Gray read pointer and the read side's busy flag, each through a two-stage plrx_sync into fe_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bin_fifo.memory*"]
reason = "FIFO words are loaded into head_data only below the synchronized write pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["fe_rst_n"]
modes = ["func"]
reason = "front-end reset, taken into fe_clk through u_write_reset_sync in assertion and release, because the write pointer keeps running"
