# plrx

plrx is the HomePlug 1.0 receive decoder of a powerline-to-Ethernet bridge. It takes FFT bins from the analog front
end on a 50 MHz clock, demaps them differentially, combines the ROBO copies or deinterleaves, decodes the rate-1/2
K=7 convolutional code with 64 add-compare-select units and the frame-control product code, and hands decoded bytes,
frame-control words, readback packets and frame status to the MAC on an 80 MHz core clock. This repository holds its
sky130_fd_sc_hd implementation with seven sky130 1RW+1R 256x32 SRAMs, and an IHP SG13G2 reference synthesized from
the same RTL. The design is flat and full size: every unit, all seven SRAMs and 64 ACS units.

![plrx routed, 2397 x 1599 um core](doc/images/plrx_routed.png)

The routed layout of signoff-12 (commit e0449b7), drawn by `make picture` without fill and grid: the bin memory in the
north-west, the survivor banks in the north-east, the four copy banks in the centre-south with the combiner in their
channel, the FIFO and demapper in the west and the ACS array and traceback in the east. The clock enters at the
south-west corner.

## Status

The block is **not signed off**. The release is still release 1.1 (signoff-10, commit 6f744b1), whose layout met
every timing target and left the clock-pin slew at tt and 13 slew pins on one clock branch open (*plrx releases*).

This round rebuilt the tree of `clk` from repeaters at the pin (*plrx design plan*, section Clocks). `make signoff
THREADS=8` on a build folder begun empty at commit e0449b7 (run signoff-12, routing run route-17) closed the
clock-pin slew (122.41 ps at tt against 150 ps) and took the antenna diodes on clock nets from 133 to 6, but it is
worse than release 1.1 on three targets: the core clock insertion reads 3.517 ns at ss on the final layout against
3.5 ns, 11 pins at ss and 8 at tt and ff are over the 0.5 ns slew limit on four signal nets that the router took
round, and power rose from 84.1 to 86.8 mW. Sign-off ended in SIGNOFF FAIL at plrx (27 passed; failed: clocks,
only because its pending row had nothing left to cover, and record, on the power; open: electrical). The own checks
`clock` (insertion) and `clock-diodes` failed, and every other own check passed. The IHP reference passed all 13
checks that need no layout. signoff/pending holds each miss with its figure and cause. runs/signoff.csv still holds
signoff-11's figures, since this run was not accepted, and no release 1.2 was made.

| target | limit | measured (signoff-12, commit e0449b7) |
| --- | --- | --- |
| setup, mode func | slack at least 0 at ss, tt, ff with 5% OCV | +0.044 ns at ss, +3.866 at tt, +4.534 at ff |
| setup, mode shift | slack at least 0 | +6.240 ns at ss, +9.161 at tt, +9.465 at ff |
| hold, both modes | slack at least 0 at every corner | +0.426 ns at ss, +0.180 at tt, +0.073 at ff |
| clock insertion | at most 3.5 ns at every corner | **3.517 ns at ss** (open), 1.973 at tt, 1.307 at ff (`make clock-check`) |
| clock skew | at most 0.6 ns | 0.529 ns at ss, 0.292 at tt, 0.190 at ff (`make clock-check`) |
| clock-pin slew | at most 150 ps at tt | 122.41 ps, 0 of 7,377 pins over |
| port skew | 0.5 ns (clk), 0.6 ns (fe_clk) | 0.172 and 0.056 ns at ss |
| slew | 0.5 ns | **11 pins over at ss** (worst 1.485 ns), **8 at tt, 8 at ff** (open) |
| capacitance | Liberty limits; 27.56 fF on SRAM read data | 0 pins over; worst read data pin 12.38 fF |
| static IR drop | at most 2% per rail, 5 mW per SRAM | 0.26% (4.69 mV) |
| DRC, LVS, antennas, opens | clean | 0 markers, LVS clean, 0 antenna nets, 0 opens |
| antenna diodes on clock nets | none (*plrx design plan*, section Clocks) | **6 on 6 clock nets** (open; 133 in route-13) |
| power, workload at tt | | 86.8 mW (the SRAM figures are estimates) |
| demapper and decoder time of a symbol | under 100 and 200 cycles | 92 and 131 |
| latency, last bin to last payload byte | equal on RTL and both netlists | 457 cycles, every run's signature equal on RTL, both synthesized netlists and the final netlist |
| size | 37,000 planned | 38,087 logic cells (40,751 with buffers and ties) |
| die area, utilization | 3:2, 46% starting utilization | 2417.3 x 1621.1 um die (3.919 mm2), 45.95% at the floorplan, 52.32% routed |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 of 12; 100% and 99.6%; 29 of 30 and 19 of 20 |

Closed: the specification, the reference model, the RTL at full size (frozen at bcb3ebb), the testbench, the
constraints of both modes, synthesis for both kits, the fixed outline, grid, scan, placement, routing to a GDS free of
DRC, open and antenna violations, setup and hold at every corner in both modes, the clock-pin slew, the hand-off
views, the memory and clock map, and the own checks other than `clock` and `clock-diodes` (scan shift through all
eight chains, the four-state reset check, the floorplan and scan targets on the final layout, the Gray pointer spread,
the feed points, the build and figure comparisons).

Open, each in signoff/pending with its attempts:

* Core clock insertion 3.517 ns at ss on the final layout. The tree stage read 3.335 ns on placement parasitics, and
  extraction added 0.19 ns along the latest path, spread over a branch, a tap and its leaf in the combiner channel
  (0.013 ns over the whole tree in route-13).
