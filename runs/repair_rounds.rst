Repair rounds after the antenna repair
======================================

In route-10 the antenna repair after the routing stage's last design-rule
repair added 219 diodes, and 67 of the 227 slew violators at sign-off were
diode pins. This round cuts nets at the length that the antenna rule allows
from one repair buffer to the next (385 um, *plrx design plan*, section
Routing), and the routing stage now ends in repair rounds. Each round is an
OpenROAD session of its own (a second repair in incremental mode in one
session stops on EST-0104): it routes every net again, repairs the antennas of
those routes, counts the violators at ss with the diodes in place, and, if any
are left and it is not the third round, repairs slew, capacitance and timing
and saves its database for the next round. A clean round or the third goes on
to the detailed route, since the antenna repair's jumpers live only in the
session's global routes. Each round's figures are in ``route.figures``
(``diodes_added_round<n>``, ``violators_round<n>``,
``diode_violators_round<n>``) and its lines in the stage log.

The rounds were first run on place-15's tree database with the corrected wire
RC, at 4 threads (route-12):

.. code-block:: none

   repair round 1: 169 diodes added, 39 slew violators (3 diode pins) and 0 capacitance violators at ss, 2 clock pins over
   repair round 2: 85 diodes added, 71 slew violators (9 diode pins) and 0 capacitance violators at ss, 2 clock pins over
   repair round 3: 62 diodes added, 63 slew violators (3 diode pins) and 0 capacitance violators at ss, 2 clock pins over

The count did not fall. Of the 65 pins over the limit after the third round,
55 were scan-enable pins (``SCE`` of the bin memory's read data registers and
of the combiner's registers and gates) and 3 more were diodes on a scan-enable
buffer's net. Under its case analysis in mode func ``scan_en`` is a constant,
which ``repair_design`` skips, while the slew check still counts it. An
extraction of route-12's routed database (OpenRCX, the flow's rules) confirmed
it: 60 slew pins at ss, 0 at ff, setup +0.243 ns at ss and hold +0.068 ns at
ff. With ``scan_en`` free, the repair on the same global routes took 26 s and
left 3 violators of 63. The routing stage's repairs now lift the case analysis
while they run (``repair_rules`` in ``flow/plrx/route.tcl``). ``scan_en`` had
been held since commit e143639, when a repair with it free ran for over 20
minutes without finishing a step.

route-13 is the routing stage of the build begun empty at 6f744b1, with
``scan_en`` free in its repairs:

.. code-block:: none

   repair round 1: 107 diodes added, 9 slew violators (2 diode pins) and 0 capacitance violators at ss, 13 clock pins over
   repair round 2: 46 diodes added, 3 slew violators (0 diode pins) and 0 capacitance violators at ss, 13 clock pins over
   repair round 3: 35 diodes added, 6 slew violators (1 diode pins) and 0 capacitance violators at ss, 13 clock pins over

The rounds did not reach zero, because each new whole route moves other nets.
Of the 6 pins left, 3 were on the ``scan_mode`` port net to the reset bypass
muxes (0.52 ns), which the repair skipped for the same reason as ``scan_en``,
and 3 on one demapper net. A trial on route-13's second-round database, in
which the last round repairs what is left on its own routes (incremental mode,
once in the session) and repairs their antennas before the detailed route,
left 3, the ``scan_mode`` pins, which a repair with ``scan_mode`` free as well
would take.

Those two changes were not run end to end, since signoff-10 showed that the
pins left at sign-off were elsewhere. Sign-off of route-13 (signoff-10) found
no slew or capacitance violator on a signal net at any corner, where signoff-8
had 227, 32 and 19 slew pins at ss, tt and ff. The 13 pins left at ss are all
on one clock branch net and its 12 antenna diodes, which no repair of the
routing stage changes (*Clock tree with gate clusters of 64*). The routing
stage's scripts stay those of route-13.
