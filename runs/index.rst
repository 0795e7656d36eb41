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
