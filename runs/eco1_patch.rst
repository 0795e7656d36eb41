FC_ERRORS patch of the first engineering change
===============================================

Register 13 becomes ``FC_ERRORS`` in plrx_eco1 (*plrx interface
specification*, sections Frame control and Commands and registers). The design
is frozen and routed, so the change is a set of diffs in eco/ that
``make eco-rtl`` applies to a copy under build/eco1/rtl. ``make eco-synth``
then synthesizes the copy for both kits with the usual flow/synth.tcl. The
base is commit 539c1be, whose rtl/ is the freeze of commit bcb3ebb, and
eco/rtl_base.sha256 holds its hashes.

The patch touches four files. The counter needs two new nets between the
units, so the top level rtl/plrx.sv is patched as well as the decoder, the
output stage and the configuration handler:

.. code-block:: none

   rtl/plrx.sv            |    8 +++++++-
   rtl/plrx_config.sv     |    6 ++++++
   rtl/plrx_fc_decoder.sv |   42 ++++++++++++++++++++++++++++++++++++------
   rtl/plrx_output.sv     |   27 +++++++++++++++++++++++----

The decision pass now issues row 4 as a fifth line. It still ends at step 5,
so ``word_valid`` rises in the same cycle as before and row 4's decisions
arrive in the word's first cycle, one cycle before its second byte can be
offered. Nothing under rtl/, flow/, tb/, constraints/ or designs/ changed,
and ``make eco-rtl`` checks rtl/ against the hashes before and after patching:

.. code-block:: none

   $ git diff --stat 539c1be -- rtl flow tb constraints designs
   $

Synthesis
---------

The base was synthesized again in this worktree (``make synth ihp-synth``),
and its figures match the earlier records (38,087 logic cells at sky130).
The 26 new flops are the 16-bit counter, five column parities, the row flag,
the word flag, the marks in the output and skid registers and the event
register.

.. list-table::
   :header-rows: 1

   * - figure
     - sky130hd base
     - sky130hd plrx_eco1
     - ihp-sg13g2 base
     - ihp-sg13g2 plrx_eco1
   * - synth_cells
     - 40,751
     - 40,830
     - 42,953
     - 43,034
   * - logic_cells
     - 38,087
     - 38,102
     - 40,504
     - 40,569
   * - buffers
     - 2,662
     - 2,726
     - 2,447
     - 2,463
   * - flops
     - 7,377
     - 7,403
     - 7,377
     - 7,403
   * - macros
     - 7
     - 7
     - 7
     - 7
   * - chip area with macros (um2)
     - 1,720,501
     - 1,722,497
     - 1,243,400
     - 1,245,709

The IHP netlist timing without wires moves from -44.177 to -44.676 ns of
setup slack. In both builds the worst endpoints lie on the same reset net from
``u_core_reset`` to the FIFO's registers, which is unbuffered before layout.
The next paths start at ``cmd_data`` and ``cmd_valid`` and end in the
configuration handler, with 4.440 ns of slack in the base and 4.353 ns in
plrx_eco1.

Bench
-----

``tb/run.sh eco/plrx_eco1.json`` ran the unchanged testbench on the patched
copy. All twelve base runs pass, with the same ``transfer_signature`` as the
base RTL in each, so every byte moves at ``dec_`` in the same cycle as
before. The config, reset_core and reset_both runs read register 13. They do
so before any frame or as the first command after a core reset, where it
reads 0 in both designs.

.. list-table::
   :header-rows: 1

   * - run
     - base RTL
     - plrx_eco1 RTL
   * - workload
     - PASS 2988414835
     - PASS 2988414835
   * - robo
     - PASS 475657833
     - PASS 475657833
   * - dbpsk
     - PASS 200875915
     - PASS 200875915
   * - dqpsk
     - PASS 1760934267
     - PASS 1760934267
   * - fc_noise
     - PASS 1535207233
     - PASS 1535207233
   * - config
     - PASS 2020833259
     - PASS 2020833259
   * - backpressure
     - PASS 3623952756
     - PASS 3623952756
   * - reset_core
     - PASS 3154370642
     - PASS 3154370642
   * - reset_frontend
     - PASS 1663591213
     - PASS 1663591213
   * - reset_both
     - PASS 862883477
     - PASS 862883477
   * - errors
     - PASS 3776921985
     - PASS 3776921985
   * - burst
     - PASS 2282904065
     - PASS 2282904065

The new cases only use existing events except for the saturation run. The
same unchanged bench therefore runs four of them on the patched copy, and they
pass:

.. code-block:: none

   test=fc_errors_uncorrected PASS        278063     0.29  transfer_signature=2414624345
   test=fc_errors_corrected PASS        277863     0.30  transfer_signature=2697854334
   test=fc_errors_readback PASS        124325     0.16  transfer_signature=3198509593
   test=fc_errors_reset PASS        170175     0.11  transfer_signature=3925248175
   test=fc_errors_saturation,fc_errors_preset=fffe FAIL        169375     0.13  transfer_signature=1228044600

fc_errors_saturation fails as it should on this bench, which ignores
``+fc_errors_preset`` and so reads 0, 1 and 2 where the case expects 0xFFFE,
0xFFFF and 0xFFFF. After its core reset the run matches.

Checks seen to fail
-------------------

Each of these mutants of the patched copy was run on the four cases above:

.. list-table::
   :header-rows: 1

   * - mutant
     - cases that fail
   * - the event taken from the offer, so a word is counted at least a cycle
       early
     - fc_errors_readback
   * - the flag ignores the columns
     - fc_errors_uncorrected (its fourth word breaks columns 0 and 2 only)
   * - the flag ignores the rows
     - all four
   * - the flag stuck at 1
     - fc_errors_uncorrected, fc_errors_corrected

``make eco-rtl`` stopped on a copy of the worktree with a line added to
rtl/plrx_output.sv, with an extra file under rtl/, and with a context line of
eco/plrx.diff changed (``1 out of 5 hunks FAILED``). Without ``--fuzz=0`` the
last one had applied. The model's new tests failed on a model whose parity
check ignores the columns, on one whose counter does not stop at 0xFFFF, and
on one whose held read shows the new count.

Not run
-------

* fc_errors_saturation with the bench deposit, which waits for the testbench
  patch.
* Gate-level simulation of either patched netlist, the four-state reset check
  and the scan checks on them, and an equivalence check against the base
  outside the changed logic.
* The sky130 netlist timing, placement, routing and sign-off of the patched
  netlist. Nothing here says how the change fits into the routed database.
* ``make ci``, and the sign-off coverage and mutation runs.
