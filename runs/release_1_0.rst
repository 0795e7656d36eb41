Release 1.0 runs
================

Both runs were ``make signoff SIGNOFF_ARGS=--record THREADS=8``.

signoff-5 ran in a new clone of this repository whose build folder started
empty at commit a635de4 (``make all route``: synthesis, floorplan, grid,
placement, clock tree and routing, route-7 again with the same database as
the earlier route-7, byte for byte) and went on at commit 167112e, which
changed only the repair after routing. It took eco-5 as its final database and
ended in SIGNOFF FAIL: the router's checker and the DRC deck found 640 met3
minimum-area markers (m3.6) and 4 met1 width markers (m1.1) in the new route,
and electrical was open.

signoff-6 ran at commit 86ae806, which takes the final database from the
routing stage again, in a second clone with a copy of signoff-5's build folder
up to routing (the stages whose inputs were unchanged, by their content
stamps). It rebuilt the final database, the GDS and the hand-off views from
route-7, and ran both sign-off runs and every own check. It is the release run.

.. code-block:: none

   SIGNOFF OPEN plrx (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt,
   levels, faults, record
   SIGNOFF PARTIAL plrx_ihp (not signed off): 13 passed; not applicable: frozen, rebuilt, levels, faults;
   not run: placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
   clocks, electrical, sdc, constrained, ...
   SCAN PASS: 8 chains, 2551 bits checked
   RESET X PASS: no control output unknown in 192 cycles after the resets
   PASS 12 runs compared over 4 folders, 0 differences
   PASS VGND: 80 feed points as the grid stage wrote them
   PASS VPWR: 80 feed points as the grid stage wrote them
   ss: 5310 clock pins, insertion 3.307 ns ..., skew 0.428 ns
   tt: 5310 clock pins, insertion 1.834 ns ..., skew 0.229 ns
   ff: 5310 clock pins, insertion 1.225 ns ..., skew 0.169 ns
   make signoff: every check passed

The main figures are in the README's table and in runs/signoff.csv, which
``--record`` rewrote from this run. Against signoff-4: setup at ss in mode
func fell from +0.573 to +0.482 ns, hold at ff from +0.079 to +0.071 ns in mode
func, and mode shift now times ``scan_en`` (+0.028 ns of hold at ff);
clock insertion at ss fell from 3.431 to 3.307 ns; utilization is 50.28% as
before. The electrical check is open in both runs, with the read data nets now
within their limit and more slew misses at tt and ff (record *Repair after
detailed routing*). ``record`` wrote 17 figures to runs/signoff.csv
without comparing them, so it counts as not applicable, and ``lock`` passed.

``signoff run signoff/plrx.toml --release`` on signoff-6's build
(``--out build/signoff/plrx-release``):

.. code-block:: none

   FAIL  electrical   10 of 19 items passed, 84 s
   SIGNOFF FAIL plrx (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt,
   levels, faults

The release bars take no pending row, so the open electrical check fails
there, and the release is not signed off.
