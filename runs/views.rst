Hand-off views
==============

The views that chip integration takes are written from the routed database
by ``make views``. Each corner's SPEF comes from the layout tool's extraction
with the platform's rules, whose single nominal corner is scaled to 1.12 times
the capacitance for the slow corner and 0.88 times for the fast one, as in
sign-off's parasitics. The slow session also writes the netlist and the LEF
abstract. The hand-off constraints of both modes are then written with the
port budgets as plain numbers, the Liberty model of each corner is timed from
the functional ones, and every view is checked before the target ends.

We ran it on commit 3d3cc41 against ``build/flow/final/saguenay.odb`` of the
layout that sign-off's slack run read (the database of 21 December, 14:37; the
build folder does not record the commit that built it). The whole target took
17 s. The GDS is the flow's, copied.

Constraints
-----------

Sign-off's ``at_mean_arrival`` picks the register whose clock arrival lies
nearest the mean of all rising-edge registers (macros and clock gates left
out) and hands it to the port delays as a reference pin. The timer then adds
that register's derated arrival to an input delay (late for ``-max``, early for
``-min``) and counts an output delay from it. The hand-off files have the same
numbers without the helper. For each clock we take the mean of that derated
side over every register, at the slow corner for ``-max`` and at the fast
corner for ``-min``, add it to the input budgets and take it off the output
budgets. The file states the means in a comment above the port delays. The
layout-only branches (``SCAN_PINS_FREE``, ``SRAM_HOLD_MARGIN``), their
comments and the helper's ``source`` are left out, and the collections held in
variables are written out in place.

=============== ============================ ============================
Clock           Views' extraction (ns)       Sign-off's SPEF (ns)
=============== ============================ ============================
``clk``         1.763 slow, 0.712 fast       1.808 slow, 0.765 fast
``ring_clk``    0.378 slow, 0.155 fast       0.383 slow, 0.162 fast
=============== ============================ ============================

The second column comes from the same script run on sign-off's SPEF files, and
matches sign-off's own figures (1.809 and 0.765 ns). The layout tool's
extraction gives the same net capacitance (0.01378 pF against 0.01370 pF on
``clk`` before scaling) but a clock 45 ps faster at the slow corner, so the
hand-off numbers follow the views' own SPEF and not sign-off's.

On the views' SPEF, with both corners loaded, the worst port paths read as
follows with the committed SDC (helper and reference pin) and with the
hand-off SDC:

====================== ============== ============== ============== ==============
Ports                  Setup, helper  Setup, numbers Hold, helper   Hold, numbers
====================== ============== ============== ============== ==============
from ``pixel_data``    2.812          2.829          0.104          0.112
from ``result_ready``  1.227          1.244          0.123          0.131
from ``ring_in_data``  7.508          7.509          0.217          0.215
from ``scan_in``       2.801          2.818          0.074          0.082
to ``pixel_ready``     2.778          2.698          0.200          0.165
to ``result_data``     2.782          2.702          0.117          0.083
to ``ring_out_data``   9.603          9.601          0.164          0.166
====================== ============== ============== ============== ==============

Inputs read up to 18 ps better, because the reference register sits that far
from the mean. Outputs read up to 80 ps worse, because the timer gives an
output path the reconvergence credit of the clock branch that it shares with
the reference register, and a number has no such branch.

``scripts/check_handoff_sdc.tcl`` reads each file on the hand-off netlist
with the kit's slow Liberty and the flow's SRAM copies. Both passed: no
sourced file, variable or helper, every pattern of every object query matched
on its own, and ``check_setup -verbose`` was empty.

Abstract
--------

The abstract of ``write_abstract_lef -bloat_occupied_layers`` already had the
pins, the 31 ``VDD`` and 32 ``VSS`` straps on TopMetal1 and obstructions over
the whole die on Metal1 to TopMetal1. Those obstructions also covered every
pin and strap on their own layers, so a chip router could not reach them.
``flow/write_views.tcl`` now cuts each pin out of the obstruction of its
layer with the layer's spacing around it, and adds ``SYMMETRY X``, since the
block may be placed in R0 or MX.

