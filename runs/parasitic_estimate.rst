Parasitic estimate against extraction
=====================================

The routing stage repairs slew, capacitance and timing on the global-route
estimate (``estimate_parasitics -global_routing``). On route-10 that estimate
saw 107 slew violators at ss at the last global route, where sign-off's
extraction (signoff-8) found 227, and it read the ACS recurrence at +0.362 ns
where sign-off read -0.027 ns. We compared the two net by net on route-10's
build with the scripts in ``scripts/rc_fit/`` (``run.sh`` runs them in
order), at 4 threads.

The estimate can be reproduced exactly. ``route_global.odb`` keeps the guides
of all 50,581 nets, and the estimate on them gives the stage's own 107 slew, 2
capacitance and 49 diode violators and +0.150 ns worst slack. A new global
route of the same database does not: it takes the detoured nets straight and
finds 36 violators. The fit therefore uses the stored guides.

What differs
------------

Per layer, from a least-squares fit of the SPEF totals of 49,315 routed signal
nets on their routed lengths (C in fF/um, R in ohm/um):

.. list-table:: extraction against the flow's wire RC at ss
   :header-rows: 1

   * - layer
     - C flow
     - C extracted
     - ratio
     - R flow
     - R extracted
     - ratio
   * - met1
     - 0.143
     - 0.173
     - 1.21
     - 0.893
     - 1.670
     - 1.87
   * - met2
     - 0.117
     - 0.156
     - 1.34
     - 0.893
     - 1.666
     - 1.87
   * - met3
     - 0.157
     - 0.214
     - 1.36
     - 0.157
     - 0.230
     - 1.47
   * - met4
     - 0.129
     - 0.181
     - 1.40
     - 0.157
     - 0.230
     - 1.47

The flow gave every corner the resistance of the kit's sheet resistance at
minimum width, while the extraction rules carry a resistance for each corner.
The fitted values match the rules' to within 1%, and at tt and ff the ratios
are 1.39 and 1.05 on met1 and met2 and 1.08 and 0.80 on met3 and met4.
The capacitance was taken with a neighbour one free track away, and the routed
design is denser than that. The estimate's lengths on met2 to met4 match the
routed ones within 5%, but it carries 1.78 times the routed met1 length,
since it draws a stub from every pin to its global-route cell.

The 227 slew violators sit on 29 nets that are routed 1.7 to 7.6 times their
pins' span (median 3.3). The stored global route already held those detours,
so the estimate saw them, and it was low on them by the per-um error (C 0.85
and R 0.68 of extraction). ``net21656``, for example, spans 366 um and was
routed over 3,179 um, 1,780 of them on met1. The violators are detours that
the last global route left, made worse by the resistance of met1 and met2 at
ss.

On the ACS path (falling edge at ``g_acs[4].metric[10]_reg/D``) the slack
fell by 0.390 ns from estimate to extraction: 0.283 ns of cell delay from
loads 15 to 36% heavier, 0.035 ns of wire delay, and 0.074 ns from the clocks.

Correction
----------

``RC_FIT`` in ``flow/platform/make_platform.py`` scales each layer's C and R
per corner, and the vias' R, so that the corrected values times the stored
route's lengths fit the extraction over all signal nets. The met1 factor for C
(0.94 at ss) and the via factor (0.57) are below one because the estimate's
pin stubs already add met1 and a via at every pin. With the correction, on the
same stored route:

.. list-table:: estimate with the corrected RC at ss, estimate over extraction (p10 / median / p90)
   :header-rows: 1

   * - check
     - nets under 300 um of span
     - nets over 300 um
   * - C per net, before
     - 0.80 / 1.23 / 2.79
     - 0.71 / 0.80 / 0.99
   * - C per net, after
     - 0.86 / 1.25 / 2.79
     - 0.86 / 0.98 / 1.18
   * - R per net, before
     - 0.91 / 1.24 / 1.76
     - 0.61 / 0.80 / 1.00
   * - R per net, after
     - 0.89 / 1.10 / 1.51
     - 0.92 / 0.99 / 1.07
   * - slew at input pins, before
     - 0.90 / 1.01 / 1.13
     - 0.78 / 0.87 / 0.95
   * - slew at input pins, after
     - 0.94 / 1.02 / 1.14
     - 0.91 / 0.97 / 1.06

.. list-table:: what the routing stage would have seen
   :header-rows: 1

   * - at ss
     - flow RC
     - corrected RC
     - extraction
   * - slew violators on signal nets
     - 68
     - 220
     - 218
   * - extraction's 227 violator pins found over 0.5 ns
     - 65
     - 205
     - 227
   * - ACS path slack, fall at D (ns)
     - +0.363
     - -0.029
     - -0.027

Short nets stay about 25% high in C, since no per-layer factor removes the
pin stubs, which errs on the safe side. The clock nets are the exception. Their
double spacing extracts at 0.15 fF/um on met3 and met4 against 0.21 and 0.18
for signal nets, so the corrected RC puts both clock arrivals of the ACS path
0.55 ns late (their difference stays within 0.011 ns). Clock wires therefore
keep the uncorrected met3 and met4 values in the placement estimate, on which
the tree is built and checked, and the routing stage counts violators on clock
nets apart from the rest, since its repairs do not change the tree.

The margins stay as they were (30% on slew and capacitance). With the
correction the remaining error on the ACS path is 0.012 ns on the data path
and 0.011 ns on the clocks, and the routing stage's timing repair now aims
0.1 ns above zero (it was 0.05 ns) to cover the change from global to detailed
routes.

With the correction in the flow, route-13's last global route saw 6 slew
violators on signal nets and +0.008 ns of setup at ss. Sign-off of that layout
(signoff-10) found no slew violator on a signal net and +0.099 ns of setup,
so the estimate now errs slightly on the safe side. The 13 slew pins that
sign-off found are on a clock net, where the routing stage's count had 13
clock pins over.

Not checked
-----------

Slews, violator counts and paths were compared at ss only. At tt and ff only
the net totals were. The extraction gives the 0.6 um wide trunk and branch
wires the resistance of a minimum-width wire, where the estimate halves it.
That was not looked into.
