FC_ERRORS bench of the first engineering change
===============================================

The bench of plrx_eco1 was written from *plrx interface specification*,
sections Frame control and Commands and registers, and added as two patches
in eco/. eco/plrx_tb.diff gives tb/plrx_tb.sv the deposit for
``+fc_errors_preset`` and the step check of ``FC_ERRORS``. eco/run.diff lets
a copy of tb/run.sh run the patched bench from build/eco1/tb, and builds it
with ``PLRX_NETLIST`` for a netlist. ``make eco-bench`` applies both with zero
fuzz and checks tb/ against eco/tb_base.sha256 before and after, as
``make eco-rtl`` does for rtl/. Both ECO design files name the patched bench.
Nothing under rtl/, tb/, flow/, constraints/ or designs/ changed.

.. code-block:: none

   $ make eco-rtl eco-bench
   eco-bench: 2 patches applied in build/eco1/tb, tb/ unchanged
   eco-bench: bench build and runs in 42 s

   $ make THREADS=3 eco-gatesim
   $ signoff run signoff/plrx_eco1.toml --only bench,mutants -j 2 --out build/signoff/plrx_eco1_function
   $ signoff run signoff/plrx_eco1.toml --only bench,mutants -j 2 --seed 1 --out build/signoff/plrx_eco1_function_seed1
   $ signoff run signoff/plrx_eco1.toml --only design --out build/signoff/plrx_eco1_design

The 42 s of ``make eco-bench`` are from an empty bench folder. The Verilator
build takes about 36 s, and the 17 runs take 5.9 s together for 7.38 ms of
simulated time. The sign-off's bench check builds and runs them in 27 to
49 s, depending on the machine's load.

Results on the RTL
------------------

All 17 runs pass on the patched RTL. The twelve base runs give the
signatures of the base RTL and of the unchanged bench on the patched RTL
(*FC_ERRORS patch of the first engineering change*), and
``fc_errors_saturation`` now gets its deposit:

.. code-block:: none

   test=fc_errors_saturation,fc_errors_preset=fffe PASS        169375     0.15  transfer_signature=2061765057
   FC_ERRORS deposited as fffe at clk cycle 140

.. list-table::
   :header-rows: 1

   * - run
     - result
     - transfer_signature
     - same as before
   * - workload
     - PASS, latency 457
     - 2988414835
     - base RTL
   * - robo
     - PASS
     - 475657833
     - base RTL
   * - dbpsk
     - PASS
     - 200875915
     - base RTL
   * - dqpsk
     - PASS
     - 1760934267
     - base RTL
   * - fc_noise
     - PASS
     - 1535207233
     - base RTL
   * - config
     - PASS
     - 2020833259
     - base RTL
   * - backpressure
     - PASS
     - 3623952756
     - base RTL
   * - reset_core
     - PASS
     - 3154370642
     - base RTL
   * - reset_frontend
     - PASS
     - 1663591213
     - base RTL
   * - reset_both
     - PASS
     - 862883477
     - base RTL
   * - errors
     - PASS
     - 3776921985
     - base RTL
   * - burst
     - PASS
     - 2282904065
     - base RTL
   * - fc_errors_uncorrected
     - PASS
     - 2414624345
     - unchanged bench
   * - fc_errors_corrected
     - PASS
     - 2697854334
     - unchanged bench
   * - fc_errors_readback
     - PASS
     - 3198509593
     - unchanged bench
   * - fc_errors_reset
     - PASS
     - 3925248175
     - unchanged bench
   * - fc_errors_saturation
     - PASS
     - 2061765057
     - new (1228044600 failing, without the deposit)

The base bench, ``bash tb/run.sh designs/plrx.json``, still passes its twelve
runs on the base RTL with the signatures above.

Checks seen to fail
-------------------

Copies of the patched RTL under build/eco1/bad were run on the five new
cases with the patched bench:

.. list-table::
   :header-rows: 1

   * - copy
     - runs that fail
     - first error
   * - the counter counts one cycle late
     - all five, by the step check alone (every signature as in the good
       design)
     - ``FC_ERRORS went from 0000 to 0001 with no word moved at dec_ in the cycle before``
   * - the counter wraps at 0xFFFF
     - fc_errors_saturation
     - ``FC_ERRORS went from ffff to 0000 for one word``
   * - the counter has no reset
     - fc_errors_reset, fc_errors_saturation
     - ``FC_ERRORS is 0002 while rst_n is low``
   * - the counter steps by two
     - all five
     - ``FC_ERRORS went from 0000 to 0002 for one word``
   * - register 13 reads 0
     - all five
     - ``MISMATCH tag 2 epoch 1 index 2 expected 001 received 000``

A bench built with ``PLRX_NETLIST`` on the RTL failed the saturation run when
given the plusarg (``+fc_errors_preset needs the RTL, a netlist build has no
counter to deposit into``), and without it, as the run must. ``make
eco-bench`` stopped on a copy of the worktree with a line added to
tb/run.sh, with an extra file in tb/, and with a context line of
eco/plrx_tb.diff changed (``1 out of 5 hunks FAILED``). The check of
``make eco-gatesim`` on report.json failed on a copy with one run's item
set to fail, and on the 17 runs of eco/plrx_eco1.json.

Netlists
--------

