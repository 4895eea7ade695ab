Release 2.2
===========

Release 2.2 mends five functional faults at the ports that release 2.1's
RTL had in all three builds, and lays the three builds out again from the
mended RTL with release 2.1's constraints and settings. The bench
gains five phases that fail on release 2.1's RTL and pass on the mended
one, and the interface note and the specification state the repaired
rules. The first CI run of the mended design failed the floorplan check's
spare spread at global placement in the 137.5 MHz grade and took 64
minutes. The spare script and the bench were mended for that. The 137.5
MHz grade's spare groups moved, and the other two layouts are those of the
first run. No locked limit changed, and ``signoff/pending`` is empty.

Faults and mends
----------------

Each fault was first seen in simulation of release 2.1's RTL (3f511e5) and
each bench phase below fails on it. The mends are in commit 8819390.

=========================== ================================== =========================================
Fault                       Cause                              Mend
=========================== ================================== =========================================
An apply after a core reset ``apply_hold`` and                 An unpacker that still drops live beats
is never copied unless a    ``at_line_start`` needed a         after a reset stands at a line start.
live line passes (hang)     ``pixel_last`` since the reset,    Beats of a requested segment (with
                            and ``keep`` dropped the beats of  ``replay_ack`` and ``replay_req``) are
                            a requested segment before it      kept before the first ``pixel_last``
A live line offered between ``apply_hold`` held live lines at  The hold applies only outside a training,
rounds with an apply        every line start while an apply    since the copy waits for the training's
pending never moves         was pending, during a training     end anyway
(deadlock)                  too
Flags of a line waiting for ``score_flag`` was formed as a     Each score is flagged as it enters the
the compressor use a        word left the score queue, from    score queue
threshold copied after it   the active threshold
The target lock is lost     The clear on the earlier read's    A newly accepted apply keeps the lock; the
when an apply is accepted   end, written later, won over the   read's end clears it only with no apply
as an earlier apply's raw   set of the new apply               pending
target read ends
A retrain apply in the      The copy's clears of               A merge in the copy's cycle joins the
cycle of a pending apply's  ``retrain_pending`` overwrote the  copy, its retrain bit counted in
copy is answered done and   merge, and ``training_needed``     ``training_needed``; a target write in a
lost                        read the old value                 copy's cycle leaves the target marked
                                                               written
=========================== ================================== =========================================

We went through every pair of events of the register and apply logic that
can fall in one ``clk`` cycle. Ring accesses are carried out one at a time,
so only a ring event and an engine event can meet: an apply accepted or
merged, a target write, a staged write or a ``STATUS`` write against a
copy, the end of a raw target read or a segment error. An accepted apply
and a copy never meet (one needs no apply pending, the other one), a
staged write at a copy answers busy, a target write cannot meet a copy or a
read's end while the lock holds, and a segment error set in the cycle of a
``STATUS`` write that clears it stays set. The interface's table of
meeting requests gives each outcome.

Bench phases
------------

The sign-off command allows the bench twelve runs and no reference inside
the block, so the new checks are phases at the end of existing runs. Each
starts with a core reset after the run's own checks have passed and loads
its own scene (specification, section "Reference model and test scenes").

=========== ===================== ==============================================================
Run         Phase                 Failure on release 2.1's RTL, four lanes, 7.27 ns
=========== ===================== ==============================================================
resets      apply_after_reset     ``replay_req did not rise within 20000 cycles of an apply after
                                  a core reset with no beat in flight (STATUS 0021) ...``
training    apply_in_training     ``a live line offered while replay_req was low during a training
                                  with an apply pending did not move within 20000 cycles
                                  (pixel_ready 0, replay_req 1) ...``
partial     threshold_at_line     ``word 84: got ... 11000002ffff7267, expected ...
                                  10000002ffff7267 ...; a line's flags and flagged count use the
                                  threshold active when its first beat moved``
reconfig    apply_target_race     ``word 222: got ... 1000000000045718, expected ...
                                  100000000020bd0b ...; TARGET writes after an apply answer busy
                                  until the raw target has been read for it ...``
k1          apply_merge_race      ``a retrain apply carried out about the copy of a pending apply
                                  gave 0 segments (STATUS 0004), expected exactly one training of
                                  1 ...``
=========== ===================== ==============================================================

The same five runs fail in the same phases at 6.25 ns and at two lanes.
With the mended RTL all twelve runs pass in all three builds. The phases
added about 2 s to the twelve runs at four lanes (22.5 s against 20.5 s,
taken side by side on the working machine).

The sweeps of apply_target_race and apply_merge_race move the second
access in thirds of a ``clk`` period around a centre taken from the bench's
own timing, and judge each step at the ports. ``make window-coverage``
builds the bench with ``tb/window_probes.sv`` beside it, which watches the
core and fails any sweep that missed an offset from -2 to +2 cycles
between its two events. On cca96da it passed under all three design
descriptions, each of the six sweeps hitting every offset three times::

   PASS reconfig under design.json (4 lanes, 7.27 ns): BENCH PASS
     window summary: apply at a target-only reflection's raw target read: 19 steps, 0 unmeasured, hits by offset -2:3 -1:3 0:3 1:3 2:3
   ...
   PASS window coverage: every sweep hit every offset from -2 to +2 in the runs reconfig k1 under design.json design_160.json design_two_lane.json

