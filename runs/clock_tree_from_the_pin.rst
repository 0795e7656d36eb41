Clock tree from the pin
=======================

signoff-10 met every timing target and left two items, both in the tree of
``clk``. At ss, 13 pins were over the 0.5 ns slew limit (worst 0.514 ns), all
on ``clock_branch_f_0_out``, a 1,888 um branch from repeater f to eight of the
demapper's gates with 12 antenna diodes on it. At tt, 14 ACS clock pins read
154.45 ps against 150 ps, on leaves of 14 registers. Smaller leaves had met the
slew on placement parasitics but took the tree stage's insertion estimate to
3.427 ns at ss, over its own 3.40 ns check (cts-8). The room under the cap had
to be won first, with the entry kept at the south-west corner.

Causes
------

The tree stage's report on route-13's placement, per repeater, at ss on
placement parasitics (clock entry at 0):

.. code-block:: none

   repeater  input  latest feed  latest register mean
   a         0.280        1.296        2.152
   b         0.843        1.915        2.838
   c         0.988        2.134        3.052
   g         1.411        2.245        3.072
   f         1.416        2.360        3.276

Three things set these figures:

* The port net. The SDC drives ``clk`` from a buf_4, and 450 um of wire from the
  pin to repeaters a and e cost 0.28 ns before the first clkbuf_16.
* The demapper's gates below the bin memory hung on f, two repeaters behind a,
  780 to 1,090 um from their branch buffer. Their registers set the balance
  target of 3.276 ns, and every other feed was delayed up to it.
* Antenna diodes on clock nets. On route-13's routed database 133 diodes sit
  on 33 clock nets (``scripts/check_clock_diodes.tcl`` fails on it). The worst
  were two branches of 743 and 774 um from a to single clock delay cells, with
  26 and 28 diodes: a delay cell has 0.213 um2 of gate, which the rule lets
  about 515 um of metal reach even with its driver joined. With every diode
  removed, the antenna check on the routed wires found 17 of the 33 nets over
  the rule, all with a met3 or met4 piece that reaches gates before its
  driver. The other 16 carried diodes that only the repair on global routes,
  at 70% of the rule, had asked for.

Tries
-----

Every try ran the trunk and tree stages on route-13's placement at 8 threads
(cts-13's second position at 6) and the tree stage's checks at every corner.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - result at ss (placement parasitics)
   * - cts-10
     - repeaters a and e at the pin, d on the west edge for the demapper's
       gates, g and c on e, h in the ACS array behind c; each delay chain
       starts with a clkbuf_16, counted at 0.10 ns
     - target 3.113 ns, but the receivers' delay was larger than counted and
       the feeds overshot: insertion 3.377 ns, skew 0.435 ns
   * - cts-11
     - as cts-10, with the receivers placed in a round of their own before
       any delay cell
     - insertion 3.248 ns, skew 0.334 ns, 131.7 ps at tt; e's net from the
       pin to c read 0.587 ns of slew
   * - cts-12
     - h on e
     - e's net longer than the repair's 2,933 um wire limit; three buffers
       went in and the insertion reached 3.451 ns (check failed)
   * - cts-13
     - a third repeater x on the express line, at (1080, 460) or (1080, 300)
     - c's input 1.171 ns against 0.776; insertion 3.502 and 3.501 ns (check
       failed)
   * - cts-14
     - c at (1500, 500), alone on e
     - stopped by the tree stage's length check: e's net spans 1,456 um
       across, over 1,237 um for one clkbuf_16
   * - cts-15
     - e drives b and c, w drives d, c drives h and k
     - insertion 3.337 ns, skew 0.333 ns, 131.7 ps at tt, 0.463 ns on e's
       net; its trial route stopped after the first antenna repair with 10
       diodes on 7 clock nets
   * - cts-16
     - as cts-15, with clusters split at their span as well as their count
     - insertion 3.335 ns, skew 0.332 ns, 122.9 ps; one tap 1,119 um from
       d's branch
   * - cts-17
     - as cts-16, with w taking the feeds beside the pin
     - insertion 3.335 ns, skew 0.332 ns, 122.9 ps at tt, worst clock net
       slew 0.463 ns; farthest feed 865 um (a tap)

The length check also stopped the first version of cts-10, on ACS gates up to
923 um from their branch buffer at c, which led to repeater h.

cts-17's report, against route-13's above:

.. code-block:: none

   repeater  input  latest feed  latest register mean
   w         0.081        0.964
   b         0.670        1.714
   d         0.549        1.359
   c         0.675        1.831
   f         1.263        1.945
   h         1.355        2.223
   k         1.353        2.262        3.217

The demapper's registers now arrive 0.9 ns earlier, and the balance target is
3.217 ns, set by the ACS gates behind k. The latest gated feed moved from 2.359
to 2.262 ns, short of the 0.15 ns that we aimed at, since the stage from c to h
and k costs 0.68 ns. The clock pin slew check of the tree stage fails on
route-13's tree database (40 pins over 143 ps at tt, worst 148.0 ps).

