Release 2.0
===========

Release 2.0 releases three builds of one RTL together: the 137.5 MHz and
160 MHz grades and the two-lane derivative. Their layouts are those of the
closure before release 2.0 (``two_lane_closure.rst``); between e75ea3b, the
closure's sign-off commit, and this release no input of any layout changed.
The lock now holds the testbench with the minimum core reset in mid-pass
(``minimum_core_reset.rst``), its scene ``tests/cases/mid_pass/`` and the
derivative's scenes, so the lock check passes, and CI runs it again with the
early sign-off.

What was run
------------

================================================ ========= ====================================
Run                                              Commit    Result
================================================ ========= ====================================
``signoff lock`` after copying the lock          e9e14b5   ``LOCK PASS``, 0 of 70 locked files
                                                           missing or changed; the copy
                                                           changed no file
``make signoff SIGNOFF_ARGS=--record``, clean    e9e14b5   SIGNOFF PASS in all three
checkout, empty build folder                               configurations, 29 checks each;
                                                           every project check passed;
                                                           14:51 to 16:09, 77 minutes
``make added-cells`` for each build, same build  e9e14b5   hold and balance cells below
``make views``, same layouts (copied into a      8b7f20c   every view written, every check
scratch build; checksums equal)                            passed
``signoff run signoff/NAME.toml --release``,     7fe2d45   SIGNOFF PASS in all three, 30
each configuration, same build                             checks each, ``record`` and
                                                           ``goals`` included
``.ci/run``, clean clone, empty HOME             4f4248d   25 steps passed, 0 failed, 9 minutes
                                                           3 seconds; lock check and early
                                                           sign-off in every build
================================================ ========= ====================================

The run recorded its figures with ``--record``. They equal the closure's
figures in ``runs/signoff.csv`` to the last digit, so the file did not
change.

The layouts are the closure's
-----------------------------

SHA-256 of the routed DEF and of the final netlist (the flow's
``final/saguenay.def`` and ``final/saguenay.v``), first 16 digits, on the
closure's build of e75ea3b and on this build of e9e14b5:

=========== ======================== ================== ==================
Build       File                     e75ea3b            e9e14b5
=========== ======================== ================== ==================
137.5 MHz   routed DEF               8d815f2ed711315e   8d815f2ed711315e
137.5 MHz   netlist                  1baff1dc2775369a   1baff1dc2775369a
160 MHz     routed DEF               b38dedbd1d79fd85   b38dedbd1d79fd85
160 MHz     netlist                  6b9a409e23f164ed   6b9a409e23f164ed
two-lane    routed DEF               2dfe0d77ff4d1ff8   2dfe0d77ff4d1ff8
two-lane    netlist                  4704d30b670d2d45   4704d30b670d2d45
=========== ======================== ================== ==================

The synthesized netlists are also equal (37227ccb..., 5ca9d98a...,
88798c85...). The GDS files differ in 1,962 bytes, the time stamps that the
stream writer sets; KLayout's layout comparison (``LayoutDiff``) read them
as equal in cells and geometry in all three builds.

Figures against targets
-----------------------

Sign-off's figures of the run on e9e14b5; skew, insertion, SRAM offsets and
the loop come from the project's clock report and loop check on sign-off's
parasitics, hold and balance cells from ``make added-cells``, the
``scan_en`` load from ``make views``. Targets are per build: 137.5 MHz /
160 MHz / two-lane.

=============================== ======================== ================= ================= =================
Figure                          Target                   137.5 MHz         160 MHz           Two-lane
=============================== ======================== ================= ================= =================
Setup slack, slow, extracted    +0.25 / 0 / +0.25 ns     +0.462 ns         +0.229 ns         +0.414 ns
Hold slack, every corner, mode  0 ns                     +0.059 ns         +0.104 ns         +0.031 ns
Workload power                  96.0 / 111.7 / 58.0 mW   94.2 mW           110.1 mW          55.2 mW
Standard-cell area              700,000 / 700,000 /      690,330 um2       692,609 um2       514,330 um2
                                530,000 um2
