Outline and power feed points fixed
===================================

The locked limits gained a goal on the die area at the RTL freeze (at least
3,880,000 and at most 3,930,000 um2). Until then the floorplan stage sized the
core from each synthesis's cell area, so a new synthesis would have moved the
die edge, the pins and the 160 power feed points that signoff/plrx.toml lists
for the drop analysis.

The outline is now a setting: ``CORE_SIZE`` 2397.06 x 1599.36 um and
``DIE_SIZE`` 2417.30 x 1621.12 um in ``flow/plrx/setup.tcl``, the size that
the synthesis of the RTL freeze gave (*plrx design plan*, section Floorplan).
The floorplan stage still measures the starting utilization with a trial tap
insertion, and stops when it is more than one point off 46%. The first run
with the fixed outline wrote a floorplan and grid database identical to the
earlier ones (same md5 sums of floorplan.odb and pdn.odb as route-5's build).

The floorplan check now fails when the core, the die or the starting
utilization differ from the settings. Run on the grid database with a copy of
the settings that gives a 2430 x 1620 um core and 44%:

.. code-block:: none

   FAIL core outline                 2397.06 x 1599.36 um (fixed 2430.00 x 1620.00)
   FAIL starting utilization         45.95% of the fixed core (target 44%, within 1 points)

``make signoff`` now also runs ``scripts/check_feed_points.py``, which compares
the feed points listed in signoff/plrx.toml with build/plrx/feed_points.toml,
which the grid stage writes. With one point moved by 1 um in a copy of the
list:

.. code-block:: none

   PASS VGND: 80 feed points as the grid stage wrote them
   FAIL VPWR: met5 (1.0, 1581.88) is listed in /tmp/ana/bad.toml but the grid has no strap end there
   FAIL VPWR: met5 (1.0, 1580.88) is a strap end of the grid missing from /tmp/ana/bad.toml

A missing or unreadable file also fails (``FAIL cannot check``).