With the sweep cut from nine to four thirds a side, on a copy, it failed::

   FAIL k1 under design_160.json (4 lanes, 6.25 ns): BENCH FAIL window: retrain apply at the copy of a pending apply: offsets -2 2 never hit
   FAIL window coverage: 6 of 6 runs failed or missed a window offset

The bench waits for idle on two ``STATUS`` reads in a row. A single read
fooled the first version of the target race: it fell in the intermediate
state between a copy and the training that the copy starts
(``APPLY_PENDING`` 0, ``TRAINING`` 0, ``REFLECTORS_VALID`` 1 for one
cycle), which the interface now describes.

CI on 31c50ed
-------------

The first CI run on the mended design (31c50ed, 3,827 s) failed in one
step::

   FAIL spare-spread rebuffer10280 lies 255.0 um from the nearest group, over 250 um
   PASS grade 137: function checks (3636 s)
   FAIL grade 137: floorplan check (2 s)
   24 passed, 2 failed

Spare spread. The spare script's own log on that placement gave the same
figure (``minimax round 0 of 10 kept, largest distance 255.0 um``), so the
groups were set 255 um from the farthest cell and nothing stopped the
flow. The final layout measured 244.2 um, because the farthest cells were
ones that global placement had left over the raw pixel memory's halo and
over a residual memory's halo, which legalization moves. We tried a pull
that steps the group nearest the farthest cell towards it, on the
released placement with its spares removed: it found no step that helped,
since the group uncovered a cell across the residual memory (298.8 um).
The script now moves two groups a step, the second towards the cell that
is farthest after the first move, keeps the pair that shrinks the largest
distance, aims at 240 um and fails the flow at 250 um or more. It runs
only where the minimax rounds miss 250 um.

=============================== ============ ============== ==============
Spare spread at global place    137.5 MHz    160 MHz        Two-lane
=============================== ============ ============== ==============
minimax rounds (31c50ed)        255.0 um     235.6 um       249.8 um
after the pull (e6ea285)        225.6 um,    not run        not run
                                2 steps
=============================== ============ ============== ==============

The 160 MHz grade's and the derivative's routed DEFs at e6ea285 are byte
for byte those of 31c50ed (sha256 4d4626bb and adf77fdf). Sourced from a
scratch script on the 137.5 MHz placement with its spares removed and 16
groups asked for instead of 24, the spare script failed as it should::

   spare cells: 6 pull steps, largest distance 271.2 um
   Error: harness.tcl, 18 spare cells: a cell lies 271.2 um from every group, 250 um or more

Bench size. The simulator inlines every task at each call, and the phases
call the end of a run and the ring master's access from some hundreds of
places, so the bench grew from 14.1 MB of C++ at 3f511e5 to 86.9 MB (one
file of 54.7 MB). Sign-off's build of it on 31c50ed took about 36 minutes.
Deep error paths now raise ``stop_requested`` and wait while one process
ends the run, and one process carries out the plain accesses. The bench
is now 13.9 MB of C++, its largest file 8.6 MB. Built with sign-off's own
command lines, the twelve runs of each build printed logs identical to
sign-off's runs on 31c50ed (36 of 36), the five phases still fail on
release 2.1's RTL with the messages above, and ``make window-coverage``
passes.

CI on e6ea285, with the whole sign-off of the next section running beside
it on the same machine::

   PASS grade 137: function checks (497 s)
   PASS grade 137: floorplan check (2 s)
   PASS grade 160: function checks (85 s)
   PASS grade 160: line peak mutants (465 s)
   PASS grade two_lane: function checks (98 s)
   26 passed, 0 failed
   real	12m11.846s

Layouts and sign-off
--------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of e6ea285 beside
the locked limits rebuilt all three builds from empty build folders and
ran the whole sign-off and the project's checks on each, from 16:13 to
17:47 (94 minutes, the CI run above beside it for the first 12). On
31c50ed the same command had run from 08:17 to 11:07. The run on e6ea285
ended::

   SIGNOFF PASS saguenay: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS peak mutants: 110 of 110 mutants of the line peak logic caught
   SIGNOFF PASS saguenay_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS window coverage: every sweep hit every offset from -2 to +2 in the runs reconfig k1 under design.json design_160.json design_two_lane.json
   SIGNOFF PASS saguenay_two_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed

Each build's scan shift, four-state reset check, floorplan check, loop
check and clock report passed. The routed DEFs are those of ``make`` in
the working tree (sha256 45ca7f34, 4d4626bb and adf77fdf), so the layouts
repeat.

Figures against release 2.1
---------------------------

Sign-off's figures of the run on e6ea285; skew, arrival, SRAM offsets and
the loop from the project's clock report and loop check on sign-off's
parasitics, hold and balance cells from ``make added-cells``, pin loads
from ``make views``. Each cell gives release 2.1, then release 2.2.

