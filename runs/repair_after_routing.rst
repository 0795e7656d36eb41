Repair after detailed routing
=============================

signoff-4 left the electrical check open at ss:

.. code-block:: none

   slew/func/ss_100C_1v60: 723 pins over; worst scan_out[3] 1.322 ns (at most 0.5), scan_out[2] 1.135 ns
   slew/func/tt_025C_1v80: 2 pins over; worst scan_out[3] 0.9578 ns (at most 0.5), scan_out[2] 0.8154 ns
   slew/func/ff_n40C_1v95: 2 pins over; worst scan_out[3] 0.6501 ns (at most 0.5), scan_out[2] 0.5603 ns

The 723 pins lie on 147 nets. Most were only just over: the median net's
worst pin was at 0.53 ns. Grouped by driver:

.. list-table:: Slew violators at ss in signoff-4
   :header-rows: 1

   * - driver
     - nets
     - pins
   * - buffers from the placement stage's repair
     - 31
     - 319
   * - buffers from the routing stage's repair
     - 25
     - 129
   * - logic cells
     - 59
     - 152
   * - register outputs
     - 24
     - 88
   * - clock network (trunk ``e``, branches ``b_11``, ``b_12``, ``c_16``, one clone of the demapper's gate)
     - 5
     - 32
   * - ``scan_out`` ports
     - 3
     - 3

295 of the pins are antenna diodes, which the antenna repair had hung on 33
of these nets, so a long net with diodes counts many pins.

How far the flow's estimate is off
----------------------------------

The repair of the routing stage works on global-route parasitics. We compared
them with the sign-off extraction at ss (route-5, ``report_net`` on each net
with placement, global-route and extracted parasitics):

.. list-table:: Estimate over extracted figure, median (10th to 90th percentile)
   :header-rows: 1

   * - nets
     - wire capacitance, global route
     - worst slew, global route
     - wire capacitance, placement
   * - 123 of the 147 violating nets
     - 0.74 (0.65 to 0.85)
     - 0.81 (0.72 to 0.88)
     - 0.67
   * - every 150th signal net (297)
     - 1.14 (0.80 to 2.21)
     - 1.02 (0.90 to 1.15)
     - 0.74

So the estimate is right for ordinary nets and 20 to 25% low only on the nets
that detailed routing made longer than their global routes. Those were long
nets that left the global route's layers: ``scan_out[3]`` ran 1,336 um on met1
along the die's south edge and 443 um on met2, where the estimate assumes met2
and met3 at 0.525 ohm/um against met1's 0.893. A correction of the layer RC
would have made every ordinary net 14% heavier and left these nets short, so
the layer figures stay as the kit's extraction rules give them, and the nets
that the router lengthens are repaired after routing, on their extracted
parasitics.

The clock nets were a case of their own. The tree builder and the trunk script
estimate clock wires on met3 and met4, but the routing stage allowed clock
nets down to met2, and the trunk's and branches' long vertical runs went there:
``clock_branch_c_16_out`` had 882 um on met2 and 872 um on met3, and
``clock_trunk_e_out`` 795 um on met2. met2 has 5.7 times the resistance of
met3 per um. The routing stage now keeps clock nets on met3 and met4
(``set_routing_layers -clock met3-met4``), which the repair must not touch.

The repair stage
----------------

``make eco`` (``flow/plrx/eco.tcl``, database eco.odb, inputs stamped by
content like the other stages) extracts the routed database at ss, tt and ff
with the kit's max, nominal and min rules, each in a session of its own
(``flow/plrx/views.tcl``), reads all three, marks every net of the clock
network dont_touch and locks its cells, and repairs slew and capacitance with
a 10% margin, then setup and hold, with the global router started from the
detailed routes so that only the changed nets are routed again globally. The
antenna repair runs on those global routes. Then every wire is removed and the
whole block is routed again from the global routes, followed by up to three
rounds of antenna repair on the routed wires. At the end the stage checks that
no clock cell was resized or moved, and extracts the result at ss for its own
figures.

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - what stopped it, or its result
   * - eco-1
     - repair, legalization with the fill still in place, the changed nets
       routed again in the same session
     - DRT-1231 (``u_viterbi.g_acs[0].u_acs.metric[13]_reg/RESET_B`` has no
       access point), and in a new session the router stalled at 8,419
       violations, since the new cells had been legalized around the fill
       (up to 102 um away)
   * - eco-2
     - fill removed first; the nets on changed cells and on the cells that
       abut them routed again; after each DRT-1231 the nets at the named cell
       removed too
     - DRT-1231 at another cell in each of four rounds (``_61304_/S``,
       ``clock_leaf_27/X``, ``_41936_/S``, ``_52796_/B``). The router's pin
       access reports 6 pins without access point (``#stdCellPinNoAp``) here
       and in the whole routes of the routing stage alike, which finished
   * - eco-3
     - every wire removed and a new global route from scratch (25 global-route
       cells over at the SRAM read edges; 24 with 200 rip-up rounds), repair
       before or between incremental reroutes
     - the antenna repair's reroutes stopped on that overflow (GRT-0232), and
       the detailed router refused the guides after it (DRT-0352). With the
       wires removed the repair found 210 slew violations where it found 512
       with them in place, until the parasitics were read again
   * - eco-4 (route-7)
     - the order above: repair and antenna repair on the detailed routes, then
       the whole block routed again
     - routed with 0 router violations, but 10 clock cells moved by the antenna
       repair's own legalization (the stage failed on it; the cells are locked
       since), and 389 slew pins over at ss after routing, on nets whose new
       buffers were clkbuf_1 on wires of 400 um: the timer had no parasitics
       for the nets that the repair made
   * - eco-5 (route-7, 167112e)
     - as eco-4, with the clock cells locked and no buffer below drive
       strength 8 in the slew and setup repair
     - 0 router violations, clock cells unchanged, 317 slew pins and no
       capacitance pin over at ss after routing (from 736 and 1 as routed).
       The new buffers were then delay cells (``dlymetal6s2s_1``,
       ``clkdlybuf4s15_1``), which the repair took as buffers, and
       ``scan_out[2]`` and ``scan_out[3]`` were left at 1.14 and 1.33 ns, as
       was a net of 338 fF of wire for 920 um between its pins
       (``net21446``, driven by a buf_12): the repair does not touch them even
       on their extracted parasitics. Sign-off's router check found 640 met3
       minimum-area violations and 2 met1 notch violations in the new route,
       where route-7 passes

A second detailed route on eco-5's database, to see whether the router would
mend those markers, stopped at once on DRT-1010 (``Unsupported non-orthogonal
wire``, for example on ``net20303`` from (2223.41, 1061.99) to (2230.77,
1062.33) on met1), so the stage leaves wires with diagonal steps, a likely
source of the markers. Where they come from was not found in this run.

The first sign-off run from a clean checkout took eco-5 as its final database
and failed its routing check on those 640 markers. Since a failing routing
check is worse than an open slew limit, the final database is the routing
stage's again (commit 86ae806), and ``make eco`` stays a stage of its own until
its route is clean.

Results
-------

.. list-table:: Electrical check at sign-off, and the repair stage's own extraction at ss
   :header-rows: 1

   * - run
     - slew, ss
     - slew, tt
     - slew, ff
     - capacitance
     - router check, DRC
   * - signoff-4 (route-5)
     - 723 pins (worst 1.32 ns)
     - 2
     - 2
     - 2 SRAM read data pins
     - clean
   * - route-7 as routed (stage's extraction)
     - 736 pins
     -
     -
     - 1 pin
     - clean
   * - eco-5 (stage's extraction, signoff-5)
     - 317 pins (stage); sign-off OPEN
     -
     -
     - 0 (stage)
     - 640 m3.6, 4 m1.1: SIGNOFF FAIL
   * - signoff-6 (route-7, the release)
     - 736 pins (worst 2.13 ns)
     - 59
     - 53
     - 1 register output, 262 fF on 194
     - clean

The release therefore keeps the electrical check open, with fewer read data
problems (every ``dout`` net under its limit) but more slew misses at tt and ff
than signoff-4: route-7's placement, with the read data registers moved to
their pins, gave the router a few long nets that it took much longer than
their global routes (``net21446``, 920 um between its pins and 338 fF of wire,
2.13 ns at ss on ``place20110/A``). These nets are not touched by
``repair_design`` even on their extracted parasitics, while in eco-5 it resized
330 cells and buffered 266 other nets. The next step is to make the
repair after routing route only what it changed without DRT-1231, or to
reroute those few nets by hand with repeaters at stated places.

The ``scan_out`` ports
----------------------

Chains 2 and 3 end at registers in the ACS array, about 1.8 mm from their
ports on the south edge. Route-5 and route-7 drive each of those nets from one
buf_16 in the array (``wire22310`` and ``wire23380`` in route-5,
``wire22306`` and ``wire23339`` in route-7), and the router took
``scan_out[3]`` 1,336 um along the die's south edge on met1. The repair did
not buffer these two port nets, in the routing stage or after it, and neither
chain end was moved or buffered in this release: 1.14 and
1.33 ns at ss, 0.82 and 0.96 ns at tt (signoff-6). *plrx integration notes*
asks the chip to keep the load on these two pins small.

The clock network after the repair
----------------------------------

The repair stage holds every clock net dont_touch and locks every clock cell;
eco-4 showed that the antenna repair's own legalization moved 10 clock cells
otherwise, and eco-5 ended with none moved or resized. With the clock nets on
met3 and met4, the clock check of signoff-5 (eco-5) gave 3.320 ns of
insertion at ss (skew 0.446 ns), and that of signoff-6 (route-7) 3.307 ns at
ss, 1.834 at tt and 1.225 at ff, with skew 0.428, 0.229 and 0.169 ns. The
margin to the 3.5 ns cap grew from 0.069 ns in signoff-4 to 0.193 ns. Hold at
ff stays met in both modes (+0.071 ns in mode func, +0.028 ns in mode shift on
``scan_en``), and setup at ss (+0.482 ns in mode func, +6.545 ns in mode shift).

Not checked here: the repair's new nets are timed on estimates until the next
extraction, which sign-off makes, and the stage's own figures at the end come
from its extraction at ss only.
