First layout of the whole block
===============================

We took the whole block from RTL to GDS for the first time with the project's
flow: synthesis at the slow corner, the floorplan scripts, scan swap after the
floorplan, scan stitch after global placement, the clock tree with the
constraints read again, routing and the GDS merge. Three settings came out of
these runs. The core is now sized at 47.5% so that the placed block, with its
scan flops and port buffers, fills the planned 52%. The layout reads SRAM
views whose read pins carry a usable capacitance limit. Global placement is
timing-driven again.

Runs 1 and 2 used the working tree while the units were still being edited.
Runs 3 to 5 are clean exports of the commits named, built with ``make`` and
``make ci-flow`` from an empty build folder.

Core size
---------

``CORE_UTILIZATION`` is measured on the synthesized netlist, before the scan
swap and before port buffering. At 52% the floorplan check read 56.8% at
global placement::

    FAIL utilization  56.8% of the core (52 +/- 3), cells 651703 um2, macros 613430 um2, core 2225402 um2

The swap adds about 14.5 um2 to each of the 5,161 flops, and port buffering
adds a little more. At 49% the check read 53.6%, and at 47.5% it reads 52.0%.

SRAM read pins
--------------

The first clean run (run 3) closed timing in the flow's own report but left
all 448 ``A_DOUT`` pins over their capacitance limit::

    u_raw_pixels.u_macro/A_DOUT[22]         0.00    0.01   -0.01 (VIOLATED)

The kit's SRAM views give ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a
library whose unit is 1 pF, a limit that no driver meets. The delay tables of
the same pins run to 0.064 pF, so we took that as the intended limit. The
build now writes copies of the six SRAM views with that limit for the layout,
and both constraint files hold the read pins to 0.064 pF. Repair then stopped
chasing the read pins, and run 4 has no capacitance violation.

Timing-driven placement
-----------------------

Global placement ran without timing at first, in case the scan stitch needed
it. The stitch runs after global placement and rewires only the scan pins, so
run 5 turned timing back on. Repair after the clock tree then ended at
+0.571 ns of setup slack instead of +0.231 ns, with 650 buffers inserted
instead of 1,375, and sign-off's setup slack rose from +0.219 ns to
+0.443 ns.

Results
-------

===== ============ ============= ============== =========== ============ ============ =====
Run   Source       Utilization   A_DOUT over    Setup slack Setup slack  Hold slack   DRC
                   at placement  cap limit      (flow)      (sign-off)   (sign-off)
===== ============ ============= ============== =========== ============ ============ =====
1     working tree 56.8%         not run        not run     not run      not run      --
2     working tree 53.6%         not run        not run     not run      not run      --
3     c5202d0      52.0%         448            +0.27 ns    not run      not run      0
4     dd05e94      52.0%         0              +0.31 ns    +0.219 ns    +0.049 ns    0
5     e40d6fc      52.0%         0              +0.65 ns    +0.443 ns    +0.009 ns    0
===== ============ ============= ============== =========== ============ ============ =====

Run 4 in more detail:

- Synthesis: 35,651 cells (33,711 without buffers and ties), 5,162 flops,
  546,110 um2 of cells and 613,430 um2 of macros. The layout estimate of
  synthesis met 7.27 ns with 0.06 ns to spare.
- Global placement: nine chains of 635 or 634 flops on ``clk`` and 86 on
  ``ring_clk``, a buffer tree on ``scan_en`` with a fan-out of 8 at most, and
  the placed netlist proved equal to the RTL.
- Clock tree: 436 ps of skew on ``clk``, 6.6 ps on ``ring_clk``. Repair after
  the tree ended at +0.231 ns of setup slack and met hold with 0.1 ns margin.
- Routing: no global-route overflow and no detailed-route violations.
- Sign-off with ``--only slack,electrical,clocks`` on the final DEF passed all
  three groups (setup +0.219 ns and hold +0.049 ns, from extracted
  parasitics). The whole run from an empty build folder took 2.5 minutes,
  and 3 minutes in run 5.

The hold slack of run 5 is the shift mode's at the fast corner, into
``A_DIN`` of a residual macro. The flow repaired hold to 0.1 ns on its own
parasitics, and extraction takes most of that margin away.

Open
----

- The floorplan check fails on the target's pin channel: none of the loads of
  the target's ``A_DOUT`` stand in the channel between the target and the raw
  pixel macro.
- A working-tree run between runs 3 and 4 missed setup by 0.129 ns on a lane
  path (``dot_b`` to ``row_sum``). The committed RTL of run 4 did not.
- Not run on these layouts: DRC and LVS decks, antennas, the power grid, IR
  drop, equivalence of the routed netlist and the shift-mode scan simulation.
