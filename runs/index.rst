plrx runs
=========

One line per run that decided something. Slack is at ss 1.60 V 100 C with 5%
derates, scan flops and clock gates in, and at placement the flow's 0.85 ns of
extra setup uncertainty for the clocks that are still ideal. "Placement"
slack uses placement parasitics and "global route" slack the parasitics of a
global route of the placed cells.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - 0359aed
     - synthesis
     -
     -
     -
     -
     -
     - 374,906
     - *First synthesis and sizing*
   * - place-1
     - 0359aed (flow before 55274ca)
     - placement, global route
     - -23.21 (-1.90 with scan_en held at 0)
     - -82,674 (-30.6)
     - +0.102
     - 0
     - not run
     - 512,968
     - *Placement timing*
   * - place-2
     - 55274ca
     - placement, global route
     - +0.488 placement, +0.062 global route
     - 0
     - +0.104
     - 0
     - not run
     - 518,915
     - *Placement timing*
   * - trunk-1
     - 55274ca design, trunk script after it
     - clock trunk on the placed design
     - latency at tap inputs 1.57 to 2.16
     -
     -
     -
     -
     - 518,915 and 9 clkbuf_16
     - *Clock trunk at placement*
   * - cts-1
     - b9630ca design and trunk, cts script after it
     - clock tree, timing repair
     - +0.754 (propagated clocks)
     - 0
     - +0.101
     -
     -
     - 518,915 plus 136 clock and 373 hold buffers
     - *First clock tree*
   * - gatesim-1
     - 3e13b4f
     - bench on both synthesized netlists
     -
     -
     -
     -
     -
     -
     - *Bench on the synthesized netlists*
   * - checks-1
     - 2b23e2b
     - scan shift on place-2, four-state reset on the synthesized netlist
     -
     -
     -
     -
     -
     -
     - *Scan shift and reset checks*
   * - route-1
     - 2b23e2b
     - stopped in global routing on the cts-1 database
     -
     -
     -
     - not settled after 150 extra iterations
     - not run
     -
     - *First clock tree*; ``scan_en`` had 7,410 loads on one net
   * - place-3
     - 3e8db1c
     - placement, global route
     - +0.151 global route
     - 0
     - +0.104
     - 0
     - not run
     - 526,953
     - *Placement timing*; ``scan_en`` buffered by repair
   * - cts-2
     - 7ce4512
     - clock tree, timing repair
     - +0.645 (propagated clocks)
     - 0
     - +0.099
     -
     -
     - 526,953 plus clock and 388 hold buffers
     - *First clock tree*, second tree
   * - route-2
     - 707e0be
     - detailed routing, fill, GDS
     - +0.142 (router's estimate)
     - 0
     - +0.059
     - 0
     - 0 router violations, 36 antenna nets
     - cells and fill
     - *First routing*
   * - signoff-1
     - b8cb4e9
     - whole sign-off run on route-2
     - func +0.129 at ss; shift -6.811
     - see record
     - +0.037 at ff
     - 0
     - 2 DRC markers, 0 router violations, LVS clean
     - 553,806
     - *First whole sign-off run*
   * - signoff-2
     - 3353322
     - whole sign-off run on route-2, recorded
     - +0.129 at ss (func), +6.57 (shift)
     - 0
     - +0.037 at ff
     - 0
     - 2 DRC markers, LVS clean; SIGNOFF OPEN
     - 553,806
     - *First whole sign-off run*, second run
   * - cts-3
     - 895c800
     - clock tree built by script (t12), timing repair
     - +0.758 (propagated clocks)
     - 0
     - +0.100
     -
     -
     - 446 leaf buffers, 49 gate clones, 141 delay cells
     - *Clock tree built by script*
   * - route-3
     - 895c800
     - detailed routing, fill, GDS, from a clean checkout
     - +0.192 (router's estimate)
     - 0
     - +0.003
     - 0
     - 0 router violations, 32 antenna nets
     - cells and fill
     - *Clock tree built by script*
   * - signoff-3
     - 895c800
     - ``make signoff`` from a clean checkout, whole sign-off run on route-3
     - -0.685 at ss (func, a clock gate's enable); +6.55 (shift)
     - -5.68
     - +0.027 at ff
     - 0
     - 2 DRC markers, LVS clean; SIGNOFF FAIL
     - 544,250
     - *Clock tree built by script*, section "First routing of the new tree"
   * - cts-4
     - cc12c6a, 3fd999c
     - clock tree with pin-side SRAM taps and bounded clusters, enables repaired
     - +1.070 (propagated clocks)
     - 0
     - +0.100
     -
     -
     - 598 leaf buffers, 63 gate clones
     - *Clock tree built by script*
   * - route-4
     - 301cb4a
     - routing with SRAM input buffers, repair on global-route parasitics and antenna repair after detailed routing
     - +0.772 (router's estimate)
     - 0
     - -0.076 (estimate; +0.079 at sign-off)
     - 0
     - 0 router violations, 0 antenna nets, DRC clean
     - cells and fill
     - *Repairs in the routing stage*
   * - route-5
     - 13f05f0
     - as route-4, SRAM input buffers and their nets named apart; ``make signoff`` from a clean checkout
     - +0.772 (router's estimate)
     - 0
     - -0.076 (estimate)
     - 0
     - 0 router violations, 0 antenna nets
     - cells and fill
     - *Repairs in the routing stage*
   * - signoff-4
     - 1d6db17
     - ``make signoff`` from a clean checkout on route-5: whole sign-off run, IHP reference, own checks
     - +0.573 at ss (func), +6.56 (shift)
     - 0
     - +0.079 at ff
     - 0
     - 0 DRC, 0 antenna nets, LVS clean; SIGNOFF OPEN (electrical)
     - 551,725
     - *make signoff from a clean checkout*
   * - eco-1
     - 13f05f0 (not committed)
     - repair after routing on route-5, fill left in place, changed nets routed again
     -
     -
     -
     -
     - stopped: DRT-1231, then 8,419 router violations
     -
     - *Repair after detailed routing*
   * - route-6
     - not committed (gaps of 4 and 10 um)
     - read data loads at the SRAM pins, clock nets on met3 and met4
     -
     -
     -
     - 10 cells at the first global route
     - stopped: GRT-0232 in the repair's reroutes
     -
     - *Read data nets at the SRAM pins*
   * - eco-2
     - not committed
     - repair on route-5's extraction, nets on changed cells and their row neighbours routed again
     - +0.573 (as routed)
     - 0
     - +0.070
     -
     - stopped: DRT-1231 in four rounds
     -
     - *Repair after detailed routing*
   * - eco-3
     - not committed
     - as eco-2, every wire removed and a new global route
     -
     -
     -
     - 24 to 25 cells
     - stopped: GRT-0232, DRT-0352
     -
     - *Repair after detailed routing*
   * - route-7
     - b80cade
     - routing on the placement with read data loads 8 and 16 um out from their pins
     - +0.648 (router's estimate)
     - 0
     - -0.046 (estimate)
     - 10 at the first global route, 0 at the last
     - 0 router violations
     - 527,346 placed
     - *Read data nets at the SRAM pins*
   * - eco-4
     - db1dbbe
     - repair on route-7's extraction, antenna repair on the global routes, whole block routed again
     - +0.510 (stage's estimate)
     - 0
     - +0.071
     -
     - 0 router violations; 736 slew pins at ss before, 389 after (extracted)
     -
     - *Repair after detailed routing*
   * - eco-5
     - 167112e
     - as eco-4, clock cells locked, no buffer below drive strength 8 in the repair
     - +0.500 (stage's estimate)
     - 0
     - +0.071
     -
     - 0 router violations; 736 slew pins at ss before, 317 after (extracted)
     -
     - *Repair after detailed routing*
   * - signoff-5
     - 167112e
     - ``make signoff`` on eco-5, build begun empty at a635de4
     - +0.500 at ss (func)
     - 0
     - +0.029 at ff (shift)
     -
     - 640 m3.6 and 4 m1.1 markers; SIGNOFF FAIL (routing, drc), electrical open
     -
     - *Release 1.0 runs*
   * - signoff-6
     - 86ae806
     - ``make signoff`` on route-7, the release run
     - +0.482 at ss (func), +6.545 (shift)
     - 0
     - +0.028 at ff (shift), +0.071 at ff (func)
     - 0
     - 0 DRC, 0 antenna nets, LVS clean; SIGNOFF OPEN (electrical)
     - 551,635
     - *Release 1.0 runs*
   * - repair-stall
     - f39240a (route-7's placement)
     - ``repair_design`` at a 30% margin, with and without ``-max_wire_length``
     -
     -
     -
     -
     - stopped at ``_65143_/Y`` (a222oi_1) after 4,000 drivers; with the
       nets of a222oi, a2111oi and o41ai held it finished in 37 s
     -
     - *Electrical check at its causes*
   * - eco-5-probe
     - 167112e (eco-5's script on route-7)
     - repair after routing with a count of non-orthogonal segments after each step
     -
     -
     -
     -
     - 0 up to the fill, 3,530 after the stage's own extraction
     -
     - *Electrical check at its causes*
   * - synth-3
     - 22d5806
     - synthesis without a222oi, a2111oi and o41ai
     -
     -
     -
     -
     -
     - 385,514 (38,087 logic cells, 40,751 in all)
     - *Electrical check at its causes*
   * - place-9
     - 22d5806
     - placement with long nets cut at 450 um and a 30% margin, scan ports at the chain ends
     - -0.163 (global route, with the 0.85 ns flow margin)
     - -0.407
     - +0.123
     - 0
     -
     - 536,343 (49.88%)
     - *Electrical check at its causes*
   * - route-8
     - 0863935 (build begun empty at 22d5806)
     - routing in two sessions, repair at 30% before and after the antenna repair, a new whole global route after the first repair; clock gates for 64 registers over 300 um
     - +0.412 (router's estimate)
     - 0
     - +0.001 (estimate)
     - 0
     - 0 router violations; 103 slew pins at the first global route, 40 (15 diodes) at the last; largest guide beyond the pins' span 487 um (1,747 in route-7)
     -
     - *Electrical check at its causes*
   * - route-9
     - e4296dc (build of route-8 up to placement)
     - as route-8, with clock gate clones and taps for at most 40 registers within 180 um
     - +0.191 (router's estimate)
     - 0
     - -0.162 (estimate)
     - 0
     - 0 router violations; 111 slew pins at the first global route, 84 (61 diodes) at the last; largest guide beyond the pins' span 2,667 um
     -
     - *Electrical check at its causes*
   * - eco-6
     - 7f8cc8b (on route-8)
     - repair after routing on route-8's extraction, only the nets of changed cells routed again
     - -0.331 (stage's extraction)
     - -0.921
     - +0.065
     -
     - 0 router violations, 0 antenna nets, no non-orthogonal segment; 105 slew pins at ss before, 77 after
     -
     - *Electrical check at its causes*
   * - signoff-7
     - 7f8cc8b (eco-6)
     - sign-off on eco-6, stopped after the routing check
     - -0.331 at ss (func)
     - -0.921
     - -0.003 at ff
     -
     - 18 clock nets open, 26 met3 and 8 met4 minimum-area markers on them; 77 slew pins at ss, 10 at tt
     -
     - *Electrical check at its causes*
   * - eco-7
     - 6ec335b (on route-9)
     - repair after routing on route-9
     -
     -
     -
     -
     - stopped on DRT-1231 (``u_demapper.frame_tonemap[23]_reg/RESET_B``), whose error holds only its code
     -
     - *Electrical check at its causes*
   * - route-10
     - fd01593 (route-9's first session)
     - second session with timing repair and a new whole global route after the repair
     - +0.167 (router's estimate)
     - 0
     - -0.010 (estimate)
     - 0
     - 0 router violations; 107 slew pins (49 diodes) at the last global route; largest guide beyond the pins' span 2,828 um
     -
     - *Electrical check at its causes*
   * - route-11
     - 1c2c702
     - as route-10 with 0.25 ns of setup margin in the second session
     -
     -
     -
     -
     - stopped: GRT-0232 in the antenna repair after the new global route
     -
     - *Electrical check at its causes*
   * - signoff-8
     - fd01593 (route-10)
     - ``make signoff``, build begun empty at 22d5806
     - -0.027 at ss (func, one endpoint)
     - -0.027
     - +0.035 at ff
     - 0
     - 0 DRC, LVS clean, 0 antenna nets; 227 slew pins at ss, 32 at tt, 19 at ff; 1 read data pin at 28.33 fF; SIGNOFF FAIL (slack, electrical); clock check: insertion 3.595 ns and skew 0.771 ns at ss, over
     - 577,383 (50.95%)
     - *Electrical check at its causes*
   * - signoff-9
     - 29d8346 (route-10, signoff-8's build)
     - ``signoff run signoff/plrx.toml --record`` with the slack miss listed as pending
     - -0.027 at ss (func, one endpoint)
     - -0.027
     - +0.035 at ff
     - 0
     - as signoff-8; SIGNOFF OPEN (slack, electrical); runs/signoff.csv renewed from it
     - 577,383 (50.95%)
     - *Electrical check at its causes*
   * - place-10
     - 0381e91 (route-10's netlist, 3 threads)
     - placement, tree and a global route; the tree of this round, floorplan as route-10
     - +0.793 after the tree
     -
     - +0.100
     - 81 cells at the 5th iteration, 0 at the end
     - 72 detours (17 round the tree); clock estimate 3.488 ns insertion at ss, 0.282 ns skew
     -
     - *Routing capacity at the bank crossing*
   * - place-11
     - 0381e91 (3 threads)
     - as place-10, banks turned with their port-0 corners outwards
     - +0.993 after the tree
     -
     - +0.100
     - 53 at the 5th iteration, 0 at the end
     - 84 detours (27)
     -
     - *Routing capacity at the bank crossing*
   * - place-12
     - 0381e91 (3 threads)
     - as place-11, soft blockage over the crossing
     - +1.018 after the tree
     -
     - +0.101
     - 44 at the 5th iteration, 0 at the end
     - 70 detours (22)
     -
     - *Routing capacity at the bank crossing*
   * - place-13
     - 0381e91 (3 threads)
     - as place-10, soft blockage over the crossing
     - +0.882 after the tree
     -
     - +0.101
     - 44 at the 5th iteration (none at the crossing), 0 at the end
     - 68 detours (20)
     -
     - *Routing capacity at the bank crossing*
   * - place-14
     - 0381e91 (3 threads)
     - as place-10, SRAM top edges 2.0 um above a grid line
     - +1.198 after the tree
     -
     - +0.101
     - 21 at the 5th iteration, 0 at the end
     - 77 detours (3)
     -
     - *Routing capacity at the bank crossing*
   * - place-15
     - 0381e91 (3 threads)
     - place-13 and place-14 together, without trunk repeater d
     - +0.508 after the tree
     -
     -
     - 20 at the 5th iteration, 0 at the end
     - 52 detours (2); clock estimate 3.343 ns insertion at ss, 0.302 ns skew
     -
     - *Routing capacity at the bank crossing*
   * - place-16
     - 8b5f772
     - placement with the corrected wire RC and nets cut at 215 um
     - -2.362 at the placement's global route (0.85 ns flow margin)
     - -36.5
     - +0.097
     -
     - a demapper path of 30 buffers and 8 logic cells; stopped
     -
     - *Parasitic estimate against extraction*
   * - place-17
     - 67250d5
     - as place-16 with nets cut at 385 um and no buffer under clkbuf_4
     - -0.866 at the placement's global route (0.85 ns flow margin)
     - -6.5
     - +0.095
     -
     - floorplan check failed: the repair took clkdlybuf4s18_2 as repeaters on two scan chains
     - 591,247 (51.31%)
     - *Parasitic estimate against extraction*
   * - place-18
     - f087a72 to fbfb05b
     - placement as place-17 with the repair's delay cells left out
     - -0.866 at the placement's global route (0.85 ns flow margin)
     -
     -
     -
     - the placement stage's global route stopped on GRT-0228 (edge usage 65535 at the north macros' top row) in every try, three as they were and four with the adjustments lowered; with the ideal clock nets on all layers, or left out, it passed
     -
     - *Routing capacity at the bank crossing*
   * - route-12
     - fbfb05b (route stage on place-15's tree database, 4 threads)
     - routing stage with the repair rounds, scan_en still held
     - +0.243 at ss (extracted with the flow's OpenRCX rules)
     - 0
     - +0.068 at ff (extracted)
     - 0 at every whole global route
     - 0 router violations; 63 slew violators after the third round, 55 of them scan-enable pins; 60 slew pins at ss and 0 at ff extracted
     -
     - *Repair rounds after the antenna repair*
   * - route-13
     - 6f744b1 (build begun empty)
     - placement to routing with the corrected RC, nets cut at 385 um, scan_en free in the routing repairs
     - +0.008 at the last global route
     - 0
     - +0.038 at the last global route
     - 0 at every whole global route
     - 0 router violations, 0 antenna nets; 6 slew violators at the last global route; detours 17 (6 round the tree) against 102 (55) in route-10
     - 586,135 (51.18%)
     - *Repair rounds after the antenna repair*
   * - signoff-10
     - 6f744b1 (route-13)
     - ``make signoff``
     - setup and hold met at every corner in both modes
     -
     -
     - 0
     - 0 DRC, LVS clean; 13 slew pins at ss, all on one branch net of 1,888 um and its 12 antenna diodes (worst 0.514 ns), 0 at tt and ff; clock-pin slew 154.45 ps at tt (14 pins over 150 ps); FAIL (slack row pending with nothing failing, clocks), OPEN (electrical)
     - 586,135 (51.18%)
     - *Clock tree with gate clusters of 64*
   * - cts-5
     - 288c0b5 (route-13's placement)
     - tree with repeater h below the bin memory, fed from a
     -
     -
     -
     -
     - tree stage's check failed: insertion 3.437 ns at ss on placement parasitics (limit 3.40)
     -
     - *Clock tree with gate clusters of 64*
   * - cts-6
     - a4715c8 (route-13's placement)
     - far feeds four to a branch, clkbuf_16 leaves below gates
     -
     -
     -
     -
     - tree stage's check failed: insertion 3.429 ns at ss
     -
     - *Clock tree with gate clusters of 64*
   * - cts-7
     - 4d4c552 (route-13's placement)
     - clkbuf_8 leaves drawn in to 80 um of their gate
     -
     -
     -
     -
     - passed: 3.387 ns and 0.366 ns at ss; clock-pin slew at tt 148 ps on placement parasitics, as cts of route-13, so stopped
     -
     - *Clock tree with gate clusters of 64*
   * - trunk-2
     - 09fa8d5 (route-13's placement)
     - branch buffers moved out to 200 um of their feeds' centre
     -
     -
     -
     -
     - latest feed 2.678 ns at ss (2.363 before); stopped after the trunk stage
     -
     - *Clock tree with gate clusters of 64*
   * - cts-8
     - d38700d (route-13's placement)
     - as cts-7 with 12 registers a leaf
     -
     -
     -
     -
     - clock-pin slew 132 ps at tt on placement parasitics; tree stage's check failed: insertion 3.427 ns at ss
     -
     - *Clock tree with gate clusters of 64*
   * - cts-9
     - e38ede3 (route-13's placement)
     - as cts-7 with 12 registers a leaf below gates only
     -
     -
     -
     -
     - 132 ps at tt; tree stage's check failed: insertion 3.429 ns at ss
     -
     - *Clock tree with gate clusters of 64*
   * - signoff-11
     - 501a84e (route-13, signoff-10's build; flow files equal to 6f744b1)
     - ``signoff run signoff/plrx.toml --record`` with the electrical and clocks rows pending
     - +0.099 at ss (func)
     - 0
     - +0.083 at ff (shift)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, 0 opens; 13 slew pins at ss on one clock net, 0 at tt and ff; clock-pin slew 154.45 ps at tt; SIGNOFF OPEN (clocks, electrical); runs/signoff.csv renewed
     - 622,157 (52.12%)
     - *Clock tree with gate clusters of 64*
   * - cts-10
     - tree scripts before 5f848bf (route-13's placement)
     - repeaters a and e at the pin, d for the demapper's gates, g and c on e, h behind c, delay chains led by a clkbuf_16 counted at 0.10 ns
     -
     -
     -
     -
     - receivers overshot: insertion 3.377 ns, skew 0.435 ns at ss on placement parasitics
     -
     - *Clock tree from the pin*
   * - cts-11
     - as cts-10 (route-13's placement)
     - receivers placed in a round of their own
     -
     -
     -
     -
     - insertion 3.248 ns, skew 0.334 ns, clock pin slew 131.7 ps at tt; 0.587 ns of slew on the line from the pin to c
     -
     - *Clock tree from the pin*
   * - cts-12
     - as cts-10 (route-13's placement)
     - h on e
     -
     -
     -
     -
     - e's net over the 2,933 um wire limit, three buffers inserted; tree stage's check failed at 3.451 ns
     -
     - *Clock tree from the pin*
   * - cts-13
     - as cts-10 (route-13's placement)
     - repeater x on the express line at (1080, 460), and at (1080, 300) at 6 threads
     -
     -
     -
     -
     - tree stage's check failed at 3.502 and 3.501 ns
     -
     - *Clock tree from the pin*
   * - cts-14
     - as cts-10 (route-13's placement)
     - c at (1500, 500) alone on e
     -
     -
     -
     -
     - stopped by the tree stage's length check (e's net 1,456 um across, over 1,237 um)
     -
     - *Clock tree from the pin*
   * - cts-15
     - 5f848bf (route-13's placement)
     - e drives b and c, w drives d, c drives h and k
     -
     -
     -
     -
     - insertion 3.337 ns, skew 0.333 ns, 131.7 ps at tt, worst clock net slew 0.463 ns
     -
     - *Clock tree from the pin*
   * - route-14
     - 5f848bf (cts-15, 7 threads)
     - routing stage, first session
     -
     -
     -
     -
     - stopped by the clock diode check after the first antenna repair: 10 diodes on 7 clock nets
     -
     - *Clock tree from the pin*
   * - cts-16
     - as dcfc886 with w taking no feeds (route-13's placement)
     - clusters split at their span
     -
     -
     -
     -
     - insertion 3.335 ns, skew 0.332 ns, 122.9 ps at tt; a tap 1,119 um from d's branch
     -
     - *Clock tree from the pin*
   * - cts-17
     - dcfc886 (route-13's placement)
     - w takes the feeds beside the pin
     -
     -
     -
     -
     - insertion 3.335 ns, skew 0.332 ns, 122.9 ps at tt, farthest feed 865 um (a tap)
     -
     - *Clock tree from the pin*
   * - route-15
     - dcfc886 (cts-17, 7 threads)
     - routing stage to its first repair round
     -
     -
     -
     -
     - 22 diodes removed from clock nets in the first session; the round's antenna repair crashed (signal 11 in dbInst::getBBox) on a diode name that already existed
     -
     - *Clock tree from the pin*
   * - route-16
     - 997ec90 (cts-17, 8 threads)
     - routing stage to the detailed route
     -
     -
     -
     - 0 at every whole global route
     - 0 router violations; rounds added 201, 94 and 71 diodes and left 67, 13 and 16 slew violators (9 clock pins over at the last global route); 26, 22 and 21 diodes removed from clock nets; the repair on the routed wires then put 7 diodes on 6 clock nets, and the stage stopped on its clock diode check
     -
     - *Clock tree from the pin*
   * - route-17
     - e0449b7 (build begun empty)
     - placement to routing with the tree from the pin (cts-17)
     - -0.073 at the final global-route estimate
     - -0.154
     - -0.050 at the final global-route estimate
     - 0 at every whole global route
     - 0 router violations, 0 antenna nets; rounds added 201, 94 and 71 diodes and left 67, 13 and 16 slew violators; 22, 26, 21 and 33 diodes removed from clock nets; six clock nets over the rule after the detailed route, routed again twice with the same result, then 6 diodes on them; detours 45 (35 round the tree) against 17 (6) in route-13
     - 629,721 (52.32%)
     - *Clock tree from the pin*
   * - signoff-12
     - e0449b7 (route-17)
     - ``make signoff``
     - +0.044 at ss (func)
     - 0
     - +0.073 at ff
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, 0 opens; 11 slew pins at ss and 8 at tt and ff on four detoured signal nets (worst 1.485 ns); clock-pin slew 122.41 ps at tt; insertion 3.517 ns and skew 0.529 ns at ss (``make clock-check``); 6 diodes on clock nets; SIGNOFF FAIL (clocks: pending row with nothing failing; record: power 86.8 mW against 84.1), OPEN (electrical); own checks clock and clock-diodes failed
     - 629,721 (52.32%)
     - *Clock tree from the pin*
   * - cts-18
     - ac437ef with leaf clusters split at their count only (route-13's placement)
     - 672 leaves in place of 703
     -
     -
     -
     -
     - insertion 3.335 ns, skew 0.332 ns at ss, clock pin slew 131.7 ps at tt on placement parasitics
     -
     - *Clock tree from the pin*
   * - route-18
     - as cts-18 (8 threads)
     - routing stage to its third round
     -
     -
     -
     - 4 at the third round's whole global route (one cell on copy bank 3's top edge, two SRAM input nets)
     - rounds 1 and 2 added 150 and 76 diodes and left 28 and 17 slew violators (route-17: 67 and 13); stopped on the overflow
     -
     - *Clock tree from the pin*
   * - checks-2
     - c260da3 (route-13's and route-17's databases)
     - own check ``clock-diodes`` at one diode per clock net
     -
     -
     -
     -
     - route-13 fails (133 diodes on 33 clock nets, 22 nets with two or more, 28 on ``clock_branch_a_2_out``); route-17 passes (6 on 6 nets, one each)
     -
     - *One antenna diode per clock net*
   * - cts-19
     - c352552 with the balance's first form (signoff-12's placement)
     - far arms on drivers of their own (g, j, i)
     -
     -
     -
     -
     - trunk only: h's input 1.301 ns (1.355), k's 1.241 ns (1.353), latest feed 2.109 ns (2.262); the balance had an error in its feed means and was stopped
     -
     - *Two-sided latency balance*
   * - cts-20
     - 829d3a2's first form (signoff-12's placement, 4 threads)
     - two-sided balance judged on feed means
     - +0.078
     - 0
     - +0.101
     -
     - insertion 3.079 ns, skew 0.328 ns at ss, 238 delay cells; stopped, a delayed register later than the latest undelayed one (3.079 against 3.066 ns)
     -
     - *Two-sided latency balance*
   * - cts-21
     - as cts-20
     - ceiling on each feed's latest register, chains rebuilt to the nearest sum
     -
     -
     -
     -
     - insertion 3.148 ns at a delayed register, skew 0.432 ns; both stops failed
     -
     - *Two-sided latency balance*
   * - cts-22
     - as cts-20
     - eight rounds, short chains without a receiver within 300 um
     -
     -
     -
     -
     - insertion 3.067 ns, skew 0.298 ns, 280 delay cells; stopped, a delayed register 1 ps late
     -
     - *Two-sided latency balance*
   * - cts-23
     - as cts-20
     - cells at their delays as placed, the last round only takes delay off
     -
     -
     -
     -
     - the same register 1 ps late (its only cell could not be taken off within the window); stopped
     -
     - *Two-sided latency balance*
   * - cts-24
     - as cts-20
     - ceiling 0.06 ns under the latest register
     -
     -
     -
     -
     - insertion 3.066 ns, skew 0.359 ns, 300 delay cells; passed
     -
     - *Two-sided latency balance*
   * - cts-25
     - 829d3a2 (signoff-12's placement, 4 and 8 threads, identical databases)
     - receivers only beyond 300 um, a feed over the ceiling takes the longest chain that brings it under
     - +0.051
     - 0
     - +0.100
     -
     - insertion 3.066 ns, skew 0.365 ns at ss, 1.703 and 0.248 ns at tt, 1.142 and 0.187 ns at ff; latest delayed register 3.025 ns; 249 delay cells (26 receivers); clock pin slew 122.9 ps at tt; passed
     -
     - *Two-sided latency balance*
   * - eco-8
     - d5f1fc2, final choice as at 0fb0178 (route-17, signoff-12's extraction)
     - repair after routing with the clock nets held as special nets and compared with their record
     - +0.035 at ss (+0.044 as routed)
     - 0
     - +0.053 at ff (+0.052 as routed, single-corner sessions)
     -
     - 0 router violations, 0 antenna nets; 1,297 clock nets unchanged; slew pins 11, 8 and 8 to 0; routing, DRC and LVS pass; route.odb stays final on setup and hold WNS
     -
     - *Repair after routing keeps the clock wires*
   * - route-19
     - 829d3a2 (cts-25, 8 threads)
     - routing stage with the two-sided balance and the far arms
     - -0.212 at the final global-route estimate, +0.012 extracted (flow's extraction)
     - -0.627
     - -0.047 at the final estimate, +0.048 at ff extracted
     - 0 at every whole global route
     - 0 router violations; rounds left 20, 11 and 11 slew violators; detours 35 (25 over the tree); 19 and 18 clock nets over the antenna rule after the detailed route, then 27 diodes on 18 clock nets (3 at most); extracted insertion 3.269 ns and skew 0.462 ns at ss; 2 signal and 5 trunk clock pins over the slew limit at ss (0.52 to 0.54 ns at the end of e's line)
     -
     - *Two-sided latency balance*
   * - cts-26
     - 6fbbb1f (signoff-12's placement, 4 threads)
     - every chain with a receiver again
     - +0.044
     - 0
     - +0.101
     -
     - insertion 3.077 ns, skew 0.366 ns, 266 delay cells (124 receivers); passed
     -
     - *Two-sided latency balance*
   * - cts-27
     - bf3f0d6 (signoff-12's placement, 4 threads)
     - far arms back on b and c
     - +0.072
     - 0
     - +0.100
     -
     - insertion 3.254 ns, skew 0.357 ns at ss, 1.779 and 0.204 ns at tt, 1.190 and 0.152 ns at ff; latest delayed register 3.195 ns against 3.254 ns; 289 delay cells (126 receivers); clock pin slew 122.9 ps at tt; passed
     -
     - *Two-sided latency balance*
   * - route-20
     - 8c2c78a (cts-27, build of signoff-13 begun empty, 8 threads)
     - routing stage to its third round
     -
     -
     -
     - 6 at the third round's whole global route (one cell on copy bank 3's top edge)
     - rounds 1 and 2 left 16 and 7 slew violators; stopped on the overflow
     -
     - *Whole run of the fifth round*
   * - route-21
     - fe86bb7 (signoff-13's build from the tree stage)
     - routing stage with a second global route on congestion
     - +0.211 at the final global-route estimate
     - 0
     - -0.016 at the final estimate
     - 6, then 0 at the third round's second global route
     - 0 router violations, 0 antenna nets; rounds left 16, 7 and 19 slew violators; detours 21 (10 over the tree) against 45 (35) in route-17; 6 clock nets over the antenna rule, rerouted twice, then 6 diodes on 6 nets; ``clock_trunk_e_out`` rerouted from 1,964 to 3,856 um
     - 628,908 (52.30%)
     - *Whole run of the fifth round*
   * - eco-9
     - fe86bb7 (route-21)
     - repair after routing in signoff-13
     -
     -
     -
     -
     - stopped: no free site clear of clock wires near ``wire27436``; route.odb stays final
     -
     - *Whole run of the fifth round*
   * - signoff-13
     - 8c2c78a and fe86bb7 (route-21)
     - ``make signoff``
     - +0.208 at ss (func)
     - 0
     - +0.035 at ff
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, 0 opens; 17 slew pins at ss (4 on the rerouted trunk net, 13 on one signal net with 11 diodes), 0 at tt and ff; clock-pin slew 120.82 ps at tt; insertion 3.792 ns and skew 0.841 ns at ss (``make clock-check``); 6 diodes on 6 clock nets; SIGNOFF OPEN (electrical); own check clock failed; 86.5 mW
     - 628,908 (52.30%)
     - *Whole run of the fifth round*
   * - eco-10
     - bd2205b (route-21's database, 4 threads)
     - repair after routing with the wider site search, then the final choice
     - +0.108 at ss (+0.208 as routed)
     - 0
     - +0.069 at ff (+0.058 as routed, single-corner sessions)
     -
     - 0 router violations, 0 antenna nets; 1,288 clock nets unchanged; signal slew pins at ss 13 to 0; routing, DRC and LVS pass; insertion and skew at ss 3.797 and 0.845 ns against 3.792 and 0.841, so route.odb stays final
     -
     - *Whole run of the fifth round*
   * - route-22
     - 6bec372, reverted (route-21's second-round database, 4 threads)
     - third round with trunk nets left out of the clock reroute
     -
     -
     -
     - 6, then 0
     - 5 clock nets rerouted twice, 6 diodes on 6 clock nets; ``clock_trunk_e_out`` still 3,856 um; extracted insertion 3.792 ns and skew 0.841 ns at ss, as in signoff-13
     -
     - *Whole run of the fifth round*
   * - trunk-test
     - a28f37c (signoff-13's placement, 2 threads)
     - trunk stage on cts-27's trunk; routed-length check on signoff-13's route.odb
     -
     -
     -
     -
     - stopped on b, c, h, k and f's planned paths through the channel or a top-edge row, on two far loads on e's and c's nets, on 0.572 ns of slew at 1.25 times on e's net, and on h at 1.3555 ns; the routed-length check stopped on ``clock_trunk_e_out`` at 1.98 times its planned 1,960 um
     -
     - *Clock trunk with one far end per net*
   * - cts-28
     - trial tr1 (signoff-13's placement, 4 threads)
     - trunk with one far end per net, balance with the receiver held to the window's centre
     - +0.048
     - 0
     - +0.102
     -
     - trunk stops passed (h 1.272 ns, k 1.233 ns); insertion 3.111 ns, skew 0.429 ns at ss, over the 0.40 ns stop; 42 feeds below the window; 236 delay cells
     -
     - *Clock trunk with one far end per net*
   * - cts-29
     - a28f37c (trial tr2, signoff-13's placement, 4 threads; the same in signoff-14 at 8 threads)
     - receiver wherever it stays under the ceiling
     - +0.048
     - 0
     - +0.102
     -
     - insertion 3.111 ns, skew 0.344 ns at ss, 1.713 and 0.214 ns at tt, 1.147 and 0.155 ns at ff; latest delayed register 3.051 ns against 3.111 ns; 244 delay cells; 34 feeds below the window; clock pin slew 122.9 ps at tt; passed
     -
     - *Clock trunk with one far end per net*
   * - eco1-synth
     - d58b8e8 (patched copy of the freeze, base 539c1be)
     - synthesis of plrx_eco1 for both kits, base synthesized again alongside
     - -44.676 (IHP netlist without wires, -44.177 for the base)
     -
     -
     -
     -
     - 38,102 logic cells, 40,830 in all (base 38,087 and 40,751)
     - *FC_ERRORS patch of the first engineering change*
   * - eco1-bench
     - ddfc675 (patched bench and RTL, base 539c1be)
     - bench, gate simulation and mutants of plrx_eco1
     -
     -
     -
     -
     - 17 of 17 runs pass on the RTL in 42 s with the build, 16 of 16 on both synthesized netlists with equal figures; mutants 28 of 30 and 19 of 20 with plrx_config kept as written; design check open on 17 runs and the bench's reach into the RTL
     -
     - *FC_ERRORS bench of the first engineering change*
   * - route-23
     - a28f37c (cts-29, trial tr2, 4 threads)
     - routing stage with the rebuilt trunk
     - +0.031 at the final global-route estimate
     - 0
     - -0.157 at the final estimate
     - 0 at every whole global route
     - 0 router violations; rounds left 11, 18 and 21 slew violators; 10 clock nets over the antenna rule, rerouted twice, then 11 diodes on 10 nets (2 on ``clock_branch_k_9_out``); every trunk net within 1.01 times its planned length; insertion 3.225 ns and skew 0.559 ns at ss on the flow's extraction
     -
     - *Whole run of the sixth round*
   * - route-24
     - a28f37c (signoff-14, build begun empty, 8 threads)
     - routing stage
     - +0.031 at the final global-route estimate
     - 0
     - -0.157 at the final estimate
     - 0 at every whole global route
     - the same as route-23: 0 router violations, 0 antenna nets, 11 diodes on 10 clock nets, trunk nets at 0.99 to 1.01 times their plan; detours 33 (23 over the tree)
     - 628,695 (52.29%)
     - *Whole run of the sixth round*
   * - eco-11
     - a28f37c (route-24, in signoff-14)
     - repair after routing with every clock wire held
     - +0.100 at ss on the flow's extraction (+0.159 as routed)
     - 0
     - +0.059 at ff
     -
     - 44 buffers in 64 nets, 634 nets routed again; detailed route stayed at 920 violations for 64 iterations; sign-off's routing, DRC and LVS failed, so route.odb stays final
     -
     - *Whole run of the sixth round*
   * - eco-12
     - a28f37c with the timing repair left out (trial, not committed)
     - repair after routing of the design rules alone
     -
     -
     -
     -
     - stopped after its repair: the same 44 buffers and 634 nets as eco-11
     -
     - *Whole run of the sixth round*
   * - signoff-14
     - a28f37c (build begun empty)
     - ``make signoff``
     - +0.159 at ss (func)
     - 0
     - +0.046 at ff (func), +0.040 (shift)
     - 0
     - 0 DRC, LVS clean, 0 antenna nets, 0 opens; 18 slew pins at ss and 3 at tt on signal nets, 0 at ff; clock-pin slew 121.42 ps at tt; insertion 3.225/1.833/1.233 ns and skew 0.559/0.354/0.242 ns at ss/tt/ff (``make clock-check``); 11 diodes on 10 clock nets, 2 on one; SIGNOFF OPEN (electrical, record); own check clock-diodes failed; 86.35 mW
     - 628,695 (52.29%)
     - *Whole run of the sixth round*
   * - eco-13
     - a28f37c with no repair margin (trial on route-24, not committed, 6 threads)
     - repair after routing of the design rules alone, slew and capacitance margin 0
     -
     -
     -
     -
     - 4 buffers in 9 nets, 12 nets routed again; DRT-1231 at ``u_combiner.read_row[0]_reg``, then 16,480 violations falling to 47 in seven iterations and no further; stopped
     -
     - *Whole run of the sixth round*
