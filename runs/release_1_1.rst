Release 1.1
===========

Release 1.1 keeps the RTL, outline, pins, clocks and targets of release 1.0
and takes power, area and buffers out of the layout. The SRAMs are clocked
ahead of the registers by a designed offset, ``scan_en`` has a tree of its
own and is timed in shift mode's terms, the clock gates drive their
registers through a strong buffer, the taps are balanced by the kit's delay
cells and trimmed on the extracted wires by every combination of sizes, and
the leaf and branch buffers of the clock are one size smaller.

Where the area and power went
-----------------------------

``power_area_1_0.rst`` splits the workload power and the added cells of the
release 1.0 layout, rebuilt clean from 71fca53. It ordered the work:

* 1,085 hold cells, 1,018 of them in chains to SRAM inputs (737 at
  ``A_DIN``, 192 at ``A_BM``, 82 at ``A_ADDR``), and 252 delay buffers in
  front of the clock taps: the SRAMs were clocked with the registers, and
  the gated taps set an aim that every other tap was padded up to.
* 1,788 cells (15,671 um2) on ``scan_en``, in repeater chains that
  functional repair timed at the core clock.
* 17.5 mW of clock network, 11.3 mW of it in the leaf buffers, against
  33.0 mW of registers, 32.5 mW of SRAMs and 16.5 mW of logic.

Levers
------

Each lever was judged on a full layout of the working tree (trial N below),
on the ECO stage's extraction of its routed design, and its power by
sign-off's power check alone (``signoff run ... --only power``) on that
layout. The trials ran from one clean build folder each, at four threads.

SRAM clock offset
  The SRAM taps hang on the trunk above their stations and aim at the
  register aim less 0.90 ns (specification, "SRAM clock offset"). On trial 2
  (SRAM taps on the second level) the hold cells fell from 1,085 to 279 and
  the area from 713,856 to 688,886 um2. Once the gate buffers brought the
  gated taps forward, SRAM taps on the second level would have set the aim
  (trial 5); on the first level they come out 0.86 to 0.96 ns ahead
  (trial 12, every corner within its window).

``scan_en`` tree and shift timing
  The tree script takes out ``scan_en``'s 910 repeaters and the tree
  builder buffers it. The functional flow holds it low, a pass in shift
  mode after the tree repairs hold, and the ECO stage checks it on the
  extracted wires. The same first repair had rebuilt the core reset's tree
  into chains 30 buffers deep (trial 5: -0.013 ns of recovery slack left
  after the ECO, 6.6 ns of reset path), so both trees are kept from repair
  (trial 7: 4.44 ns of recovery slack).

Clock gates and the aim
  The gated taps set the aim. Under the bare gate cell the builder hung
  four levels of inverters, 0.6 ns later than a plain tap. A buf_16 beside
  each gate now drives its registers (trial 5 on). Cloning gates in groups
  of 64 instead of 120 gave 15 more gated taps and more delay cells
  (trial 4: 277). Moving the latest taps one trunk level up loaded the trunk
  nodes and made every station later where 21 taps moved (2.188 to
  2.224 ns on trial 11), so the flow takes such moves back and logs it. On
  the release layout 12 taps moved and the latest came from 2.241 to
  2.204 ns.

Delay cells in the balance
  buf_4 delay buffers of 0.13 ns were the only step in release 1.0. The
  balance now uses the kit's delay cells (about 0.55, 0.26 and 0.18 ns) with
  buffers and tap sizes for the rest, and a tap that drives one gate may be
  a buf_2 or buf_1. The ECO stage trims the taps by every combination of
  sizes of the tap and its delay cells, which keeps every wire, and builds
  again the delay cells of a tap still more than 40 ps off. Single size
  steps had stalled at 100 to 130 ps of tap spread, because a larger tap
  cell can make its tap later (trials 11, 15, 17); a full balance in the
  ECO stage spread the taps wider than it found them (trials 7 to 9).

