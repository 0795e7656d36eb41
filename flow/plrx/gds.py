"""plrx GDS: the routed DEF with the kit's cell and SRAM layouts, streamed by KLayout."""
import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
pdk = os.environ["PDK_ROOT"]
flow = os.environ["FLOW_HOME"]
lefs = [
    f"{flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    f"{flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    "build/platform/sky130hd/sram/sky130_sram_1kbyte_1rw1r_32x256_8.flow.lef",
]
# KLayout reads LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in lefs]
layouts = [
    f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
    f"{pdk}/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds",
]

# DEF with the kit's layer map; cells and macros take their drawn layout, not their LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{pdk}/sky130A/libs.tech/klayout/tech/sky130A.map"
config.lef_files = lefs
config.macro_resolution_mode = 2
layout = db.Layout()
for path in layouts:
    layout.read(path)
layout.read(definition, options)

tops = [cell for cell in layout.top_cells() if cell.name == "plrx"]
if not tops:
    sys.exit(f"GDS FAIL: no top cell plrx in {definition} (top cells: {[cell.name for cell in layout.top_cells()]})")
top = tops[0]

# Kit cells that the block does not use
for cell in [cell for cell in layout.top_cells() if cell.name != "plrx"]:
    cell.prune_cell()

# The map puts the block's pins on the pin datatype only, and the metal under them must be drawn too
for layer in (68, 69, 70, 71, 72):
    source = layout.find_layer(layer, 16)
    if source is not None:
        top.shapes(layout.layer(layer, 20)).insert(top.shapes(source))

layout.write(output)
print(f"wrote {output}")
