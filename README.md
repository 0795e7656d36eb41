# plrx

plrx is the HomePlug 1.0 receive decoder of a powerline-to-Ethernet bridge. It takes FFT bins from the analog front
end on a 50 MHz clock, demaps them differentially, combines the ROBO copies or deinterleaves, decodes the rate-1/2
K=7 convolutional code with 64 add-compare-select units and the frame-control product code, and hands decoded bytes,
frame-control words, readback packets and frame status to the MAC on an 80 MHz core clock. This repository holds its
sky130_fd_sc_hd implementation with seven sky130 1RW+1R 256x32 SRAMs, and an IHP SG13G2 reference synthesized from
the same RTL. The design is flat and full size: every unit, all seven SRAMs and 64 ACS units.

![plrx placed, 2397 x 1599 um core](doc/images/plrx_placed.png)

The picture (made by `make picture` from the placement stage's own picture) shows the placed design (run place-3):
the bin memory in the north-west, the survivor banks in the north-east, the four copy banks in the centre-south with the combiner in their channel, the FIFO and demapper in the
west and the ACS array and traceback in the east.

## Targets and results

The design is **not signed off**. It has been taken through every stage to a routed layout and a GDS, and the whole
`signoff` run on it ends in SIGNOFF OPEN (signoff-2 on route-2): 25 checks pass, among them function, equivalence,
crossings, timing in both modes at every corner, routing, LVS, the power grid and drop, and four stay open (antenna,
DRC, clocks, electrical), each listed in signoff/pending. The clock tree also misses insertion and skew. The IHP
reference passes every check that needs no layout. Every figure names the run and the commit that gave it, and
runs/index.rst lists the runs.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| setup, mode func | slack at least 0 at ss, tt, ff with 5% OCV | +0.129 ns at ss, +3.04 at tt, +4.02 at ff | signoff-2, 3353322 |
| hold, both modes | slack at least 0 at every corner | +0.172 ns at ss, +0.053 at tt, +0.037 at ff | signoff-2, 3353322 |
| setup, mode shift | slack at least 0 | +6.57 ns at ss (every corner met) | signoff-2, 3353322 |
| clock insertion | at most 3.5 ns at every corner | 4.82 ns at ss, 2.69 at tt, 1.77 at ff (misses at ss) | `scripts/check_clock.tcl` on route-2 |
| clock skew | at most 0.6 ns | 2.28 ns at ss, 1.27 at tt, 0.83 at ff (misses) | `scripts/check_clock.tcl` on route-2 |
| static IR drop | at most 2% per rail, 5 mW per SRAM | 0.26% (4.6 mV) | signoff-2, 3353322 |
| power, workload | | 83.2 mW (SRAMs 56.6, clock 10.5) | signoff-2, 3353322 |
| routing, DRC, LVS | clean | 0 router violations, 2 DRC markers (npc.2), LVS clean, 36 antenna nets | signoff-2, 3353322 |
| demapper time of a symbol | under 100 cycles | 92 | signoff-2 bench, 3353322 |
| decoder time of a symbol | under 200 cycles | 131 | signoff-2 bench, 3353322 |
| latency, last bin to last payload byte | equal on RTL and both netlists | 457 cycles, and every run's signature equal, on RTL, both synthesized netlists and the routed netlist | gatesim-1, signoff-2 |
| size | 37,000 planned, ceiling 74,000 | 37,927 logic cells (40,598 with buffers and ties) | signoff-2, 3353322 |
| IHP reference size | ceiling 104,000 | 40,504 logic cells (42,953 with buffers and ties) | `make ihp-synth`, 3e13b4f |
| outline | 3:2, 46% starting utilization | 2397.1 x 1599.4 um core, 45.95% at the floorplan, 50.34% routed | signoff-2, 3353322 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 100% and 99.4%; 27 of 30 and 17 of 20 | signoff-2, 3353322 |

Closed: the specification, the reference model and its cases, the RTL at full size, the testbench (every run passes on
RTL, on both synthesized netlists and on the routed netlist, with equal figures), the constraints of both modes,
synthesis for both kits, floorplan, grid, scan insertion, placement, routing to a GDS, the early sign-off runs, the scan
shift simulation through all eight chains on the routed netlist and the four-state reset check.

Open: the clock tree (insertion and skew), antenna repair at the SRAM address pins, a repair after routing for slew and
the survivor banks' read-data nets, and two DRC markers. `make signoff` chains every stage, both sign-off runs and the
project's own checks, but has not yet been run end to end from a clean checkout: the runs above were made stage by
stage with `make place trunk cts route final` and the sign-off commands. signoff/pending lists each miss with its
figure and cause. The design is flat, so no separate flat timing run applies. The IHP reference is synthesized only; its logic checks run on a linked but unplaced database.


## Tools

The project needs the machine's `signoff` command (the sign-off for both levels), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the GDS), Python 3, ImageMagick (only for
`make picture`) and the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`. Nothing from the kits is copied into the
repository: the flow makes its run-time copies under build/.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-checks, regenerates the cases and
compares them with the committed ones, runs the bench, coverage and mutants through `signoff`, runs the SRAM wrapper
comparison, takes the design through synthesis, floorplan and global placement with the constraint and floorplan
checks, synthesizes the IHP reference, runs `signoff run --early` at both levels, checks that the two builds differ
only in the wrappers, and runs the four-state reset check and the scan shift simulation. It ends with a line
`N passed, M failed` and takes about 8 minutes with 8 threads.

| command | result |
| --- | --- |
| `make model` | regenerates tests/cases and runs the model's self-checks |
| `make bench` | builds the bench with Verilator and runs all twelve runs on the RTL |
| `make synth`, `make ihp-synth` | the sky130 netlist and the IHP reference netlist |
| `make floorplan`, `make place` | the floorplan with the grid, and the placed design with its reports and picture |
| `make trunk`, `make cts`, `make route`, `make final` | the clock trunk, the tree, routing, and the final database and GDS |
| `make clock-check` | clock insertion and skew at every corner on the final database |
| `make signoff` | every stage, both sign-off runs and the project's own checks |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make scan-test`, `make reset-x` | the scan shift simulation and the four-state reset check |
| `make ci` | the landing checks |

build/ holds every result; each stage reruns when the content of its inputs changes.

## Layout

| folder | contents |
| --- | --- |
| doc/ | the interface specification, the design plan, the verification plan and the design review |
| rtl/ | the RTL, with the kit wrappers in rtl/sky130/ and rtl/ihp/ |
| tb/ | the testbench and its list of known misses |
| model/ | the reference model and the case generator |
| tests/cases/ | the generated bench cases; tests/wrapper/ the SRAM wrapper comparison |
| constraints/ | the constraints of the func and shift modes and the flow's additions |
| flow/ | the synthesis script, the flow library and the block's floorplan, grid and placement scripts |
| signoff/ | the sign-off configurations and the locked limits |
| scripts/ | the CI script and the project's own checks |
| runs/ | the run table and the records of the runs that decided something |
