# plrx

plrx is the HomePlug 1.0 receive decoder of a powerline-to-Ethernet bridge. It takes FFT bins from the analog front
end on a 50 MHz clock, demaps them differentially, combines the ROBO copies or deinterleaves, decodes the rate-1/2
K=7 convolutional code with 64 add-compare-select units and the frame-control product code, and hands decoded bytes,
frame-control words, readback packets and frame status to the MAC on an 80 MHz core clock. This repository holds its
sky130_fd_sc_hd implementation with seven sky130 1RW+1R 256x32 SRAMs, and an IHP SG13G2 reference synthesized from
the same RTL. The design is flat and full size: every unit, all seven SRAMs and 64 ACS units.

![plrx placed, 2397 x 1599 um core](doc/images/plrx_placed.png)

The picture (made by `make picture` from the placement stage's own picture) shows the placed design (run place-3): the bin memory in the north-west, the survivor banks in the
north-east, the four copy banks in the centre-south with the combiner in their channel, the FIFO and demapper in the
west and the ACS array and traceback in the east.

## Targets and results

The design is **not signed off**. It is placed, but the clock tree, routing, GDS and the whole `signoff` run are
still to come. Every figure names the run and the commit that gave it; runs/index.rst lists the runs.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock at ss 1.60 V 100 C, 5% OCV | 12.5 ns, setup uncertainty 0.4 ns | worst setup slack +0.151 ns, TNS 0, with 0.85 ns more uncertainty for ideal clocks (global route parasitics) | place-3, 3e8db1c |
| hold | uncertainty 0.05 ns at ss and ff | +0.104 ns at ss with ideal clocks; ff not run | place-3, 3e8db1c |
| demapper time of a symbol | under 100 cycles | 92 | bench `workload`, 3e13b4f |
| decoder time of a symbol | under 200 cycles | 131 | bench `workload`, 3e13b4f |
| latency, last bin to last payload byte | equal on RTL and both netlists | 457 cycles on RTL and on both synthesized netlists, every run's signature equal | gatesim-1, 3e13b4f |
| size | 37,000 planned, ceiling 74,000 | 37,928 logic cells (40,598 with buffers and ties) | `make synth`, 3e13b4f |
| IHP reference size | ceiling 104,000 | 40,504 logic cells (42,953 with buffers and ties) | `make ihp-synth`, 3e13b4f |
| outline | 3:2, 46% starting utilization | 2397.1 x 1599.4 um core, 45.95% at the floorplan, 49.64% placed | place-3, 3e8db1c |
| clock insertion and skew | at most 3.5 ns and 0.6 ns | trunk taps at 1.57 to 2.16 ns; best tree so far 4.53 ns insertion, 3.72 ns skew (misses) | trunk-1; cts-2, 7ce4512 |
| static IR drop | at most 2% per rail, 5 mW per SRAM | not measured | |
| routing, DRC, LVS | clean | not run | |
| bench | every run passes, under 40 s | 12 of 12 on RTL, about 3 s | `signoff run --only bench`, 3e13b4f |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage`, 3e13b4f |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | `signoff run --only mutants`, 3e13b4f |

Closed: the specification, the reference model and its cases, the RTL at full size, the testbench (all twelve runs
pass on RTL and on both synthesized netlists, with equal figures), the constraints of both modes, synthesis for both
kits, the floorplan, power grid, scan insertion and placement with the placement timing target met, the early
sign-off run at both levels, the scan shift simulation through all eight chains and the four-state reset check.

Open: the clock tree (the designed trunk is placed, and the first tree below it misses insertion and skew), routing,
GDS, the whole `signoff` run at both levels, IR drop, and `make signoff`. signoff/pending lists what is known to miss
or not yet run.

## Tools

The project needs the machine's `signoff` command (the sign-off for both levels), OpenROAD, Yosys with read_slang,
Verilator, Python 3 and the sky130A and ihp-sg13g2 kits under `$PDK_ROOT`. Nothing from the kits is copied into the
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