Clock cell sizes
  Leaf buffers go from buf_8 to buf_4 and branch buffers from buf_16 to
  buf_8, except where a load's slew would pass 120 ps. The clock group of
  sign-off's power check fell from 17.1 mW (trial 2) to 14.8 mW (trial 9,
  which also had the gates' drive buffers), and to 13.0 mW on the release
  layout, whose gates are cloned in groups of 120.
  ``repair_timing -recover_power`` after the post-tree repair saved 0.05 mW
  more and left -0.78 ns before the ECO stage (trial 13); it is not used.

Hold and setup margins
  The hold margins before routing come from the measured gap between the
  global router's estimate and the extracted wires (``hold_gap_1_0.rst``):
  0.08 ns everywhere, nothing more at the SRAM inputs, and the typical
  corner is repaired too. The ECO stage repairs setup to 0.3 ns on the
  extracted wires, where long nets on single-drive cells came out up to
  0.3 ns slower than estimated (trial 11: +0.123 ns, trial 12: +0.639 ns).

Trials
------

Figures of the ECO stage's report and the project's scripts on each trial's
build. Setup is the worst slack at the slow corner on the ECO stage's
extraction, skew the clock report's register skew at the slow corner on the
same parasitics.

===== ================================= ===== ===== ======= ====== ==== =====
Trial Change                            Delay Hold  Area    Setup  Skew Power
                                        cells cells (um2)   (ns)   (ps) (mW)
===== ================================= ===== ===== ======= ====== ==== =====
1.0   release 1.0, rebuilt from 71fca53 252   1,085 713,856 +0.170 137  99.52
2     SRAM offset, ``scan_en`` tree     173   279   688,886 +0.439 --   98.03
4     gate groups of 64                 277   --    --      +0.144 --   --
5     gate buffers, clock sizes,        149   312   687,503 +0.013 196  --
      typical corner, offset 1.0 ns
9     delay cells, offset 0.90 ns       99    413   --      +0.228 --   95.50
11    ECO trims before delay cells      128   269   692,362 +0.123 139  95.53
12    ECO setup margin 0.3 ns           122   218   692,437 +0.639 166  95.54
13    one balance round, recover power  91    227   689,037 +0.391 --   95.48
18    gate groups of 120, full trims    91    227   686,685 +0.470 127  93.59
19    ECO rebuilds of far taps, two     90    258   686,271 +0.538 118  --
      extra delay cells (d86358b)
===== ================================= ===== ===== ======= ====== ==== =====

