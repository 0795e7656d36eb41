# plrx on sky130_fd_sc_hd: what follows the implementation
include = "signoff/plrx.limits.toml"
design = "designs/plrx.json"

# The final database by default; the choice of the final database runs routing, DRC and LVS with
# -D layout=build/plrx/eco on the repair after routing.
[vars]
layout = "build/plrx/final"

[files]
synth = "build/plrx/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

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

# feed points at the met5 strap ends on the west and east edges, as flow/plrx/pdn.tcl writes them for this floorplan
[power]
sources.VPWR = [["met5", 1.000, 1580.880], ["met5", 2416.300, 1580.880], ["met5", 1.000, 1540.880], ["met5", 2416.300, 1540.880], ["met5", 1.000, 1500.880], ["met5", 2416.300, 1500.880], ["met5", 1.000, 1460.880], ["met5", 2416.300, 1460.880], ["met5", 1.000, 1420.880], ["met5", 2416.300, 1420.880], ["met5", 1.000, 1380.880], ["met5", 2416.300, 1380.880], ["met5", 1.000, 1340.880], ["met5", 2416.300, 1340.880], ["met5", 1.000, 1300.880], ["met5", 2416.300, 1300.880], ["met5", 1.000, 1260.880], ["met5", 2416.300, 1260.880], ["met5", 1.000, 1220.880], ["met5", 2416.300, 1220.880], ["met5", 1.000, 1180.880], ["met5", 2416.300, 1180.880], ["met5", 1.000, 1140.880], ["met5", 2416.300, 1140.880], ["met5", 1.000, 1100.880], ["met5", 2416.300, 1100.880], ["met5", 1.000, 1060.880], ["met5", 2416.300, 1060.880], ["met5", 1.000, 1020.880], ["met5", 2416.300, 1020.880], ["met5", 1.000, 980.880], ["met5", 2416.300, 980.880], ["met5", 1.000, 940.880], ["met5", 2416.300, 940.880], ["met5", 1.000, 900.880], ["met5", 2416.300, 900.880], ["met5", 1.000, 860.880], ["met5", 2416.300, 860.880], ["met5", 1.000, 820.880], ["met5", 2416.300, 820.880], ["met5", 1.000, 780.880], ["met5", 2416.300, 780.880], ["met5", 1.000, 740.880], ["met5", 2416.300, 740.880], ["met5", 1.000, 700.880], ["met5", 2416.300, 700.880], ["met5", 1.000, 660.880], ["met5", 2416.300, 660.880], ["met5", 1.000, 620.880], ["met5", 2416.300, 620.880], ["met5", 1.000, 580.880], ["met5", 2416.300, 580.880], ["met5", 1.000, 540.880], ["met5", 2416.300, 540.880], ["met5", 1.000, 500.880], ["met5", 2416.300, 500.880], ["met5", 1.000, 460.880], ["met5", 2416.300, 460.880], ["met5", 1.000, 420.880], ["met5", 2416.300, 420.880], ["met5", 1.000, 380.880], ["met5", 2416.300, 380.880], ["met5", 1.000, 340.880], ["met5", 2416.300, 340.880], ["met5", 1.000, 300.880], ["met5", 2416.300, 300.880], ["met5", 1.000, 260.880], ["met5", 2416.300, 260.880], ["met5", 1.000, 220.880], ["met5", 2416.300, 220.880], ["met5", 1.000, 180.880], ["met5", 2416.300, 180.880], ["met5", 1.000, 140.880], ["met5", 2416.300, 140.880], ["met5", 1.000, 100.880], ["met5", 2416.300, 100.880], ["met5", 1.000, 60.880], ["met5", 2416.300, 60.880], ["met5", 1.000, 20.880], ["met5", 2416.300, 20.880]]
sources.VGND = [["met5", 1.000, 1600.880], ["met5", 2416.300, 1600.880], ["met5", 1.000, 1560.880], ["met5", 2416.300, 1560.880], ["met5", 1.000, 1520.880], ["met5", 2416.300, 1520.880], ["met5", 1.000, 1480.880], ["met5", 2416.300, 1480.880], ["met5", 1.000, 1440.880], ["met5", 2416.300, 1440.880], ["met5", 1.000, 1400.880], ["met5", 2416.300, 1400.880], ["met5", 1.000, 1360.880], ["met5", 2416.300, 1360.880], ["met5", 1.000, 1320.880], ["met5", 2416.300, 1320.880], ["met5", 1.000, 1280.880], ["met5", 2416.300, 1280.880], ["met5", 1.000, 1240.880], ["met5", 2416.300, 1240.880], ["met5", 1.000, 1200.880], ["met5", 2416.300, 1200.880], ["met5", 1.000, 1160.880], ["met5", 2416.300, 1160.880], ["met5", 1.000, 1120.880], ["met5", 2416.300, 1120.880], ["met5", 1.000, 1080.880], ["met5", 2416.300, 1080.880], ["met5", 1.000, 1040.880], ["met5", 2416.300, 1040.880], ["met5", 1.000, 1000.880], ["met5", 2416.300, 1000.880], ["met5", 1.000, 960.880], ["met5", 2416.300, 960.880], ["met5", 1.000, 920.880], ["met5", 2416.300, 920.880], ["met5", 1.000, 880.880], ["met5", 2416.300, 880.880], ["met5", 1.000, 840.880], ["met5", 2416.300, 840.880], ["met5", 1.000, 800.880], ["met5", 2416.300, 800.880], ["met5", 1.000, 760.880], ["met5", 2416.300, 760.880], ["met5", 1.000, 720.880], ["met5", 2416.300, 720.880], ["met5", 1.000, 680.880], ["met5", 2416.300, 680.880], ["met5", 1.000, 640.880], ["met5", 2416.300, 640.880], ["met5", 1.000, 600.880], ["met5", 2416.300, 600.880], ["met5", 1.000, 560.880], ["met5", 2416.300, 560.880], ["met5", 1.000, 520.880], ["met5", 2416.300, 520.880], ["met5", 1.000, 480.880], ["met5", 2416.300, 480.880], ["met5", 1.000, 440.880], ["met5", 2416.300, 440.880], ["met5", 1.000, 400.880], ["met5", 2416.300, 400.880], ["met5", 1.000, 360.880], ["met5", 2416.300, 360.880], ["met5", 1.000, 320.880], ["met5", 2416.300, 320.880], ["met5", 1.000, 280.880], ["met5", 2416.300, 280.880], ["met5", 1.000, 240.880], ["met5", 2416.300, 240.880], ["met5", 1.000, 200.880], ["met5", 2416.300, 200.880], ["met5", 1.000, 160.880], ["met5", 2416.300, 160.880], ["met5", 1.000, 120.880], ["met5", 2416.300, 120.880], ["met5", 1.000, 80.880], ["met5", 2416.300, 80.880], ["met5", 1.000, 40.880], ["met5", 2416.300, 40.880]]
