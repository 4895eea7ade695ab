Release 1.3
===========

Release 1.3 adds the line peak: bits 31:16 of each line word give the pixel
index of the line's highest score, the earliest of equal ones, and 0 for a
line without score words (*Saguenay-OSP interface*, section "Result
stream"). Release 1.2 and earlier send 0 there. The change is made as a
released block changes: the RTL, model, bench and case change is a patch
(``eco/line_peak.patch``) that make applies to a copy of the sources under
``build/eco/source``, and a scripted ECO stage (``flow/line_peak_eco.tcl``)
edits each grade's frozen release 1.2 routed database. ``rtl/``, ``tb/``,
``tests/cases/``, ``model/``, ``constraints/`` and the layout scripts and
settings of release 1.2 are unchanged, and both grades' release 1.2 layouts
still rebuild from them byte for byte.

The frozen layouts
------------------

The routed DEF of each grade's release 1.2 final layout, as
``eco/release_1_2.sha256`` holds it::

   867402e342cbda5c44a24365c96d6c8b483dd90e8566ae38c658e5ea94fc9502  grade 137 (137.5 MHz)
   93cc0fb539bbb2868be10824e84e564a9a0aa65820b9ff90a9134db58897a077  grade 160 (160 MHz)

``make signoff`` rebuilds both from an empty build folder and stops unless
the rebuilt DEF has this checksum (``make eco-start``); the DEF is then
copied to ``build/eco/start`` (``start_160``), the ``start`` of each ECO
configuration's frozen check, which the ECO never writes. Every clean
sign-off run below printed ``PASS frozen layout: the grade's final DEF is
release 1.2's`` for both grades.

The patch and its checks
------------------------

The patch changes ``result_packer`` (a 32-bit peak score and a 16-bit peak
index beside ``flagged_count``), the model and its unit test, the case
generator and every scene's expected words, and the bench, which follows
the peak over each line's score words and checks the field on every line
word of every run. The bench also holds each run to the line cases it was
written for: all-negative scores with the maximum past pixel 0, two equal
maxima, a one-pixel line, a line ending in a partial pixel, an unscored
line, a line with no complete pixel, a line without scores after a peaked
one, a core reset in a peaked line and the line after it, a line word held
back by ``result_ready``, and a line after an endmember block. The bench
copy reads its cases from the patched copy, so its runs keep release 1.2's
names.

Seen to fail on bad input: with the peak's compare made ``>=`` the bench
fails its partial run and the model's unit test fails.

Sign-off's mutant check draws 50 mutants over the whole design; the draw
under the ECO configuration held none of the line peak's lines. ``make
peak-mutants`` (``scripts/peak_mutants.py``) therefore mutates only those
lines, in the same terms (a bit of an operator, condition or register,
inverted or stuck, a lost reset or clear): 110 mutants, each run against
every bench run until one fails. Its first run failed with 12 survivors,
``peak_index`` bits 4 to 15 stuck at 0, since no line of the cases was
longer than 16 pixels. The ``bands_min`` scene then gained a line of 2033
pixels whose peak is its last pixel, at index 2032 (0x7F0). Now::

   survivor 311: peak_index[11] stuck at 0 (listed: needs a peak at pixel 2048 or later; ...)
   ...
   survivor 315: peak_index[15] stuck at 0 (listed: needs a peak at pixel 32768 or later; ...)
   PASS peak mutants: 105 of 110 mutants of the line peak logic caught, 5 listed as out of the runs' reach survived

Bits 11 to 15 stuck at 0 show only on a line with its peak at pixel 2048
or later; a case for bit 15 would need a line of 32,769 pixels, and the
bench's runs must stay under 40 seconds together. They stay listed in the
script, which fails if any of them is caught, so that the list cannot
outlive its cause. The reset and the clear of ``peak_score`` are left out
of the mutants by reading, not by proof: a line's first score word always
loads the peak, so its value before that word reaches no output.

The ECO stage
-------------

For each grade the stage reads the grade's frozen final database and the
changed logic synthesized alone (``eco/line_peak_logic.sv``), and writes
the ECO layout into ``build/eco/layout`` (``layout_160``):

* New cells go into free sites of the result packer's region; no start cell
  moves, is resized or is removed. The fillers under new cells come out and
  the finishing stage fills the rows again.
* The patch reads ``result_ready`` after the flow's input buffer, a delay
  gate, so the port meets no new logic.
* Each new flop hangs on the nearest leaf buffer of the ``clk`` tree that
  drives fewer than eight pins, is of drive 4 or more and has only buffers
  between it and the ``clk`` port, and stands within 25 um of that buffer.
  No clock tree cell is added, moved or changed.
* Reset and ``scan_en`` (review finding E1): each tree's 48 new pins hang on
  six new leaf buffers of eight pins under one node net of true polarity
  (with a branch buffer where that net had room for one load only); that
  net's kept flag is cleared for the connection and set again on it and on
  every new net and cell.
* Scan (E4): the 48 new flops join the ``clk`` chain whose link passes
  nearest, never chain 8 and never behind a synchronizer's first stage, and
  the stage writes the new chain list.
* The new and changed nets are repaired, routed incrementally and extracted;
  hold and setup are repaired on the extracted wires by new cells (start
  cells only by sizes that fit in place) for up to three rounds, aiming at
  the ECO's setup target plus 0.05 ns (+0.30 ns at 137.5 MHz, +0.05 ns at
  160 MHz).

