# plrx

plrx is the HomePlug 1.0 receive decoder of a powerline-to-Ethernet bridge. It takes FFT bins from the analog front
end on a 50 MHz clock, demaps them differentially, combines the ROBO copies or deinterleaves, decodes the rate-1/2
K=7 convolutional code with 64 add-compare-select units and the frame-control product code, and hands decoded bytes,
frame-control words, readback packets and frame status to the MAC on an 80 MHz core clock. This repository holds its
sky130_fd_sc_hd implementation with seven sky130 1RW+1R 256x32 SRAMs, and an IHP SG13G2 reference synthesized from
the same RTL. The design is flat and full size: every unit, all seven SRAMs and 64 ACS units.

![plrx routed, 2397 x 1599 um core](doc/images/plrx_routed.png)

The routed layout (run route-7, signoff-6, drawn by `make picture` without fill and grid): the bin memory in the north-west, the
survivor banks in the north-east, the four copy banks in the centre-south with the combiner in their channel, the FIFO
and demapper in the west and the ACS array and traceback in the east. The clock enters at the south-west corner.

## Targets and results

Release 1.0 is **not signed off**: one check is open. `make signoff` in a clone of commit 86ae806 (signoff-6, whose
build folder was begun empty at commit a635de4 and kept its stages up to routing by their content stamps, as the
record *Release 1.0 runs* in runs/ states) rebuilt the design to GDS and the hand-off views and ended in SIGNOFF OPEN
at plrx: 28 checks pass, among them function on every netlist, equivalence, crossings, timing in both modes at every
corner, clocks, antennas, routing, DRC, LVS, the power grid and the drop. The electrical check stays open (slew at
every corner and one register output's capacitance, listed in signoff/pending with the three attempts that missed
it). The IHP reference passes every check that needs no layout, and every own check passes. `signoff run
signoff/plrx.toml --release` on that build gave SIGNOFF FAIL, since the release bars allow nothing open (29 passed, failed: electrical). Every figure names its run and commit; runs/index.rst
lists the runs. The design is flat, so no separate flat timing run applies.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| setup, mode func | slack at least 0 at ss, tt, ff with 5% OCV | +0.482 ns at ss, +3.193 at tt, +4.134 at ff; TNS 0 | signoff-6, 86ae806 |
| hold, both modes | slack at least 0 at every corner | +0.379 ns at ss, +0.130 at tt, +0.028 at ff (mode shift, `scan_en`); TNS 0 | signoff-6, 86ae806 |
| setup, mode shift (with `scan_en` free) | slack at least 0 | +6.545 ns at ss, +9.150 at tt, +9.461 at ff; `scan_en` itself +14.88 at ss | signoff-6, 86ae806 |
| clock insertion | at most 3.5 ns at every corner | 3.307 ns at ss, 1.834 at tt, 1.225 at ff | `make clock-check` in signoff-6 |
| clock skew | at most 0.6 ns | 0.428 ns at ss, 0.229 at tt, 0.169 at ff | `make clock-check` in signoff-6 |
| port skew, clock-pin slew | 0.5 ns; 150 ps at tt | 0.220 ns; 141 ps | signoff-6, 86ae806 |
| slew, capacitance | 0.5 ns; Liberty limits | 736 pins over at ss, 59 at tt, 53 at ff (worst 2.13 ns); 1 register output at 262 fF on 194 (open); every SRAM read data net under 27.6 fF (longest 26.8 fF at ss in the extraction of route-7) | signoff-6, 86ae806 |
| static IR drop | at most 2% per rail, 5 mW per SRAM | 0.26% (4.6 mV) | signoff-6, 86ae806 |
| power, workload |  | 83.3 mW (SRAMs 56.6, clock 10.6); the SRAM figures are estimates | signoff-6, 86ae806 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna nets, 0 router violations | signoff-6, 86ae806 |
| demapper time of a symbol | under 100 cycles | 92 | signoff-6 bench |
| decoder time of a symbol | under 200 cycles | 131 | signoff-6 bench |
| latency, last bin to last payload byte | equal on RTL and both netlists | 457 cycles, and every run's signature equal, on RTL, both synthesized netlists and the final netlist | signoff-6 |
| size | 37,000 planned | 37,927 logic cells (40,598 with buffers and ties) | signoff-6 |
| IHP reference size |  | 40,504 logic cells (42,953 with buffers and ties) | signoff-6 (plrx_ihp) |
| outline | 3:2, 46% starting utilization; die 3.88 to 3.93 mm2 | 2417.3 x 1621.1 um die (3.919 mm2), 2397.1 x 1599.4 um core, 45.95% at the floorplan, 50.28% routed | signoff-6 |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 of 12; 100% and 99.6%; 29 of 30 and 19 of 20 | signoff-6 |

