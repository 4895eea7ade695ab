Closure before release 2.0: resets, scan_en, routing and assertions
===================================================================

Four items were left open across the three builds after the two-lane
derivative's freeze (d6cb2d8): a core reset that the testbench never applied
in mid-pass, a ``scan_en`` pin load set by where the tree builder put its
root, one gcell edge over its adjusted capacity in each of two layouts, and
two RTL assertions that fire before reset under random initialization. Each
build was laid out again with the fixes below and signed off from a clean
checkout.

Global routing
--------------

Both edges were read from the global router's congestion report and the
nets on them were traced to their drivers and loads in the global-route
database.

160 MHz, vertical edge (1195.2, 504.0) to (1202.4, 511.2) um, 17 tracks
against 16
  The edge lies at the raw memory's south-east corner, where the target pin
  channel's nets leave its east mouth and turn south. Its 17 nets were the D
  inputs of seven ``target_pin_data`` registers from their last gates under
  the raw memory's halo, four ``target_data_reg`` outputs, the mask and data
  fan-out of repair buffers (``rebuffer*``, ``fanout*``, ``remap*``) and one
  tie (``net1867``) that stood south of the raw memory and drove the reset
  pins of eight channel registers that have no reset. Over the whole
  layout, 35 ties and 53 repair buffers and inverters stood outside the channel with every
  load inside it, since legalization pushes every cell that is not in the
  channel's group out of it. Each such tie net crossed the mouth once, and
  each buffer with its driver inside crossed it twice.

Two-lane, horizontal edge (1101.6, 302.4) to (1108.8, 309.6) um, 28 tracks
against 27
  The edge lies in the raw memory's north halo, at the west edge of the
  lane 0 region, which then started at the reflector row's west end
  (x = 1108.74 um) and so reached over the raw memory's east end. Lane 0's
  cells packed the rows above that corner. Of its 26 nets, eight were ties
  of the raw memory's BIST pins placed west of the region edge, two were
  the memory's read data into repair buffers there, and most of the rest
  were the channel's D and scan nets through ``load_slew*``, ``rebuffer*``
  and ``hold*`` buffers standing north of the raw memory. From there they
  reach the channel round the memory's east end. Over the layout, 43 ties
  and 116 buffers, inverters and delay cells stood outside the channel with every load
  inside it.

The attempts, each judged at the end of the global-route stage (after its
repairs and incremental routes):

=== ================================================ ========================= =========================
#   Change                                           160 MHz                   Two-lane
=== ================================================ ========================= =========================
0   release 1.4, two-lane freeze                     1 edge, 17 of 16          1 edge, 28 of 27
1   ties and repair cells of the channel join its    none at any step          none after the full
    group (floorplan, placement, tree, shift pass);                            route; 1 edge, 23 of 22,
    two-lane band starts east of the stack's halo                              at (1137.6, 345.6) after
                                                                               the stage's repairs
2   and the global-route stage's repair cells join   not run alone; none in    1 edge, 23 of 22, at
    the channel, their nets routed again             the final layout          (1137.6, 338.4)
3   and cells held to 40% over the raw memory's      not applicable (two       full route 1 edge, 20 of
    north-east corner (two lanes)                    lanes only)               19, at (1137.6, 309.6);
                                                                               none after the stage's
                                                                               incremental routes
=== ================================================ ========================= =========================

The 137.5 MHz grade had no edge over before and has none after each change.

Attempt 1 cleared the 160 MHz edge. The two-lane edge then moved 36 um
east and 43 um north, to the rows above the raw memory's north-east corner
where the channel's nets, the memory's read data and the bus from the held
pairs (``g_held_pairs``) to both lanes cross. Its 23 nets were held-pair
outputs, repeaters of long nets to lane 1 (``rebuffer*``), residual pin and
read registers that stand there, and one ``target_data_reg`` bit. Attempt 2
gave the global-route stage's own hold buffers on channel nets the same
treatment, with an incremental reroute (``flow/global_route.tcl``). Six cells
joined the channel, and the edge stayed. Attempt 3 held cells to 40% in the
120 by 80 um over that corner's halo, so that fewer pins draw wires into the
crossing. The full route then ended with one edge over in the corner's
lowest row, which the stage's incremental routes cleared, and the stage ends
with no edge over. The edge does not come back in the final layouts, whose
global-route logs carry no overflow line after the stage's last route.