The stage's own report on the ECO's extraction, from the whole sign-off
run (4450ae6):

=============================================== =============== ===============
Figure                                          137.5 MHz       160 MHz
=============================================== =============== ===============
Patch netlist cells                             519             518
Input buffers on frozen nets feeding the patch  20              20
New flops on the packer's own leaves            30 of 48        35 of 48
Farthest leaf buffer from a flop's logic place  368 um          300 um
Reset leaves (new)                              6, under the    6 and a branch
                                                root net        buffer
``scan_en`` leaves (new)                        6 and a branch  6 and a branch
                                                buffer          buffer
Chain taking the 48 new flops                   2: 634 to 682   1: 635 to 683
Setup slack, slow, before / after               +0.538 / +0.488 +0.178 / +0.110
Hold slack, slow / typical / fast, after        +0.139 / +0.096 +0.254 / +0.153
                                                / +0.064        / +0.078
Timing rounds                                   none needed     one (sizing)
Cells added / removed / resized / moved         565 / 0 / 0 / 0 582 / 0 / 0 / 0
Fillers under new cells                         793             826
Nets routed again (stage's count)               863             875
=============================================== =============== ===============

The router's report of the incremental routes (``route_drc.rpt``) lists no
violation in either grade, and sign-off later read 0 DRC markers and 0
router violations on both. The hold slacks are the start's: the ECO leaves no hold miss and adds no
hold cell (no delay gate among the added cells). At a shift clock of 25 MHz
the longest chain now loads in 683 cycles, 27.3 us, against 635 cycles,
25.4 us, in release 1.2. The stage's shift check on its extraction::

   137.5 MHz: scan_en setup slack 26.202 ns at the core clock's registers
              scan_en setup slack 26.764 ns at the ring clock's registers
              scan_en hold slack 0.344 ns, 0.505 ns at the ring clock's registers
              PASS shift check
   160 MHz:   scan_en setup slack 26.292 ns at the core clock's registers
              scan_en setup slack 26.884 ns at the ring clock's registers
              scan_en hold slack 0.431 ns, 0.523 ns at the ring clock's registers
              PASS shift check

The picture of the packer's region (``make eco-picture``, from the same
layouts, whose DEF the clean run reproduced byte for byte) marks the new
logic cells green and the new flops cyan:

.. image:: ../doc/eco_region.png

.. image:: ../doc/eco_region_160.png

The new logic sits in the middle of the packer's region, and the flops
stand beside their leaf buffers across it.

Attempts
--------

Attempt 1: 15f6836, clean ``make signoff``
  On a clean clone next to the locked limits both frozen layouts rebuilt
  with release 1.2's checksums and the ECO ran on each. Under the ECO
  configurations 25 (137.5 MHz) and 26 (160 MHz) checks passed, ``frozen``,
  ``equiv``, ``rtl``, ``drc``, ``lvs``, ``slack``, ``gatesim``, ``coverage``
  and ``mutants`` among them (137.5 MHz setup +0.497 ns, 575 cells added,
  none moved, resized or removed, 1,027 nets rerouted). It failed:

  * ``power`` and ``ir`` in both: the shared power workload names the run
    ``test=workload``, but the bench plusargs of the ECO descriptions
    carried ``+cases=``, which made the run ``test=workload,cases=cases``.
  * ``electrical`` in both: ``result_ready`` met new logic with no buffer,
    since the patch read the port's own net.
  * ``clocks`` at 137.5 MHz: a clock slew of 233.82 ps at the typical corner
    (limit 150 ps) on eight pins of one leaf net; the own clock report gave
    a register skew of 262 ps on ``clk`` (target 150 ps). New flops had been
    drawn halfway to their leaf buffer, up to 368 um away, and six of them
    hung on one leaf.

