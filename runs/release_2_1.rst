Release 2.1
===========

Release 2.1 lays all three builds out again from release 2.0's RTL, with
three changes that a chip team expects of a hard macro. Every signal pin is
placed by rule, so the two four-lane grades are pin-compatible and the
derivative takes the same offsets. ``test_mode`` gets a root buffer beside
its pin. Each layout holds spare cells (24 groups in each grade, 16 in the
derivative) for later metal-only fixes. Nothing under ``rtl/``, ``tb/``,
``tests/``, ``model/`` or ``constraints/`` changed, no locked limit changed,
and ``signoff/pending`` is empty. The floorplan note derives the pin rule
(section "Pins") and the group positions (section "Spare cells").

What was run
------------

================================================ ========= ====================================
Run                                              Commit    Result
================================================ ========= ====================================
Trial layouts of all three builds, placement to  working   first placements failed at two
GDS                                              tree      lanes and 160 MHz, the derivative's
                                                           first route overflowed (below)
``signoff run --only equiv,rtl,structure,``      working   PASS, 7 of 7 groups, on the
``crossings,clocks,constrained,electrical``,     tree      first routed 137.5 MHz layout with
137.5 MHz                                                  spares
``signoff run --only slack``, each build         working   PASS in all three
                                                 tree
``make signoff SIGNOFF_ARGS=--record``, clean    3cc8bc0   SIGNOFF PASS in all three; the
checkout, empty build folder                               clock report failed in all three
                                                           and the floorplan check in the
                                                           derivative (below)
``make signoff SIGNOFF_ARGS=--record``, clean    d327ffe   SIGNOFF PASS in all three
checkout, empty build folder                               configurations, 29 checks each;
                                                           every project check passed;
                                                           22:38 to 23:36, 58 minutes
``make added-cells`` and ``make views``, same    d327ffe   every view written and checked;
build                                                      pin comparison passed
``signoff run signoff/NAME.toml --release``,     0c518bc   SIGNOFF PASS in all three, 30
each configuration, same build                             checks each, ``record`` and
                                                           ``goals`` included
``.ci/run``, clean clone, empty HOME             433a490   25 steps passed, 0 failed, 5 minutes
                                                           40 seconds; lock check and early
                                                           sign-off in every build
================================================ ========= ====================================

The trial layouts, the partial sign-off runs and the first clean run gave
the same routed DEFs as the run on d327ffe (SHA-256 a7729f438c71d1ab...,
f196708d8387f1ba... and cd55545087fdce17..., first 16 digits, for the
137.5 MHz, 160 MHz and two-lane builds), so their figures are this
release's.

Faults found on the way
-----------------------

- The first 160 MHz placement with spares stopped in legalization
  (``DPL-0008``, region placement check) on two cells of a group that
  crossed the edge of lane 1's region. A group's spot may no longer cross a
  region's edge.
- The first two-lane placement stopped on a group that stood under the
  40% blockage over the raw memory's north-east corner (``DPL-0004``,
  ``DPL-9532``). Every placement blockage now keeps groups clear.
