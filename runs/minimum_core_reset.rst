Minimum core reset in mid-pass
==============================

The specification lets a core reset last three ``clk`` cycles, and the
sequencer's control pipeline is eight stages long, so a minimum reset in
mid-pass ends while words issued before it would still be on their way to
the accumulator. The resets run never gave one. Its three- and five-cycle
core resets come with the engine idle, and its core reset in traffic holds
``rst_n`` low across a whole ring read. The derivative's mutant 23
(``stages`` never reset, ``pass_sequencer.sv:486``) was left as a survivor
for this reason (record ``two_lane_bench.rst``).

The step
--------

The resets run now ends with three-cycle core resets inside the passes of a
pixel pair, in every build. The locked scenes are unchanged. The scene
generator writes a new scene for the step, ``tests/cases/mid_pass``: 32
bands, K = 1, a segment of four pixels and a line of one pixel pair. At 32
bands a pass has no idle words at either lane count, and its files are the
same at two lanes, so the two-lane runs read it from ``tests/cases``.

* After the run's last existing step, a three-cycle reset with the engine
  idle is followed by the whole ``mid_pass`` script, which trains and
  sends the line.
* The bench takes the pass length from the ports: the two score words of
  the pair leave one pass apart while ``result_ready`` stays high. It read
  8 cycles at four lanes and 16 at two.
* The line is sent again. With T the cycle in which its last beat moved
  (the take of the pair), ``rst_n`` is first seen low at T + (2K + 1) P +
  1 + offset, for offsets 0 to P - 1. The resets step one cycle at a time
  across B's last pass, so the end of A's last pass sits one stage further
  down the pipeline at each offset.
* A ``STATUS`` read goes out in the first ring cycle after each reset ends.
  It may be answered "not ready" for up to 16 ring cycles and must then
  read ``DEFAULTS`` alone. Every read was done at its third try, 24 ring
  cycles after the reset.
* After each reset the whole ``mid_pass`` script is played again. It
  retrains, resends the line and checks every result word against the
  model's expected list, so the last reset is also followed by a checked
  line.

A reset counts as inside the pair's passes when, at the edge before it,
the closed line held two complete pixels, B's score word had not moved, and
``rst_n`` is first seen low no more than 2 (K + 1) P cycles after the take.
The pair cannot start before its take and takes 2 (K + 1) P cycles, and the
engine is idle before it. The start itself is not visible, so the bench
takes it that the idle engine starts the pair within (2K + 1) P cycles of
the take. This uses only the ports and the scene, and no probe into the
design. The run requires every short reset to be inside
(``note: three-cycle core resets inside passes: 8 of 8``), next to the run's
two existing line peak cases.

Run time
--------

Resets run on RTL, from the bench check of ``signoff run ... --only
design,bench`` on 96bf53f (before) and of the mutant run on 90ae041
(after). Cycles are the run's ``FIGURE cycles``, and the time is
Verilator's wall time in the run's log.

============ ========== ========= ========== ========= =============
Build        Before     Before    After      After     Added
             (cycles)   (s)       (cycles)   (s)       (cycles)
============ ========== ========= ========== ========= =============
137.5 MHz    27,025     0.245     47,027     0.486     20,002 (74%)
160 MHz      28,525     0.238     49,437     0.441     20,912 (73%)
two-lane     33,854     0.216     74,140     0.479     40,286 (119%)
============ ========== ========= ========== ========= =============

Each reset adds one replay of the short script, 2,200 to 2,400 cycles.
The derivative has twice the resets, since its pass is twice as long. The run's limit of
40 seconds was not changed. Gate-level runs were not made here.

Mutants
-------

``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``
on 90ae041, in ``build/ms_137``, ``build/ms_160`` and ``build/ms_two_lane``.
Design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) passed
in all three. Lock failed in all three, as it must:
``1 of 59 locked files are missing or changed: tb/saguenay_tb.sv``.

=========== ================ ============= ===================== ===========
Draw        All              Control       Survivors             Equivalent
=========== ================ ============= ===================== ===========
137.5 MHz   28 of 30 (93%)   19 of 20      18, 25, 103           24, 90
160 MHz     28 of 30 (93%)   19 of 20      18, 25, 103           24, 90
two-lane    27 of 30 (90%)   19 of 20      18, 23, 24, 104       16, 90
=========== ================ ============= ===================== ===========

Every verdict is the same as in a sign-off run of the same RTL before the
change, and the derivative's counts and survivors are those of record
``two_lane_first_pass.rst``. The new step catches no drawn mutant in any
draw. We ran the resets run alone
on each drawn mutant of each draw: every one that fails it fails in an
earlier step, except the four-lane mutant 108, which fails the run's
existing line peak case at its end and is caught by ``flat_first`` too.

Mutant 23 of the derivative still survives because it is not the fault
that the step was written for. In sign-off's mutated netlist the lost
reset is on one 2-bit register, the pass kind of stage 7. Its only load is
the pass kind of stage 8, which has the same reset, so whenever the reset
could have changed stage 7 it also clears stage 8, and no output differs.
Sign-off's proof reached its limit of 8 frames without a failure
(``No output failed in 7 frames``). The four-lane draws' mutant of the same
line (24) is proved equivalent. The signed-off bench build of the draw,
run with ``+signoff_mutant=23``, passes the new step (``three-cycle core
resets inside passes: 16 of 16``, ``BENCH PASS``).

Seen to fail
------------

A copy of the RTL outside the repository, with no reset on any of the
stages, fails the new step at both lane counts. At four lanes::

   note: three-cycle core reset 27 cycles after the pair was taken, 3 words to leave, inside its passes
   note: STATUS read after it answered at try 3, 24 ring cycles after the reset
   BENCH FAIL results: unexpected word 161: last 0 data 1000000000000000 (cycle 32941, 239484.7 ns)

The failing reset is the fourth, at offset 3, and a score pass's last word
still in the stages reached the accumulator after the reset. A temporary
start offset showed which offsets catch the copy: 3 to 7 of 0 to 7 at four
lanes, and 3 to 7 of 0 to 15 at two (``unexpected word 239: last 0 data
1000000000000000``).

With the resets moved one pair time later by a temporary edit, after the
pair's results had left, the required case fails::

   note: three-cycle core reset 64 cycles after the pair was taken, 0 words to leave, outside its passes
   note: three-cycle core resets inside passes: 0 of 8
   BENCH FAIL bench: 0 of 8 three-cycle core resets fell inside passes, so the mid-pass case was not exercised

Both edits were reverted, and the design passes the step in every build.

Not run
-------

Gate-level simulation (``gatesim``), so the step's time on netlists is not
measured. Bench seeds other than 1.
