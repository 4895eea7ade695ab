Release 1.4
===========

Release 1.4 takes the line peak into the RTL. Release 1.3 shipped it as a
scripted ECO on release 1.2's frozen databases; the main line now holds the
function that shipped, so that the next tape-out and the two-lane
derivative start from it. Both grades are laid out again from the RTL by
the normal flow and signed off under ``signoff/saguenay.toml`` and
``signoff/saguenay_160.toml``. Nothing changes at the ports: bits 31:16 of
each line word give the line's peak, as in release 1.3.

The fold
--------

``eco/line_peak.patch`` was applied with ``patch -p1`` to ``rtl/``,
``model/``, ``tb/`` and ``tests/cases/`` (eb955e9). To show that these
folders are release 1.3's function, we applied the same patch in scratch
trees to release 1.2's files (ccf5949) and to release 1.3's (d8be772),
and compared with ``diff -r``:

=============================================== ==========================
Comparison                                      Result
=============================================== ==========================
release 1.2 + patch against release 1.3 + patch equal
release 1.3 + patch against the patched copy    equal
that release 1.3's sign-off build wrote
(``build/eco/source``)
``rtl/`` after the fold against release 1.2 +   equal
patch
``model/`` likewise                             equal
``tests/cases/`` likewise                       equal
``tb/`` likewise                                one line differs
=============================================== ==========================

The line is the bench's default case folder, which the patch had set to the
copy under ``build/eco/source``; the fold sets it back to ``tests/cases``,
as the locked bench has it (design review, L1). ``signoff lock`` then
passed: ``LOCK PASS``, 0 of 59 locked files missing or changed.

The ECO's patch, changed-logic module and constraints, the ECO stage
(``flow/line_peak_eco.tcl``), both ECO configurations, the frozen
checksums, the ECO's make targets and CI steps, and the ECO's synthesis
script and make include left the main line (eb955e9, f670d6f). Release 1.3
is rebuilt from its release commit, as the README says.

The long peak scene
-------------------

Release 1.3 left five mutants of the line peak alive: ``peak_index`` bits
11 to 15 stuck at 0, which show only on a line whose peak lies at pixel
2048 or later. The scene ``peak_high`` (``tests/peak_cases``, written by
``model/gen_cases.py``) holds a 4-band line of 63,489 pixels whose highest
score is its last, so the line word reads peak 0xF800. With the opening
line that is 63,492 beats and 63,492 result words, inside the bench's
65,536, at K = 1 (design review, L2). The bench ran it in 1,019,896 cycles,
about 45 s. Its first run as ``+test=k1`` failed on the bench's own case
check (``no scored line after an endmember block that followed a line``),
which the ``k1`` run demands; it runs as ``+test=bands_min
+scene=peak_high +cases=tests/peak_cases``, a run with no such demand.

``make peak-mutants-long`` runs the line peak's own mutants with that scene
after the bench's twelve runs, on the main design description, and is a
step of ``make signoff`` (137.5 MHz side). Its first run::

   PASS peak mutants: 110 of 110 mutants of the line peak logic caught

in 8 minutes, the five of bits 11 to 15 among them, each caught by the long
scene. ``make peak-mutants`` (CI) leaves those five out and prints each
with its reason::

   not run 315: peak_index[15] stuck at 0 (needs a peak at pixel 32768 or later; ...)
   PASS peak mutants: 105 of 110 mutants of the line peak logic caught, 5 not run here since only the long scene reaches them

CI on a clean clone of f670d6f with an empty HOME passed: 18 passed, 0
failed, in 9 minutes 22 seconds.

Both grades from the RTL
------------------------

The grades' settings are release 1.2's; the only change to the flow is
the ECO stage's leaf trim (b5080cd, attempt 2 below), which the first
sign-off's clock report called for. ``make all`` on eb955e9's sources gave
both layouts in 22 minutes, and each clean sign-off run below rebuilt them
byte for byte (final DEF sha256 ``2c0051416571e73a...`` at 137.5 MHz and
``2ec0504ea954757d...`` at 160 MHz on b5080cd).

