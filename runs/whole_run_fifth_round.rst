Whole run of the fifth round
============================

signoff-13 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a build folder
begun empty at commit 8c2c78a, with the two-sided latency balance (tree cts-27),
the repair after routing that holds the clock wires, the choice of the final
database against the targets and the clock-diode check at one diode a net.
Placement and tree came out byte-identical to the trials (cts-27).

Routing stopped, then continued
-------------------------------

The routing stage's third round (route-20) stopped on its whole global route:

.. code-block:: none

   met4            275983         19688            7.13%             0 /  1 /  4
   Total          1549193        312631           20.18%             1 /  2 /  6
   violation type: Vertical congestion
     srcs: net:u_combiner.u_bank3.macro_data\[11\] net:sram_input_net26683 net:sram_input_net26684
     comment: capacity:2 usage:3 overflow:1
     bbox = (1338.6000, 448.5000) - (1345.5000, 455.4000)

That cell holds copy bank 3's top edge, as route-18's overflow did. Commit
fe86bb7 lets a round whose route ends congested route once more with the grid
rows of the SRAMs' top edges at full capacity. Only the routing stage's hash
changed, so the same build folder went on from the tree database (route-21).
Rounds 1 and 2 repeated route-20's figures exactly, and round 3 read:

.. code-block:: none

   global route with an overflow of 6 (build/plrx/reports/route_grt_round3.log)
   round 3's global route ended congested: routing again with the SRAM top-edge rows at full capacity
   global route with an overflow of 0 (build/plrx/reports/route_grt_round3.log)

So signoff-13's build was begun empty at 8c2c78a and finished at fe86bb7,
whose change touches only the case above.

Results
-------

.. code-block:: none

   SIGNOFF OPEN plrx (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt,
     levels, faults, record
   SIGNOFF PARTIAL plrx_ihp (not signed off): 13 passed
   ss: 5310 clock pins, insertion 3.792 ns at u_viterbi.g_acs[11].u_acs.metric[11]_reg/CLK, earliest
     2.952 ns at u_demapper.stage_bin_q[2][4]_reg/CLK, skew 0.841 ns
   PASS final.odb has 6 antenna diodes on 6 clock nets, none with more than one
   make signoff: own checks and levels failed or open: clock plrx-not-signed-off

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (release 1.1)
     - signoff-12
     - signoff-13
   * - setup at ss (func)
     - +0.099 ns
     - +0.044 ns
     - +0.208 ns
   * - hold at ff
     - +0.083 ns
     - +0.073 ns
     - +0.035 ns
   * - insertion and skew at ss
     - 3.370 and 0.409 ns
     - 3.517 and 0.529 ns
     - 3.792 and 0.841 ns
   * - slew pins at ss, tt, ff
     - 13, 0, 0
     - 11, 8, 8
     - 17, 0, 0
   * - clock-pin slew at tt
     - 154.45 ps
     - 122.41 ps
     - 120.82 ps
   * - diodes on clock nets, most on one
     - 133, 28
     - 6, 1
     - 6, 1
   * - nets with a detour (over the spanning tree)
     - 17 (6)
     - 45 (35)
     - 21 (10)
   * - power at tt
     - 84.1 mW
     - 86.8 mW
     - 86.5 mW

Causes
------

The tree stage read 3.254 ns and 0.357 ns. The extraction added 0.54 ns of
insertion, almost all on the east half of the tree. ``clock_trunk_e_out`` came
out of the detailed route at 3,856 um (2,592 on met3, 1,264 on met4), on a
global-route guide of about 2,145 um, against 1,964 um of wire on a 1,952 um
guide in route-17 on the same trunk. The slew at b's and c's inputs rose to
0.72 and 0.75 ns at ss, which slowed both repeaters and everything behind
them. Four of the 17 slew pins are on that net. The other 13 are on one signal
net (``wire26069`` to ``u_demapper.magnitude_imag[8]_reg/D``) that carries 11
antenna diodes. e's net was also one of six clock nets over the antenna rule
after the detailed route, which the stage routes again twice, so that reroute
was first taken for the cause (see route-22 below).

The repair after routing (eco-9) stopped before its route:

.. code-block:: none

   _42231_ moved off clock wires to (1278.8, 511.36) R0
   _57808_ moved off clock wires to (893.78, 465.12) MX
   place22366 moved off clock wires to (1835.4, 949.28) MX
   FLOW FAIL: no free site clear of clock wires near wire27436

Its search for a free site reached three rows and 40 sites. So ``make final``
kept the routing stage's database, as its rule says:

.. code-block:: none

   final database from route.odb, because eco.odb does not qualify:
     the repair after routing stopped (see build/plrx/logs/final.log and build/plrx/logs/eco.log)

Fixes after the run
-------------------

Two changes were tried on signoff-13's databases, not in a whole run:

* route-22: the third round again from route-21's second-round database, with
  trunk nets left out of the clock reroute (commit 6bec372, 4 threads). Five
  clock nets were rerouted instead of six and 6 diodes went on 6 nets, but
  ``clock_trunk_e_out`` came out at the same 3,856 um and the extraction read
  the same 3.792 ns and 0.841 ns at ss. The long wire is the detailed route's
  own, so the change was reverted, and no fix for it was made.
* eco-10: the repair on route-21's routed database with the wider search
  (4 threads), then ``make final``'s choice (``flow/plrx/final.sh``). It moved
  five cells off clock wires and routed with 0 router violations and 0 antenna
  nets, and all 1,288 clock nets and their 47,055 segments compared equal.
  Sign-off's routing, LVS and DRC passed on its database. Each database on its
  own extraction:

  .. list-table::
     :header-rows: 1

     * - corner
       - slew pins (signal), route / eco
       - setup WNS (ns)
       - hold WNS (ns)
       - insertion and skew (ns)
     * - ss
       - 13 / 0
       - +0.208 / +0.108
       - +0.358 / +0.362
       - 3.792, 0.841 / 3.797, 0.845
     * - tt
       - 0 / 0
       - +3.860 / +3.860
       - +0.152 / +0.155
       - 2.111, 0.497 / 2.114, 0.499
     * - ff
       - 0 / 0
       - +4.466 / +4.466
       - +0.058 / +0.069
       - 1.393, 0.315 / 1.394, 0.316

  The choice kept route.odb, because the insertion and skew at ss, already
  over their limits, moved 5 and 4 ps further from them:

  .. code-block:: none

     final database from route.odb, because eco.odb does not qualify:
       insertion 3.797 ns at ss against 3.792 ns
       skew 0.845 ns at ss against 0.841 ns

  The clock wires did not change, so the 5 ps come from the repaired cells'
  neighbourhood in the extraction, which was not traced. Where the insertion
  meets its limit, as the tree was built to, such a move does not count
  against the repair.

Not run
-------

``signoff run --release`` was not run, since the run missed its targets. The
figures written by ``--record`` were not kept, so runs/signoff.csv holds
signoff-11's, and the record check fails on power (86.5 against 84.1 mW). No
whole run has been made with the repair's wider search. Why the detailed route
took e's net round was not traced: the strip above the lower copy banks is
where route-17's global routes overflowed during their iterations, and e's
wide wire runs through it.
