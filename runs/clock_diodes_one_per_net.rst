One antenna diode per clock net
===============================

The own check ``clock-diodes`` used to fail on any antenna diode on a clock
net, so signoff-12 failed it on six single diodes, each on a net that had been
routed again twice with the same piece over the rule. A diode_2 adds about
1 fF, half a register's clock pin, and the plan now allows one on a clock net
(*plrx design plan*, section Clocks). Two or more on one net still point to a
fault of the tree, as in route-13, where three branch nets carried 28, 26 and
12 diodes.

The check now lists every diode on a clock net with its place and prints one
line per net, and it fails when any clock net carries two or more. It also
fails when it cannot run: a missing or unreadable database, a block without
clock ports, or a block with no net marked as a clock net (seen on route-17's
floorplan database). The routing stage reports the count per net as well and
writes the most on one net to ``route.figures`` as ``clock_net_diodes_most``.
Its routing is unchanged.

On route-13's routed database the check fails (7 of its 34 lines):

.. code-block:: none

   28 antenna diodes on clock net clock_branch_a_2_out: ANTENNA_489, ANTENNA_490, ANTENNA_491, ANTENNA_492, ...
   26 antenna diodes on clock net clock_branch_a_1_out: ANTENNA_478, ANTENNA_479, ANTENNA_480, ANTENNA_481, ...
   12 antenna diodes on clock net clock_branch_f_0_out: ANTENNA_542, ANTENNA_765, ANTENNA_766, ANTENNA_883, ...
   5 antenna diodes on clock net clock_branch_c_11_out: ANTENNA_522, ANTENNA_523, ANTENNA_524, ANTENNA_525, ...
   2 antenna diodes on clock net clock_trunk_a_out: ANTENNA_31, ANTENNA_620
   1 antenna diode on clock net clock_branch_c_5_out: ANTENNA_508
   1 antenna diode on clock net u_fc_decoder.message_line\[2\].row_clock_clone1: ANTENNA_693
   FLOW FAIL: route.odb has 133 antenna diodes on 33 clock nets, and 22 nets carry two or more (most 28 on clock_branch_a_2_out), see build/check_route13/reports/clock_diodes.txt

On route-17's final database (signoff-12) it passes, and its routed database
gives the same lines:

.. code-block:: none

   1 antenna diode on clock net clock_branch_d_5_out: ANTENNA_1011
   1 antenna diode on clock net clock_branch_h_5_out: ANTENNA_1012
   1 antenna diode on clock net clock_branch_k_9_out: ANTENNA_1013
   1 antenna diode on clock net clock_tap_channel_5_out: ANTENNA_1000
   1 antenna diode on clock net clock_tap_decoder_11_out: ANTENNA_1006
   1 antenna diode on clock net clock_trunk_e_out: ANTENNA_998
   PASS final.odb has 6 antenna diodes on 6 clock nets, none with more than one (see build/check_route17_final/reports/clock_diodes.txt)

.. list-table:: The own check ``clock-diodes`` before and after the change
   :header-rows: 1

   * - database
     - diodes on clock nets
     - nets with two or more
     - before (commit 9be760e)
     - after (commit c260da3)
   * - route-13, routed
     - 133 on 33 nets
     - 22 (most 28)
     - fails
     - fails
   * - route-17, routed and final
     - 6 on 6 nets
     - 0
     - fails
     - passes
   * - route-17, floorplan (no clock net)
     - none
     - none
     - passes
     - fails
   * - missing file, random bytes
     - none
     - none
     - fails (the second on a Tcl error)
     - fails

The memory and clock map now lists each diode on a clock net. Its script
takes the diode off its net in memory and checks the net's antennas again. In
signoff-12 four of the six diodes protect a met3 piece that reaches a load
before its driver (side-area ratios of 421 to 1836 against 400, the largest on
``clock_trunk_e_out`` at ``clock_trunk_b/A``). The nets
``clock_branch_h_5_out`` and ``clock_tap_channel_5_out`` are within the rule
without their diodes, so those two are no longer needed on the final wires.
The antenna rounds route in detail again after each repair, which can change a
net after its diode is placed. The map's other tables are unchanged.

Not run: ``make signoff`` with the new check (signoff-13), and a whole routing
stage with the new report, whose lines were run only on route-13's and
route-17's routed databases (133 on 33 nets with 28 on
``clock_branch_a_2_out``, and 6 on 6 with one each). signoff/pending still
holds the ``clock-diodes`` row of signoff-12, and the README's target table
still gives the old limit of no diode on a clock net.