The flow's ECO stage on b5080cd, on its own extraction of the routed
layout:

=============================================== =============== ===============
Figure                                          137.5 MHz       160 MHz
=============================================== =============== ===============
Setup slack, slow, before / after               +0.126 / +0.353 -0.390 / +0.213
Hold slack, fast, before / after                +0.070 / +0.070 +0.062 / +0.075
Register skew on ``clk``, before / after        0.211 / 0.127   0.198 / 0.124
Leaf buffers resized for the skew               2               5
Cells inserted / removed / resized / moved      22 / 21 / 178   120 / 8 / 167
                                                / 6             / 1
Nets routed again                               303             467
Shift check                                     pass            pass
=============================================== =============== ===============

Synthesis gave 35,901 cells at 137.5 MHz and 35,923 at 160 MHz. Scan
stitching now spreads the packer's flops over the chains: the eight ``clk``
chains hold 640 or 641 flops each in both grades, against 635 in release
1.2 and 682 or 683 after the ECO.

The packer's region and the compare path
----------------------------------------

``make peak-path`` reads where the line peak's flops stand and times its
paths, on the placed layout with ideal clocks and the placement estimate,
and on the routed layout with the ECO stage's slow extraction::

   137.5 MHz, routed
   placement result packer flops   433 flops in x   212.6 to   928.3, y  136.1 to  332.6 um
   placement line peak flops        48 flops in x   463.7 to   679.2, y  211.7 to  287.3 um
   path into peak_score            slack   1.152 ns from u_result_packer.score_head[0] to u_result_packer.peak_score[7]
   path into peak_index            slack   1.051 ns from u_result_packer.score_head[0] to u_result_packer.peak_index[6]
   path peak_index onward          slack   4.720 ns from u_result_packer.peak_index[15] to u_result_packer.skid_data[31]

   160 MHz, routed
   placement line peak flops        48 flops in x   421.4 to   622.1, y  207.9 to  275.9 um
   path into peak_score            slack   0.794 ns from u_result_packer.score_head[0] to u_result_packer.peak_score[4]
   path into peak_index            slack   0.719 ns from u_result_packer.score_head[0] to u_result_packer.peak_index[7]

On the placed layouts the compare path read +1.465 ns (137.5 MHz) and
+0.737 ns (160 MHz). The flow placed the 48 flops in the middle of the
packer's region, beside the score queue that feeds them, and built the
clock tree over them; the ECO had had to stand each beside a leaf buffer of
release 1.2's tree. The compare path,
the 160 MHz grade's worst path in release 1.3 (+0.143 ns at sign-off), now
has 0.72 ns in hand on the flow's extraction, and the repair worked on it
with the rest. The region's picture (``make region-picture``) marks the
packer's flops green and the line peak's cyan:

.. image:: ../doc/packer_region.png

.. image:: ../doc/packer_region_160.png

Global routing
--------------

At 137.5 MHz the global router ended with no edge over its adjusted
capacity. At 160 MHz it stopped after ten rounds with one::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Metal2          271527         52648           19.39%             0 /  1 /  1

The edge is vertical, at (1195.2, 504.0) to (1202.4, 511.2) um, on the
south-east corner of the raw pixel macro, where the target pin channel's
nets leave its east mouth and turn south. Seventeen nets cross it against a
capacity of 16: four ``target_data_reg`` bits, and the D inputs of
``target_pin_data`` and ``target_pin_mask`` flops through repair buffers
(``rebuffer*``, ``remap*``) that the 6.25 ns repair added. Release 1.2's
160 MHz layout had none there. The router leaves such an edge because it
still has free tracks, and detailed routing ended with 0 violations. We
made no attempt on it: the demand is set by the floorplan's channel mouth,
which both grades share, so any change means a new layout and sign-off of
both. It stays open against the project's target of no overflow.