Die (locked goal)               3205.44 x 801.36 /       3205.44 x 801.36  3205.44 x 801.36  2812.32 x 703.08
                                2812.32 x 703.08 um
Hold cells                      300                      206               239               131
Delay cells of the balance      100                      91                95                65
Register skew on ``clk``, slow  150 ps                   130 ps            120 ps            117 ps
Latest register arrival, slow   3.0 / 3.4 / 3.0 ns       2.566 ns          2.960 ns          2.441 ns
SRAM offset, slow               0.80-1.00 / 1.20-1.40 /  0.874-0.911 ns    1.275-1.318 ns    0.871-0.907 ns
                                0.80-1.00 ns
SRAM offset, typical            0.49-0.64 / 0.73-0.94 /  0.548-0.604 ns    0.776-0.841 ns    0.540-0.586 ns
                                0.51-0.64 ns
SRAM offset, fast               0.32-0.44 / 0.48-0.66 /  0.368-0.428 ns    0.510-0.574 ns    0.354-0.403 ns
                                0.34-0.43 ns
Accumulator loop, slow          met                      +1.128 ns         +0.905 ns         +1.093 ns
Global routing, stage end       no edge over its         none              none              none
                                adjusted capacity
``scan_en`` root                beside its pin           10.0 fF           10.0 fF           10.1 fF
                                                         (slow model)
Cycles a pixel                  544 / 544 / 1,088        544               544               1,088
Static IR drop, worst           3% per rail              0.24%             0.14%             0.19%
DRC, LVS, antennas              clean                    clean             clean             clean
Mutants, all and control        85% and 70%              28 of 30, 19 of   28 of 30, 19 of   27 of 30, 19 of
                                                         20                20                20
=============================== ======================== ================= ================= =================

Every target holds in every build. Global routing was judged as in the
closure: no overflow line (``GRT-9038``, ``GRT-9010``) after the stage's
last route in any build's global-route log. In the two-lane log the full
route still ends with one edge one track over, which the stage's
incremental routes clear (section "Left open").

Sign-off, excerpts
------------------

Lines of each configuration's sign-off summary; long notes are cut where
``...`` stands.

137.5 MHz::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1439 s
   PASS  bench        16 of 16 items passed, 2023 s
   PASS  mutants      2 of 2 items passed, 2876 s
           note: survivor 18 (all): rtl/sram_256x48.sv:17: u_ring_station.u_registers.u_active_gate.clk inverted at pin A_CLK of u_residual_bank0_lanes01.u_macro
           note: survivor 25 (all): rtl/pass_sequencer.sv:731: u_sequencer.spectrum_last inverted in 'if (export_pipe[2]) begin', ...
           note: survivor 103 (control): rtl/config_registers.sv:248: u_ring_station.u_registers.crossing_clear stuck at 0 ...
   PASS  drc          3 of 3 items passed, 2912 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

160 MHz::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1984 s
   PASS  mutants      2 of 2 items passed, 3039 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS saguenay_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two-lane::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  ir           2 of 2 items passed, 1496 s
           note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 112 points of power.sources
   PASS  mutants      2 of 2 items passed, 2184 s
           note: survivor 18 (all): rtl/sram_256x48.sv:17: ... inverted at pin A_CLK of u_residual_bank0_lanes01.u_macro
           note: survivor 23 (all): rtl/pass_sequencer.sv:506: u_sequencer.stages is never reset
           note: survivor 24 (all): rtl/pass_sequencer.sv:731: u_sequencer.spectrum_last inverted ...
           note: survivor 104 (control): rtl/config_registers.sv:248: ... crossing_clear stuck at 0 ...
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS saguenay_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project checks, each build (137.5 MHz shown; the others read alike)::

   PASS synthesized netlist equivalence (8 s)
   PASS sign-off (2918 s)
   PASS scan shift (4 s)
   PASS four-state reset check (1 s)
   PASS floorplan check (4 s)
   PASS accumulator loop slack (4 s)
   PASS clock report (7 s)
   PASS line peak mutants with the long scene (451 s)
   8 passed, 0 failed

