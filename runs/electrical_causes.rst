Electrical check at its causes
==============================

Release 1.0 (signoff-6, route-7) left the electrical check open: 736 pins
over the 0.5 ns slew limit at ss, 59 at tt and 53 at ff, ``scan_out[2]`` and
``scan_out[3]`` at 1.14 and 1.33 ns, one register output at 262 fF against
194 fF, and no port buffer on ``scan_en``. This round went after the causes
in the placement and routing stages, and kept the repair after routing for
what was left.

The repair that did not finish
------------------------------

A repair at a 25% margin had stopped making progress in an earlier run. We ran
``repair_design -slew_margin 30 -cap_margin 30 -verbose`` on route-7's
placement, with and without ``-max_wire_length``, and with OpenROAD's
``set_debug_level RSZ repair_net 1``. Every variant stopped at the same net
after 4,000 drivers:

.. code-block:: none

        4000 |     +0.1% |     182 |      58 |            48 |     46915
   [DEBUG RSZ-repair_net] repair net _65157_/Y
   [DEBUG RSZ-repair_net] repair net _65143_/Y

``_65143_`` is an a222oi_1 in the ACS array that drives one buf_2 5 um away.
Stack samples showed ``RepairDesign::makeRepeater`` and a new relevelization
of the timing graph for each buffer, and the process grew by about 0.2 MB a
second, so the repair kept adding buffers behind the cell. The target is
0.35 ns (0.5 ns less 30%), and the a222oi_1 cannot meet it at any load. With
an input slew of 0.2 ns and 5 fF of load the ss Liberty gives these output
transitions for the best size of each cell:

.. list-table::
   :header-rows: 1

   * - cell
     - sizes in the kit
     - best size at ss, 5 fF (ns)
   * - a222oi
     - 1
     - 0.443
   * - a2111oi
     - 0, 1, 2, 4
     - 0.379
   * - o41ai
     - 1, 2, 4
     - 0.354
   * - nor4, nor4b, nor4bb, o311ai, a311oi (next worst)
     - 1, 2, 4
     - 0.305 to 0.316

At a 10% margin (0.45 ns) every cell had a size that met the target, which is
why route-7's repair finished. With the output nets of the three cells above
held as dont_touch, the same repair at 30% finished in 37 s (2,039 slew
violations found, 1,769 cells resized, 329 buffers added). These three cells
are now on the platform's dont-use list, so synthesis does not map to them and
no repair picks them. The synthesis of this round gave 38,087 logic cells
(40,751 in all) against 37,827 before.

Where the long nets went
------------------------

``scripts/report_detours.py`` compares, for every routed signal net, the
routed length with the length of its global-route guides and with the half
perimeter of its pins. On route-7 the detailed router stayed on its guides
(routed over guide length at most 1.34, largest excess 78.5 um), but the
guides themselves went far round:

.. list-table:: route-7, guide length beyond the pins' span
   :header-rows: 1

   * - net
     - driver
     - pins
     - span (um)
     - guide (um)
     - routed (um)
   * - ``net19733``
     - buf_12
     - 5
     - 812.8
     - 2,559.9
     - 2,521.9
   * - ``net21446``
     - buf_12
     - 13
     - 920.3
     - 2,601.3
     - 2,587.5
   * - ``_06697_``
     - mux4_4
     - 3
     - 337.9
     - 1,938.9
     - 1,910.2
   * - ``u_combiner.bank_word[1][1]``
     - sdfxtp_2
     - 4
     - 292.3
     - 1,883.7
     - 1,868.4
   * - ``net19993``
     - buf_12
     - 13
     - 820.9
     - 2,380.5
     - 2,361.9

Their guides leave the channel between the bank rows, run down the west side
of bank 2, along the south edge on met1 (y 0 to 48 um) and back up east of
bank 3. On route-7's placement global route (before any repair in the routing
stage) the largest excess was 586 um, so the long detours were made in the
routing stage, where the nets that the repair had changed were rerouted
incrementally into what the others had left. The congestion reports written
every five rip-up iterations of a first global route showed the crowded cells
at the crossing of the bank column gap and the row channel (x 1021 to 1132 um,
y 497 to 607 um, 1 over a capacity of 10 to 14 tracks), one clock branch whose
non-default rule overran a cell at bank 2's north-east corner, and the SRAM
top edges (y 1566.3 um), where a cell has no vertical capacity. The routing
stage now routes every net again from scratch after the first repair.

The 262 fF register output
--------------------------

