# plrx

plrx is the HomePlug 1.0 receive decoder of a powerline-to-Ethernet bridge. It takes FFT bins from the analog front
end on a 50 MHz clock, demaps them differentially, combines the ROBO copies or deinterleaves, decodes the rate-1/2
K=7 convolutional code with 64 add-compare-select units and the frame-control product code, and hands decoded bytes,
frame-control words, readback packets and frame status to the MAC on an 80 MHz core clock. This repository holds its
sky130_fd_sc_hd implementation with seven sky130 1RW+1R 256x32 SRAMs, and an IHP SG13G2 reference synthesized from
the same RTL. The design is flat and full size: every unit, all seven SRAMs and 64 ACS units.

![plrx routed, 2397 x 1599 um core](doc/images/plrx_routed.png)

The routed layout of signoff-14 (`make signoff THREADS=8` on a build folder begun empty at commit a28f37c), drawn by
`make picture` without fill and grid: the bin memory in the north-west, the survivor banks in the north-east, the four
copy banks in the centre-south with the combiner in their channel, the FIFO and demapper in the west and the ACS array
and traceback in the east. The clock enters at the south-west corner.

## Status

The block is **not signed off**. signoff-14 ended in SIGNOFF OPEN at plrx (28 passed; open: electrical and record),
and the own check `clock-diodes` failed. Every other own check passed, the clock check among them. The release is still
release 1.1 (signoff-10, commit 6f744b1). No release 1.2 was made, because signoff-14 has more slew pins than release
1.1 (*plrx releases*). signoff-14's final database is the best routed database so far, since it misses only the slew of
a few signal nets and the diode rule on one clock net, where release 1.1 missed the clock-pin slew and the slew of a
clock branch. It is the base of the first engineering change (plrx_eco1), and a28f37c is the commit where the clock
work of this round ends.

This round rebuilt the `clk` trunk so that every trunk net has one far end and runs outside the channel between the
copy bank rows (*plrx design plan*, section Clocks). The detailed route kept every trunk net within 1% of its planned
length (signoff-13 took one to 1.98 times), and insertion and skew now meet their limits at every corner on sign-off's
parasitics.

| target | limit | measured (signoff-14, commit a28f37c) |
| --- | --- | --- |
| setup, mode func | slack at least 0 at ss, tt, ff with 5% OCV | +0.159 ns at ss, +3.772 at tt, +4.388 at ff |
| setup, mode shift | slack at least 0 | +6.236 ns at ss, +9.160 at tt, +9.465 at ff |
| hold, both modes | slack at least 0 at every corner | +0.334 ns at ss, +0.126 at tt, +0.046 at ff (func), +0.040 at ff (shift) |
| clock insertion | at most 3.5 ns at every corner | 3.225 ns at ss, 1.833 at tt, 1.233 at ff (`make clock-check`) |
| clock skew | at most 0.6 ns | 0.559 ns at ss, 0.354 at tt, 0.242 at ff (`make clock-check`) |
| clock-pin slew | at most 150 ps at tt | 121.42 ps, 0 of 7,377 pins over |
| port skew | 0.5 ns (clk), 0.6 ns (fe_clk) | 0.173 and 0.057 ns at ss |
| slew | 0.5 ns | **18 pins over at ss, 3 at tt** (open, signal nets only), 0 at ff |
| capacitance | Liberty limits; 27.56 fF on SRAM read data | 0 pins over; worst read data pin 10.84 fF |
| static IR drop | at most 2% per rail, 5 mW per SRAM | 0.26% (4.66 mV) |
| DRC, LVS, antennas, opens | clean | 0 markers, LVS clean, 0 antenna nets, 0 opens |
| antenna diodes on clock nets | at most one on a net (*plrx design plan*, section Clocks) | **11 on 10 clock nets, 2 on `clock_branch_k_9_out`** (open) |
| power, workload at tt | | 86.35 mW (the SRAM figures are estimates) |
| demapper and decoder time of a symbol | under 100 and 200 cycles | 92 and 131 |
| latency, last bin to last payload byte | equal on RTL and both netlists | 457 cycles, every run's signature equal on RTL, both synthesized netlists and the final netlist |
| size | 37,000 planned | 38,087 logic cells (40,751 with buffers and ties) |
| die area, utilization | 3:2, 46% starting utilization | 2417.3 x 1621.1 um die (3.919 mm2), 45.95% at the floorplan, 52.29% routed |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 of 12; 100% and 99.6%; 29 of 30 and 19 of 20 |

