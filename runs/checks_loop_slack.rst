Accumulator loop slack
======================

``make loop-slack`` times the sweep accumulator's one-cycle loop on its own:
every path from a running-sum register of ``u_accumulator`` back to the D pin
of one of them. The script finds the 44 registers by name among all
registers, reads the routed DEF with the slow-corner views (1.08 V, 125 C),
the functional constraints with the built clock tree, and parasitics. It
prints ``loop setup slack N ns`` and fails when it finds no such register or
no such path.

The parasitics are sign-off's slow-corner SPEF when ``LOOP_SPEF`` names it, as
``make signoff`` does. Otherwise the script extracts the routed DEF itself
with OpenROAD's extraction and the platform's rules, which have one corner.

Results
-------

================================== ========================== ==============
Layout                             Parasitics                 Loop slack
================================== ========================== ==============
9b63704, empty build folder        own extraction             +1.162 ns
Earlier build in the main work     own extraction             +1.058 ns
tree, commit not recorded
Same layout                        sign-off's slow SPEF       +1.006 ns
================================== ========================== ==============

On the same layout, sign-off's SPEF reads 0.05 ns worse than the script's own
extraction, so the own figure is no substitute for the sign-off one. The
router warned that it cuts resistor loops in sign-off's SPEF, which can only
read worse.

The worst path of the first row runs from ``running_sum[1]`` to
``running_sum[42]``::

   u_accumulator.running_sum[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)    1.829
   u_accumulator.running_sum[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)      2.372
   ... 33 gates of the 3:2 level, adder, clamp and clear
   u_accumulator.running_sum[42]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)     7.261 arrival
   clock uncertainty                                               -0.218
   clock reconvergence pessimism                                    0.121
   library setup time                                              -0.358
                                                                    8.423 required
                                                                    1.162 slack (MET)

From clock pin to D the loop takes 5.43 ns with the 5% late derate, against
the plan's 4.6 ns before derate, wires and the scan flop's setup. The loop
closes in one cycle with about 1 ns to spare.

As a deliberate fault, the running-sum registers were renamed in a copy of
the DEF in the build folder. The script stopped with
``FAIL loop slack: no running-sum register of u_accumulator found``.

Not run
-------

- The loop at the fast corner. Hold on it is judged by sign-off.
- A whole sign-off run on the layout of the first row, so the sign-off SPEF
  figure is from the earlier layout only.
