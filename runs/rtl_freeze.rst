RTL freeze
==========

The RTL is frozen at commit bcb3ebb: every file under rtl/ (both kits'
wrappers included) and the file lists designs/plrx.json and
designs/plrx_ihp.json stay as they are there. A later change to any of them
needs a reason from a report, a review finding or a failing test, named in its
commit and in this folder.

The runs after the first routing called for no RTL change. The clock tree
needed the wide clock gates split, which the layout does by cloning each
``plrx_clock_gate`` per cluster of registers (*Clock tree built by script*),
so the RTL keeps one gate for each enable. The remaining misses (antennas,
slew and capacitance after routing, DRC) are layout matters.

At the freeze the bench passed all twelve runs on the RTL, with 100% of lines
and 99.4% of branches covered, and 27 of 30 and 17 of 20 mutants killed
(signoff-2). The bench then gained checks for the four survivors that the
ports can show, without an RTL change: 29 of 30 and 19 of 20 mutants and
99.6% of branches in signoff-4. Coverage and mutants run in CI (``make ci``,
step ``function``) against the specification's limit of 90% of lines and
branches. The mutants that still survive cannot be seen at the ports, and
*plrx verification plan*, section "Mutants that survive", says why for each.
