plrx design review
==================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below came with a concrete failing case. The table keeps the case, its
severity, the fix that went into *plrx design plan* or *plrx interface
specification*, and the test or run that covers it. The status column says
what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With ``dec_ready`` low mid-frame in DQPSK 3/4 the ACS array keeps
       writing 126 steps a symbol into the 256-step survivor ring and
       overwrites steps the traceback still needs within one to three symbols.
       Stalling only the ACS array lets the next symbol overwrite an unread
       bank half, and ``bin_ready`` never falls.
     - serious
     - A stall chain from the output through the traceback, the ACS array
       (ring room), the combiner (read credit), the slots and the demapper to
       the FIFO and ``bin_ready``, and a descriptor per slot so that a stalled
       frame tail keeps its own mode.
     - bench run ``backpressure`` on RTL and both netlists; RTL assertions on
       the survivor ring, the slots and the Viterbi input queue
     - passes on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R2
     - The SRAM data register loads every cycle, so after a held read the
       sky130 build sees unknown data where the IHP build holds the word.
     - serious
     - The wrapper's data register loads only in the cycle after a read and
       holds until the next one, in both kits.
     - wrapper comparison test (tests/wrapper), bench run ``backpressure`` on
       both netlists
     - wrapper test passes on both kits; every run equal on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R3
     - A reset of one domain reaches the other only through a synchronizer, so
       ``bin_ready`` stays high while the core is in reset, and a front-end
       reset makes the Gray write pointer jump so that the core sees 98
       entries for a cycle.
     - serious
     - The reset handshake of *plrx design plan*, section "Clocks, resets and
       test". The write side leaves the core reset two ``fe_clk`` edges late
       and its bins are discarded, which the specification states. Pointers
       return to 0 only while the other side ignores them.
     - bench runs ``reset_core``, ``reset_frontend``, ``reset_both`` at eight
       offsets, with the bench's port checks
     - passes on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R4
     - The clock insertion estimate was 0.3 to 0.45 ns low, giving 3.5 to
       3.75 ns against the 3.5 ns cap.
     - serious
     - A tree of ``clk`` built by script with the same levels on every path:
       trunk or express repeaters, branch buffers, a feed at each cluster of
       at most 64 registers (wide clock gates cloned in layout), leaf buffers
       of at most 14 registers, and clock delay cells in front of the early
       feeds (*plrx design plan*, section "Timing budget").
     - trunk latency at placement; insertion and skew script on the routed
       design at every corner
     - met on the routed design with sign-off's parasitics: insertion 3.431 ns and skew 0.448 ns at ss, 1.928 and 0.271 at tt, 1.271 and 0.178 at ff (signoff-6); the trees of cts-1 and cts-2 missed by over 1 ns
   * - R5
     - The 10.5 ns stage budget left out skew and clock-path derate, so a path
       at -0.6 ns with ideal clocks ends near -1.45 ns after the tree.
     - serious
     - A 9.5 ns stage budget and 0.85 ns of flow-only uncertainty at placement.
     - placement timing report with that uncertainty; slow-corner setup after
       the tree
     - placement +0.151 ns with the added uncertainty (place-3); routed and extracted, +0.573 ns at ss in mode func (signoff-6)
   * - R6
     - With a row-column interleaver whose column count is a multiple of four,
       a DQPSK carrier's two values land in one bank, which doubles the
       demapper's time.
     - minor
     - The bank of each position is (row + column) mod 4, so a carrier's two
       values always lie in two banks.
     - model assertion over every table; ``demap_cycles`` in ``workload``
     - model assertion passes; ``demap_cycles`` 92
   * - R7
     - One latency figure cannot show equal latency between the builds.
     - minor
     - Every run prints ``transfer_signature``.
     - comparison of every run's figures on RTL and both netlists
     - equal in every run on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R8
     - If the carrier index addressed the bin memory, a repeated index could
       make it read and write one address in one cycle.
     - minor
     - The demapper's own carrier counter addresses the memory, and
       out-of-sequence bins are dropped.
     - bench run ``errors``; wrapper assertion on a same-address read and
       write
     - passes on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R9
     - A 12.5 ns bound on the read pointer equals its launch period, so two
       changes can be in flight.
     - minor
     - 10 ns on paths launched by ``clk``, 12.5 ns on those launched by
       ``fe_clk``.
     - constraints read in sign-off; arrival spread of the pointer bits on the
       routed design
     - the whole run reads the bounds (signoff-6); on the final layout the read pointer's bits arrive within 0.616 ns of each other at ss, the write pointer's within 0.180 ns (``make gray-check``)
   * - R10
     - The lower copy banks sat flush with the south edge, where their unused
       port-1 pins cannot be reached for tie-offs.
     - minor
     - The bank group starts 40 um above the south edge.
     - global routing with no open on the tie nets
     - routed with no open, short or router violation (signoff-6)
   * - R11
     - ``set_max_delay -datapath_only`` does not exist in OpenSTA.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` reads the constraints
     - early run passes (place-2)
   * - R12
     - The utilization figure left out tap cells.
     - minor
     - The core is sized with taps counted.
     - the utilization check on the placed floorplan
     - 45.95% at the floorplan, 49.64% placed (place-3), 50.28% routed (signoff-6)
   * - R13
     - A reset that clears the FIFO's read side asynchronously changes the
       empty flag and read data inside the setup window of running core
       registers, and a core reset dropping ``bin_ready`` asynchronously does
       the same to the front end.
     - serious
     - No reset reaches a running register of the other clock except through
       a synchronizer, and the write side has no asynchronous reset at all.
       The pointers are cleared only inside the handshake, within the
       minimum reset length.
     - bench runs ``reset_frontend`` and ``reset_both`` at eight offsets;
       sign-off crossing check
     - passes on RTL, both synthesized netlists and the final netlist; crossing check passes on the final netlist (signoff-6)
   * - R14
     - After a front-end reset the demapper still expects carrier 50, drops
       the new frame's first bins with its start mark, and joins the old
       frame's tail to it. One missing bin in normal traffic also joins two
       symbols.
     - serious
     - Carrier 0 always ends a partial symbol. A partial symbol, a front-end
       reset or a new start mark closes the open frame as aborted, and only a
       start mark opens a frame.
     - bench runs ``reset_frontend`` and ``errors``
     - passes on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R15
     - With ``dec_ready`` low, three short frames can each produce a
       frame-control word while nothing waits for the frame-control decoder,
       so a later word overwrites an earlier one.
     - serious
     - The demapper starts a frame only when the frame-control decoder is idle
       and holds no word.
     - bench run ``backpressure`` (short frames under a held ``dec_ready``)
     - passes on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R16
     - A frame starting in the middle of a tone-map packet uses part of the old
       map and part of the new one.
     - serious
     - A write packet's registers change together after its last word, and a
       frame takes its settings when its start bin is taken.
     - bench run ``config`` (a packet split across a frame start)
     - passes on RTL, both synthesized netlists and the final netlist (signoff-6)
   * - R17
     - ``scan_en`` is held at 0 in mode func and was held at 1 in mode shift,
       so its tree of 7,410 loads was timed in neither mode. A tree whose far
       end arrives later than the shift period less the port budget would
       pass every check here and fail on the tester when it switches from
       shift to capture at 20 MHz.
     - serious
     - ``scan_en`` is left free in mode shift with the 10 ns port budget of
       every port there, so both its edges are timed against both clocks at
       50 ns, ahead of a shift and ahead of the capture cycle.
     - sign-off timing in mode shift; the worst ``scan_en`` endpoints are
       quoted in the record *Scan enable timed in mode shift*
     - timed in mode shift at every corner: worst setup +14.88 ns at ss, worst hold +0.028 ns at ff, both met (signoff-6); the port now fails sign-off's port buffer item, since it has none (listed with electrical)
   * - R18
     - An SRAM read data net of 63.8 fF against the 27.6 fF limit of the
       ``dout`` pin (survivor bank low, ``dout1[19]``), where read data has
       half a cycle.
     - serious
     - Every read data load and the register behind it are placed straight
       out from their pin before the scan chains are stitched.
     - electrical check; the longest ``dout`` net of each macro before and
       after, in the record *Read data nets at the SRAM pins*
     - every read data net under 27.6 fF in signoff-6 (longest 26.8 fF); in signoff-8 one survivor bank pin is over, ``dout1[17]`` at 28.33 fF: open
   * - R19
     - The repair in the routing stage works on global-route estimates, and
       detailed routing made 147 nets slower than the estimate: 723 pins over
       the 0.5 ns slew limit at ss.
     - serious
     - A repair stage after detailed routing on the extracted parasitics of
       every corner, followed by a new route of the whole block (not yet in
       the final database), and the clock nets kept on met3 and met4 as the
       tree was built for.
     - electrical check at every corner; record *Repair after detailed
       routing*
     - open: 736 pins over at ss, 59 at tt, 53 at ff in signoff-6, 227, 32 and 19 in signoff-8 after the fixes of R22 to R25; the repair after routing (eco-6) left 18 clock nets open (signoff-7), so it is not in the final database
   * - R20
     - The 160 power feed points listed for sign-off are copied from the grid
       stage. A change of grid or outline leaves them stale, and the drop
       analysis then feeds points where no strap ends.
     - minor
     - ``make signoff`` compares the listed points with those that the grid
       stage writes (``scripts/check_feed_points.py``) and fails on a
       difference. The outline is fixed at the RTL freeze.
     - ``make signoff``; the check was seen to fail on a list with one point
       moved by 1 um
     - passes in signoff-6; seen to fail on a moved point
   * - R21
     - The clock insertion of 3.431 ns at ss left 0.069 ns to the 3.5 ns cap,
       so any change of placement near the ACS array could take it over.
     - minor
     - The repair after routing holds every clock cell and net, and checks
       that no clock cell was resized or moved. The clock nets route on met3
       and met4 only, as the tree builder assumed, which recovers margin. The
       insertion margin is recorded with each run.
     - ``make clock-check`` on the final layout at every corner
     - insertion 3.307 ns at ss, 0.193 ns under the cap, skew 0.428 ns (signoff-6); no clock cell moved or resized in the repair after routing (eco-5)
   * - R22
     - The routing stage repaired slew before the antenna repair, so no repair
       saw the diodes' load. In signoff-4, 295 of the 723 pins over the slew
       limit at ss were antenna diodes on 33 long nets.
     - serious
     - Every repair of slew and capacitance cuts nets longer than 450 um with
       buffers, so that long wires end on a buffer's gate and seldom need a
       diode. After the antenna repair the routing stage repairs once more on
       the global routes with every diode in place.
     - the routing stage's own count of diode pins among the violators at its
       last global route; electrical check at every corner
     - diode pins among the violators at the last global route: 15 of 40 in route-8, against 295 of 723 in signoff-4; in route-10, 49 of 107, since the antenna repair after the last repair still adds diodes (219 there). Electrical stays open in signoff-8 (227 pins at ss, 736 in signoff-6); in route-13 the repair rounds after each antenna repair left 1 diode pin among 6 violators at the last global route, and sign-off's 13 pins are on one clock net (R30)
   * - R23
     - The routing stage repaired with a 10% margin on slew and capacitance,
       while extraction exceeded the global-route estimate by 20 to 35% on the
       nets that failed. A repair with a 25% margin had not finished.
     - serious
     - The margin is 30%. The repair had stalled on one net: behind an
       a222oi_1 in the ACS array it kept adding buffers, because no size of
       that cell drives even 5 fF within 0.35 ns at ss. The cells of which no
       size meets that target (a222oi, a2111oi, o41ai) are left out of
       synthesis and repair.
     - the repair's own progress (``repair_design -verbose``) in the
       placement and routing stages; electrical check at every corner
     - repairs at 30% finish in the placement and routing stages (route-8, route-9); the slew and capacitance repair of the routing stage reached 107 violators at its last global route (route-10); in route-13 every repair finished, with scan_en free in the routing stage (R30)
   * - R24
     - Long nets were routed far from the shortest path. ``net21446`` spans
       920 um between its pins and carried 2,588 um of wire, and a dozen nets
       went round the copy banks by the south edge, up to 1,747 um longer
       than their pins' span. The detailed router followed its guides (routed
       over guide length at most 1.34), so the detour came from the global
       route: the nets that the repair changed were routed incrementally into
       what the others had left.
     - serious
     - After the first repair every net is routed globally again from
       scratch. ``scripts/report_detours.py`` reports routed over guide
       length and guide length beyond the pins' span after routing and after
       the repair stage.
     - ``build/plrx/reports/route_detours.txt`` and ``eco_detours.txt``
     - largest guide beyond the pins' span 487 um in route-8 against 1,747 um in route-7; route-9 went to 2,667 um after its second incremental route, so route-10 routes every net again after that repair too; ``net21656`` still took 3,195 um of guide for 366 um of span in route-10 (2.76 ns at ss in signoff-8): open; route-13: 17 detours and a largest guide beyond the span of 611 um after the floorplan changes of R27
   * - R25
     - Chains 2 and 3 ended in the ACS array, 1.8 mm from their ports on the
       south edge, and the ports had no buffer of their own (1.14 and 1.33 ns
       of slew at ss). ``scan_en`` reached 7,410 loads with no port buffer.
     - serious
     - Each chain's ``scan_in`` and ``scan_out`` go to the free edge point
       nearest the register they reach, clear of the other pin groups and of
       any macro between the register and the edge, and each gets a port
       buffer beside it. ``scan_en`` gets its port buffer in the placement
       stage, since ``buffer_ports`` skips an input under case analysis.
     - sign-off's port buffer item; scan shift simulation through all eight
       chains; floorplan check on the pins
     - scan shift through all eight chains passes on the placed design, and on the final netlist of signoff-8; sign-off's port buffer item passes and ``scan_out[2]`` and ``scan_out[3]`` are off the slew list; scan shift passes on the final netlist of signoff-10 too
   * - R26
     - The repair after routing removed every wire and routed the block again.
       Its result held wire segments that were neither horizontal nor
       vertical (over a thousand in eco-5), which the router refused
       (DRT-1010) and which sign-off's router check read as 640 met3
       minimum-area markers.
     - minor
     - The stage removes the wires of the nets on changed cells only, and
       routes them with DRT-1231 handled in up to eight logged rounds. It
       stops with an error when any wire segment is not orthogonal, after
       legalization, routing, antenna repair and fill. Its database becomes
       final only with clean router and antenna checks.
     - ``make eco``; the check fails on eco-5's database and passes on
       route-7's
     - open: eco-6 routed clean by the router's checker with no non-orthogonal segment, but sign-off found 18 clock trunk and branch nets open in it (signoff-7), so the final database stays the routing stage's; the check fails on eco-5's database and passes on route-7's; not run in this round, since the routing stage left no signal-net violator; its DRT-1231 reading used log_begin, which wrote nothing, and now uses utl::teeFileBegin (not yet run on a failing route)
   * - R27
     - The global route overflowed where the bank column gap meets the row
       channel (11 to 14 cells at its fifth rip-up iteration in route-10) and
       along every SRAM top edge that carries pins (24 to 34 cells each). The
       router cleared the overflow by detours: ``net21656`` spans 366 um
       between its pins and got 3,195 um of guide (2.76 ns of slew at ss in
       signoff-8).
     - serious
     - A soft blockage over the crossing, and every SRAM top edge 2.0 um above
       a line of the 6.9 um global-route grid instead of 0.8 um, so that the
       pins' met4 stubs stay out of the grid row inside the macro. The
       routing stage stops on any overflow left by a whole global route, and
       ``scripts/report_detours.py`` counts detours against the pins' half
       perimeter and against a spanning tree round the macros.
     - the candidates place-10 to place-15 side by side; every whole global
       route of the routing stage (overflow, detours); record *Routing
       capacity at the bank crossing*
     - route-13: every whole global route without overflow; 17 detours against the half perimeter and 6 round the tree on the routed database (route-10: 102 and 55), one of them real (``net27053``, 821 um of guide for 210 um of span); 20 overflowed cells at the fifth iteration in place-15 against 81 in place-10; route-17, with the tree from the pin, has 45 and 35, and four of them, below the bin memory, are sign-off's slew misses (signoff-12): open
   * - R28
     - Clock gate clusters cut to 40 registers within 180 um fixed the slew of
       the gate clones but took the feeds from 159 to 233 and the branches
       from 28 to 45. Insertion reached 3.595 ns and skew 0.771 ns at ss
       (signoff-8), and one branch through the crossing extracted at 0.32 pF
       against 0.11 pF estimated.
     - serious
     - Clusters of 64 registers within 300 um again, with the leaves below a
       gate drawn in to 50 um of it, and two trunk repeaters (g east of the
       crossing, f north of the bank group) so that no branch runs through the
       crossing. The tree stage checks insertion and skew at every corner on
       placement parasitics against 3.40 ns and 0.45 ns, the limits less the
       margins that extraction added in release 1.0.
     - ``make cts`` (the estimate at every corner); ``make clock-check`` on the
       final layout at every corner; sign-off's clock checks
     - insertion 3.370 ns and skew 0.409 ns at ss on the final layout (signoff-10; tree stage 3.357 and 0.319 ns); the clock-pin slew reached 154.45 ps at tt on 14 ACS pins, and the 13 slew pins at ss lie on one branch of repeater f (signoff/pending); with the tree from the pin the clock-pin slew is 122.41 ps, but the insertion 3.517 ns at ss on the final layout (signoff-12; tree stage 3.335 ns): open
   * - R29
     - The routing stage's estimate saw 107 slew violators at ss where
       extraction found 227, and read the ACS path at +0.362 ns where
       sign-off read -0.027 ns. The flow's wire resistance was the same at
       every corner (1.87 times low on met1 and met2 at ss), and its
       capacitance 1.21 to 1.40 times low.
     - serious
     - Each layer's C and R per corner is corrected by a least-squares fit to
       route-10's extraction (``RC_FIT`` in ``flow/platform/make_platform.py``,
       ``scripts/rc_fit/``). Clock wires keep the base values, and the routing
       stage counts clock pins apart. The margins stay (30% on slew and
       capacitance), and the timing repair in the routing stage aims at
       +0.1 ns.
     - record *Parasitic estimate against extraction*; the routing stage's
       counts against sign-off's
     - the routing stage's last global route saw 6 slew violators on signal nets and +0.008 ns of setup; sign-off found none on signal nets and +0.099 ns (signoff-10); in route-17 16 violators and -0.073 ns, and sign-off 11 pins on four detoured nets and +0.044 ns (signoff-12): closed
   * - R30
     - The antenna repair after the last design-rule repair added 219 diodes
       in route-10, and 67 of the 227 slew violators at sign-off were diode
       pins. The 450 um cut length came from slew alone.
     - serious
     - Nets are cut at 385 um, the met3 length that the antenna rule allows
       from a clkbuf_4 to a clkbuf_4, with smaller buffers and clock delay
       cells kept out of the layout stages (*plrx design plan*, section
       Routing). The routing stage repairs in up to three rounds after
       antenna repairs, each a session of its own that routes every net
       again, repairs antennas and counts the violators with the diodes in
       place; the last goes on to the detailed route. The repairs there free
       ``scan_en``, whose pins were 55 of 65 violators left at a last global
       route.
     - the routing stage's round log (diodes added, violators, diode pins);
       electrical check at every corner
     - route-13's rounds added 107, 46 and 35 diodes and left 9, 3 and 6 violators; at sign-off 12 of the 13 slew pins are diodes, all on one clock branch net that no repair changes, against 67 of 227 in signoff-8; route-17's rounds added 201, 94 and 71 and left 67, 13 and 16, and at sign-off 2 of the 11 slew pins are diodes, on detoured signal nets (signoff-12): open
   * - R31
     - Setup at ss missed by 27 ps on the ACS recurrence in signoff-8, where
       the routing stage's estimate had read the path 0.39 ns too well.
     - serious
     - The corrected estimate of R29, and a setup margin of 0.1 ns in the
       routing stage's timing repairs.
     - sign-off's setup and hold at every corner in both modes
     - setup +0.099 ns at ss, hold +0.083 ns at ff, both modes met at every corner (signoff-10); +0.044 and +0.073 ns in signoff-12: closed
   * - R32
     - Moving the ``clk`` entry to the foot of the bank column gap, to win
       room under the insertion cap, breaks the requirement that the core
       clock enters at the south-west corner and shifts 1.06 mm of clock
       routing to the chip. It saves only about 0.2 ns at the ACS array,
       which one express stage already reaches, and its arms would cross the
       bank crossing.
     - serious
     - The entry stays. The room is won inside the tree, first on the port
       net, where 450 um behind the SDC's buf_4 cost 0.425 ns at ss in the
       first trunk: the first two repeaters sit at the pin (*plrx design
       plan*, section Clocks).
     - the tree stage's insertion estimate at ss against its 3.40 ns check;
       ``make clock-check`` on the final layout at every corner
     - port net 0.081 ns to the first repeaters (0.280 in route-13) and the tree stage's estimate 3.335 ns at ss (cts-17); on the final layout 3.517 ns (signoff-12), over the cap: open
   * - R33
     - The plan's 385 um is the clkbuf_4 into clkbuf_4 length on met3 and does
       not fit clock nets. A clkbuf_16 may drive about 2,060 um into a
       clkbuf_16 and 980 um into a sdlclkp_4 with its driver joined, but a
       met3 piece that reaches a gate first has the ratio of 400 (about 210
       and 100 um), and ``clock_branch_f_0_out`` hung on its repeater at
       1,888 um with 12 diodes.
     - serious
     - Clock net lengths derived per driver, load and layer; every feed
       within 60% of its joined length of its branch buffer and every trunk
       net within 60% of the sum over its loads, checked by the tree script;
       the demapper's gates on a repeater beside them; delay chains that
       start with a clkbuf_16; clock nets over the rule after the detailed
       route are routed again before any diode goes on them. A clock net
       may keep one diode (a diode_2, about 1 fF) where a piece is still
       over the rule, and ``make signoff`` fails on two or more antenna
       diodes on one clock net (*plrx design plan*, section Clocks).
     - the tree stage's length check; the own check ``clock-diodes`` on the
       final database of signoff-13, seen failing on route-13's database
     - the own check passed on signoff-13 (6 diodes on 6 clock nets, one each) and fails on route-13 (22 nets with two or more); on signoff-14 it fails with 11 diodes on 10 nets, 2 on ``clock_branch_k_9_out``, a branch with five distant clock gates: open
   * - R34
     - At 0.53 ns per mm the plan's tree estimate leaves out the port net and
       the tap level. It gives 2.71 ns for a gated register 2.2 mm out, while
       the feeds behind a, b and f already arrived at 2.314 ns before their
       gate and leaf (place-10).
     - minor
     - The plan costs the tree in stages from the recorded figures, repeater
       by repeater (*plrx design plan*, section Clocks).
     - the tree stage's report of each repeater's input and latest feed
       (``trunk_latency.txt``)
     - the plan's section Clocks gives each repeater's input and latest feed from route-13 and cts-17: closed
   * - R35
     - Aiming the delayed clock feeds lower breaks the skew cap and the hold
       slack at ff. The earliest pin in signoff-12, an SRAM clock pin at
       2.988 ns at ss, sits behind delay cells. Aimed 0.3 ns lower, it comes
       near 2.70 ns, while the ACS registers see the clock at 3.217 ns or
       later. The skew is then at least 0.51 ns against the tree stage's stop
       of 0.45 ns. At ff the same shift is about 0.11 ns, more than the worst
       hold slack of 0.073 ns.
     - serious
     - A latency balance that works in both directions. Every round it
       measures each feed in place and removes or downsizes cells on a feed
       above its window, as well as adding them below it. The window is
       derived from the skew cap, the hold slack at ff and the largest
       difference seen between estimate and extraction.
     - the tree stage's report of the latest delayed and the latest
       undelayed register at ss; insertion, skew and hold at every corner on
       the final layout
     - the two-sided balance and its stop, seen failing on cts-20 to cts-23; cts-29 reads the latest delayed register at 3.051 ns against 3.111 ns; signoff-14 meets insertion, skew and hold at every corner on the final layout (3.225 and 0.559 ns at ss, hold +0.046 ns at ff): closed
   * - R36
     - Insertion on the undelayed feeds is not guarded by the tree stage's
       stops. The stops of 3.40 and 0.45 ns allow for release 1.0's
       differences of 0.045 and 0.100 ns between estimate and extraction,
       but in signoff-12 extraction added 0.18 ns of insertion and 0.197 ns
       of skew.
     - serious
     - Stops set from the largest difference seen with the present trunk
       (signoff-12), about 3.31 and 0.40 ns. The room for them is won at the
       far stages, where the stage from repeater c to h and k costs 0.68 ns,
       and by estimating the tree on global-route parasitics.
     - the stops seen failing on cts-17; the clock check on the final layout
       at every corner
     - stops at 3.31 and 0.40 ns, seen failing on cts-17 and its trunk; the rebuilt trunk took h and k 0.08 and 0.12 ns earlier; signoff-14 reads 3.225 and 0.559 ns at ss, 1.833 and 0.354 ns at tt, 1.233 and 0.242 ns at ff, with extraction adding 0.215 ns of skew against the 0.20 ns margin: closed
   * - R37
     - Nothing shows that the repair after routing mends the four detoured
       nets. Three of them span 208 to 389 um and run 1,161 to 2,412 um as
       routed, below the bin memory where repeater d's branches sit.
     - serious
     - The cause is read first from the congestion map, and tree cells and
       branches are moved only where the map shows them pushing nets round.
       The repair then takes what is left, and its database is kept only
       where no figure gets worse against its target.
     - route-17's database through the repair, with the slew pins before and
       after
     - the congestion map shows overflow at the copy banks' top edges and the bin memory's corner, with the tree at 2 to 3% of the wire there, so no tree cell was moved; the repair took route-17's 11 slew pins to 0 (eco-8) and signoff-13's 13 signal pins to 0 (eco-10), but on signoff-14's 18 its route of 634 nets stayed at 920 violations (eco-11), so the routing stage's database is final: open
   * - R38
     - The repair after routing does not keep the clock wires. Its route
       reworked clock trunk and branch nets and left 18 of them open in
       route-8.
     - serious
     - Clock nets are left out of the wire removal and the antenna rounds.
       Their wires are compared before and after the repair, and its result
       is kept only if the clock, clock-diode, electrical and timing checks
       are no worse.
     - the comparison seen failing on a database with one clock net routed
       again, then no difference in the release run
     - clock nets held as special nets and compared before and after, seen failing on a database with one segment of clk removed; eco-8, eco-10 and eco-11 (signoff-14, 1,242 nets and 47,134 segments) left every clock net unchanged; the repair is not yet final in a whole run: open
   * - R39
     - Point-to-point trunk nets remove the reach that the insertion budget
       rests on. The latest ACS register read 3.254 ns at ss on the tree
       stage's estimate (cts-27) against the 3.31 ns stop. Its path runs
       through two nets with two far loads each (e to b and c, c to h and k),
       and every recorded other way of serving two far loads failed: c alone
       on e's net broke the antenna reach (cts-14), a repeater in series cost
       0.395 ns (cts-13), and one repeater per far arm on e's line put 0.52 to
       0.54 ns of slew on its end (route-19).
     - serious
     - Each trunk net has one far end, taken by one repeater or two side by
       side, each of the two driving one far arm: ch and ck at copy bank 3's
       south-east corner on a line of their own from the pin along the strip
       below the lower banks, and b at the lower banks' column gap. The trunk
       stage stops on two far loads, on a path through the bank-row channel
       or a macro's top-edge row, on a planned slew of 0.5 ns at 1.25 times a
       net's length, and on h or k later than 1.355 ns at ss. The routing
       stage stops on a trunk net routed over 1.25 times its plan
       (*plrx design plan*, section Clocks).
     - the trunk stage's stops seen failing on cts-27's trunk (``make
       trunk-test``); the routed-length stop seen failing on signoff-13's
       database; the trunk stage's table of planned lengths and slews; the
       routed lengths and insertion and skew at every corner on the final
       layout
     - trunk stops seen failing on cts-27's trunk; cts-28 reads h at 1.272 ns and k at 1.233 ns; routed-length stop fails on signoff-13 (e's net at 1.98 times); in signoff-14 every trunk net routes within 1.01 times its plan, and insertion and skew meet their limits at every corner (3.225 and 0.559 ns at ss): closed
   * - R40
     - A status bit taken at the output would land on the wrong frame. The
       status byte is put together at the demapper's close and carried
       through the combiner, the Viterbi decoder and the traceback. With
       ``dec_ready`` low from frame X's last payload symbol for about six
       symbol periods, frame Y's frame-control word, decoded with a parity
       failure, leaves ahead of X's status byte, and a bit taken from the
       decoder's flag marks X.
     - serious
     - The status byte stays as it is. The engineering change adds register
       13 alone, with the parity flag held beside the word at the decoder's
       output (*plrx interface specification*, section Frame control).
     - none needed for the dropped bit; the register's cases are under R41
     - the status byte is unchanged in plrx_eco1's specification and patch: closed
   * - R41
     - Register 13 changes during a readback packet. The specification lets
       only registers 8 to 12 change during a packet. A read header 0x2D01
       taken in cycle h reads register 13 in cycle h+4, while a
       frame-control word can move at ``dec_`` in cycles h+1 to h+3.
     - serious
     - ``FC_ERRORS`` counts in the cycle after the one in which the word's
       second byte moves at ``dec_``, and the rule becomes registers 8 to 13,
       with an example (*plrx interface specification*, section Commands and
       registers).
     - a case with a failing frame-control word sent during a readback
       packet, checked bit-exact against the model on RTL and on the ECO's
       netlist
     - specification, model and case ``fc_errors_readback`` written; bench on the patched RTL and the ECO's netlist: open
   * - R42
     - Sixteen new flops on an existing leaf break the clock-pin slew. Leaves
       are clkbuf_8 cells for at most 12 registers within 80 um, and leaves of
       14 read 154 ps at tt extracted (signoff-10) against 150 ps. A gated
       leaf of the configuration registers would also clock the counter only
       on a committed write.
     - serious
     - A new clkbuf_8 leaf for the counter's flops on the ungated feed that
       the patched netlist gives them, listed under the ``[frozen]``
       exceptions of plrx_eco1.
     - clock-pin slew at tt and insertion and skew at every corner on the
       ECO's database; equivalence of the ECO's netlist with the patched RTL
     - open
   * - R43
     - The ECO's base database cannot be rebuilt. Release 1.1 was built by an
       older tree (repeaters a, e, b, c, g and f, leaves of 14), and the flow
       at the head builds another, so ``make`` cannot rebuild the released
       layout.
     - serious
     - The base is the release built with the rebuilt trunk or, if the block
       cannot be released so, the routed database that ``make`` builds at the
       commit where the trunk work ends. RTL and flow are frozen there.
     - ``make signoff`` from a clean checkout builds the base and the ECO, and
       runs both configurations
     - open
   * - R44
     - New flops on one chain break the chain balance. Adding 17 flops to the
       shortest ``clk`` chain makes it about 899 long against 882 and 883,
       and the project's check allows a difference of two per clock.
     - minor
     - The new flops are spread over the nearby ``clk`` chains.
     - the floorplan and scan check and the scan shift simulation on the
       ECO's database
     - open
