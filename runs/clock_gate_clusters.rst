Clock tree with gate clusters of 64
===================================

Signoff-8 missed the core clock's limits at ss: 3.595 ns of insertion against
3.5 and 0.771 ns of skew against 0.6, at
``u_fc_decoder.message_line[0].column_storage[4]_reg``. Its tree had clock
gate clones of at most 40 registers within 180 um, made so to fix one clone of
the demapper's gate that drove eight leaves over 300 um at 0.78 ns of slew
(route-8). That took the feeds from 159 to 233 and the branches from 28 to 45.

Where the insertion went
------------------------

``scripts/check_clock.tcl`` on route-10's tree database with placement
parasitics read 3.279 ns and 0.318 ns at ss, so the tree stage's own figures
were within the limits. The clock path of the latest register, estimate
against sign-off's extraction:

.. code-block:: none

                                     estimate          extraction
                                 cap (pF) delay     cap (pF) delay
   clock_branch_b_1/X (clkbuf_16)   0.110  0.427       0.322  0.628
   clock_delay_150/X                0.003  0.550       0.004  0.793
   register clock pin                      3.085              3.449

One branch net from the repeater in the channel (950, 480) ran east through
the crossing of the column gap and the channel to feeds 350 to 430 um away,
and the router took it round (0.32 pF for 0.11 estimated). Its slew then
slowed the latency-balance cells behind it. In release 1.0 the same check gave
3.262 and 0.328 ns on placement parasitics and 3.307 and 0.428 ns extracted,
so without such a detour the estimate holds to about 0.05 ns of insertion and
0.1 ns of skew.

Changes
-------

* Clusters of 64 registers within 300 um again, and the leaves below a gate
  drawn in to within 50 um of it, so the gate's own net stays short and each
  leaf's clkbuf_8 drives the longer wire (``CLOCK_GATE_LEAF_REACH``).
* Repeaters g (1350, 520) east of the crossing and f (1000, 1200) north of the
  bank group, both behind b, so that no branch crosses the crossing. A third
  one between the ACS array and the survivor banks (d) made their feeds
  0.13 ns later than a long branch from c did, and was dropped:

  .. list-table:: feed arrivals at ss on placement parasitics, per repeater (place-10, with d)
     :header-rows: 1

     * - repeater
       - feeds
       - latest feed input (ns)
     * - b
       - 33
       - 1.931
     * - c
       - 47
       - 2.070
     * - d
       - 24
       - 2.458
     * - f
       - 26
       - 2.314
     * - g
       - 26
       - 2.230

* The tree stage checks insertion and skew at every corner on placement
  parasitics (``make cts`` runs ``scripts/check_clock.tcl`` on ``cts.odb``)
  and stops above 3.40 ns or 0.45 ns, the limits less the 0.10 and 0.15 ns
  that extraction added in release 1.0.

.. list-table:: core clock on placement parasitics at ss
   :header-rows: 1

   * - run
     - tree
     - feeds
     - branches
     - insertion (ns)
     - skew (ns)
   * - route-10
     - clusters of 40 within 180 um
     - 233
     - 45
     - 3.279
     - 0.318
   * - place-10
     - clusters of 64, leaves drawn in, repeaters g, f and d
     - 159
     - 33
     - 3.488
     - 0.282
   * - place-15
     - as place-10 without d
     - 168
     - 38
     - 3.343
     - 0.302

Results
-------

signoff-10 (route-13, tree of place-15 with the corrected wire RC):

.. list-table:: core clock, placement parasitics against the final layout
   :header-rows: 1

   * - corner
     - tree stage insertion / skew (ns)
     - final layout insertion / skew (ns)
   * - ss
     - 3.357 / 0.319
     - 3.370 / 0.409
   * - tt
     - 1.863 / 0.225
     - 1.903 / 0.240
   * - ff
     - 1.238 / 0.161
     - 1.276 / 0.170

Insertion and skew now meet the limits at every corner, and the extraction
added 0.013 ns and 0.090 ns at ss, within the margins. Sign-off's clock checks
found two things left. The clock pins of 14 ACS registers reached 154.45 ps of
slew at tt against 150 ps (148 ps on placement parasitics), on leaves of 14
registers below the gate's clones. And repeater f's branch to the demapper's
gates (``clock_branch_f_0_out``) ran 1,888 um, and the antenna repair put 12
diodes on it, so its loads reached 0.514 ns at ss (13 pins of the electrical
check).

Tries on route-13's placement, each judged by the tree stage's own check:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - trunk-2
     - branch buffer moved out to 200 um of its feeds' centre
     - latest feed 2.678 ns (2.363 before), stopped
   * - cts-5
     - repeater h below the bin memory, fed from a
     - insertion 3.437 ns at ss, over the 3.40 ns check
   * - cts-6
     - far feeds four to a branch, clkbuf_16 leaves below gates
     - 3.429 ns, over
   * - cts-7
     - far feeds four to a branch, leaves drawn in to 80 um
     - 3.387 ns, passed; clock-pin slew 148 ps at tt on placement parasitics,
       so stopped
   * - cts-8
     - as cts-7 with 12 registers a leaf
     - 132 ps at tt, but 3.427 ns, over
   * - cts-9
     - as cts-7 with 12 registers a leaf below gates only
     - 132 ps, but 3.429 ns, over

Every change that shortened the leaves or the branch made the gated feeds
later, and they set the latency balance's target. The two items stay in
signoff/pending, and the tree scripts stay those of route-13.