Trials 1, 3, 6, 8, 10, 14, 16 and 17 were stopped, repeated another one's
code, or differed only in a setting that a later trial replaced. Trial 19
ran the code of d86358b, and the build of the whole sign-off below, from a
clean clone of that commit, came out the same, tap by tap in the ECO
stage's report.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of d86358b, next to
the locked limits, rebuilt every level from an empty build folder in 82
minutes::

   PASS  slack        36 of 36 items passed, 676 s
   PASS  power        4 of 4 items passed, 2159 s
   PASS  ir           2 of 2 items passed, 2873 s
   PASS  drc          3 of 3 items passed, 3705 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS sign-off (3710 s)
   PASS scan shift (3 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (3 s)
   PASS accumulator loop slack (3 s)
   PASS clock report (7 s)
   7 passed, 0 failed

The goals read ``power_mw 93.795 (at most 96)`` and ``cell_area_um2
6.8627e+05 (at most 7e+05)``. The worst setup path at the slow corner is
inside the ring station (``access_state[0]`` to ``response_data[12]``,
+0.553 ns), and the worst hold path runs into an SRAM data input at the fast
corner (``reflector_pin_data[63]`` to ``A_DIN[63]``, +0.063 ns). The SRAM
read paths, which set the worst slack of release 1.0, read +0.837 ns on the
ECO stage's extraction (``make sram-timing``). The clock report on
sign-off's parasitics::

   clock clk              5077    2.487    2.561    2.617    0.130
   clock clk_sram            8    1.645    1.667    1.681    0.036
   sram offset window 0.800 to 1.000 ns, measured 0.881 to 0.917 ns
   sram offset window 0.490 to 0.640 ns, measured 0.558 to 0.611 ns
   sram offset window 0.320 to 0.440 ns, measured 0.375 to 0.431 ns
   loop setup slack 1.337 ns

The commit that records these figures, d2753b1, is release 1.1; its layout
inputs are those of d86358b. The same clone, brought to d2753b1 (a
fast-forward that changed no layout input), then ran ``signoff run
signoff/saguenay.toml --release`` on that build in 22 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` (20 of 20 figures within 2% of ``runs/signoff.csv``), ``goals``,
``lock``, ``drc``, ``lvs``, ``slack``, ``electrical``, ``ir`` and ``mutants``
(29 of 30 and 19 of 20, the two known survivors) passed. The release's DRC
leaves out the kit's extra rules, as it does for a block of over 10,000
cells; ``drc`` in the whole run passed. Density was not checked in either
run. CI (``.ci/run`` on a clean clone with an empty HOME) passed on d86358b:
8 passed, 0 failed, in 8 minutes.

Before and after
----------------

Release 1.0 is the whole sign-off of d3325db, or the clean rebuild of
71fca53 where the row says "rebuild"; release 1.1 is the whole sign-off of
d86358b. Power rows are sign-off's power check, split by
``scripts/power_breakdown.tcl``. Counts come from
``scripts/added_cells.tcl`` and the ECO stage's report.

=========================================== ================ ================
Figure                                      Release 1.0      Release 1.1
=========================================== ================ ================
Workload power                              99.5 mW          93.8 mW
Clock network (sign-off's clock group)      17.5 mW          13.0 mW
Clock leaf buffers                          11.3 mW          8.0 mW
Clock taps and branches                     3.6 mW           3.3 mW
Tap delay cells                             1.50 mW          0.57 mW
Hold cells                                  0.49 mW          0.01 mW
Repeaters (``rebuffer*``)                   3.6 mW           3.2 mW
Cell area                                   713,856 um2      686,271 um2
Cells added by the layout (rebuild)         11,390           8,953
Area added by the layout (rebuild)          113,006 um2      86,516 um2
Hold cells                                  1,085            258
Hold chains at SRAM inputs                  471              61
Clock delay cells of the balance            252              90
``scan_en`` cells                           1,788            1,108
Setup slack, slow corner                    +0.173 ns        +0.553 ns
Hold slack, every corner and mode           +0.053 ns        +0.063 ns
Register skew on ``clk``, slow              128 ps (SRAMs    130 ps
                                            included)
Insertion delay on ``clk``, latest / mean   2.605 / 2.546 ns 2.617 / 2.561 ns
SRAM clock offset, slow                     -0.02 to 0.04 ns 0.88 to 0.92 ns
                                            (rebuild)
Accumulator loop slack                      +1.145 ns        +1.337 ns
Static IR drop, worst rail                  0.21%            0.22%
Wire length                                 3.49 m           3.19 m
=========================================== ================ ================

The hold cells that are left serve register ``D`` pins (97 chains, 123
cells), the target's ``A_BM`` pins (60 chains, 88 cells), other logic (28
chains), ``SCD`` pins (16 chains) and one ``A_DIN`` pin. The leaf buffers
and branch buffers went one size down and the gates' drive buffers joined
the clock group, which explains most of the clock network's 4.5 mW. The
registers' own clock pins, which no layout change reaches, hold 22.1 mW.

Not checked or not met
----------------------

* The offset against each SRAM's own registers is not reported; sign-off's
  setup and hold items time every SRAM path.
* The shift check judges ``scan_en`` to the core clock's registers only. Its
  paths into the ring clock's registers meet the crossing bound between the
  clocks and read -7.271 ns against it on the ECO stage's extraction; they
  are listed and not judged (specification, "Scan enable").
* The late-tap moves help only where few taps sit near the latest; the
  release layout kept its 12 moves, the trials with gates in groups of 64
  took theirs back.
* No further clock gating was tried in the RTL. The registers' clock pins
  take 22.1 mW, and the power goal was met without it. Which registers hold
  their value for long spans of the workload was not measured.
* The hand-off views of this build are in ``views.rst``.
