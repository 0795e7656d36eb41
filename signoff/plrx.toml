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
scheme = "other"
from = ["rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, so both resets reach the registers directly"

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

# SRAM input pins
[[timing.macro_pin]]
name = ["u_combiner.u_bank*.u_macro/addr0*", "u_combiner.u_bank*.u_macro/wmask0*", "u_combiner.u_bank*.u_macro/addr1*",
        "u_viterbi.u_survivor_*.u_macro/addr0*", "u_viterbi.u_survivor_*.u_macro/wmask0*", "u_viterbi.u_survivor_*.u_macro/addr1*",
        "u_demapper.u_bin_memory.u_macro/addr0*", "u_demapper.u_bin_memory.u_macro/wmask0*", "u_demapper.u_bin_memory.u_macro/addr1*"]
reason = "the kit's 0.04 ns input-slew limit on the SRAM address and mask pins is met by no cell; the SDC holds them to 0.5 ns, the limit of the macro's other inputs"