Routing
-------

The first trial route of cts-15 (route-14) stopped on the clock diode check
after its first antenna repair, with 10 diodes on 7 clock nets, so from then on
the routing stage removes the diodes that the repairs on global routes put on
clock nets. The first trial route of cts-17 (route-15) then crashed in its
first round's antenna repair (signal 11 in ``dbInst::getBBox``): the repair
names its next diode after the count of those in place, which the removal had
left with gaps, so the rest are now numbered again. route-16, a trial route of
cts-17 at 8 threads, reached the detailed route, and the repair on the routed
wires put 7 diodes on 6 clock nets. Routing those nets again, globally and in
detail, twice before the repair gave the same six nets each time (route-17).

signoff-12 is ``make signoff THREADS=8`` on a build folder begun empty at
e0449b7. Its placement and tree databases are byte-identical to route-13's
placement and to cts-17, and its routing stage repeats route-16 up to the
detailed route.

.. code-block:: none

   repair round 1: 201 diodes added, 67 slew violators (51 diode pins) and 0 capacitance violators at ss, 3 clock pins over
   repair round 2: 94 diodes added, 13 slew violators (0 diode pins) and 0 capacitance violators at ss, 3 clock pins over
   repair round 3: 71 diodes added, 16 slew violators (2 diode pins) and 0 capacitance violators at ss, 9 clock pins over
   clock reroute 1: 6 clock nets over the antenna rule: clock_branch_d_5_out clock_branch_h_5_out clock_branch_k_9_out clock_tap_channel_5_out clock_tap_decoder_11_out clock_trunk_e_out
   PASS  slack        42 of 42 items passed
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 11 pins over; worst ANTENNA_867/DIODE 1.485 ns (at most 0.5), _37167_/A 1.485 ns (at most 0.5)
   ss: 5310 clock pins, insertion 3.517 ns at u_combiner.u_bank1.read_data[0]_reg/CLK, earliest 2.988 ns at u_combiner.u_bank2.u_macro/clk1, skew 0.529 ns

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (route-13)
     - signoff-12 (route-17)
   * - insertion, skew at ss (tree stage)
     - 3.357, 0.319 ns
     - 3.335, 0.332 ns
   * - insertion, skew at ss (final layout)
     - 3.370, 0.409 ns
     - 3.517, 0.529 ns
   * - clock-pin slew at tt
     - 154.45 ps
     - 122.41 ps
   * - slew pins at ss, tt, ff
     - 13, 0, 0 (one clock branch)
     - 11, 8, 8 (four signal nets)
   * - antenna diodes on clock nets
     - 133 on 33 nets
     - 6 on 6 nets
   * - setup at ss, hold at ff
     - +0.099, +0.083 ns
     - +0.044, +0.073 ns
   * - nets with a detour (round the tree)
     - 17 (6)
     - 45 (35)
   * - power at tt
     - 84.1 mW
     - 86.8 mW

Every clock pin now meets the slew limit, but extraction added 0.18 ns of
insertion to the tree stage's estimate, against 0.013 ns in route-13. The
latest register, below the tap ``clock_tap_channel_6`` in the combiner
channel, read 3.326 ns on placement parasitics. Its path, placement estimate
against extraction at ss:

.. code-block:: none

   stage                      estimate (ns)    extraction (ns)
   clock_trunk_e  in/out      0.081  0.625     0.078  0.574
   clock_trunk_c  in/out      0.675  1.340     0.658  1.341
   clock_branch_c_6 in/out    1.341  1.818     1.349  1.867
   clock_delay_16 (clkbuf_16) 1.820  2.082     1.877  2.159
   clock_delay_170            2.082  2.618     2.159  2.696
   clock_tap_channel_6        2.618  2.993     2.697  3.128
   clock_leaf_682             2.994  3.325     3.146  3.515

The excess is spread over the branch, the tap and the tap's and leaf's nets,
none of them over 0.06 ns. The four slew nets (for
example ``net24551``, 246.6 um of pins' half perimeter and 1,816.7 um routed,
and ``net26991``, 388.8 um and 2,411.8 um) all lie below the bin memory and
west of copy bank 0, where the tree now places repeater d and its branches.
The congestion map of this run was not read.

A smaller tree was tried after signoff-12: leaf clusters split at their count
only, as before this round, which gave 672 leaves in place of 703 with the same
insertion estimate and 131.7 ps at tt (cts-18). Its trial route (route-18) left
28 and 17 slew violators after its first two repair rounds, against 67 and 13
in route-17, but its third round's whole global route ended with 4 cells of
overflow at one grid cell on copy bank 3's top edge (two SRAM input nets), and
the stage stopped there, so it gives no routed figures.

Not run
-------

The repair after routing that holds the clock wires was not brought into the
repository, so nothing mends the four detoured nets after routing. No tree with
a repeater behind c nearer the ACS gates was tried, and the latency balance
still works on placement parasitics only. ``signoff run --record`` and
``--release`` were not run on signoff-12, since its figures were not accepted.
