Two-lane derivative: RTL, model and bench
=========================================

The derivative is built from the same RTL with ``LANES`` = 2 (specification,
section "Two-lane derivative"). This record covers its first RTL, model,
design description and function runs, on 36c06ea; no layout has been run.

The four-lane design
--------------------

Each grade's synthesized netlist on 36c06ea is byte for byte release 1.4's
(sha256 ``37227ccb29b5de72...`` at 137.5 MHz and ``5ca9d98a6e73d3fb...`` at
160 MHz, from CI's build against the release 1.4 sign-off build), and so is
the 137.5 MHz grade's globally placed DEF. eqcheck proved release 1.4's
synthesized netlist equal to the new RTL (``make equivalence-release``) and
the new netlist equal to it (``make equivalence``), each ``Verdict:
EQUIVALENT (exit 0)`` with the 8 macros compared at their pins. CI on a
clean clone of 36c06ea passed: 18 passed, 0 failed, in 9 minutes 26 seconds.

Two lanes
---------

``make synth-two-lane`` (the lane macro from ``design_two_lane.json``)::

   cells 24411
   flops 4180
   cell_area_um2 396514.1
   macros 6
   macro_area_um2 471730.5
   worst_setup_slack_ideal_clock_ns -0.893

against the plan's 24,500 cells. The worst path at synthesis is the same lane
path as at four lanes. eqcheck proved the two-lane netlist equal to the
two-lane RTL (6 macros at their pins).

``signoff run signoff/saguenay_two_lane.toml --only lock,design,bench``::

   figures: bench_cycles_per_pixel=1088 ... bench_training_cycles=1.6421e+05
   SIGNOFF PARTIAL saguenay_two_lane (not signed off): 2 passed; open: bench

Fifteen of the sixteen bench items pass, and the workload measures 1,088
cycles a pixel. The ``resets`` run fails its own case check: the locked
bench lands its core reset 75 beats into a K = 1 line, counted in beats, and
at two lanes no score of that line has left by then, so it records no
"core reset in a line peaking past pixel 0". Every other check of the run
passes. The case would need a change to the locked bench or its scene, so
the item stands in ``signoff/pending``.

Coverage and mutants under the two-lane configuration stop while the bench
is open. As a trial only, with the ``resets`` run left out of a scratch
description, coverage passed and mutants read 25 of 30 caught, under the bar
of 85%, with 19 of 20 in control. Three of those survivors also survive at
four lanes, where the draw passes. These are not yet answered with better
tests.

The model takes the lane count, and the scene generator writes at two lanes
every bench scene; none of the ten ends differently, so
``tests/cases_two_lane/`` holds no scene.

Not run
-------

Gate-level simulation, placement, timing, the floorplan and outline
derivation, and the first full pass to GDS and sign-off.