``u_combiner.bank_word[1][1]_reg`` (sdfxtp_2) drives a scan input 10 um away
and a buf_4 at 292 um of span. Its net was among the detoured ones (1,884 um
of guide). The routing stage's repair judged it on the first global route,
where the net was short, and the incremental reroute after the repair took it
round the bank group. The same fix as above covers it, and the second repair
judges the final global routes.

Antenna diodes
--------------

In signoff-4, 295 of the 723 violating pins were diodes on 33 long nets, and
route-7's antenna repair inserted 1,026 diodes in its first round. The
repairs now cut nets longer than 450 um (``REPAIR_MAX_WIRE``, derived in
*plrx design plan*, section Routing), so that a long wire ends on a
buffer's gate, and the routing stage repairs once more after the antenna
repair, with the diodes counted.

Chain ends and scan ports
-------------------------

The chains stay balanced (882 or 883 flops on ``clk``, 1,040 or 1,041 on
``fe_clk``), since their ends lie inside the logic wherever they are cut.
After stitching, each chain's ``scan_in`` and ``scan_out`` move to the edge
point nearest the register that they reach. The point is kept clear of the
``bin_``, ``cmd_`` and ``dec_`` groups and of any stretch of edge behind a
macro, and each port gets a buf_4 beside it. Synthesis left a buffer from a
tie cell on each ``scan_out``, and that buffer becomes the port buffer; route-7
still had those eight buffers, unloaded. ``scan_en`` gets its port buffer in
the placement stage.

Repair after detailed routing
-----------------------------

``checks::non_orthogonal_wires`` decodes every wire and lists segments that
are neither horizontal nor vertical. On eco-5's database it stops the stage:

.. code-block:: none

   non-orthogonal wire: net20171 769.81 499.29 738.53 515.95
   FLOW FAIL: non-orthogonal wire segments on .../eco.odb, for example _00282_ 2188.45 947.07 2188.91 948.77

On route-7's database it reports none. To find the step that made them, eco-5
was run again on route-7 (its script and library of commit 167112e, 6
threads) with a count after each step:

.. code-block:: none

   ORTH after legalise_changed (antenna): 0 non-orthogonal segments
   ORTH after detailed_route: 0 non-orthogonal segments
   ORTH after repair_antennas (routed), round 0: 0 non-orthogonal segments
   ORTH after detailed_route, antenna round 0: 0 non-orthogonal segments
   ORTH after filler_placement: 0 non-orthogonal segments
   ORTH after extraction: 3530 non-orthogonal segments

The route was clean; the stage's own extraction at the end (OpenRCX's
``extract_parasitics``, for its figures at ss) rewrote the wires' encoding,
and the database was written after it. The stage now writes its database,
DEF and netlist before that extraction, and the check runs after the
legalization, the detailed route, the antenna rounds, the fill and once more
before the database is written.

Runs of this round
------------------

The first clean build began empty at commit 22d5806 and went on through the
fixes below, each committed before the stage that it changed ran again.

* The second repair stopped on EST-0104 (``inconsistent parasitics state``),
  first when the parasitics were estimated inside the incremental mode, then
  after a new global route too. A second incremental session in one OpenROAD
  session fails that way, so the routing stage now runs in two sessions, the
  second starting from ``route_first.odb``.
* route-8 (clock gates for up to 64 registers over 300 um) routed with 0 router
  violations. At its last global route 40 pins were over the slew limit at ss
  (15 of them diodes) and 1 capacitance pin, against 103 and 3 at its first.
  The largest guide beyond the pins' span fell from 1,747 um (route-7) to
  487 um. Its extraction gave 105 slew pins at ss, where route-7 had 736.
* The clock was then the largest group left. One clone of the demapper's gate
  drove eight leaves over 300 um at 0.78 ns at ss on the global routes (0.84 ns
  extracted), so clock gate clones and taps now take at most 40 registers
  within 180 um. That is route-9, from the same placement: 233 feeds (159
  before), setup +0.887 ns after the tree with no design-rule violator on
  placement parasitics.