Closed: the specification, the reference model, the RTL at full size (frozen at bcb3ebb), the testbench, the
constraints of both modes, synthesis for both kits, the fixed outline, grid, scan, placement, routing to a GDS free of
DRC, open and antenna violations, setup and hold at every corner in both modes, core clock insertion and skew at every
corner, the clock-pin slew, the hand-off views, the memory and clock map, and the own checks other than `clock-diodes`
(scan shift through all eight chains, the four-state reset check, the floorplan and scan targets on the final layout,
the Gray pointer spread, the feed points, the build and figure comparisons, `clock`).

Open, each in signoff/pending with its attempts:

* Slew: 18 pins at ss and 3 at tt on a few signal nets that the detailed route took round. The repair after routing,
  which holds every clock wire, did not converge on signoff-14's database (920 router violations after 64 iterations
  on 634 rerouted nets), so the routing stage's database is final.
* Two antenna diodes on one clock branch, `clock_branch_k_9_out`, which drives five distant clock gates.
* The record: power 86.35 mW against signoff-11's 84.1 mW, not renewed because the run missed its targets.
* The SRAMs have a typical Liberty view only, so every timing and power figure that involves them is an estimate.

The first engineering change, register 13 `FC_ERRORS` (*plrx interface specification*), has its specification,
model, cases, RTL patch, patched synthesis for both kits and patched testbench in eco/ and signoff/plrx_eco1.toml. The
ECO stage on the routed database has not landed, so plrx_eco1 has no layout yet and `make signoff` does not build it.

The records in runs/ (*Clock trunk with one far end per net*, *Whole run of the sixth round*, *FC_ERRORS patch of the
first engineering change*, *FC_ERRORS bench of the first engineering change*, and those of the earlier rounds) give the
causes and the figures before and after, and runs/index.rst lists every run.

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
comparison, runs plrx_eco1's patched bench on the patched RTL, takes the design through synthesis, floorplan and global placement with the constraint and floorplan
checks, synthesizes the IHP reference, runs `signoff run --early` at both levels, checks that the two builds differ
only in the wrappers, and runs the four-state reset check and the scan shift simulation. It ends with a line
`N passed, M failed` and takes about 13 minutes with 8 threads (13 of 13 passed in 834 s in a clean clone with an empty
HOME on this machine at 4866859).

| command | result |
| --- | --- |
| `make model` | regenerates tests/cases and runs the model's self-checks |
| `make bench` | builds the bench with Verilator and runs all twelve runs on the RTL |
| `make synth`, `make ihp-synth` | the sky130 netlist and the IHP reference netlist |
| `make floorplan`, `make place` | the floorplan with the grid, and the placed design with its reports and picture |
| `make trunk`, `make cts` | the clock tree of `clk` built by script, then the tree of `fe_clk`, the latency balance and timing repair |
| `make route`, `make eco`, `make final` | routing with its repairs (a first and a second session, then up to three repair rounds, the last of which routes in detail), the repair after routing on extracted parasitics with every clock wire held, and the final database and GDS: the repair's when sign-off's routing, DRC and LVS pass on it and no figure is worse against its target, else the routing stage's (`build/plrx/logs/final.log` says which and why) |
| `make eco-test` | the clock wire comparison of the repair after routing, seen to fail on a routed database with one clock segment removed |
| `make trunk-test` | the trunk stage's stops, seen to fail on the trunk of an earlier release run, and the routed-length stop on a database given as `TRUNK_ROUTED` |
| `make eco-rtl`, `make eco-synth` | plrx_eco1: the RTL patch applied to a copy under build/eco1/rtl (rtl/ checked unchanged), and that copy synthesized for both kits |
| `make eco-bench`, `make eco-gatesim` | plrx_eco1: the patched testbench's 17 runs on the patched RTL, and both patched netlists in gate simulation |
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
add its own margin. The views of release 1.1 are those of signoff-10 (route-13, commit 6f744b1), which is not signed off, and `make views` at the head builds the views of the flow as it now is, which no whole run has made yet. *plrx memory and clock map* maps
every SRAM and clock cell, *plrx integration notes* says what the chip team needs to place and connect the block, and
*plrx releases*, section Release 1.1, lists what is closed and open.

At plrx_ihp, sign-off runs the checks that need no layout (lock, design, bench on the RTL and gate simulation of the
reference netlist, coverage, mutants, size, equivalence, RTL and structure checks, crossings, goals, record). Layout
checks do not apply to a synthesized reference. In signoff-13 all 13 passed, with 40,504 logic cells, and every run's `latency_cycles` (457 in the workload)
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