``tb/run.sh`` on a list that holds one synthesized netlist, with the kits'
Verilog cell models, failed every run on both plrx_eco1 netlists. The
sky130 runs ended on the watchdog with no byte out, and the IHP runs with
``cmd_ready`` still low after the reset. The unpatched bench through the
unpatched tb/run.sh fails the same way on the sky130 netlist, so the cause
lies in that simulation of the kit models and not in the patch. We did not
follow it further.

``make eco-gatesim`` runs the sign-off's gate simulation instead, with cells
from Liberty, on copies of the design files whose bench is built with
``PLRX_NETLIST`` and leaves out ``fc_errors_saturation``. The netlists are
the ones of ``make eco-synth``, synthesized again here byte for byte the same
after the design files changed.

.. code-block:: none

   ERROR gatesim      16 of 17 items passed, 86 s      (plrx_eco1_gates)
   ERROR gatesim      16 of 17 items passed, 122 s     (plrx_eco1_ihp_gates)
   PASS build/signoff/plrx_eco1_gates/report.json: 16 of 16 runs pass on the synthesized netlist
   PASS build/signoff/plrx_eco1_ihp_gates/report.json: 16 of 16 runs pass on the synthesized netlist
   PASS 16 runs compared over 3 folders, 0 differences
   PASS 16 runs compared over 2 folders, 0 differences

Each run passed from three random starts and from all ones on each netlist.
The one error of each is the final netlist's item, since no routed database
exists. The two comparisons together hold every start of both netlists
against the RTL. ``latency_cycles`` is 457 on all three, and the new runs
give equal signatures:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - sky130 netlist
     - IHP netlist
   * - fc_errors_uncorrected
     - 2414624345
     - 2414624345
     - 2414624345
   * - fc_errors_corrected
     - 2697854334
     - 2697854334
     - 2697854334
   * - fc_errors_readback
     - 3198509593
     - 3198509593
     - 3198509593
   * - fc_errors_reset
     - 3925248175
     - 3925248175
     - 3925248175
   * - fc_errors_saturation
     - 2061765057
     - not run
     - not run

Mutants
-------

The first function run of signoff/plrx_eco1.toml stopped because the bench
did not build:

.. code-block:: none

   ERROR mutants      0 of 1 items passed, 26 s
           error run: the bench does not build: %Error: build/eco1/tb/plrx_tb.sv:607:19: Can't find definition of 'u_config' in dotted scope/variable: 'dut.u_config'

The mutant build flattens the RTL and drops the names that the deposit and
the step check use. A trial with the bench built as for a netlist stopped as
well, because ``fc_errors_saturation`` cannot pass without its deposit.
signoff/plrx_eco1.toml therefore keeps plrx_config as written, so that
``u_config.fc_error_count`` keeps its name, and no mutant is drawn in that
module. A second trial, on a copy of the design file with 16 runs and the
bench built as for a netlist, shows what that costs. It drew six mutants in
plrx_config. Four were caught, one was proved equivalent and replaced, and
mutant 99 (``command_data`` never reset, a survivor listed in *plrx
verification plan*) survived.

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
     - mutants on the new logic
   * - plrx_eco1, default draw (the sign-off figure)
     - 28 of 30
     - 19 of 20
     - 2, 29, 109
     - 7, ``u_output.offer_marked`` inverted into ``skid_marked``, caught
       by fc_errors_readback
   * - plrx_eco1, ``--seed 1``
     - 27 of 30
     - 15 of 20
     - 13, 19, 29, 93, 96, 102, 107, 110
     - 18, bit 0 of ``column_parity ^ decided_line`` stuck at 1, caught by
       fc_errors_uncorrected
   * - trial copy, 16 runs, plrx_config mutated
     - 29 of 30
     - 19 of 20
     - 2, 99
     - 8, ``u_output.offer_marked`` inverted, caught by fc_errors_readback

No mutant on the new logic survived, so no case or check was added for one.
The draws place no mutant in the counter or the readback select, which the
hand-made copies above cover. In the default draw, mutants 2 and 29 make the
changes of the plan's survivors 2 and 31. Mutant 109 inverts the select of
``u_combiner.fill_copy_next``. It changes ``symbol_room`` for one cycle after
each symbol start, while the demapper is still inside the symbol and does
not read the flag, so no port shows it (*plrx verification plan*, section
First engineering change). Every survivor of the ``--seed 1`` review lies
in logic that the change did not touch (the demapper, the combiner, the input
FIFO, the traceback and the decoder timer's input to the configuration
handler). That draw is not the sign-off's, and its survivors were not
examined here.

The design check fails on two items, which now stand as open rows in
signoff/pending:

.. code-block:: none

   fail bench/runs: 17 runs (at most 12)
   fail bench/inside: 2 places where the bench reaches inside the design: .../eco1/tb/plrx_tb.sv:607 dut.u_config, .../eco1/tb/plrx_tb.sv:801 dut.u_config

Not run
-------

* Gate simulation through signoff/plrx_eco1.toml. Once its layout parts are
  added, that check will build the bench as eco/plrx_eco1.json gives it, and
  the build fails on a netlist. ``make eco-gatesim`` is the stand-in.
* ``fc_errors_saturation`` on either netlist, which has no counter to
  deposit into.
* The coverage check of plrx_eco1, the four-state reset and scan checks on
  the patched netlists, and any run on a routed plrx_eco1 database.
* The survivors of the ``--seed 1`` review, and a cause for the failure of
  tb/run.sh on netlists.
* ``make ci``.
