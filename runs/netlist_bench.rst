Bench on the synthesized netlists
=================================

``signoff run --only gatesim`` was run at both levels on the synthesized
netlists of commit 3e13b4f (build/plrx/synth.v and build/plrx_ihp/synth.v),
with the cells taken from Liberty and the kits' SRAM models. Every one of the
twelve runs passed on each netlist from three random starts and from all
ones. The item for the final netlist failed at both levels because no routed
database exists yet:

.. code-block:: none

   OPEN  gatesim      12 of 13 items passed, 78 s     (plrx)
   OPEN  gatesim      12 of 13 items passed, 89 s     (plrx_ihp)

``scripts/compare_figures.py`` then compared ``latency_cycles`` and
``transfer_signature`` of every run on the RTL (``make bench``) with every
start on both netlists:

.. code-block:: none

   PASS 12 runs compared over 3 folders, 0 differences

So the two builds and the RTL move every byte at ``dec_`` in the same cycle,
with the same tag and data (findings R2 and R7), as far as the synthesized
netlists go. The workload gives ``latency_cycles`` 457 on all three. The
comparison was seen to fail on a copy of one netlist log with its signature
changed by one:

.. code-block:: none

   FAIL bad/run.test=robo.seed1.log: {'transfer_signature': '475657834'} against {'transfer_signature': '475657833'}


After signoff-2 the comparison was repeated over sign-off's own logs: the
bench on the RTL, gate simulation of the sky130 synthesized and routed
netlists, and of the IHP synthesized netlist and its linked database, every
start of every run:

.. code-block:: none

   PASS 12 runs compared over 5 folders, 0 differences