=============================== ======================== ================= ================= =================
Figure                          Target                   137.5 MHz         160 MHz           Two-lane
=============================== ======================== ================= ================= =================
Setup slack, slow, extracted    +0.25 / 0 / +0.25 ns     +0.333 / +0.521   +0.194 / +0.221   +0.467 / +0.447
Hold slack, every corner, mode  0 ns                     +0.033 / +0.029   +0.072 / +0.079   +0.043 / +0.021
Workload power (mW)             96.0 / 111.7 / 58.0      94.8 / 95.7       110.3 / 110.2     55.8 / 55.2
Standard-cell area (um2)        700,000 / 700,000 /      696,753 /         698,658 /         519,354 /
                                530,000                  698,457           697,648           519,973
Hold cells                      300                      251 / 221         287 / 149         197 / 193
Delay cells of the balance      100                      92 / 95           81 / 75           70 / 50
Register skew on ``clk``, slow  150 ps                   137 / 131         125 / 141         116 / 148
Latest register arrival, slow   3.0 / 3.4 / 3.0 ns       2.575 / 2.642     2.888 / 2.954     2.512 / 2.336
SRAM offset, slow (ns)          0.80-1.00 / 1.20-1.40 /  0.876-0.904 /     1.274-1.305 /     0.886-0.908 /
                                0.80-1.00                0.860-0.913       1.266-1.325       0.856-0.896
SRAM offset, typical (ns)       0.49-0.64 / 0.73-0.94 /  0.537-0.591 /     0.765-0.830 /     0.550-0.585 /
                                0.51-0.64                0.532-0.591       0.766-0.833       0.536-0.583
SRAM offset, fast (ns)          0.32-0.44 / 0.48-0.66 /  0.353-0.412 /     0.492-0.572 /     0.364-0.404 /
                                0.34-0.43                0.349-0.408       0.507-0.569       0.355-0.400
Accumulator loop, slow (ns)     met                      +1.155 / +1.333   +0.798 / +1.011   +1.079 / +1.105
Global routing, stage end       no edge over its         none / none       none / none       none / none
                                adjusted capacity
``scan_en`` pin load, slow (fF) beside its pin           9.9 / 10.1        10.0 / 10.1       10.0 / 9.9
``test_mode`` pin load, slow    about 10 fF              9.8 / 10.2        9.8 / 10.3        10.5 / 10.1
(fF)
Spare spread, final layout      about 250 um             233.5 / 225.5     223.1 / 222.7     234.8 / 245.4
Cycles a pixel                  544 / 544 / 1,088        544 / 544         544 / 544         1,088 / 1,088
Static IR drop, worst           3% per rail              0.25% / 0.30%     0.24% / 0.11%     0.17% / 0.17%
DRC, LVS, antennas              clean                    clean / clean     clean / clean     clean / clean
Mutants, all and control        85% and 70%              28, 19 / 28, 19   28, 19 / 28, 19   27, 19 / 27, 19
                                                         (of 30, 20)
Cells, synthesized              about 31,000 (4 lanes)   35,893 / 35,906   35,915 / 35,888   24,411 / 24,352
=============================== ======================== ================= ================= =================

Every target holds in every build. Global routing was judged as before: no
overflow line after the stage's last route in any build's global-route
log. The margins that grew thin are the 137.5 MHz grade's power (0.27 mW
under its bar), its area (1,543 um2) and its balance cells (5), and the
derivative's register skew (2 ps under 150 ps at the slow corner). The
target pin channel's cells lie within 293.2, 301.9 and 312.7 um of a
group, where no group may stand.

The bench's twelve runs took 26.1, 26.4 and 35.7 s of simulation in
sign-off's bench group (``rtl_simulation_s``), and coverage stayed at 99.0%
of lines and 97.1% of branches in every build.

Release bars
------------

On dc3c5be (this record and ``runs/signoff.csv`` changed, no input of a
layout) we ran ``signoff run signoff/NAME.toml --release --out
build/signoff/release_NAME -j 4`` under each configuration side by side on
the same build, from 18:04 to 18:37::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saguenay: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS saguenay_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS saguenay_two_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 160 MHz run's lock, goals and record lines read as the first run's.
No configuration lists a fault, a frozen start or a rebuilt view, and no
macro is a hardened block, so those four are not applicable.

Left open
---------

- The derivative's register skew at the slow corner is 148 ps against 150
  ps. Its layout is the first run's, since the spare pull did not touch it.
- The sweeps' centres are constants fitted to the bench's own timing. A
  change of timing that moves a window off its sweep is seen only by
  ``make window-coverage``, whose probes name RTL signals and must follow
  a renamed one.
- The cycle in which the core carries out a ring access is not visible at
  the ports, so the sweeps step a third of a ``clk`` period and rely on the
  probes to show that every offset was met.
- The spare pull moves groups only where the minimax rounds miss 250 um,
  so the derivative's groups, at 249.8 um on its global placement, stand
  where those rounds put them.
- The mutant survivors, the SRAM offset aim, clock gating, the ring reset
  handshake, the pin channel without groups, the spare registers on taps
  of other regions and the two-lane full route's one edge stand as in
  release 2.1 (``release_2_1.rst``, section "Left open").
