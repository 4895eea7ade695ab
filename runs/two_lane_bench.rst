Two-lane derivative: resets run and mutants
===========================================

The two-lane derivative's bench read 15 of 16 items, and its mutant check
was short of the bar in a trial without the ``resets`` run (record
``two_lane_rtl.rst``). Both are answered here with scenes and run settings
of the two-lane description. The RTL and the locked testbench and scenes
are unchanged.

The resets run
--------------

The locked bench lands its mid-traffic core reset two thirds into the
first resent line, counted in beats, and then requires that the reset
met a line whose scores had already left with a peak past pixel 0. On the
k1 scene (six pixels of 64 bands, K = 1) a pixel pair takes 128 cycles at
two lanes, twice the four-lane time, and the reset came before any score
of the line had left::

   note: core reset at live beat 78, 75 beats into the line
   note: line peaks: held 3, after an endmember 2, core reset in a peaked line 0, after it 0
   BENCH FAIL bench: no core reset in a line peaking past pixel 0, so the line peak case was not exercised

The scene generator now writes a scene for the two-lane runs alone,
``tests/cases_two_lane/resets``. It has the k1 scene's setup, retraining
and repeated line, with a line of 24 pixels whose highest score is pixel 1.
Trial scenes of the same shape missed the case with 12 pixels (reset 138
beats into the line) and met it with 14 (154 beats). The description
generator gives the resets run ``+scene=resets +cases=tests/cases_two_lane``,
so the run keeps every check of the locked test and meets its case
itself::

   note: core reset drops 42 expected result words
   note: core reset at live beat 269, 266 beats into the line
   note: line peaks: held 3, after an endmember 2, core reset in a peaked line 1, after it 1
   BENCH PASS

Eight of the line's words had left when the reset landed, and bench seeds 1
to 3 gave the same. The row of ``signoff/pending`` is removed.

Mutants
-------

The trial without the resets run caught 25 of 30 (83%, bar 85%) and 19 of
20 in control logic. Each survivor was run against the new settings and
traced through the RTL.

* 3, the STATUS write enable with its execute term inverted
  (``config_registers.sv:174``), clears the sticky bits on a STATUS read.
  The resets run catches it, since its STATUS read carrying 0x003F must
  leave DEFAULTS set.
* 30, ``bands[6]`` stuck at 1 where the generator loads ``data_words``
  (``reflector_generator.sv:263``), adds 16 words to every generator run
  whose band count has bit 6 clear. At 128 bands words 32 to 47 wrap onto
  addresses 0 to 15 (``u_addr`` is ``word[4:0]``) and rewrite the same
  values from the same vector words. Under 64 bands the extra words lie past
  the vector, where no pass reads (``word_valid``,
  ``pass_sequencer.sv:342``). No result changes, only the length of each
  round. The pivot_zero run (32 bands, three rounds) takes 7,903 cycles on
  the design at every seed tried and 9,267 with the mutant, so the
  two-lane description now gives it ``+max_cycles=8300``.
* 18, ``A_CLK`` of ``u_residual_bank0_lanes01`` inverted, is not visible in
  a simulation without delays. The macro's pins come from registers on the
  rising edge and hold for a whole cycle, and ``A_DOUT`` changes only on a
  read, since the wrapper holds ``A_REN`` low for writes. On the falling
  edge the macro reads the same word half a cycle early, and
  ``residual_data_reg`` (``saguenay.sv:536``) takes the same value unless
  bank 0 is read again in the next cycle. That never happens. A pass steps
  ``word`` by one every cycle and picks the bank by ``word[0]``
  (``pass_sequencer.sv:578``), starting on an even word and ending on the
  odd word P - 1, and the generator's vector reads wait for the previous
  read's data (``reflector_generator.sv:175``) and run only while no pass
  does (``STATE_WINNER_WAIT`` waits for ``engine_quiet``). The mutant is a
  timing fault only.
* 24, ``spectrum_last`` inverted on the hold path of the export wait
  (``pass_sequencer.sv:711``), toggles twice in the two waiting cycles
  and is then loaded with its right value before ``EXPORT_SEND``. The
  packer reads the flag only with ``spectrum_valid`` high
  (``result_packer.sv:152``), and it is low through the wait. This is the
  four-lane draw's mutant 25 of ``function_checks.rst``.
* 104, ``crossing_clear`` stuck at 0 where ``response_status`` is held
  (``config_registers.sv:248``). The clear is high only in the cycle where
  ``core_run`` is still 0 (``ring_station.sv:127-128``), which holds the
  access sequence in reset at ``ACCESS_IDLE``, so ``answer_now`` is 0 and
  ``response_status`` is held either way. Only ``test_mode`` high could
  show it, and the bench holds it low. This is the four-lane mutant 103.
* 23, ``stages`` of the sequencer never reset (``pass_sequencer.sv:486``),
  is visible at the ports, but not to the locked bench. Without a reset the
  stage registers keep shifting through a core reset. The bench's only core
  reset in traffic holds ``rst_n`` low across a ring read that must answer
  not ready, far longer than the eight stages, so idle commands fill every
  stage before the reset ends, and its 3- and 5-cycle resets come with the
  engine idle. A copy of the bench outside the repository, with that reset
  cut to three cycles and delayed by 0 to 140 cycles, passed at every delay
  on the design and failed at 10 of 141 delays on a hand-made copy of the
  mutant. There a score pass's last word, still in the stages, reached the
  accumulator after the reset and an extra score word left
  (``1000000000000000``). Catching it needs a minimum-length core reset
  while passes run, which only a change to the locked bench can add.

Results
-------

=================== ============ ========== =================== ===========
Run                 Commit       Bench      Mutants, all        Control
=================== ============ ========== =================== ===========
before, trial       36c06ea      15 of 16   25 of 30 (83%),     19 of 20
                                            without resets
after               88a4551      16 of 16   27 of 30 (90%)      19 of 20
=================== ============ ========== =================== ===========

``signoff run signoff/saguenay_two_lane.toml --only
lock,design,bench,coverage,mutants`` on 88a4551 passed lock, design,
bench, coverage (3 of 3) and mutants (2 of 2), with one mutant of each draw
proved equivalent. The four-lane description and scenes are unchanged, and
the four-lane configuration passed ``--only lock,design,bench`` after the
change. Its mutants were not run again.

Not run
-------

Gate-level simulation of the derivative, and everything after synthesis.
