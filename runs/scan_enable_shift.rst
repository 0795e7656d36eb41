Scan enable timed in mode shift
===============================

Until signoff-4 both sign-off modes held ``scan_en`` by case analysis, at 0 in
mode func and at 1 in mode shift, so the path from the port through its repair
buffers to the SE pins of 7,377 scan flops and the test enables of the clock
gates was timed in neither mode (review R17). Mode shift now leaves
``scan_en`` free, with the 10 ns budget that every port has there
(constraints/plrx_shift.sdc), so its rising edge ahead of a shift and its
falling edge ahead of the capture cycle are both timed at 20 MHz. The flow
still reads mode func only, where ``scan_en`` stays at 0.

A first look on the signoff-4 layout with its ss parasitics, in a session of
our own with the new constraints, gave the worst ``scan_en`` endpoints at
+13.76 ns of setup slack (``u_config.data_words_left[2]_reg/SCE``, arrival
38.14 ns, of which 25 ns in a chain of about 60 repair buffers) and +0.43 ns of
hold (``u_core_reset.stage1_reg_reg/SCE``).

In the release run (signoff-6) sign-off timed mode shift with ``scan_en`` free. Its worst setup path from ``scan_en`` at ss, with the repair buffers left out:

.. code-block:: none

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_viterbi.g_acs[31].u_acs.metric[11]_reg
             (rising edge-triggered flip-flop clocked by clk)
                                 10.0000   13.1132 ^ input external delay
        2   19.5045    0.1064    0.0807   13.1939 ^ scan_en (in)
                       0.2095    0.0074   36.8869 ^ u_viterbi.g_acs[31].u_acs.metric[11]_reg/SCE (sky130_fd_sc_hd__sdfrbp_2)
                                          36.8869   data arrival time
                                          51.7699   data required time
                                          14.8830   slack (MET)

and its worst hold path, at ff:

.. code-block:: none

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_core_reset.stage1_reg_reg
                                           1.0672   data arrival time
                                           1.0389   data required time
                                           0.0283   slack (MET)

The hold slack of +0.028 ns is the worst of the block in both modes. It is met,
but it is the smallest margin of the release: ``scan_en`` reaches the reset
synchronizer's first stage only 28 ps after the end of its hold window at ff.

The long buffer chain is left as the repair built it, since mode shift has
14.9 ns to spare; a faster tester clock would need a designed ``scan_en``
tree. *plrx releases*, section Release 1.0, lists this as a known weakness.