* route-9 left routing at -0.060 ns setup and -0.137 ns hold (extracted), since
  the second session repaired no timing, and its incremental route after the
  second repair took one net round the copy banks (2,667 um of guide beyond the
  pins' span). The second session now repairs setup and hold too and routes
  every net again before the antenna repair. That is route-10, built from
  route-9's first session.

The repair after routing (eco-6, on route-8) routed only the 3,349 nets on its
1,386 changed cells, in one round without DRT-1231, with 0 router violations,
0 antenna nets after two antenna rounds and no non-orthogonal segment. Its own
extraction gave 77 slew pins at ss (105 before). Sign-off on it (signoff-7,
stopped after the routing check) found what the router's checker had not:

.. code-block:: none

   FAIL  routing      fail opens: 18 of 50459 signal nets open: clock_trunk_c_out (clock_branch_c_5/A on li1
         at 1756.983 678.955 um does not reach clock_branch_c_12/A), clock_trunk_a_out (...)
         fail rules/Min_Area/met3: 26 ..., fail rules/Min_Area/met4: 8 ... (all on those clock nets)
   FAIL  slack        setup/func/ss_100C_1v60: -0.33137 ns; hold/func/ff_n40C_1v95: -0.003089 ns
   FAIL  clocks       slew/func/tt_025C_1v80: 152.55 ps (at most 150), 27 of 7377 pins over
   OPEN  electrical   slew/func/ss_100C_1v60: 77 pins over; slew/func/tt_025C_1v80: 10 pins over

The router reworked trunk and branch nets that no repair had touched, as it
reroutes the neighbours of what it changes, and left 18 of them open; the
antenna rounds then found violations on them (ODB-0373 when a diode met a
trunk net still marked dont_touch). The final database is therefore the
routing stage's again, and ``make eco`` stays a stage of its own. On route-9
the repair's router stopped on DRT-1231 (``u_demapper.frame_tonemap[23]_reg/RESET_B``),
whose raised error holds only its code, so each round's messages now go to a
log from which the stage reads the cell.

Results
-------

signoff-8 is ``make signoff THREADS=8`` on route-10, in a clone whose build
folder began empty at commit 22d5806 and went on at each commit of this round
as the stages' inputs changed. Its flow files equal those of fd01593 and of
the head.

.. list-table:: Electrical check and timing at sign-off
   :header-rows: 1

   * - run
     - slew pins, ss
     - slew pins, tt
     - slew pins, ff
     - worst slew (ns)
     - capacitance
     - setup at ss (ns)
     - verdict
   * - signoff-6 (route-7, release 1.0)
     - 736
     - 59
     - 53
     - 2.13
     - 1 register output, 262 fF on 194
     - +0.482
     - OPEN (electrical)
   * - signoff-7 (eco-6, stopped)
     - 77
     - 10
     -
     - 0.84
     - 0
     - -0.331
     - routing, slack and clocks failed
   * - signoff-8 (route-10)
     - 227
     - 32
     - 19
     - 2.76
     - 1 read data pin, 28.33 fF on 27.56
     - -0.027
     - FAIL (slack, electrical)

``scan_out[2]`` and ``scan_out[3]`` and the 262 fF register output are gone
from the list, and ``scan_en`` has its port buffer (the port buffer item
passes). Sign-off's clock checks pass (clock-pin slew 148 ps at tt), and DRC, LVS, antennas, routing and the drop are clean.
The project's clock check fails at ss, though:

.. code-block:: none

   ss: 5310 clock pins, insertion 3.595 ns at u_fc_decoder.message_line[0].column_storage[4]_reg/CLK,
       earliest 2.824 ns at u_combiner.u_bank2.u_macro/clk1, skew 0.771 ns
   FAIL insertion 3.595435 ns over 3.5 ns
   FAIL skew 0.7710920000000003 ns over 0.6 ns

The smaller gate clusters took the feeds from 159 to 233 and the branch
buffers from 28 to 45, and the latest registers now arrive 0.29 ns later than
in signoff-6. The latency balance of the tree stage, which delays early feeds
to the latest feed's mean, was not retuned for them.

Of the 227 pins at ss, 67 are antenna diodes, 35 are the inputs of buffers
from the placement and routing repairs, 7 are clock delay cells on one branch
net (``clock_branch_b_1_out`` into the latency-balance cells 350 to 430 um
away) and the rest are logic and register pins; no scan port is among them.
What is left has two main causes. The global router still sends a few nets round
the copy banks: ``net21656`` (buf_6 into buf_8, 366 um between its pins) got
3,195 um of guide in route-10 and 2.76 ns of slew at ss, and a new whole route
after each repair did not stop it there (487 um of excess in route-8, 2,828 um
in route-10). Its ends lie at the edge of bank 0 and the row channel, beside
the read data registers that the placement puts 8 and 16 um out from the
pins. And the antenna repair after the last repair adds diodes (219 in
route-10's second session), 49 of the 107 violators at its last global route.
The setup miss of 27 ps is on the ACS recurrence, where the routing stage's
estimate read +0.167 ns; a margin of 0.25 ns in the second session's timing
repair overfilled the global route (route-11). Not tried in this round: a
capacity fix where the bank column gap meets the row channel, repair after the
last antenna round, and a repair after routing that keeps the clock nets'
wires (for example held as special nets while the changed nets route).