``scripts/check_lef.tcl`` passed on the new abstract::

   PASS outline 3205.44 x 801.36 um
   PASS signal pins: north 69, south 67, west 58, east 0, each on its edge's layers
   PASS supply pins on TopMetal1: VDD 31, VSS 32 straps
   PASS obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, none on TopMetal2, no pin covered

On the abstract as it was written before, the last line failed with 257 pins
under an obstruction. All north and south pins are on Metal2.

Timing models
-------------

``scripts/compare_liberty.tcl`` times the hand-off netlist with the corner's
SPEF and the functional hand-off SDC without driving cells, as the model was
timed, and compares the worst bit of each bus with the model's value at zero
transition and no load beyond the pin. The model leaves out the clock
uncertainty and keeps the derates in its checks but not in its delays, which
the chip's timer derates like any cell's. The block side is timed the same
way, so the table compares like with like (times in ns).

=============================== ====== ======= ======== ================
Arc                             Corner Model   Block    Difference (ps)
=============================== ====== ======= ======== ================
``pixel_data`` setup            slow   -0.484  -0.484   0.0
``pixel_data`` hold             slow   1.191   1.191    0.0
``ring_in_data`` setup          slow   2.611   2.610    1.3
``ring_in_data`` hold           slow   -0.480  -0.480   0.0
``result_data`` clock to output slow   2.420   2.420    0.6
``result_data`` earliest output slow   2.123   2.123    0.0
``ring_out_data`` clock to out  slow   0.862   0.861    1.2
``ring_out_data`` earliest out  slow   0.769   0.769    0.0
``pixel_data`` setup            fast   -0.239  -0.239   0.0
``pixel_data`` hold             fast   0.493   0.493    0.0
``ring_in_data`` setup          fast   0.972   0.970    2.5
``ring_in_data`` hold           fast   -0.165  -0.165   0.0
``result_data`` clock to output fast   0.962   0.962    0.5
``result_data`` earliest output fast   0.867   0.867    0.0
``ring_out_data`` clock to out  fast   0.345   0.345    0.3
``ring_out_data`` earliest out  fast   0.316   0.316    0.0
=============================== ====== ======= ======== ================

The first runs of the comparison differed by exactly the setup uncertainty
(218 and 600 ps), the hold uncertainty (50 ps) and 5% on the output delays,
which is how we found what the model leaves out. The script fails above
10 ps.

Views of the release build
--------------------------

We ran ``make views`` again in the clean clone of d3325db, on the layout that
its whole sign-off judged (``signoff_closure.rst``). Every check passed::

   clk: 5085 registers, mean arrival 2.375 ns slow (2.256 to 2.493), 0.976 ns fast (0.927 to 1.025)
   ring_clk: 86 registers, mean arrival 0.357 ns slow (0.339 to 0.374), 0.148 ns fast (0.141 to 0.155)
   PASS outline 3205.44 x 801.36 um
   PASS signal pins: north 69, south 67, west 58, east 0, each on its edge's layers
   PASS supply pins on TopMetal1: VDD 36, VSS 32 straps
   PASS obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, none on TopMetal2, no pin covered
   PASS saguenay_func.sdc: plain SDC, every object matched, every endpoint constrained
   PASS saguenay_shift.sdc: plain SDC, every object matched, every endpoint constrained
   PASS Liberty comparison: 8 arcs at the slow corner within 10.0 ps of the block's timing
   PASS Liberty comparison: 8 arcs at the fast corner within 10.0 ps of the block's timing

The Liberty models against the block's own timing of the same paths, in ns
(slack or delay as the model states it, then the block's, then the
difference in ps):

================================= ====== ====== ====== ===
Arc                               Corner Model  Block  ps
================================= ====== ====== ====== ===
``pixel_data`` setup              slow   -1.096 -1.096 0.0
``pixel_data`` hold               slow   1.939  1.939  0.0
``ring_in_data`` setup            slow   1.809  1.807  2.1
``ring_in_data`` hold             slow   -0.290 -0.290 0.0
``result_data`` clock to output   slow   3.122  3.122  0.4
``ring_out_data`` clock to output slow   0.887  0.886  0.9
``pixel_data`` setup              fast   -0.501 -0.501 0.0
``pixel_data`` hold               fast   0.803  0.803  0.0
``ring_in_data`` setup            fast   0.681  0.678  2.7
``ring_in_data`` hold             fast   -0.100 -0.100 0.0
``result_data`` clock to output   fast   1.259  1.258  0.4
``ring_out_data`` clock to output fast   0.357  0.356  0.7
================================= ====== ====== ====== ===