* Slew: 11 pins at ss on four signal nets that the router took round below the bin memory, where the tree now places
  the demapper's repeater and its branches. The routing stage's last global route left 16 violators (6 in
  route-13), and 45 nets with a guide over 1.5 times their span plus 100 um (17).
* Six antenna diodes on six clock nets, each on a met3 or met4 piece that reaches its loads before its driver.
  Routing those nets again twice gave the same pieces.
* The SRAMs have a typical Liberty view only, so every timing and power figure that involves them is an estimate.

The records in runs/ (*Clock tree from the pin*, and those of the earlier rounds) give the causes and the figures
before and after, and runs/index.rst lists every run.

## RTL freeze

The RTL is frozen at commit bcb3ebb (rtl/ and the file lists in designs/), as the record *RTL freeze* in runs/ states. A later
change to the RTL needs a reason from a report, a review finding or a failing test. The clock tree split the wide clock
gates by cloning them in layout, so no RTL change was needed after the first routing.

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
`N passed, M failed` and takes about 11 minutes with 8 threads (624 s in a clean clone on this machine at e0449b7).

| command | result |
| --- | --- |
| `make model` | regenerates tests/cases and runs the model's self-checks |
| `make bench` | builds the bench with Verilator and runs all twelve runs on the RTL |
| `make synth`, `make ihp-synth` | the sky130 netlist and the IHP reference netlist |
| `make floorplan`, `make place` | the floorplan with the grid, and the placed design with its reports and picture |
| `make trunk`, `make cts` | the clock tree of `clk` built by script, then the tree of `fe_clk`, the latency balance and timing repair |
| `make route`, `make eco`, `make final` | routing with its repairs (a first and a second session, then up to three repair rounds, the last of which routes in detail), the repair after routing on extracted parasitics with every clock wire held, and the final database and GDS: the repair's when sign-off's routing, DRC and LVS pass on it and no figure is worse against its target, else the routing stage's (`build/plrx/logs/final.log` says which and why) |
| `make eco-test` | the clock wire comparison of the repair after routing, seen to fail on a routed database with one clock segment removed |
| `make views` | the hand-off views in build/plrx/views/ |
| `make clock-check`, `make gray-check` | clock insertion and skew at every corner, and the Gray pointer spread, on the final layout |
| `make signoff` | every stage from a clean checkout, both sign-off runs and the project's own checks; it ends with each level's verdict line and the own checks' result; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make scan-test`, `make reset-x` | the scan shift simulation and the four-state reset check |
| `make picture` | the pictures of the placed and the routed layout in doc/images/ |
| `make map MAP_RUN=<run>` | the generated tables of *plrx memory and clock map* and the clock tree picture, from the final database |
| `make integration-tables MAP_RUN=<run>` | the generated tables of *plrx integration notes*, from a finished build with its sign-off, after `make map` |
| `make ci` | the landing checks |

build/ holds every result; each stage reruns when the content of its inputs changes. `make picture`, `make map` and
`make integration-tables` only read a finished build and never run a stage, whatever THREADS is.

## Hand-off

`make views` writes the views for chip integration into build/plrx/views/:

| file | view |
| --- | --- |
| plrx.gds | the layout, streamed from the final database |
| plrx.lef | the abstract: every layer blocked over the block, pins and the met5 strap ends open |
| plrx.v, plrx_pg.v | the netlist without fill and tap cells, and with every cell and its supply pins |
| plrx_ss.spef, plrx_tt.spef, plrx_ff.spef | parasitics extracted with the kit's max, nominal and min rules |
| plrx_ss.lib, plrx_tt.lib, plrx_ff.lib | timing models, each written in a session with its corner alone |
| plrx_func.sdc, plrx_shift.sdc | the constraints of both modes as the timer reads them, with the port budgets' reference pins written out |
| build/plrx_ihp/synth.v (`make ihp-synth`) | the IHP SG13G2 reference netlist from the same RTL, synthesized only: no scan, no layout |

The timing models carry no derate, and the SRAM arcs rest on its typical view at every corner, so the chip level must
add its own margin. The views of release 1.1 are those of signoff-10 (route-13, commit 6f744b1), which is not signed off, and `make views` at the head builds signoff-12's. *plrx memory and clock map* maps
every SRAM and clock cell, *plrx integration notes* says what the chip team needs to place and connect the block, and
*plrx releases*, section Release 1.1, lists what is closed and open.

At plrx_ihp, sign-off runs the checks that need no layout (lock, design, bench on the RTL and gate simulation of the
reference netlist, coverage, mutants, size, equivalence, RTL and structure checks, crossings, goals, record). Layout
checks do not apply to a synthesized reference. In signoff-12 all 13 passed, with 40,504 logic cells, and every run's `latency_cycles` (457 in the workload)
and `transfer_signature` equal to those of the RTL and the sky130 netlists.

## Layout

| folder | contents |
| --- | --- |
| doc/ | the interface specification, the design plan, the verification plan, the design review, the memory and clock map and the integration notes (with their generated tables in doc/generated/), and the release note |
| rtl/ | the RTL, with the kit wrappers in rtl/sky130/ and rtl/ihp/ |
| tb/ | the testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | the generated bench cases; tests/wrapper/ the SRAM wrapper comparison |
| constraints/ | the constraints of the func and shift modes and the flow's additions |
| flow/ | the synthesis script, the flow library and the block's floorplan, grid, placement, clock, routing and view scripts |
| signoff/ | the sign-off configurations, the locked limits and the pending list |
| scripts/ | the CI script and the project's own checks |
| runs/ | the run table and the records of the runs that decided something |
