ECO stage and post-CTS repair
=============================

The layout now ends routing with a stage of its own, ``eco``, between detailed
routing and fill. It extracts the routed database with the platform's rules,
reports setup, hold, slew and capacitance at the slow and fast corners, and
repairs whatever misses. Only the touched nets are routed again. The repair
after the clock tree is our own script as well. Both were run on copies of the
last full layout (the layout of 701d75a), with the scripts of 6190d22.

Post-CTS repair
---------------

The repair script was run in the clock tree stage, on a copy of the placed
database, in place of the stock repair. It repairs setup to 0.1 ns, then hold
to the flow's 0.1 ns, with the SRAM inputs getting ``SRAM_HOLD_MARGIN`` more
through the constraints, and then slew and capacitance at a 10% margin. The
buffering cost up to 1.4 ns of setup at the SCE pins in the target's pin
channel (``scan_en`` to ``target_pin_address[3]``), and it took SRAM input hold
down to 0.05 ns. A second pass of all three repairs mends both. That setup pass
must keep every buffer, because one that removed 1,039 buffers left the target
address pins at a slew of 1.64 ns against their 0.6 ns limit.

============================ =============== ===============
Figure, after the tree       Stock repair    Own repair
============================ =============== ===============
Setup, worst                 +0.42           +0.37
Hold, worst                  +0.10           +0.10
Slew violations              72              0
Utilization                  52.5%           52.8%
============================ =============== ===============

Slacks are in ns, from the flow's estimates after placement. The stock figure
for slew is the count that global routing's repair found next.

The ``rebuffer*`` cells (4,883 after placement) come from timing-driven global
placement, which keeps the repeater trees it builds. Chains run up to 16 cells
deep, for example ``scan_en`` from the west edge across the die. We see no
chain of them on a side path. The setup repair adds about 500, no more than
three in series. Removing the 2,603 buffers among them before repair gave
-14.34 ns, and repair then rebuilt them to +0.48 ns against +0.47 ns without
the removal, so they stay.

ECO on the routed database
--------------------------

On the copy of ``5_2_route.odb`` nothing is left, and the stage passes the
database on byte for byte. Its report reads::

   setup slack slow                      0.562
   hold slack slow                       0.222
   setup slack fast                      2.561
   hold slack fast                       0.038
   failing setup endpoints                   0
   failing hold endpoints                    0
   slew violations                           0
   capacitance violations                    0

The fast hold figure includes the 0.1 ns of SRAM margin. Fill on the unchanged
database gave the same ``5_route.odb`` as the last layout.

To show a repair, the stage was forced with a hold margin of 0.08 ns
(``ECO_HOLD_MARGIN``) on a scratch copy:

============================ =========== ===========
Figure                       Before      After
============================ =========== ===========
Hold, fast corner            +0.038      +0.048
Hold, slow corner            +0.222      +0.311
Setup, slow corner           +0.562      +0.562
Inserted cells                           319
Resized cells                            57
Rerouted nets                            715
Routing violations                       0
============================ =========== ===========

Detailed routing of the 715 nets closed in two iterations, and the whole stage
took 17 s. Hold repair aimed at 0.103 ns on its own estimate of the new wires,
but extraction after routing gave 0.048 ns, so one round does not reach a hold
margin that is set above what the wires allow.

Not checked
-----------

- Sign-off was not run on the database that the forced case wrote.
- Fill and the rest of the flow after a forced ECO were not run.
- A second ECO round on the forced case was not tried.
- The flow was not run through to GDS with the new repair script in the clock
  tree stage.