The 36 VDD shapes of the abstract are the 31 straps and five pieces of the
short strap beside the target (floorplan note, "Power grid").

Views of release 1.1
--------------------

We ran ``make views`` in the clean clone of the whole sign-off of d86358b,
on the layout that it judged, once the hand-off SDC left the SRAM clock
pins out of the mean arrival as sign-off's helper does (11ccd68; the eight
SRAMs, now 0.9 ns early, had moved the mean by 1 ps). Every check passed::

   clk: 5077 registers, mean arrival 2.358 ns slow (2.240 to 2.476), 0.962 ns fast (0.914 to 1.010)
   ring_clk: 86 registers, mean arrival 0.354 ns slow (0.337 to 0.372), 0.148 ns fast (0.141 to 0.156)
   PASS outline 3205.44 x 801.36 um
   PASS signal pins: north 69, south 67, west 58, east 0, each on its edge's layers
   PASS supply pins on TopMetal1: VDD 36, VSS 32 straps
   PASS obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, none on TopMetal2, no pin covered
   PASS saguenay_func.sdc: plain SDC, every object matched, every endpoint constrained
   PASS saguenay_shift.sdc: plain SDC, every object matched, every endpoint constrained
   PASS Liberty comparison: 8 arcs at the slow corner within 10.0 ps of the block's timing
   PASS Liberty comparison: 8 arcs at the fast corner within 10.0 ps of the block's timing

================================= ====== ====== ====== ===
Arc                               Corner Model  Block  ps
================================= ====== ====== ====== ===
``pixel_data`` setup              slow   -1.005 -1.005 0.0
``pixel_data`` hold               slow   1.725  1.725  0.0
``ring_in_data`` setup            slow   2.085  2.083  2.0
``ring_in_data`` hold             slow   -0.249 -0.249 0.0
``result_data`` clock to output   slow   3.050  3.050  0.6
``ring_out_data`` clock to output slow   0.912  0.911  0.8
``pixel_data`` setup              fast   -0.437 -0.437 0.0
``pixel_data`` hold               fast   0.705  0.705  0.0
``ring_in_data`` setup            fast   0.790  0.787  2.6
``ring_in_data`` hold             fast   -0.089 -0.089 0.0
``result_data`` clock to output   fast   1.228  1.228  0.5
``ring_out_data`` clock to output fast   0.364  0.364  0.6
================================= ====== ====== ====== ===

The views were not rewritten from a clean checkout of 11ccd68 itself; that
commit changes no layout input, and the clone was brought to it by a pull.

Checks seen to fail
-------------------

- SDC: a copy with ``pixel_last`` misspelt as ``pixel_lats`` gave
  ``FAIL bad_port.sdc: get_ports pixel_lats matches nothing`` and a gap in
  ``check_setup``. A copy without the output delays of the result stream gave
  ``There are 66 output ports missing set_output_delay``.
- LEF: a copy with ``clk`` moved to Metal5 gave ``clk on Metal5``, one with
  ``clk`` moved to the east edge ``clk on the east edge, not west``, and one
  with a 800 um height and a TopMetal2 obstruction failed the outline and
  ``TopMetal2 is blocked``.
- Liberty: the fast model compared with the slow block timing failed on all
  eight arcs, by up to 1.64 ns.

Not checked
-----------

- No chip router has read the abstract, and no other timer the SDC, the
  Liberty or the SPEF.
- The models hold no path exception with ``-through`` or ``-to``, as the
  layout tool warns; the ring crossing's bounds are inside the block.
- The capacitance scale of the corners is taken from sign-off's SPEF files,
  and the 45 ps between the two extractions of the clock was not traced
  further.
- The GDS is copied without a check of its own, and the netlist was not
  compared with the flow's final netlist.
