Whole sign-off, passing
=======================

We ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
701d75a. It rebuilt the block from RTL to GDS (synthesis, floorplan with the
4:1 outline and the fenced target pin channel, scan swap and stitch, clock
tree, routing, fill and GDS merge) and ran the whole sign-off command in both
modes at the three corners, then the project's own checks. The sign-off took
59 minutes. Its verdict::

    SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the first whole run (commit 178ce9c) the three failures are gone:
the ring crossing is listed, hold into the SRAM inputs is repaired with the
flow's own margin, and this run wrote ``runs/signoff.csv``, so ``record``
was not compared in it. Every later whole run is held to those figures.

The project's own checks in the same run::

    PASS synthesized netlist equivalence (8 s)
    PASS sign-off (3543 s)
    PASS scan shift (3 s)
    PASS four-state reset check (1 s)
    PASS floorplan check (2 s)
    PASS accumulator loop slack (2 s)
    loop setup slack 0.873 ns

Figures
-------

========================================== ================= =================
Figure                                     First run         This run
========================================== ================= =================
Commit                                     178ce9c           701d75a
Setup slack, slow corner                   +0.301 ns         +0.460 ns
Hold slack, fast corner                    -0.011 ns         +0.072 ns
Accumulator loop slack, sign-off SPEF      +0.873 ns         +0.873 ns
Clock skew                                 0.154 ns          0.391 ns
Clock slew at the registers, typical       not read          59 ps
Power, workload at 137.5 MHz               71.0 mW           91.2 mW
IR drop, worst rail                        0.06%, whole      0.10%, at 155 and
                                           straps            160 feed points
Die                                        3.87:1            3205.44 x 801.36 um,
                                                             4:1
Utilization                                53.1%             52.1%
Cell area                                  679,150 um2       678,602 um2
Synthesized cells                          35,774            35,774
DRC markers, router violations             0, 0              0, 0
LVS                                        pass              pass
Mutants caught (all, control)              28/30, 18/20      28/30, 18/20
========================================== ================= =================

The loop slack reads the same on both layouts to the picosecond, although
the path reports differ; the worst loop path runs between neighbouring
running-sum registers inside the accumulator's region in both.

The power rose because the channel of the target pins holds 64 read buffers
and its own clock leaves, and the clock tree was rebuilt for the new outline.
The IR drop is fed only where the chip's TopMetal2 straps would cross the
block's TopMetal1 straps, at the pitch of the floorplan note.

Not run
-------

* The testbench changed after this commit (better tests for two mutants and
  the training under live traffic). The RTL did not, so the layout stands.

Release run
-----------

We then pulled commit 058d8c3 into the same clone, with its layout, and ran
``signoff run signoff/saguenay.toml --release``::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lay within 2% of ``runs/signoff.csv``. The testbench of that
commit passed its twelve runs on the RTL and the two netlists, and caught 29
of 30 and 19 of 20 mutants.