The 160 MHz and two-lane builds passed the same seven; the line peak's long
scene runs on the 137.5 MHz side only (110 of 110 caught).

Views
-----

``make views`` at 8b7f20c, which adds the pin loads and the pin comparison
to the target, ran on a scratch clone whose build folder held copies of
this build's three layouts (the same checksums). Every view was written and
every check passed in every build: the abstracts (outline, 69 / 67 / 58 / 0
signal pins, supply straps on TopMetal1, obstructions), both SDCs, and the
timing models within 3.1, 3.0 and 2.8 ps of the block. Both new steps were seen
to fail once: ``scripts/pin_loads.py`` asked for a pin that the models do
not hold (``FAIL nosuch slow: pin or capacitance not found``, status 1),
and ``scripts/compare_pins.py`` given a copy of the two-lane abstract with
``clk`` renamed (``FAIL pin clk is in one abstract only``, status 1). The
pin loads, mean clock arrivals, hand-off port numbers and the pin
comparison are given in the integration notes, sections "Pin loads", "Port timing" and "Placement
and pins". The comparison found that the builds' pins are not at the same
places: edges, layers and order agree, but the 160 MHz grade's north pins
stand 3.84 um west of the 137.5 MHz grade's, and its ``clk`` and ``rst_n``
2.52 um lower, since the pin placer sets them in each layout.

Release bars
------------

Release 2.0 is commit 7fe2d45, the commit that added this record. The
sign-off clone, fast-forwarded from e9e14b5 to 7fe2d45 (documents, the
record, ``Makefile`` and the two view scripts changed; no input of a
layout), ran ``signoff run signoff/NAME.toml --release --out
build/signoff/release_NAME -j 4`` under each configuration side by side on
the same build, from 16:42 to 17:07 (25 minutes)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_two_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

No configuration lists a fault, a frozen start or a rebuilt view, and no
macro is a hardened block, so those four are not applicable; nothing stands
in ``signoff/pending``.

Left open
---------

- Mutant 23 of the two-lane draw survives. It drops the reset of one 2-bit
  field, the sequencer's stage 7 pass kind, whose only load is stage 8 with
  the same reset, so no port can differ under the specification's
  three-cycle minimum reset with ``clk`` running. Sign-off's proof reached
  its limit of 8 frames (``No output failed in 7 frames``) without
  deciding it (``minimum_core_reset.rst``).
- The other survivors do not show in a simulation without delays: 18 is an
  inverted SRAM clock, a timing fault only, and 25 and 103 (24 and 104 at
  two lanes) cannot reach the ports (``function_checks.rst``,
  ``two_lane_bench.rst``).
- The two-lane full global route leaves one edge one track over its
  adjusted capacity (20 against 19) at the raw memory's north-east corner;
  the stage's incremental routes clear it.
- The clock balance aims the SRAM taps from the latest tap, 26 to 43 ps
  after the register mean that the offset counts from, so every offset
  stands under its plan; only the 160 MHz setting was moved.
- No clock gating was tried beyond the RTL's existing gates.
- The ring crossing's reset handshake assumes ``clk`` faster than
  ``ring_clk`` and is covered by the testbench only.
- The pin placer sets each layout's pin positions inside their zones, so
  the builds' pins differ by up to 3.84 um (160 MHz against 137.5 MHz) and
  72 um (two-lane); a chip that changes build reconnects from the new LEF.
- ``test_mode`` has no buffer at its pin and loads it with 43.6 to
  137.0 fF (slow models), most of it wire to the reset bypass gates.

A first CI try on 4f4248d was started with an emptied environment
(``env -i``), which also dropped the machine's ``FLOW_HOME``; synthesis and
the line peak mutants then stopped at once (``can't read
"::env(FLOW_HOME)"``). Run again with only HOME emptied, as CI runs it, it
passed.

Not run
-------

- Mutants and coverage of the 160 MHz and two-lane configurations in CI
  (they run in ``make signoff``).
