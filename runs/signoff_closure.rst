Whole sign-off of the closed layout
===================================

We ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
d3325db, next to the locked limits, with an empty build folder. It rebuilt
the block from RTL to GDS (synthesis, floorplan with the datapath regions and
the derived pin channel, scan swap and stitch, the designed clock tree with
its balance and the project's repair, routing, the ECO stage, fill and GDS
merge) in about 12 minutes, then ran the whole sign-off command in both modes
at the three corners (74 minutes), then the project's own checks. Its
verdict::

    SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS synthesized netlist equivalence (9 s)
    PASS sign-off (4417 s)
    PASS scan shift (5 s)
    PASS four-state reset check (0 s)
    PASS floorplan check (5 s)
    PASS accumulator loop slack (3 s)
    PASS clock report (3 s)
    7 passed, 0 failed

The run wrote ``runs/signoff.csv``, so ``record`` had nothing to compare in
it, and the file was committed as ac9b037. The release bars were then run on
ac9b037 (``release_1_0.rst``).

A whole run on a clean clone of b8723ea failed sign-off's equivalence check
and was stopped: the netlist gave 388 clock nets and the cells that drive
them the same name (``clk_branch_1`` and so on), which the checker's reader
refused. The clock cells now take their net's name with ``_buffer`` added
(dabe6b6). A run of fourteen of sign-off's checks on a layout of dabe6b6 then
failed ``electrical`` on one pin,
``max_cap11825/X`` at 328.1 fF against 300 fF at the slow corner, which the
ECO stage had not seen: its parasitics lacked the 12% of capacitance that
sign-off adds at the slow corner. The ECO stage now scales each corner as
sign-off does and repairs slew and capacitance within 10% of their limits
(d3325db).

Figures
-------

The clock figures are the clock report's on sign-off's slow-corner SPEF.

=========================================== ================ ================
Figure                                      701d75a          d3325db
=========================================== ================ ================
Setup slack, slow corner                    +0.460 ns        +0.173 ns
Hold slack, fast corner                     +0.072 ns        +0.053 ns
Accumulator loop slack                      +0.873 ns        +1.145 ns
Clock skew, clock report (arrival spread)   0.782 ns         0.128 ns
Clock skew, sign-off's figure               0.391 ns         0.123 ns
Insertion delay on ``clk``, max             2.200 ns         2.605 ns
Worst clock slew at a sink                  95 ps            82 ps
``ring_clk`` skew                           9 ps             5 ps
Target read buffers                         64               0
Pin channel                                 16 rows          22 rows
Global routing overflow                     1,488 tracks     none short of tracks
Power, workload at 137.5 MHz                91.2 mW          99.5 mW
IR drop, worst rail                         0.10%            0.21%
Utilization after routing                   52.1%            53.6%
Cell area                                   678,602 um2      713,856 um2
Wire length                                 2.74 m           3.49 m
Synthesized cells                           35,774           35,592
DRC markers, router violations              0, 0             0, 0
LVS                                         pass             pass
Mutants caught (all, control)               28/30, 18/20     29/30, 19/20
=========================================== ================ ================

Not every figure stayed as good as before:

- Setup slack fell from +0.460 to +0.173 ns. The worst paths are now the
  SRAM read registers (``reflector_data_reg``, ``residual_data_reg``), no
  longer a lane's ``dot_b`` to ``row_sum`` (+1.207 ns on the layout of
  e8989d6). The builder's tree clocked the SRAMs about 400 ps before the
  registers, which gave the read paths that much; the designed tree holds the
  SRAM clock pins to the same skew target as the registers.
- Hold fell from +0.072 to +0.053 ns at the fast corner, and the hold
  buffers rose from 785 to 1,085, for the same reason: the SRAM inputs lost
  the early clock that eased their hold.
- Power rose by 8.3 mW (the clock network now takes 17.5 mW), and wire
  length by 27%, with the datapath regions' longer connections to the
  control units, the taller pin channel and the 242 delay buffers of the
  balance. IR drop rose to 0.21%, against 3%.

A deliberate early clock for the SRAMs would buy back setup on the read
paths; it was not tried, since the skew target counts the SRAM clock pins.

Not checked
-----------

The release bars' extra DRC rules are left out of a release over 10,000
cells, as before; ``drc`` in this whole run passed with the kit's rules.
