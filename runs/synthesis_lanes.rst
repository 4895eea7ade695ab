Cell count against the number of lanes
======================================

The requirements estimate the block at about 31,000 cells and accept two or
four lanes. We synthesized the whole block twice from the RTL of commit
59f5a13, with the project's synthesis script at the slow corner (1.08 V,
125 C) and the functional constraints. The first run kept ``LANES = 4`` as
committed (``make synth-sizing``). The second set ``LANES = 2`` as a top
parameter override at synthesis alone (``make synth-sizing
PARAMETERS=LANES=2``), with the RTL unchanged.

The two-lane build elaborated and mapped without an error. It keeps the same
eight SRAM macros, since the memory organisation does not follow the lane
count.

Results
-------

=========================================== ============ ============
Figure                                      LANES = 4    LANES = 2
=========================================== ============ ============
Cells                                       35,596       24,079
Cells without buffers and ties              33,652       22,872
Registers                                   5,162        4,071
Cell area (um2)                             545,739      387,820
Cell area without buffers and ties (um2)    528,283      377,215
Macro area (um2)                            613,430      613,430
Worst setup slack, ideal clocks (ns)        -0.648       -0.695
Layout estimate of synthesis at 7.27 ns     met, 0.04 ns met, 0.04 ns
Difference from 31,000 cells                +4,596       -6,921
Same, without buffers and ties              +2,652       -8,128
=========================================== ============ ============

Four lanes come nearer the estimate on both counts, so ``LANES`` stays at 4.
Two lanes would also hold the imager to 100 lines/s.

The saving of the two-lane build is in the lanes and at the accumulator
input. The lanes' registers fall from 1,596 to 798, and the accumulator's
from 679 to 487, because it registers four carry-save rows instead of eight.
The other units synthesize alike.

Both ideal-clock figures are set inside the reflector generator, not by the
lanes: ``u_generator.remainder[0]`` to ``remainder[2]`` with four lanes, and
``u_generator.root[0]`` to ``pivot_magnitude[23]`` with two. They take wires
by fan-out and no buffering, so they read worse than the layout estimate in
the row below them.

Not run
-------

- No layout, bench run or equivalence check of the two-lane netlist. The
  bench does not override parameters.
- The counts are those of synthesis. Scan flops, port buffers, the clock tree
  and repair add to them in layout.