Attempt 2: flops beside their leaf, 160 MHz aim
  The bench copy's default cases became the patched copy's, the patch reads
  ``result_ready`` after its input buffer, and each new flop stands within
  25 um of its leaf buffer. At 137.5 MHz sign-off's ``clocks`` check then
  read 175.43 ps on the eight pins of a leaf whose buffer is a ``buf_1``,
  sized for its two flops, which had taken six new ones. At 160 MHz the ECO
  added 717 cells, past the budget of 700: with the grade's ECO margin of
  0.15 ns, two buffering rounds took the worst slack from +0.103 to
  +0.107 ns for about 150 cells. With the aim at +0.05 ns the stage stopped
  after one sizing round at +0.110 ns and 582 cells, and sign-off's
  ``clocks``, ``electrical`` and ``slack`` checks passed on it (setup
  +0.143 ns).

Attempt 3: leaves of drive 4 or more (4450ae6)
  Only leaf buffers of drive 4 or more take new flops. At 137.5 MHz
  sign-off's ``clocks``, ``electrical``, ``slack``, ``parasitics`` and
  ``power`` checks passed on the new layout, and the own clock report on
  that run's parasitics read a register skew of 132 ps (slow) and 124 ps
  (typical). The 160 MHz layout was the same as attempt 2's. This is the
  release's layout.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 4450ae6, next
