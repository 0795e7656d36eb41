Whole run of the sixth round
============================

signoff-14 is ``make signoff THREADS=8`` on a build folder begun empty at
commit a28f37c, the rebuilt trunk of *Clock trunk with one far end per net*.
Placement, trunk and tree came out byte-identical to the trials (cts-29's
balance report compares equal), and its routing run route-24 gave the same
trunk lengths, diodes and violator counts as the trial route-23 at 4 threads.

.. code-block:: none

   SIGNOFF OPEN plrx (not signed off): 28 passed; open: electrical, record; not applicable: frozen, rebuilt, levels, faults
   make signoff: own checks and levels failed or open: clock-diodes plrx-not-signed-off

Clock
-----

Every trunk net was routed within 1% of its planned length:

.. code-block:: none

   trunk net                planned (um)  routed (um)  ratio
   clock_trunk_w_out                1279         1273   1.00
   clock_trunk_e_out                1599         1613   1.01
   clock_trunk_m_out                1442         1451   1.01
   clock_trunk_ck_out               1054         1051   1.00
   clock_trunk_ch_out               1368         1365   1.00
   clock_trunk_b_out                 955          948   0.99

``make clock-check`` on sign-off's parasitics, against the tree stage's
estimate:

.. list-table::
   :header-rows: 1

   * - corner
     - estimate, cts-29 (ns)
     - final layout, signoff-14 (ns)
     - signoff-13 (ns)
   * - ss
     - 3.111 / 0.344
     - 3.225 / 0.559
     - 3.792 / 0.841
   * - tt
     - 1.713 / 0.214
     - 1.833 / 0.354
     - 2.111 / 0.497
   * - ff
     - 1.147 / 0.155
     - 1.233 / 0.242
     - 1.393 / 0.315

Insertion and skew meet 3.5 and 0.6 ns at every corner. Extraction added
0.114 ns of insertion and 0.215 ns of skew at ss, against the tree stage's
margins of 0.19 and 0.20 ns, so the skew margin was 15 ps short. The latest
register is now a delayed one, ``u_fc_decoder.operand_message[16]_reg`` at
3.225 ns (3.051 ns on the estimate, +0.174 ns). The earliest, ``u_viterbi.u_traceback.phase[0]_reg``
at 2.666 ns, lost 0.10 ns. The clock-pin slew reads 121.42 ps at tt.

Setup and hold
--------------

Setup is +0.159 ns at ss in ``func`` and hold at least +0.046 ns at ff. The
five worst hold paths of ``clk`` at ff (func, sign-off's parasitics) all end in
the frame-control decoder, whose registers sit behind delayed feeds:

.. code-block:: none

   Endpoint                                                            Required  Actual  Slack
   u_fc_decoder.sum_value[59]_reg/SCD (sdfxtp_1)                          1.186   1.231  0.046
   u_fc_decoder.message_line[2].row_storage[4]_reg/SCD (sdfxtp_1)         1.153   1.207  0.054
   u_fc_decoder.operand_extra[10]_reg/D (sdfxtp_1)                        1.181   1.243  0.062
   u_fc_decoder.operand_channel[39]_reg/SCD (sdfxtp_2)                    1.184   1.249  0.065
   u_fc_decoder.operand_extra[20]_reg/D (sdfxtp_1)                        1.227   1.292  0.065

In ``shift`` the worst hold slack at ff is +0.040 ns (``scan_en`` to
``u_core_reset.stage2_reg_reg/SCE``).

Slew
----

18 pins at ss and 3 at tt are over 0.5 ns, all on signal nets, the worst
``place23040/A`` at 0.979 ns. They come from the routing stage's rounds, which
left 11, 18 and 21 violators at their global routes. Each round's antenna
repair adds diodes (148, 86 and 49) and new routes, and the third round goes to
the detailed route without a repair, by design.

The repair after routing (eco-11) inserted 44 buffers in 64 nets and routed
634 nets again with every clock net held as special wires. Its detailed route
stopped on DRT-1231 at ``u_combiner.read_row[0]_reg`` once, routed five more
nets, and then stayed at 920 violations (804 shorts and 109 spacing, mostly on
met3) to its 64th iteration. Sign-off's routing, DRC and LVS failed on it, so
the final choice kept route.odb. A repair of the design rules alone (eco-12,
stopped) made the same 44 buffers, so the timing repair was not what widened
it. A repair with no slew and capacitance margin (eco-13, trial, since the
stage works on extracted parasitics) made only 4 buffers in 9 nets and routed
12 nets again. Its route stopped on the same DRT-1231 at
``u_combiner.read_row[0]_reg``, and after the nets at that cell lost their
wires it fell from 16,480 violations to 47 in seven iterations and stayed
there, so it was stopped. Both repairs stall at a cell whose pins the held
clock wires leave no access to. That was not traced further.

Diodes on clock nets
--------------------

Ten clock nets were over the antenna rule after the detailed route, and two
reroutes left the same ten. The repair then put 11 diodes on them, two on
``clock_branch_k_9_out``. That branch drives five clock gates of the ACS array
and the traceback and one delay-chain receiver, spread over 260 by 240 um from
(2047, 612) to (2308, 849). Two of its met3 pieces reach a gate before the
driver, at a side-area ratio of 433.79 against 400 at
``u_viterbi.u_acs_clock_gate.u_gate_clone20/CLK``. The own check fails on it.
Splitting branches that hold several distant gates was not run.

Not run
-------

``signoff run --release`` and ``--record`` were not run, since the run missed
the slew target and the own check ``clock-diodes``. runs/signoff.csv keeps
signoff-11's figures, so ``record`` stays open on power (86.35 against
84.1 mW).
