First routing
=============

``flow/plrx/route.tcl`` routed the cts-2 database (run route-2, commit
707e0be's scripts) on met1 to met4 with 8 threads in 27 minutes: a global
route with the layer adjustments of the placement stage, five rounds of
antenna repair, detailed routing, and fill. Clock nets were allowed from met2
up, since route-1 with clocks held to met3 and met4 did not settle.

.. code-block:: none

   Total          1550956        291698           18.81%             0 /  0 /  0
   [INFO GRT-0015] Inserted 1158 diodes.          (first of five antenna rounds)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 36 net violations.
   [INFO ANT-0001] Found 39 pin violations.
   Total wire length on LAYER met1 = 761656 um.
   Total wire length on LAYER met2 = 715389 um.
   Total wire length on LAYER met3 = 476329 um.
   Total wire length on LAYER met4 = 85858 um.
   Total number of vias = 385584.

With the router's own parasitic estimate the worst setup slack at ss is
+0.142 ns (the demapper's products, fed from the bin memory's read data) and
the worst hold slack +0.059 ns. The router left no violation of its rules,
but 36 nets still break the antenna rule after repair. The clock tree is the
one of cts-2, so insertion and skew still miss. ``flow/plrx/gds.py`` streamed
the GDS from the routed DEF (84 MB, 20 s).

.. image:: ../doc/images/plrx_routed.png

Not run in this stage: sign-off's own extraction, timing, DRC and LVS.
