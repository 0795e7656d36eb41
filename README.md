# plrx

plrx is the HomePlug 1.0 receive decoder of a powerline-to-Ethernet bridge. It takes FFT bins from the analog front
end on a 50 MHz clock, demaps them differentially, combines the ROBO copies or deinterleaves, decodes the rate-1/2
K=7 convolutional code with 64 add-compare-select units and the frame-control product code, and hands decoded bytes,
frame-control words, readback packets and frame status to the MAC on an 80 MHz core clock. This repository holds its
sky130_fd_sc_hd implementation with seven sky130 1RW+1R 256x32 SRAMs, and an IHP SG13G2 reference synthesized from
the same RTL. The design is flat and full size: every unit, all seven SRAMs and 64 ACS units.

![plrx routed, 2397 x 1599 um core](doc/images/plrx_routed.png)

The routed layout (run route-10, signoff-8, drawn by `make picture` without fill and grid): the bin memory in the north-west, the
survivor banks in the north-east, the four copy banks in the centre-south with the combiner in their channel, the FIFO
and demapper in the west and the ACS array and traceback in the east. The clock enters at the south-west corner.

## Targets and results

The block is **not signed off**. The last release, 1.0 (commit 86ae806, signoff-6), ended in SIGNOFF OPEN with the
electrical check open. This round fixed that check at its causes in the placement and routing stages (record
*Electrical check at its causes* in runs/), and `make signoff` on its flow (signoff-8, commit fd01593, whose flow
files equal the head's) ended in **SIGNOFF FAIL** at plrx: one setup endpoint misses by 27 ps at ss, and the
electrical check stays open with 227 pins over the slew limit at ss (736 in signoff-6), 32 at tt (59) and 19 at ff
(53). Sign-off passed 27 checks, among them function on every netlist, equivalence, crossings, hold in both modes at every corner, clocks, antennas, routing, DRC, LVS, the power grid and the drop; its record check failed too, since runs/signoff.csv still held signoff-6's figures, and the slack miss was not yet listed as pending. Of the project's own checks, all pass except the clock check at ss: insertion 3.595 ns against 3.5 and skew 0.771 ns against 0.6, since the smaller clock gate clusters of this round (for the clock gates' slew) added feeds and branches. With the slack miss listed in signoff/pending beside electrical, `signoff run signoff/plrx.toml --record` on the same
build (signoff-9) ended in SIGNOFF OPEN (27 passed; open: slack, electrical) and renewed runs/signoff.csv from it. The build folder of signoff-8 was begun empty at commit 22d5806 and went on through the
commits of this round, each stage rerun when its inputs' content changed, as the record says. The IHP reference
passes every check that needs no layout (13 of 13). Every figure names its run and commit; runs/index.rst lists the runs.
The design is flat, so no separate flat timing run applies.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| setup, mode func | slack at least 0 at ss, tt, ff with 5% OCV | -0.027 ns at ss (one endpoint, open), +3.512 at tt, +4.215 at ff | signoff-8, fd01593 |
| hold, both modes | slack at least 0 at every corner | +0.235 ns at ss, +0.090 at tt, +0.035 at ff; TNS 0 | signoff-8, fd01593 |
| setup, mode shift (with `scan_en` free) | slack at least 0 | +6.284 ns at ss, +9.160 at tt, +9.472 at ff | signoff-8, fd01593 |
| clock insertion | at most 3.5 ns at every corner | 3.595 ns at ss (over, open), 1.978 at tt, 1.307 at ff | `make clock-check` in signoff-8 |
| clock skew | at most 0.6 ns | 0.771 ns at ss (over, open), 0.374 at tt, 0.238 at ff | `make clock-check` in signoff-8 |
| port skew, clock-pin slew | 0.5 ns; 150 ps at tt | 0.465 ns; 148 ps | signoff-8, fd01593 |
| slew | 0.5 ns | 227 pins over at ss, 32 at tt, 19 at ff (worst 2.76 ns at ss; open) | signoff-8, fd01593 |
| capacitance | Liberty limits; 27.56 fF on SRAM read data | 1 pin over at ss, `u_viterbi.u_survivor_low.u_macro/dout1[17]` at 28.33 fF (open) | signoff-8, fd01593 |
| static IR drop | at most 2% per rail, 5 mW per SRAM | 0.26% (4.66 mV) | signoff-8, fd01593 |
| power, workload |  | 84.9 mW (SRAMs 56.6, clock 12.0); the SRAM figures are estimates | signoff-8, fd01593 |
| DRC, LVS, antennas, opens | clean | 0 DRC markers, LVS clean, 0 antenna nets, 0 open nets, 0 router violations | signoff-8, fd01593 |
| demapper time of a symbol | under 100 cycles | 92 | signoff-8 bench |
| decoder time of a symbol | under 200 cycles | 131 | signoff-8 bench |
| latency, last bin to last payload byte | equal on RTL and both netlists | 457 cycles, and every run's signature equal, on RTL, both synthesized netlists and the final netlist | signoff-8 |
| size | 37,000 planned | 38,087 logic cells (40,751 with buffers and ties) | signoff-8 |
| IHP reference size |  | 40,504 logic cells (42,953 with buffers and ties) | signoff-8 (plrx_ihp) |
| outline | 3:2, 46% starting utilization; die 3.88 to 3.93 mm2 | 2417.3 x 1621.1 um die (3.919 mm2), 2397.1 x 1599.4 um core, 45.95% at the floorplan, 50.95% routed | signoff-8 |
| bench, coverage, mutants | all runs pass; 90% lines and branches | 12 of 12; 100% and 99.6%; 29 of 30 and 19 of 20 | signoff-8 |

Closed: the specification, the reference model and its cases, the RTL at full size (frozen), the testbench, the
constraints of both modes, synthesis for both kits, the fixed outline, grid, scan with a port buffer on every scan
port, placement with the SRAM read data registers at their pins, the clock tree of `clk` built by script (clock-pin
slew and sign-off's clock checks met), routing to a GDS free of DRC, open and antenna
violations, the hand-off views, the memory and clock map, the integration notes, and the own checks (scan shift
through all eight chains, the four-state reset check, the floorplan and scan targets on the final layout, the Gray
pointer spread, the feed points, the build and figure comparisons) except the clock check. This round removed three causes of the electrical
misses at their source: the repair now cuts long nets at 450 um with a 30% margin and runs again with the antenna diodes in place
(diode pins among the violators at the last global route: 49 of 107, against 295 of 723 in signoff-4); the cells
that no size lets meet that margin (a222oi, a2111oi, o41ai) are left out, which was why a repair at 25% never
finished; and the scan ports sit at their chains' ends with port buffers, `scan_en` included. The repair after
routing now routes only what it changed, handles DRT-1231 in logged rounds and stops on a non-orthogonal wire, whose
source was its own extraction before the database was written, but its result is not yet usable (below).

Open: setup at ss misses by 27 ps on one ACS path (`u_viterbi.branch_gaps[0][1]_reg` to
`u_viterbi.g_acs[4].u_acs.metric[10]_reg`), where the routing stage's estimate gave +0.167 ns; a wider repair margin
in the routing stage's second session (0.25 ns) overfilled the global route and stopped the antenna repair
(GRT-0232, route-11). The electrical check stays open: 227 pins over the slew limit at ss, 32 at tt and 19 at ff, and
one survivor bank read data pin at 28.33 fF against 27.56. The worst nets are still detoured by the global router
round the copy banks (`net21656`, 366 um between its pins and 3,195 um of guide, 2.76 ns at ss): a new whole global
route after each repair cut the longest such detour from 1,747 to 487 um in route-8 but not in route-10 (2,828 um).
The repair after routing (`make eco`) routes clean by the router's checker, but sign-off found 18 clock trunk and
branch nets that its router had reworked left open (signoff-7), so the final database is the routing stage's.
The clock tree misses its insertion cap and skew at ss (3.595 and 0.771 ns) after its gate clusters were cut to 40
registers within 180 um; at 64 registers within 300 um (route-7, signoff-6) it met them with 3.307 and 0.428 ns but
its gate clones broke the slew limit. signoff/pending lists the electrical, slack and clock rows with these figures. The SRAMs have a typical Liberty view only, so every
timing and power figure that involves them is an estimate. *plrx release 1.0* lists the known weaknesses of the last
release.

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
`N passed, M failed` and takes about 11 minutes with 8 threads (10.7 in a clean clone on this machine at 31206ef).

| command | result |
| --- | --- |
| `make model` | regenerates tests/cases and runs the model's self-checks |
| `make bench` | builds the bench with Verilator and runs all twelve runs on the RTL |
| `make synth`, `make ihp-synth` | the sky130 netlist and the IHP reference netlist |
| `make floorplan`, `make place` | the floorplan with the grid, and the placed design with its reports and picture |
| `make trunk`, `make cts` | the clock tree of `clk` built by script, then the tree of `fe_clk`, the latency balance and timing repair |
| `make route`, `make eco`, `make final` | routing with its repairs (two OpenROAD sessions), the repair after routing on extracted parasitics (a stage of its own, not in the final database), and the final database and GDS from the routing stage |
| `make views` | the hand-off views in build/plrx/views/ |
| `make clock-check`, `make gray-check` | clock insertion and skew at every corner, and the Gray pointer spread, on the final layout |
| `make signoff` | every stage from a clean checkout, both sign-off runs and the project's own checks; it ends with each level's verdict line and the own checks' result; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
add its own margin. The views of release 1.0 are those of signoff-6; `make views` at the head writes those of route-10
(signoff-8), which is not signed off. *plrx memory and clock map* maps
every SRAM and clock cell, *plrx integration notes* says what the chip team needs to place and connect the block, and
*plrx release 1.0* lists what is closed and open.

At plrx_ihp, sign-off runs the checks that need no layout (lock, design, bench on the RTL and gate simulation of the
reference netlist, coverage, mutants, size, equivalence, RTL and structure checks, crossings, goals, record). Layout
checks do not apply to a synthesized reference. In signoff-8 all 13 passed, with 40,504 logic cells, and every run's `latency_cycles` (457 in the workload)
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