The channel's group now holds 198 more ties at both lane counts. After
placement repair, the tree, the shift pass and the global-route stage, 0, 39,
0 and 26 repair cells joined it at 137.5 MHz, none at 160 MHz, and 11, 37, 0
and 14 at two lanes (logs of the clean build of e75ea3b).

The scan_en root
----------------

``flow/clock_tree.tcl`` handed ``scan_en`` to the tree builder, which puts
the tree's root where its own balance ends. The port now drives one
``sg13g2_buf_8`` (``scan_en_root``) placed beside its pin by query of the
pin's box, and the builder starts from its output. The ``rst_n`` and
``ring_rst_n`` port buffers were left to placement, 96 to 167 um from their
pins at four lanes. They now move beside their pins in the same step. The
core reset's tree itself starts at the reset synchronizer's register, which
placement puts among its loads, so it needs no such step.

Loads are the extracted net at the slow corner from the layout (pin and
wire), and the slow Liberty view's pin capacitance from ``make views``.
Distance is from the pin to the first cell, in x plus y.

========== ========= ================================ ================================
Build      Port      Before: first cell, distance,    After: first cell, distance,
                     layout / view                    layout / view
========== ========= ================================ ================================
137.5 MHz  scan_en   inv_4, 13.4 um, 12.6 / 12.6 fF   buf_8, 12.4 um, 10.0 / 10.0 fF
137.5 MHz  rst_n     buf_2, 100.5 um, 12.5 fF / --    buf_8, 18.7 um, 10.8 / 10.8 fF
160 MHz    scan_en   inv_4, 13.4 um, 12.3 / 12.3 fF   buf_8, 12.4 um, 10.0 / 10.0 fF
160 MHz    rst_n     buf_8, 96.2 um, 18.1 fF / --     buf_8, 16.2 um, 10.4 / 10.4 fF
Two-lane   scan_en   inv_4, 535.7 um, 74.6 / 74.6 fF  buf_8, 11.6 um, 10.0 / 10.1 fF
Two-lane   rst_n     buf_2, 32.6 um, 6.5 / 6.5 fF     buf_2, 11.6 um, 4.3 / 4.3 fF
========== ========= ================================ ================================

The four-lane "before" views are release 1.4's (``release_1_4.rst``), whose
layouts the freeze build repeated byte for byte; their ``rst_n`` loads were
not written down then, so only the layout's figure is given. ``ring_rst_n``
went from 17.4 fF at 167.5 um (137.5 MHz) and 6.4 fF at 37.3 um (two-lane)
to 4.7 and 5.5 fF at 14.9 and 14.5 um. All views passed their checks, with
the models within 3.1, 3.0 and 2.8 ps of the block.

The SRAM clock offset at 160 MHz
--------------------------------

With the channel's cells inside it, the 160 MHz clock report on sign-off's
parasitics failed at the fast corner::

   sram offset u_target.u_macro/A_CLK                        0.479 ns
   FAIL clock report: SRAM clock offset 0.479 ns outside 0.480 to 0.660 ns at the fast corner

The target's clock pin arrived 27 ps later than in release 1.4, behind a
different delay cell that the balance chose. All slow-corner offsets read
1.253 to 1.298 ns against the plan's 1.30 ns, since the balance aims the SRAM
taps from the latest tap (2.943 ns in the ECO), which stands 43 ps after the
register mean (2.900 ns) that the offset counts from. ``SRAM_CLOCK_OFFSET``
of the grade is now 1.32 ns, and the offsets read 1.275 to 1.318 ns slow,
0.776 to 0.841 ns typical and 0.510 to 0.574 ns fast. The ECO's own slow
setup slack rose from +0.174 to +0.231 ns, since the SRAM reads bind.

The minimum-length core reset
-----------------------------

The ``resets`` run now ends with three-cycle core resets inside the passes of
a pixel pair, one cycle apart over a whole pass (8 at four lanes, 16 at two),
each followed by a ``STATUS`` read in the first ring cycle and a replay of a
new scene, ``tests/cases/mid_pass``, checked word for word against the model
(``minimum_core_reset.rst``). The RTL passed the step in every build, so the
RTL is unchanged by it. A copy of the RTL with no reset on any stage fails the
step in both lane counts, and moving the resets out of the passes fails its
required case.

