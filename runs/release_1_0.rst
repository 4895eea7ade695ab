Release 1.0
===========

Release 1.0 is commit ac9b037. It holds the design of d3325db and the
figures that the whole sign-off of d3325db recorded, with that layout's
picture, congestion map and views record; no layout input differs between
the two commits.

1. ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of d3325db, next
   to the locked limits, rebuilt every level from an empty build folder and
   gave SIGNOFF PASS with 29 checks and every project check passing
   (``signoff_closure.rst``). It wrote ``runs/signoff.csv``, committed as
   ac9b037.
2. The same clone, brought to ac9b037 (a fast-forward that changed no layout
   input), then ran ``signoff run signoff/saguenay.toml --release`` on that
   build. It took 25 minutes::

       SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

   ``record`` (20 of 20 figures within 2% of ``runs/signoff.csv``), ``goals``
   (4 of 4, the outline's die area and the 544 cycles a pixel among them),
   ``lock``, ``drc``, ``lvs``, ``slack``, ``electrical``, ``ir`` and
   ``mutants`` all passed.

The release's DRC leaves out the kit's extra rules, as it does for a block
of over 10,000 cells; ``drc`` in the whole run of step 1 passed. Density was
not checked in either run. CI (``.ci/run`` on a clean clone with an empty
HOME) passed on 41625c1, which adds only documents to ac9b037: 8 passed,
0 failed, in about 7 minutes.

``make views`` in the clone of step 1 wrote every view and passed every check
(``views.rst``).