Left open by release 1.3
------------------------

The 137.5 MHz worst path
  The path is the same in release 1.2 and 1.3,
  ``u_ring_station.u_registers.access_state[0]`` to ``response_data[12]``.
  Sign-off's timing of the rebuilt release 1.2 layout (``--only timing``)
  read +0.5527 ns, and release 1.3's +0.5046 ns. The ECO hung the new flop
  ``peak_score[23]`` on the launch flop's own leaf buffer and
  routed new nets beside the leaf's parent branch. The leaf went from 7 to 8
  loads (35.6 to 44.6 fF) and 14.5 ps slower, the launch clock arrived
  27 ps later (2.587 to 2.615 ns) with a slew of 94 ps against 79 ps, which
  added 8 ps of clock to output, and the unchanged data path gained 16 ps of
  neighbour capacitance on its slow ``nand4_1`` and ``nand3_1`` stages. The
  capture clock moved 3 ps. The ECO's own extraction had shown it
  (+0.538 to +0.488 ns), above its aim, so no repair ran.

The 160 MHz grade's lower IR drop
  The 137.5 MHz worst point (2.70 mV, 0.22%) lies in a 40 um pocket
  between two placement blockages west of ``u_reflector_even``, whose VDD
  rails reach the grid only through a short TopMetal1 piece. At 137.5 MHz
  placement put 27 cells drawing 0.10 mW there (seven ``reflector_data_reg``
  flops, a ``buf_16`` clock leaf, hold and slew buffers), and about 85 uA
  runs through that piece; at 160 MHz the pocket held only fillers and tie
  cells. Without the pocket the 137.5 MHz worst point is VSS at 1.40 mV
  (0.12%) against 1.24 mV at 160 MHz; that remainder was not traced. Both
  stand far inside the 3% limit.

The 160 MHz grade's smaller ``scan_en`` load
  In both grades ``scan_en`` drives one cell, the root inverter of its tree
  (``clkbuf_0_scan_en``, ``inv_4``). At 137.5 MHz the tree builder left it
  529 um into the die, so the port sees 59 fF of wire and the 10.6 fF pin
  (70.7 fF in the hand-off Liberty); at 160 MHz it stands beside the pin
  (12.6 fF) and the long wire lies behind it. The 160 MHz tree log has one
  move of a kept input buffer toward its port that the 137.5 MHz log lacks;
  that it is this cell is likely but was not confirmed.

These figures come from the release 1.3 sign-off build and a timing run of
the rebuilt release 1.2 layout; they were read from its reports, and no IR
run was repeated.

Sign-off
--------

Attempt 1: 5c16e93, clean ``make signoff SIGNOFF_ARGS=--record``
  On a clean clone next to the locked limits both grades were laid out from
  the folded RTL and signed off side by side in 79 minutes. Both
  configurations gave ``SIGNOFF PASS`` with 29 checks (137.5 MHz setup
  +0.359 ns, 160 MHz +0.208 ns), and every own check passed but one: the
  160 MHz grade's clock report at the slow corner, on sign-off's
  parasitics::

     clock clk              5125    2.809    2.896    2.959    0.150
     FAIL clock report: register skew on clk 0.150 ns, target 0.150 ns

  The earliest registers sat on one accumulator leaf (2.809 ns) and the
  latest on one lane 2 leaf with 113 ps of slew (2.959 ns). The ECO stage's
  trim balances the taps' means, whose spread it had taken to 0.067 ns,
  and does not see single leaves.

Attempt 2: b5080cd, the leaves trimmed
  The ECO stage now also sizes the leaf buffer of the latest register up,
  or that of the earliest down, while the register skew on its extraction
  is over 130 ps (sign-off's parasitics had read 8 to 11 ps more than the
  flow's extraction on attempt 1's layouts). It resized 2 leaves at
  137.5 MHz and 5 at 160 MHz. Before the clean run, sign-off's parasitics
  of the new 160 MHz layout (``--only parasitics``) gave a register skew of
  122 ps in the clock report. This is the release's layout.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of b5080cd, next