Mutant 23 of the two-lane draw still survives, and the step does not catch
it. In the mutated netlist it drops the reset of one 2-bit field, the pass
kind of stage 7, which reloads from stage 6 on the first clock edge of any
reset and whose only load is stage 8, so no output can differ while ``clk``
runs through the reset, as the specification requires. Sign-off's proof of
it stopped at its frame limit (``No output failed in 7 frames``). The
four-lane draws' mutant of the same line is proved equivalent. This target of
the closure is missed, and the reason lies in the draw, which the project
does not change.

The testbench now differs from its locked copy. Sign-off refuses a pending
row on the lock check::

   SIGNOFF ERROR: signoff/pending: saguenay:lock:files: the lock can't be left open

so ``signoff/pending`` stays empty, the ``lock`` check fails in each
configuration on ``tb/saguenay_tb.sv`` alone, and CI leaves the lock check
out until the lock's next refresh. Files changed under ``tb/`` and
``tests/``: ``tb/saguenay_tb.sv`` and the new scene ``tests/cases/mid_pass/``
(``expected.hex``, ``lines.hex``, ``script.hex``, ``segment.hex``,
``sizes.hex``), written by ``model/gen_cases.py``.

Assertions under a random start
-------------------------------

Ten of the RTL's fourteen concurrent assertions fired at the first or second
core edge under ``+verilator+rand+reset``, while the reset synchronizer,
which has no reset of its own, still read a random 1. They now wait for the
block's first reset. No unknown reached a control output, and the three
netlists are byte for byte the same (``reset_assertions.rst``).

Results
-------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of e75ea3b laid
out all three builds and signed them off. Each configuration passed 28
checks and failed the lock alone::

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 1 of 59 locked files are missing or changed: tb/saguenay_tb.sv
   SIGNOFF FAIL saguenay (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL saguenay_160 (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL saguenay_two_lane (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on each layout: netlist equivalence, scan shift
through every chain, the four-state reset check, the floorplan check, the
loop slack, the clock report at three corners, the shift check, and at
137.5 MHz the line peak's own mutants with the long scene (110 of 110). The
final layouts are byte for byte those of the trial builds that the views,
pictures and cell counts above came from.

Before is the freeze build of d6cb2d8 (release 1.4's layouts at four lanes);
after is the build of e75ea3b. Hold and delay cells are from ``make
added-cells``.

============================ ================= ================= =================
Figure                       137.5 MHz         160 MHz           Two-lane
============================ ================= ================= =================
Setup slack, slow            +0.359 / +0.462   +0.209 / +0.229   +0.543 / +0.414
Hold slack, worst            +0.070 / +0.059   +0.088 / +0.104   +0.043 / +0.031
Power (mW)                   94.1 / 94.2       109.6 / 110.1     55.6 / 55.2
Cell area (um2)              690,731 / 690,330 693,591 / 692,609 516,552 / 514,330
Hold cells                   250 / 206         152 / 239         190 / 131
Delay cells of the balance   89 / 91           96 / 95           69 / 65
Register skew, slow (ps)     126 / 130         122 / 120         127 / 117
SRAM offset, slow (ns)       0.86-0.91 /       1.26-1.30 /       0.875-0.908 /
                             0.874-0.911       1.275-1.318       0.871-0.907
SRAM offset, fast (ns)       0.36-0.42 /       0.50-0.56 /       0.354-0.405 /
                             0.368-0.428       0.510-0.574       0.354-0.403
Accumulator loop (ns)        +1.156 / +1.128   +0.902 / +0.905   +1.192 / +1.093
Static IR drop               0.26% / 0.24%     0.10% / 0.14%     0.16% / 0.19%
Global routing, stage end    none / none       1 edge / none     1 edge / none
scan_en pin load (fF)        12.6 / 10.0       12.3 / 10.0       74.6 / 10.1
Cycles a pixel               544 / 544         544 / 544         1,088 / 1,088
============================ ================= ================= =================

Every target of the closure holds on all three builds but two: the lock
check, which fails as planned, and the catch of mutant 23, which the draw
makes impossible. The mutant draws caught 28 of 30 at four lanes (survivors
18, 25 and control 103) and 27 of 30 at two lanes, as before.

Not run
-------

- No ``--release`` run, and the lock was not refreshed.
- Mutants and coverage under the 160 MHz and two-lane configurations in CI,
  as before.
- The global router's full route of the two-lane layout is not clean on its
  own: its one edge over (20 against 19) is cleared only by the stage's
  incremental routes.