Closed: the specification (now with the order of a readback against counter updates), the reference model and its
cases, the RTL at full size (frozen), the testbench, the constraints of both modes (`scan_en` timed in mode shift),
synthesis for both kits, the fixed outline, grid, scan, placement with the SRAM read data registers at their pins,
the clock tree of `clk` built by script with its nets on met3 and met4 (insertion and skew met at every corner on the
routed design), routing with its repairs to a GDS free of DRC and antenna violations, the hand-off views, the memory
and clock map, the integration notes, and the own checks: scan shift through all eight chains, the four-state reset
check, the floorplan and scan targets on the final layout, the Gray pointer spread, the feed points, the build and
figure comparisons.

Open: the electrical check. 736 pins exceed the 0.5 ns slew limit at ss (59 at tt, 53 at ff), among them the two
`scan_out` ports of the chains that end in the ACS array, and one register output drives 262 fF against 194. The check's port buffer item also fails on `scan_en`, which
now that mode shift leaves it free is seen to reach logic with no port buffer (the placement stage's `buffer_ports`
skips an input under case analysis). The
routing stage repairs on global-route estimates, and detailed routing makes a few long nets much longer (one 920 um
net carries 338 fF of wire). A repair stage after routing on extracted parasitics (`make eco`) cut the slew misses at
ss to 317, but its new route failed the router's checker on met3 minimum area, so it is not in the final database
(record *Repair after detailed routing* in runs/). The SRAMs have a typical Liberty view only, so every timing and
power figure that involves them is an estimate. *plrx release 1.0* lists the known weaknesses.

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
`N passed, M failed` and takes about 10 minutes with 8 threads (10.4 in a clean clone on this machine).

| command | result |
| --- | --- |
| `make model` | regenerates tests/cases and runs the model's self-checks |
| `make bench` | builds the bench with Verilator and runs all twelve runs on the RTL |
| `make synth`, `make ihp-synth` | the sky130 netlist and the IHP reference netlist |
| `make floorplan`, `make place` | the floorplan with the grid, and the placed design with its reports and picture |
| `make trunk`, `make cts` | the clock tree of `clk` built by script, then the tree of `fe_clk`, the latency balance and timing repair |
| `make route`, `make eco`, `make final` | routing with its repairs, the repair after routing on extracted parasitics, and the final database and GDS |
| `make views` | the hand-off views in build/plrx/views/ |
| `make clock-check`, `make gray-check` | clock insertion and skew at every corner, and the Gray pointer spread, on the final layout |
| `make signoff` | every stage from a clean checkout, both sign-off runs and the project's own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make scan-test`, `make reset-x` | the scan shift simulation and the four-state reset check |
| `make picture` | the pictures of the placed and the routed layout in doc/images/ |
| `make map MAP_RUN=<run>` | the generated tables of *plrx memory and clock map* and the clock tree picture, from the final database |
| `make ci` | the landing checks |

build/ holds every result; each stage reruns when the content of its inputs changes.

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
add its own margin. The SPEF and Liberty views of the release are those of signoff-6. *plrx memory and clock map* maps
every SRAM and clock cell, *plrx integration notes* says what the chip team needs to place and connect the block, and
*plrx release 1.0* lists what is closed and open.

At plrx_ihp, sign-off runs the checks that need no layout (lock, design, bench on the RTL and gate simulation of the
reference netlist, coverage, mutants, size, equivalence, RTL and structure checks, crossings, goals, record). Layout
checks do not apply to a synthesized reference. In signoff-6 all 13 passed, with 40,504 logic cells, and every run's `latency_cycles` (457 in the workload)
and `transfer_signature` equal to those of the RTL and the sky130 netlists.

## Layout

| folder | contents |
| --- | --- |
| doc/ | the interface specification, the design plan, the verification plan, the design review, the memory and clock map (with its generated tables in doc/generated/), the integration notes and the release note |
| rtl/ | the RTL, with the kit wrappers in rtl/sky130/ and rtl/ihp/ |
| tb/ | the testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | the generated bench cases; tests/wrapper/ the SRAM wrapper comparison |
| constraints/ | the constraints of the func and shift modes and the flow's additions |
| flow/ | the synthesis script, the flow library and the block's floorplan, grid, placement, clock, routing and view scripts |
| signoff/ | the sign-off configurations, the locked limits and the pending list |
| scripts/ | the CI script and the project's own checks |
| runs/ | the run table and the records of the runs that decided something |
