Repair after routing keeps the clock wires
==========================================

The repair after routing (``make eco``) reads the routed database with its
extracted parasitics at ss, tt and ff, repairs slew, capacitance, setup and
hold, places the changed cells and routes their nets again in detail. Until
now it removed the wires of every net on a changed cell, clock nets included,
and of every net on a cell that a DRT-1231 message named, and it lifted the
clock nets' dont_touch for its antenna rounds so that diodes could join them.
The detailed router also reworks routed nets beside the ones it routes,
whatever their dont_touch, which is how it left 18 clock nets open in the
repair on route-8. The stage then checked only the masters and places of the
clock cells, so a clock net routed anew went unnoticed.

Fix
---

The clock nets are the whole network from the ``clk`` and ``fe_clk`` ports
to the register and SRAM clock pins, and every net of sig type CLOCK. On
route-17 that is 1,297 nets with 47,064 segments (22,727 wires, 23,948 vias,
389 patches). The stage now

* records every segment of these nets before the repair, and compares them
  after the fill. It fails on any difference and lists the nets that differ
  in ``reports/eco_clock_wires.txt``;
* takes no wire from a clock net, neither for a changed cell nor for a
  DRT-1231 reroute, and keeps their dont_touch throughout;
* holds the clock nets as special nets, with their wires detached, from the
  end of the global route to the end of the antenna rounds. The router never
  changes a special net, and the antenna repair sees no clock wire, so no
  diode can join a clock net;
* offers no sequential cell to the repair, since a register or clock gate of
  another size has its clock pin elsewhere;
* keeps changed cells off the li1 and met1 shapes of the clock wires. They
  are placed again with those shapes blocked, and the cells that the placer
  still leaves on one are moved by hand to the nearest free sites.

The detailed routes of the stage now stop after 10 iterations. A short
against a held clock wire cannot be cleared by the router, and in the first
pass below the stubborn-tile iterations took 105 s each without any change.

The comparison was seen to fail on route-17's database with the segment
from (30.13, 17.17) to (30.59, 17.17) um on met1 dropped from ``clk``
(``tests/eco/run.sh``, which also holds and releases every clock net first
and requires that to change nothing):

.. code-block:: none

   wires of 1297 clock nets recorded
   clock nets released: 1297 nets and 47064 segments compared with the record, 0 differ
   clk: wire segment wire met1 30130 17170 30590 17170 30060 17100 30660 17240 dropped
   clock nets: 1297 nets and 47064 segments compared with the record, 1 differ
   FLOW FAIL: 1 clock nets differ from the record (see build/eco_test/reports/clock_wires_altered.txt)
     clk: 2 of 6 segments lost, 1 added, lost {wire met1 30130 17170 30590 17170 30060 17100 30660 17240},
     added {wire met2 30130 1700 30130 17170 30060 1630 30200 17240}

eco-8 on route-17
-----------------

eco-8 ran the stage on route-17's routed database with sign-off's
extraction of that database (signoff-12) as its parasitics, at 4 threads.
The repair resized 204 cells and inserted 60 buffers for 267 slew
violations, and resized one cell for setup. 265 cells were new, resized or
moved, and 644 nets on them were routed again. The stage took 14 minutes.

Its first pass, before the moves by hand, ended with 8 met1 shorts, all
against ``clock_leaf_199_out``. A resized a22oi_2 (``_39288_``) had been
legalized under that leaf, and each of its four inputs shorted to it.
Sign-off failed routing and LVS on that database, and the choice of the
final database kept route.odb:

.. code-block:: none

   FAIL  routing      4 of 6 items passed, 273 s
           fail shorts: 4 shorts: clock_leaf_199_out to net18658 on met1 at 1505.350 499.290 um, ...
   FAIL  lvs          9 of 10 items passed, 588 s
   PASS  drc          3 of 3 items passed, 1066 s
   final database from route.odb, because eco.odb does not qualify:
     sign-off routing does not pass on eco.odb (see build/plrx/final_check/signoff.log)
     sign-off lvs does not pass on eco.odb (see build/plrx/final_check/signoff.log)

With the moves by hand (four cells, ``_39288_`` three rows up and 4.6 um west), the run routed
clean and kept every clock wire:

.. code-block:: none

   _39288_ moved off clock wires to (1499.6, 505.92) R0
   0 clock wire shapes beside changed cells after the moves by hand
   clock nets: 1297 nets and 47064 segments compared with the record, 0 differ
   FIGURE router_violations = 0
   FIGURE antenna_violations = 0

The four nets that route-17 left over the 0.5 ns slew limit are three nets.
The D pin of ``u_demapper.magnitude_imag[15]_reg`` is a load of
``net25979``. Worst pin slew on each, from the flow's extraction of eco.odb
and sign-off's of route.odb, each corner in a session of its own:

.. list-table:: Worst pin slew (ns) and pins over 0.5 ns, before and after eco-8
   :header-rows: 1

   * - net
     - ss before
     - ss after
     - tt before
     - tt after
     - ff before
     - ff after
   * - ``net24551`` (7 pins)
     - 1.485, 7 over
     - 0.131
     - 0.920, 7 over
     - 0.083
     - 0.632, 7 over
     - 0.059
   * - ``net26991`` (2 pins)
     - 1.256, 1 over
     - 0.102
     - 0.862, 1 over
     - 0.064
     - 0.604, 1 over
     - 0.046
   * - ``net25979`` (3 pins, with ``magnitude_imag[15]_reg/D``)
     - 0.666, 3 over
     - 0.371
     - 0.416
     - 0.246
     - 0.286
     - 0.173

.. list-table:: Totals before (route.odb) and after (eco.odb)
   :header-rows: 1

   * - corner
     - slew pins
     - capacitance pins
     - setup WNS (ns)
     - hold WNS (ns)
     - insertion (ns)
     - skew (ns)
   * - ss
     - 11 / 0
     - 0 / 0
     - +0.044 / +0.035
     - +0.426 / +0.425
     - 3.517 / 3.514
     - 0.529 / 0.526
   * - tt
     - 8 / 0
     - 0 / 0
     - +3.897 / +3.898
     - +0.179 / +0.178
     - 1.973 / 1.971
     - 0.292 / 0.289
   * - ff
     - 8 / 0
     - 0 / 0
     - +4.534 / +4.532
     - +0.052 / +0.053
     - 1.307 / 1.305
     - 0.190 / 0.188

Setup at ss lost 9 ps. The worst path is now
``u_viterbi.g_acs[34].u_acs.metric[2]_reg/Q`` to
``u_viterbi.g_acs[17].u_acs.metric[1]_reg/D`` at +0.035 ns, which was at
+0.144 ns as routed and went from 30 to 32 stages. The timing repair saw it
at +0.022 ns and left it at +0.085 ns, because it estimates the nets that it
makes with wire load models (EST-0027), and their routes came out longer.

Final database
--------------

The final rule now runs the repair and takes eco.odb only when sign-off's
routing, DRC and LVS pass on it and none of the clock insertion, skew,
clock-diode count, slew and capacitance pin counts or setup and hold WNS at
any corner is worse than route.odb's. The choice is written to
``final.source`` and its reasons to ``logs/final.log``.

On eco-8, sign-off's routing (6 of 6 items), LVS (10 of 10) and DRC (3 of 3)
passed on eco.odb. Insertion and skew were 2 to 3 ps better at every corner,
both databases had the same 6 diodes on clock nets, and no slew pin was left
over the limit. Setup and hold WNS were worse by 1 to 9 ps at three corners,
so route.odb stayed final:

.. code-block:: none

   PASS  routing      6 of 6 items passed, 181 s
   PASS  lvs          10 of 10 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1212 s
   final database from route.odb, because eco.odb does not qualify:
     setup WNS 0.035 ns at ss against 0.044 ns
     hold WNS 0.425 ns at ss against 0.426 ns
     hold WNS 0.178 ns at tt against 0.179 ns
     setup WNS 4.532 ns at ff against 4.534 ns

A rule that takes no tolerance keeps route.odb after any repair that moves
a slack by a picosecond, so it was changed after eco-8: a figure now counts as
worse only against its target (*plrx design plan*, section Routing). A slack,
an insertion or a skew that meets its target must still meet it, and one that
misses it may not move away from it, while violator counts may not rise.
Under that rule eco-8's eco.odb would have been final, since every slack
stayed positive and the insertion moved towards its limit, not away. That
rule was not run on eco-8 itself. Its first run is signoff-13's.

What failed or went unchecked
-----------------------------

* eco.odb did not become the final database, because of the 9 ps of setup
  at ss on the path above and the 1 to 2 ps elsewhere, under the rule of
  that run.
* The insertion at ss is over 3.5 ns on both databases (3.517 and
  3.514 ns). The clock diode check of that run failed on any diode, and
  both databases carry 6 diodes on 6 clock nets, one on each.
* The per-corner figures come from single-corner sessions. Hold at ff reads
  +0.052 ns there on route.odb, where sign-off and the stage's own
  three-corner session read +0.073 ns. Both databases were measured the same
  way, so the comparison holds, but the difference is not explained.
* eco.odb's parasitics come from the flow's extraction (views.tcl) and
  route.odb's from sign-off's. Both use the same rules and via resistances,
  and the clock insertion of route.odb matched sign-off's, but the two
  extractions were not compared net by net.
* Sign-off ran only routing, DRC and LVS on eco.odb. Antenna, power, IR,
  electrical and the other checks did not run on it.
* The 6 diodes on clock nets that route-17 left are still there, since the
  stage never touches a clock net.
* ``make signoff`` was not run from a clean checkout with these changes.