- The derivative's first route with spares ended the global-route stage
  with three gcell edges one track over beside the same corner
  (``GRT-9010``, after the stage's last repair), with its group 6 just
  north of the blockage. A partial blockage now keeps groups 40 um away;
  group 6 moved into lane 0's region, and the stage ends with none.
- The clean run on 3cc8bc0 passed sign-off in all three configurations,
  but two project checks failed. The clock report stopped on 264 (176)
  drivers without parasitics: the spare gates' open outputs, which have no
  net to extract. It now passes an output on no net and still fails on any
  other unannotated driver (seen on a SPEF with one net taken out: ``FAIL
  clock report: 1 drivers without parasitics ..., such as clk``). The
  floorplan check's ``spare-register`` item took every flop pair whose
  first Q feeds the second D for a synchronizer and failed the derivative's
  spare 6, stitched between two lane pipeline registers. It now treats only
  a ``stage1`` flop and its follower as a pair, as the chain stitch does
  (seen to fail on a chain list with a spare moved between the request
  synchronizer's stages). The layouts did not change.

Sign-off's logic and timing groups with spares
----------------------------------------------

On the first routed layout with spares (137.5 MHz) every group passed, and
none named a spare. What each said:

======================= ==================================================================
Group                   Result
======================= ==================================================================
``equiv``               6 of 6; 5,211 of 5,211 registers proved equal to the synthesized
                        netlist; the spare registers have no counterpart and reach no
                        output with ``scan_en`` and ``test_mode`` at 0
``rtl``                 7 of 7; 5,179 of 5,225 registers proved, 46 resting on 20,000
                        random cycles; 0 differences in 64 random runs
``structure``           6 of 6; no unlisted constant output, unread input or undriven
                        net, so the tied inputs and open outputs pass
``crossings``           6 of 6; the spare registers sit on ``clk``
``clocks``              16 of 16; 5,243 clock pins on the trees (5,211 registers, 24
                        spare registers, 8 SRAMs)
``constrained``         19 of 19; no unclocked register or unconstrained endpoint
``electrical``          19 of 19; fanout at most 8 at every corner, so no spare tie is
                        over its limit
======================= ==================================================================

No pending row was needed.

Figures against release 2.0
---------------------------

Sign-off's figures of the run on d327ffe; skew, arrival, SRAM offsets and
the loop from the project's clock report and loop check on sign-off's
parasitics, hold and balance cells from ``make added-cells``, pin loads from
``make views``. Each cell gives release 2.0, then release 2.1.

=============================== ======================== ================= ================= =================
Figure                          Target                   137.5 MHz         160 MHz           Two-lane
=============================== ======================== ================= ================= =================
Setup slack, slow, extracted    +0.25 / 0 / +0.25 ns     +0.462 / +0.333   +0.229 / +0.194   +0.414 / +0.467
Hold slack, every corner, mode  0 ns                     +0.059 / +0.033   +0.104 / +0.072   +0.031 / +0.043
Workload power (mW)             96.0 / 111.7 / 58.0      94.2 / 94.8       110.1 / 110.3     55.2 / 55.8
Standard-cell area (um2)        700,000 / 700,000 /      690,330 /         692,609 /         514,330 /
                                530,000                  696,753           698,658           519,354
Die (locked goal)               3205.44 x 801.36 /       at the goal       at the goal       at the goal
                                2812.32 x 703.08
Hold cells                      300                      206 / 251         239 / 287         131 / 197
Delay cells of the balance      100                      91 / 92           95 / 81           65 / 70
Register skew on ``clk``, slow  150 ps                   130 / 137         120 / 125         117 / 116
Latest register arrival, slow   3.0 / 3.4 / 3.0 ns       2.566 / 2.575     2.960 / 2.888     2.441 / 2.512
SRAM offset, slow (ns)          0.80-1.00 / 1.20-1.40 /  0.874-0.911 /     1.275-1.318 /     0.871-0.907 /
                                0.80-1.00                0.876-0.904       1.274-1.305       0.886-0.908
SRAM offset, typical (ns)       0.49-0.64 / 0.73-0.94 /  0.548-0.604 /     0.776-0.841 /     0.540-0.586 /
                                0.51-0.64                0.537-0.591       0.765-0.830       0.550-0.585
SRAM offset, fast (ns)          0.32-0.44 / 0.48-0.66 /  0.368-0.428 /     0.510-0.574 /     0.354-0.403 /
                                0.34-0.43                0.353-0.412       0.492-0.572       0.364-0.404
Accumulator loop, slow (ns)     met                      +1.128 / +1.155   +0.905 / +0.798   +1.093 / +1.079
Global routing, stage end       no edge over its         none / none       none / none       none / none
                                adjusted capacity
``scan_en`` pin load, slow (fF) beside its pin           10.0 / 9.9        10.0 / 10.0       10.1 / 10.0
``test_mode`` pin load, slow    about 10 fF              94.1 / 9.8        137.0 / 9.8       43.6 / 10.5
(fF)
Cycles a pixel                  544 / 544 / 1,088        544 / 544         544 / 544         1,088 / 1,088
Static IR drop, worst           3% per rail              0.24% / 0.25%     0.14% / 0.24%     0.19% / 0.17%
DRC, LVS, antennas              clean                    clean / clean     clean / clean     clean / clean
Mutants, all and control        85% and 70%              28, 19 / 28, 19   28, 19 / 28, 19   27, 19 / 27, 19
                                                         (of 30, 20)
=============================== ======================== ================= ================= =================

Every target holds in every build. Global routing was judged as before: no
overflow line (``GRT-9038``, ``GRT-9010``) after the stage's last route in
any build's global-route log. The 160 MHz grade has 1,342 um2 of area and
13 hold cells left under its bars.

Pins and spares
---------------

The floorplan check on each routed layout (``build/checks*/floorplan_check.txt``)::

   PASS pin-rules    194 signal pins on 5 rules, each FIXED at its rule's place and shape, largest deviation 0.000 um
   PASS spare-cells  24 groups, 384 cells (24 registers, 264 gates, 96 ties), all placed, gates and ties dont_touch, registers not
   PASS spare-ties   576 spare inputs tied by 96 ties, at most 8 loads a tie (limit 8), 264 gate outputs open
   PASS spare-register 24 sg13g2_sdfrbpq_1 clocked from clk, scan enable from scan_en, stitched where listed (2 in chain 0, 5 in chain 1, 5 in chain 2, 3 in chain 5, 6 in chain 6, 3 in chain 7)
   PASS spare-groups 24 groups, each inside 60 x 8 um round its intended place, no spare moved
   PASS spare-regions no group in datapath_accumulator, target_pin_channel or the 5 channels between macros, 10 groups in lane regions and in their groups
   PASS spare-spread 41648 cells outside the pin channel within 233.5 um of a group (limit 250 um), the channel's 587 cells within 294.6 um
   PASS test-mode    one load, test_mode_root (sg13g2_buf_8), 14.3 um from the pin, centre to centre (limit 20 um)

The 160 MHz grade reads alike (11 groups in lane regions, 223.1 um and
302.5 um), and the derivative holds 16 groups and 256 cells (7 in lane
regions, 234.8 um and 403.4 um, ``test_mode_root`` 14.8 um from its pin).
``make added-cells`` counts the spares by master in each build: 24 / 24 /
16 each of ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_2`` and
``sg13g2_tiehi``, 48 / 48 / 32 each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and ``sg13g2_inv_2``, 72 / 72 / 48 ``sg13g2_tielo``,
384 / 384 / 256 in all.

``make views`` compared each build's abstract with the 137.5 MHz grade's::

   pins of build 160 against the 137.5 MHz grade, expected shifts pixel=0 result=0 ring=0 clock=0 test=0:
   clock  west    2 pins, same layer and shape each, order along the edge the same, shift +0.000 to +0.000 um, expected +0.000
   pixel  north  69 pins, same layer and shape each, order along the edge the same, shift +0.000 to +0.000 um, expected +0.000
   result south  67 pins, same layer and shape each, order along the edge the same, shift +0.000 to +0.000 um, expected +0.000
   ring   west   36 pins, same layer and shape each, order along the edge the same, shift +0.000 to +0.000 um, expected +0.000
   test   west   20 pins, same layer and shape each, order along the edge the same, shift +0.000 to +0.000 um, expected +0.000
   PASS pins

The two-lane abstract gives the same lines against the smaller outline.
The 137.5 MHz grade's pins are release 2.0's: its floorplan DEF and
release 2.0's hold the same 194 pin shapes.

Each new check was seen to fail once on a bad input. The floorplan check
on copies of the 137.5 MHz layout, one fault each:

=============================================== ==================================================
Bad input                                       FAIL line
=============================================== ==================================================
``spare_3_nand2_1_0`` removed                   ``spare-cells  spare_3_nand2_1_0 is missing``
``spare_5_xor2_1`` unplaced                     ``spare-cells  spare_5_xor2_1 is unplaced``
``spare_7_a21oi_1/B1`` disconnected             ``spare-ties   spare_7_a21oi_1/B1 is not tied``
one tie given nine loads                        ``spare-ties   spare_9_tielo_1 drives 9 loads, over 8``
``spare_11_o21ai_1`` moved 40 um                ``spare-groups group 11 has 1 cells outside its
                                                box ...``
group 8 left out of lane 0's group              ``spare-regions group 8 has 16 cells outside their
                                                region's group ...``
group 23 moved 300 um west                      ``spare-spread ... lies 288.3 um from the nearest
                                                group, over 250 um``
``spare_14_sdfrbpq_1`` not in the chain list    ``spare-register spare_14_sdfrbpq_1 is in no
                                                chain``
places file missing                             ``spare-groups no places file ...``
a second load on ``test_mode``                  ``test-mode    test_mode drives 2 loads, not one
                                                buffer ...``
``test_mode_root`` moved 50 um                  ``test-mode    test_mode_root stands 64.3 um from
                                                the test_mode pin, over 20 um``
``pixel_data[5]`` moved one track (0.48 um)     ``pin-rules    1 of 194 pins off their rule's
                                                place or shape, largest deviation 0.480 um``
``result_data[7]`` set PLACED                   ``pin-rules    result_data[7] is PLACED, not
                                                FIXED``
=============================================== ==================================================

The pin comparison failed on a copy of the 160 MHz abstract with
``pixel_data[5]`` moved one track (``FAIL pin pixel_data[5]: shifted +0.480
um along the north edge, expected +0.000 for pixel``, status 1) and on a
copy of the two-lane abstract with the ring interface moved 8.4 um down
(36 lines such as ``FAIL pin ring_clk: shifted -8.400 um along the west
edge, expected +0.000 for ring``, status 1). The same copy passes when the
ring's expected shift is given as -8.4.

Sign-off, excerpts
------------------

Lines of each configuration's sign-off summary on d327ffe; long notes are
cut where ``...`` stands.

137.5 MHz::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  bench        16 of 16 items passed, 591 s
   PASS  ir           2 of 2 items passed, 1610 s
           note: static, with ideal supplies: VDD at the 155 points of power.sources; VSS at the 160 points of power.sources
   PASS  mutants      2 of 2 items passed, 1812 s
           note: survivor 18 (all): rtl/sram_256x48.sv:17: u_ring_station.u_registers.u_active_gate.clk inverted at pin A_CLK ...
           note: survivor 25 (all): rtl/pass_sequencer.sv:731: u_sequencer.spectrum_last inverted ...
           note: survivor 103 (control): rtl/config_registers.sv:248: u_ring_station.u_registers.crossing_clear stuck at 0 ...
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

160 MHz::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS saguenay_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two-lane::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  ir           2 of 2 items passed, 1044 s
           note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 112 points of power.sources
   PASS  mutants      2 of 2 items passed, 1554 s
           note: survivor 23 (all): rtl/pass_sequencer.sv:506: u_sequencer.stages is never reset
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS saguenay_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project checks of the 137.5 MHz build; the other two passed the same
seven, without the long scene::

   PASS synthesized netlist equivalence (6 s)
   PASS sign-off (2134 s)
   PASS scan shift (3 s)
   PASS four-state reset check (0 s)
   PASS floorplan check (3 s)
   PASS accumulator loop slack (2 s)
   PASS clock report (4 s)
   PASS line peak mutants with the long scene (304 s)
   8 passed, 0 failed

The scan shift passed through all nine chains of each build (5,235 flops
in the grades, 4,196 in the derivative), the spare registers among them.
The run wrote its figures to ``runs/signoff.csv`` with ``--record``.

Release bars
------------

Release 2.1 is commit 0c518bc, the commit that added this record. The
sign-off clone, fast-forwarded from d327ffe to 0c518bc (documents, the
record and ``runs/signoff.csv`` changed; no input of a layout), ran
``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME
-j 4`` under each configuration side by side on the same build, from 23:38
to 23:54 (16 minutes)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay_two_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

No configuration lists a fault, a frozen start or a rebuilt view, and no
macro is a hardened block, so those four are not applicable; nothing stands
in ``signoff/pending``.

Left open
---------

- Every lane register is behind a clock gate, so the 10 / 11 / 7 spare
  registers in lane regions hang on register taps of other regions, up to
  389 um from a tap's centre. The tree builder buffers them like any other
  sink, and the clock report's skew includes them.
- The target's pin channel holds no group, so its cells lie up to 294.6,
  302.5 and 403.4 um from one.
- The two-lane full global route still leaves one edge one track over its
  adjusted capacity at the raw memory's north-east corner; the stage's
  incremental routes clear it.
- At global placement, where CI runs the floorplan check, ``test_mode``
  still drives its six gates, since the root is made with the clock tree.
  The ``test-mode`` item says so in a ``SKIP`` line and judges the root on
  the routed layout only.
- The floorplan check does not check that the chain list follows location,
  only that each spare register is stitched where the list puts it.
- The mutant survivors, the SRAM offset aim, clock gating and the ring
  reset handshake stand as in release 2.0 (``release_2_0.rst``, section
  "Left open").