to the locked limits, built both grades and signed them off side by side
in 80 minutes. Each grade's summary::

   SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS synthesized netlist equivalence (8 s)
   PASS sign-off (3042 s)
   PASS scan shift (2 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (3 s)
   PASS accumulator loop slack (3 s)
   PASS clock report (5 s)
   PASS line peak mutants with the long scene (437 s)
   8 passed, 0 failed

   SIGNOFF PASS saguenay_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS synthesized netlist equivalence (8 s)
   PASS sign-off (2906 s)
   PASS scan shift (3 s)
   PASS four-state reset check (0 s)
   PASS floorplan check (4 s)
   PASS accumulator loop slack (3 s)
   PASS clock report (6 s)
   7 passed, 0 failed

The synthesized netlist equivalence is eqcheck's proof of each grade's new
netlist against the RTL, which is release 1.3's patched RTL file for file
(section "The fold"); both ended ``Verdict: EQUIVALENT (exit 0)``. The line
peak mutants read ``PASS peak mutants: 110 of 110 mutants of the line peak
logic caught``. Excerpts of the sign-off reports, the same in both grades
unless a grade is named::

   equiv   5211 of 5211 registers' next states proved equal to the synthesised netlist
   equiv   85 of 85 outputs proved equal to the synthesised netlist
   goals   power_mw 94.063 (at most 96), 109.63 (at most 111.7)
   goals   cell_area_um2 6.9073e+05, 6.9359e+05 (at most 7e+05)
   goals   bench_cycles_per_pixel 544
   mutants 29 of 30 caught; control 19 of 20 caught
   137.5 MHz setup/func/slow: 0.3589 ns, u_residual_bank0_lanes23.u_macro to residual_data_reg[76]
   137.5 MHz hold/func/fast:  0.0703 ns, scan_in[8] to u_ring_station.u_ring_reset.stage1
   160 MHz   setup/func/slow: 0.2087 ns, u_sequencer.stages[3][13] to u_lane[3].u_reflection_lane.y_reg[20]
   160 MHz   hold/func/fast:  0.0883 ns, pixel_data[12] to u_pixel_buffer.buffer_data[1][12]

The own clock report and loop slack on sign-off's parasitics::

   137.5 MHz  clock clk   5125  2.427  2.482  2.553  0.126   (slow)
              sram offset window 0.800 to 1.000 ns, measured 0.859 to 0.912 ns
              sram offset window 0.490 to 0.640 ns, measured 0.531 to 0.593 ns
              sram offset window 0.320 to 0.440 ns, measured 0.356 to 0.421 ns
              loop setup slack 1.156 ns
   160 MHz    clock clk   5125  2.831  2.896  2.954  0.122   (slow)
              sram offset window 1.200 to 1.400 ns, measured 1.263 to 1.298 ns
              sram offset window 0.730 to 0.940 ns, measured 0.762 to 0.821 ns
              sram offset window 0.480 to 0.660 ns, measured 0.501 to 0.559 ns
              loop setup slack 0.902 ns

At 137.5 MHz the worst setup path is now an SRAM read, the residual bank 0
macro of lanes 2 and 3 into its read register, +0.359 ns. Release 1.2's
worst, the ring station path, is +0.392 ns on this layout. Both keep the
grade's +0.25 ns. The run recorded its figures in ``runs/signoff.csv``; the
commit that records them, 1c0a295, is release 1.4, and its layout inputs
are those of b5080cd.

The same clone, brought to 1c0a295 (a fast-forward that changed no layout
input), then ran ``signoff run signoff/saguenay.toml --release`` and
``signoff run signoff/saguenay_160.toml --release`` on that build, side by
side, each with its own output folder, in 38 minutes::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` on the same build, with 1c0a295's scripts, wrote both
grades' views and passed every check: the abstract checks as in release
1.2 (outline, 69/67/58/0 signal pins, 36 ``VDD`` and 32 ``VSS`` straps,
obstructions), both SDCs plain with every object matched, and the timing
models within 3.0 ps (137.5 MHz) and 3.2 ps (160 MHz) of the block.
``scan_en`` now loads its pin with 12.6 fF in both grades' slow models: the
root inverter of its tree stands beside the pin in both layouts.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on f670d6f (18
passed, 9 minutes 22 seconds) and on b5080cd (18 passed, 8 minutes 16
seconds, beside the clean sign-off run's layouts).

Before and after
----------------

Sign-off's figures from the whole sign-off runs (399a50f for release 1.2,
4450ae6 for release 1.3, b5080cd for release 1.4); the clock figures come
from the own clock report on their parasitics, and the cell counts from
``make added-cells``.

=========================================== ========= ========= ========= ========= ========= =========
Figure                                      1.2,      1.3,      1.4,      1.2,      1.3,      1.4,
                                            137.5 MHz 137.5 MHz 137.5 MHz 160 MHz   160 MHz   160 MHz
=========================================== ========= ========= ========= ========= ========= =========
Worst setup slack, slow corner (ns)         +0.553    +0.505    +0.359    +0.163    +0.143    +0.209
Worst hold slack (ns)                       +0.063    +0.063    +0.070    +0.062    +0.062    +0.088
Workload power (mW)                         93.8      94.1      94.1      109.4     109.8     109.6
Cell area (um2)                             686,271   694,053   690,731   686,660   694,630   693,591
Utilization, cells and macros               52.4%     52.8%     52.6%     52.5%     52.8%     52.7%
Hold cells                                  258       258       250       72        72        152
Delay cells of the balance                  90        90        89        78        78        96
``clk`` register sinks                      5,077     5,125     5,125     5,077     5,125     5,125
Register skew on ``clk`` (ps)               130       132       126       129       129       122
Latest register clock arrival (ns)          2.617     2.619     2.553     2.898     2.898     2.954
Accumulator loop slack (ns)                 +1.337    +1.337    +1.156    +0.887    +0.887    +0.902
Static IR drop, worst                       0.22%     0.22%     0.26%     0.10%     0.10%     0.10%
Longest scan chain (flops)                  635       682       641       635       683       641
Global routing, edges over capacity         0         --        0         0         --        1
=========================================== ========= ========= ========= ========= ========= =========

Release 1.3's global routing was incremental, on the ECO's nets alone. The
137.5 MHz worst IR point is again in the 40 um pocket west of
``u_reflector_even`` (3.08 mV at (1256.9, 733.3) um), which this layout's
placement filled again. The 160 MHz grade has more hold cells than in
release 1.2 (152 against 72) and more delay cells in its balance (96
against 78), both under their bars of 300 and 100; we did not trace why.

Not run, or open
----------------

* Global routing at 160 MHz: one gcell edge one track over its adjusted
  capacity at the target pin channel's east mouth (section "Global
  routing"), against the project's target of none. No attempt was made on
  it; it is listed in the README as open.
* The two known mutant survivors of sign-off's draw (25 and 103) survive
  in both grades, with their reasoning in ``runs/function_checks.rst``.
* Release 1.3's ECO layouts are not rebuilt on the main line; they rebuild
  from d8be772, whose record is ``runs/release_1_3.rst``.
* The 160 MHz grade's rise in hold cells and delay cells, the 137.5 MHz
  grade's lower setup slack (+0.359 against +0.553 ns) and the remainder
  of the IR difference between the grades were not traced.
* The measurements of release 1.3's items (section "Left open by
  release 1.3") reran no IR analysis and did not confirm which cell the
  160 MHz tree log's port move names.