to the locked limits, rebuilt both frozen layouts, ran the ECO on each and
signed off both ECO layouts side by side in 70 minutes. Each grade's
summary::

   SIGNOFF PASS saguenay_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS release 1.2 layout (859 s)
   PASS line peak ECO (57 s)
   PASS synthesized netlist equivalence (11 s)
   PASS sign-off (2864 s)
   PASS scan shift (5 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (5 s)
   PASS accumulator loop slack (4 s)
   PASS clock report (6 s)
   9 passed, 0 failed

   SIGNOFF PASS saguenay_160_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS release 1.2 layout (1204 s)
   PASS line peak ECO (71 s)
   PASS synthesized netlist equivalence (13 s)
   PASS sign-off (2886 s)
   PASS scan shift (4 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (4 s)
   PASS accumulator loop slack (4 s)
   PASS clock report (8 s)
   9 passed, 0 failed

Both rebuilt DEFs printed ``PASS frozen layout: the grade's final DEF is
release 1.2's``. Excerpts of the sign-off reports, the same in both
configurations unless a grade is named::

   frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
   frozen  listed: 0 frozen.except names that match no change
   equiv   5211 of 5211 registers' next states proved equal to the synthesised netlist
   equiv   85 of 85 outputs proved equal to the synthesised netlist
   goals   cells_moved 0 (at most 0); cells_added 565, 582 (at most 700)
   goals   power_mw 94.113 (at most 96), 109.77 (at most 111.7)
   goals   cell_area_um2 6.9405e+05, 6.9463e+05 (at most 7e+05)
   mutants 29 of 30 caught; control 19 of 20 caught
   137.5 MHz setup/func/slow: 0.50463 ns, u_ring_station.u_registers.access_state[0] to response_data[12]
   137.5 MHz hold/func/fast:  0.06253 ns, reflector_pin_data[63] to u_reflector_odd.u_macro/A_DIN[63]
   160 MHz   setup/func/slow: 0.14272 ns, u_result_packer.score_head[1] to u_result_packer.peak_score[29]
   160 MHz   hold/func/fast:  0.06217 ns, pixel_data[11] to u_pixel_buffer.buffer_data[1][11]

Sign-off's figures of the ECO: ``cells_removed`` 0 and 0, ``cells_resized``
0 and 0, ``nets_rerouted`` 1,005 and 1,033 (its count includes nets whose
pins changed without a new route, so it is above the stage's own).

At 137.5 MHz the worst setup path is release 1.2's, inside the ring
station, 48 ps slower than its +0.553 ns there; we did not trace where the
48 ps went.
At 160 MHz the worst path is now the line peak's own compare, from the
packer's score head to a peak score flop, at +0.143 ns, 20 ps under
release 1.2's worst.

The own clock report on sign-off's parasitics::

   137.5 MHz  clock clk   5125  2.487  2.564  2.619  0.132   (slow)
              sram offset window 0.800 to 1.000 ns, measured 0.883 to 0.918 ns
              sram offset window 0.490 to 0.640 ns, measured 0.560 to 0.612 ns
              sram offset window 0.320 to 0.440 ns, measured 0.376 to 0.432 ns
              loop setup slack 1.337 ns
   160 MHz    clock clk   5125  2.769  2.840  2.898  0.129   (slow)
              sram offset window 1.200 to 1.400 ns, measured 1.238 to 1.297 ns
              sram offset window 0.730 to 0.940 ns, measured 0.753 to 0.816 ns
              sram offset window 0.480 to 0.660 ns, measured 0.501 to 0.555 ns
              loop setup slack 0.887 ns

The run recorded its figures in ``runs/signoff.csv`` under each ECO
configuration's name, beside release 1.2's rows. The commit that records
them, d8be772, is release 1.3; its layout inputs are those of 4450ae6.

The same clone, brought to d8be772 (a fast-forward that changed no layout
input), then ran ``signoff run signoff/saguenay_eco.toml --release`` and
``signoff run signoff/saguenay_160_eco.toml --release`` on that build, side
by side, each with its own output folder, in 25 minutes::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_160_eco: 31 passed; not applicable: rebuilt, levels, faults

``make views`` on the same build, with d8be772's scripts, wrote both
grades' views and passed every check; the abstract checks read as in
release 1.2 (outline, 69/67/58/0 signal pins, 36 ``VDD`` and 32 ``VSS``
straps, obstructions), and the timing models matched the block within
2.6 ps (137.5 MHz) and 1.1 ps (160 MHz).

CI (``.ci/run`` on a clean clone with an empty HOME) passed on d8be772: 20
passed, 0 failed, in 12 minutes, on the machine that ran the two
``--release`` runs at the same time. The 137.5 MHz grade's steps took
282 s for release 1.2's function checks (coverage and mutants included) and
338 s for the patched copy's, and the 160 MHz grade's line peak mutants
377 s. A first CI run on 4450ae6, with the line peak mutants still on the
137.5 MHz side and a sign-off run beside it, also passed all 20 steps but
took 17 minutes 51 seconds; e2be2f5 moved them to the 160 MHz side.

Before and after
----------------

Release 1.2 against release 1.3 in each grade, sign-off's figures from the
whole sign-off runs (399a50f for release 1.2, 4450ae6 for release 1.3), the
clock figures from the own clock report on their parasitics.

=========================================== ========= ========= ========= =========
Figure                                      1.2,      1.3,      1.2,      1.3,
                                            137.5 MHz 137.5 MHz 160 MHz   160 MHz
=========================================== ========= ========= ========= =========
Worst setup slack, slow corner (ns)         +0.553    +0.505    +0.163    +0.143
Worst hold slack (ns)                       +0.063    +0.063    +0.062    +0.062
Workload power (mW)                         93.8      94.1      109.4     109.8
Cell area (um2)                             686,271   694,053   686,660   694,630
Hold cells                                  258       258       72        72
Delay cells of the balance                  90        90        78        78
``clk`` register sinks                      5,077     5,125     5,077     5,125
Register skew on ``clk`` (ps)               130       132       129       129
Latest register clock arrival (ns)          2.617     2.619     2.898     2.898
Accumulator loop slack (ns)                 +1.337    +1.337    +0.887    +0.887
Static IR drop, worst                       0.22%     0.22%     0.10%     0.10%
Longest scan chain (flops)                  635       682       635       683
=========================================== ========= ========= ========= =========

The hold cells and delay cells of the balance are release 1.2's counts: the
ECO added neither (no delay gate among its cells, and the frozen check
found no change to the clock tree but the listed new sinks).

Not run, or open
----------------

* Five mutants of the line peak survive, listed in
  ``scripts/peak_mutants.py`` with their reason (``peak_index`` bits 11 to
  15 stuck at 0, out of the runs' reach).
* The two known mutant survivors of sign-off's draw (25 and 103) survive
  under both ECO configurations as under release 1.2's.
* ``make signoff-frozen`` (sign-off of release 1.2's layouts under their own
  configurations) was not run in this release; the rebuilt layouts'
  checksums equal release 1.2's, whose sign-off stands in
  ``runs/release_1_2.rst``.
* The 48 ps that the 137.5 MHz grade's worst path lost was not traced to
  its cause.
