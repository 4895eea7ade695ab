Saguenay-OSP design review
==========================

The plan was reviewed against the block requirements before design work
began. The reviewers worked concrete cases through it and reported faults
they could show, each with its failing case. R1 to R17 are those findings.
S1 to S6 are further cases in the protocol and mode changes, now settled in
the interface note and the specification. C1 to C8 come from the review of
the designed clock tree, the datapath regions and the registered target read
path, which a reviewer with no part in them worked through with the
specification and the interface note alone. The target read change had
already been made in the RTL and the testbench when that review ran; the
tree and the regions had not yet been run. D1 to D14 come from the review
of the release 1.1 clock plan (the SRAM clock offset, the late taps, the
``scan_en`` tree and its shift timing, and the clock report's new figures),
which a reviewer with no part in it worked through with the specification,
the constraints and the flow scripts, and with short timing runs on the
release 1.0 layout. The first trial layouts of the change were running
when that review was given, and none had been signed off; the plan was then
changed as the table says. P1 to P4 come from a check of the 160 MHz speed
grade's plan against its budgets before the work began, and G1 to G10 from
the review of that plan as the specification's Speed grades section gives
it, which a reviewer with no part in it worked through with the
specification, the constraints, the grade settings and the kit's Liberty
tables, without running a layout. The first trial layout of the grade was
running when that review was given; the plan was then changed as the table
says. E1 to E4 come from the review of the line peak ECO's plan, which a
reviewer with no part in it read against the requirements and release 1.2
as built, working cases through the packer and the frozen layout. L1 and L2
come from the review of the line peak's fold into the RTL (release 1.4) and
of the two-lane derivative's plan, which a reviewer with no part in them
read against the requirements and release 1.3 as released, by reading only,
and L3 and L4 from the same review of the derivative. M1 is not a review
finding: it comes from sign-off's mutant check of the derivative. Test names are the testbench's run names
(``+test=NAME``). Layout findings are covered by the first placement or the
floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The pass-0 copy path was one stage shorter than the update path, so
       B0's last residual writes landed on the banks that A1 was reading.
     - medium
     - Every residual write leaves one write stage an odd L cycles after its
       read, pass 0 uses the lane with s forced to zero, and all sources
       reach the accumulator with one latency.
     - port assertions in ``+test=k1``, ``+test=reconfig`` (K = 2) and
       ``+test=workload``
   * - R2
     - At 124 bands a 31-cycle pass put B0 on an odd start and clashed with
       A's writes. At 32 bands or fewer, s came back too late for the next
       pass.
     - medium
     - The pass length is rounded up to even and never below P_MIN, with idle
       padding. Band count and K are checked at apply.
     - ``+test=bands124``, ``+test=bands_min``
   * - R3
     - A flat full-scale first endmember gives s of about 68,354, beyond the
       residual range, and leaves a false tail energy.
     - medium
     - s and v_k have their own s25 format and the update multiplier is
       sized for it.
     - ``+test=flat_first``
   * - R4
     - Round 0 needs a write and a read of every word on the single raw
       port, so it runs at 64 cycles a pixel, not 32.
     - low
     - The training time is stated as about 4,384 N + 8,704 cycles for
       K = 16.
     - ``+test=training`` prints its cycle count
   * - R5
     - With slots freed after pass 0, a winning pixel's slot could be
       refilled before its energy was compared, and the rerun and the
       spectrum would read another pixel.
     - medium
     - In training every pixel in flight keeps its slot until its energy has
       been compared.
     - ``+test=training`` (winner followed by eleven more pixels)
   * - R6
     - Round 0 reflected target words that had never been written, or that
       still held the last training's result.
     - medium
     - Round 0 first writes the raw target at half scale. A new target alone
       is re-reflected through the existing reflectors.
     - ``+test=reconfig``
   * - R7
     - Reading u(j+1) only when the dot stage needed it gave two reads on one
       reflector macro at every pass boundary.
     - low
     - uj and u(j+1) are read in the same cycle and u(j+1) is delayed.
     - port assertions in every run
   * - R8
     - With y_k = 0, sign(0) = 0 gave a reflector of norm 0.707. In round 0
       the first pass was also the last.
     - low
     - sign(0) = +1. The last-pass kind wins in round 0, with no update and
       the mask from band 0.
     - ``+test=pivot_zero``, ``+test=k1``
   * - R9
     - Starting a pair whenever B was not yet loaded ran the first pixel of a
       burst alone, giving 545.09 cycles a pixel.
     - medium
     - A pair waits for both pixels. Only ``pixel_last`` lets a pixel run
       alone.
     - ``+test=workload`` (cycles a pixel)
   * - R10
     - A reset of one domain alone invented, repeated or lost ring transfers,
       for example a toggle falling after an odd number of accesses.
     - high
     - Both halves of every crossing are reset together. The station answers
       "not ready" during a core reset, and ``DEFAULTS`` records it.
     - ``+test=resets``
   * - R11
     - Changing K, the band count or the reflectors in the middle of
       detection wrapped addresses, split pixels or overwrote a reflector in
       use.
     - high
     - Configuration is staged and copied only with no pixel in flight at a
       line start. A new K or band count retrains, and range errors are
       refused.
     - ``+test=reconfig``
   * - R12
     - Live and replay beats share one stream. After a core reset in
       mid-pixel, or with a replay acknowledged mid-line, the block
       deadlocked or trained on live pixels.
     - high
     - The replay protocol of the interface note. Unscored lines are taken
       and reported, beats are dropped after a core reset up to the first
       ``pixel_last``, and a partial pixel is dropped and flagged.
     - ``+test=resets``, ``+test=partial``
   * - R13
     - An asynchronously asserted reset could drop ``pixel_ready`` after the
       unpacker had been cleared, losing a beat, and disturb SRAM pins inside
       their setup window.
     - medium
     - Resets are asserted and released synchronously, last at least three
       cycles, and need ``clk`` running.
     - ``+test=resets``, sign-off timing of reset paths
   * - R14
     - A 40-um channel between the target and raw macros, with 40-um halos,
       held no row, so 29 target output pins could not be registered within
       their load limit.
     - high
     - A channel of at least 50 um with the facing halos cut to 5 um, ten
       rows for the pin registers.
     - first placement
   * - R15
     - Nine rows compressed inside the accumulator loop came to about
       6.69 ns against 6.66 ns available.
     - medium
     - The eight lane rows are compressed to two in a registered input
       stage. The loop keeps one 3:2 level, about 4.6 ns.
     - first placement and the loop slack report
   * - R16
     - The requirements give only one direction for the north and south
       port budgets.
     - low
     - The other direction takes the stricter 3.3 ns.
     - sign-off constraint check
   * - R17
     - The south row from x = 400 um overran the core by its east halo.
     - low
     - The south row starts at 380 um, and macros may abut the core edge.
     - floorplan check
   * - not taken
     - A cell limit of 31,000 was asked for in the locked limits.
     - --
     - None. 31,000 is an estimate and synthesis settings alone move a count
       by about half, so the limit stays at twice the estimate. We report
       the synthesized count against 31,000.
     - synthesis report
   * - S1
     - A replay request raised inside a live line deadlocked training, since
       the controller could not reach a line boundary.
     - high
     - The controller finishes the line and the block keeps taking its
       beats.
     - ``+test=stalls``
   * - S2
     - A minimum-length core reset let the core half of the ring crossing
       leave reset before the ring half saw it, repeating an access.
     - high
     - The core half stays in reset until the ring half has been seen in
       reset.
     - ``+test=resets``
   * - S3
     - Under continuous traffic an apply could wait for ever for a line
       start with no pixel in flight.
     - medium
     - ``pixel_ready`` is held low from the next ``pixel_last`` until the
       pixels in flight have drained and the copy is made.
     - ``+test=stalls`` (apply under continuous lines), ``+test=reconfig``
   * - S4
     - Detection was suspended only at the first generator write, so live
       pixels could meet a new K with old reflectors.
     - high
     - The reflector set is invalid from the copy that starts training, and
       a line is scored or not as decided at its first beat.
     - ``+test=stalls`` (no line started during the replays is scored),
       ``+test=reconfig``
   * - S5
     - Rounds with zero energy left identity reflectors, and a mask from K
       removed their bands from every score.
     - medium
     - The detection mask starts at ``FOUND``.
     - ``+test=dark``
   * - S6
     - Target words written after an apply could leak into the training it
       started.
     - medium
     - Target writes answer "busy" from the apply until the raw target has
       been read.
     - ``+test=reconfig``
   * - C1
     - The insertion delay target of 1.6 ns cannot be met: at the slow
       corner a buffer level costs 0.14 to 0.20 ns with its load, and the
       deepest branch (nine trunk levels, tap, gate and leaves) came to
       2.0 ns with the LEF's wire values and 2.74 ns with the kit's.
     - medium
     - The target is 3.0 ns, derived in the specification's clock tree
       section from the levels and the kit's wire values.
     - clock report (``make clock-report``)
   * - C2
     - One tap held both ungated registers and a clock gate. The balance
       works on tap means, and a gate's branch is about 0.2 to 0.4 ns slower
       than a buffer's at the same depth, so one tap alone broke the skew
       target.
     - medium
     - Every clock gate and every SRAM clock pin has a tap of its own, and a
       gate whose registers fall to several stations is cloned, one gate
       per station.
     - clock report, per region; balance lines in the clock tree log
   * - C3
     - A tap at the centre of the raw memory's and the target's clock pins
       fell inside the raw memory, and its wire to the raw memory's pin ran
       round the macro.
     - medium
     - The target's clock pin belongs to the pin channel's region, each SRAM
       clock pin has its own tap, and a tap goes to the nearest row with
       room.
     - clock report (``north_srams``, ``pin_channel``)
   * - C4
     - A reflector read register reaches only its own lane, so the lane
       groups took it away from its pin, up to 600 um, beyond the read
       pin's 64 fF limit.
     - medium
     - Registers on any macro pin stay out of the datapath groups, and strips
       of rows along both macro rows, sized from those registers, stay
       outside the regions.
     - layout timing of the read registers; sign-off's capacitance check
   * - C5
     - The loop budget left out the clock derate, saying launch and capture
       share the tree to the last buffer, but 44 running-sum flops need at
       least six leaf buffers.
     - low
     - The budget counts the derate of the last leaf stage, about 20 ps.
     - accumulator loop slack (``make loop-slack``)
   * - C6
     - The floorplan note still described fixed read buffers under the
       target and a read mux on its read pins.
     - low
     - The note describes the channel as built: one register on each pin,
       no read buffers, and the height derived from what the channel holds.
     - floorplan check (``pin-channel`` rule)
   * - C7
     - "Every pin of the target drives or is driven by one register" is not
       true of the read enable, the clock and the test pins.
     - low
     - The specification names the pins that have one register.
     - --
   * - C8
     - The target memory is shared by ring and engine, but the interface's
       table of meeting requests had no row for it.
     - low
     - The row is added: the engine goes first and the ring access waits for
       a free cycle.
     - ``+test=reconfig`` (target words read back during a live line)
   * - D1
     - The offset was sized for sign-off's hold uncertainty alone, while the
       flow repaired the SRAM inputs with 0.2 ns more, so most ``A_DIN``
       pins would still have got a delay cell.
     - high
     - The margins before routing are derived from the measured gap between
       the global router's estimate and the extracted wires (at most
       0.069 ns at any endpoint class): 0.08 ns for every endpoint and
       nothing more at the SRAM inputs. The hold cells are counted by the
       endpoint that they serve.
     - hold chains by endpoint (``make added-cells``) in the release 1.1
       record; sign-off's hold items
   * - D2
     - Sign-off times the typical corner, where the offset has the least
       margin against the SRAMs' hold time, but the derivation, the flow and
       the clock report covered only slow and fast.
     - high
     - The derivation and the windows include the typical corner, the flow
       repairs and the ECO stage judges all three corners, and the clock
       report runs at each.
     - sign-off's hold items at the typical corner; clock report at the
       typical corner
   * - D3
     - With ``scan_en`` constant in the functional flow and in both of
       sign-off's modes, nothing timed it on the routed layout.
     - high
     - After the ECO stage, a check in shift mode with ``scan_en`` free
       fails on any setup or hold miss from ``scan_en`` to the core clock's
       registers and on any shift-mode hold miss. Leaving ``scan_en`` free
       in sign-off's shift mode was not taken: its paths into the ring
       clock's registers would meet the crossing bound between the clocks,
       which is meant for functional data.
     - shift check in ``make eco``
   * - D4
     - Moving every tap within 0.25 ns of the latest was blocked by the
       trunk nodes' fanout and could leave the aim where it was.
     - medium
     - The window is 0.1 ns, the aim is logged before and after, and the
       moves are taken back unless the latest tap comes at least 20 ps
       earlier. On trial layouts with gates cloned in groups of 64 they were
       taken back; on the release 1.1 layout 12 taps moved and the latest
       came 37 ps earlier. The gate's drive buffer brought the gated taps
       forward by about 0.3 ns.
     - clock tree step log
   * - D5
     - The hold bound left out the clock derates, the lost reconvergence
       credit, the rise of the hold time with a sharp data edge, and took
       the measured skew in place of the target.
     - medium
     - The bound has a term for each and is stated as a bound. The offset
       is built below it and the few short paths get a delay cell.
     - SRAM timing (``make sram-timing``) on the release 1.1 layout
   * - D6
     - The text had the offset cost the SRAM read paths, which it helps, and
       named no upper bound.
     - medium
     - The upper bounds are named: setup at the SRAM inputs (2.59 ns at the
       slow corner) and hold on the read paths (1.74 ns at the fast corner).
     - SRAM timing
   * - D7
     - The window is taken against the mean of all registers, its upper
       bounds had no timing reason, and the windows stand apart from the
       flow's offset.
     - medium
     - Each bound now has its reason. The offset against each SRAM's own
       registers is not reported, since sign-off's setup and hold items time
       every SRAM path. The windows and the offset stand once each in the
       specification, and the clock report and the flow settings carry
       them.
     - clock report
   * - D8
     - The shift pass never failed and was followed by no functional check.
       The shift constraints said that ``test_mode`` opens the clock gates.
     - medium
     - The pass fails on a hold miss in shift mode. The functional repair at
       global routing and the ECO stage follow it. The comment names
       ``scan_en``.
     - shift pass log
   * - D9
     - Taps moved up a level and the SRAM taps lose some reconvergence
       credit.
     - low
     - None. The hold cells by endpoint show the effect.
     - release 1.1 record
   * - D10
     - The trunk is no longer balanced by construction once nodes carry
       taps, and nothing checked a node's fanout.
     - low
     - The text says so and the balance takes up the difference. The SRAM
       taps hang on the two first-level nodes (two trunk loads and at most
       four SRAM taps each), and a moved tap needs a node with fewer than
       eight loads.
     - global routing overflow; sign-off's fanout check
   * - D11
     - Taking out ``scan_en``'s repeaters also takes out its port buffer,
       and nothing checked the tree that the builder then makes.
     - low
     - The tree script stops when a load is lost or takes ``scan_en``
       inverted. The builder's tree stands at the port with at most eight
       loads a cell, and the hand-off views give the port's load.
     - clock tree step log; sign-off's fanout check; ``make views``
   * - D12
     - The integration notes mix SRAM and register clock figures, and the
       first sign-off of release 1.1 must record its figures.
     - low
     - The notes give them apart, and the first whole sign-off of release
       1.1 ran with ``--record``.
     - release 1.1 record
   * - D13
     - A slow-corner failure of the clock report stopped the fast run.
     - low
     - Every corner runs and the target fails at the end.
     - ``make clock-report``
   * - D14
     - New scripts were not yet committed and some comments were stale.
     - low
     - Committed with the change; comments corrected.
     - --
   * - P1
     - The offset closes the reads only above 3.0 ns of insertion, and
       padding each tap breaks the delay-cell bar: E = 1.3 ns needs a
       register mean near 2.97 ns, and 102 taps at 0.35 ns each is 190 to
       290 delay cells.
     - high
     - A shared register stage below the SRAM branch point on each
       first-level trunk node; the grade's insertion target is derived
       anew (3.4 ns).
     - clock report at three corners and the delay-cell count of the
       160 MHz layout
   * - P2
     - One layout cannot serve both grades as specified: the 137.5 MHz
       window tops out at 1.00 ns, and the 160 MHz reads need about
       1.07 ns.
     - medium
     - A layout for each grade, from one RTL.
     - both grades' clock reports and sign-off runs
   * - P3
     - A skew target scaled with the period has no reason: 150 ps rests on
       hold, which the period does not change, and 125 ps would need more
       delay cells.
     - low
     - 150 ps for both grades.
     - clock report
   * - P4
     - ``scan_en`` into the ring clock's scan flops had no verdict, and
       the obvious exception fails sign-off: ``-add_delay`` leaves the
       ``clk`` arrival at about -8.3 ns against a 6.25 ns bound, and an
       exception that names ``scan_en`` matches no path in sign-off's modes.
     - medium
     - The arrival on ``ring_clk`` and the exclusions of the other pairing
       stand only in the shift constraints' branch where the layout flow
       frees ``scan_en``; the shift check judges both clocks.
     - shift check on each grade's extracted layout; sign-off's exceptions
       check
   * - G1
     - Three ``buf_16`` in the register stage give the offset only about
       0.34 ns (the node loses the branch's load), so the SRAM taps would
       set the balance's aim and pad every register tap.
     - medium
     - Four cells. The first trial, with three, showed the SRAM taps 40 ps
       past the latest register tap less the offset.
     - clock step log and clock report of the 160 MHz layout
   * - G2
     - The read margin was overstated (setup takes the capturing clock
       early, so slack gains 0.905 of each step of E: +0.21 ns at 1.30 ns,
       not +0.25), and the ECO stage's setup margin of 0.3 ns could never be
       met by the reads, so every 160 MHz build would run all its rounds.
     - medium
     - Bounds corrected in the specification; the ECO margin is the grade's
       (0.15 ns at 160 MHz).
     - ECO report of the 160 MHz layout
   * - G3
     - Both grades built side by side use eight threads.
     - medium
     - None. The machine has 15 cores, and two runs of four threads side by
       side leave room; each run keeps its thread count pinned, so it
       repeats exactly.
     - --
   * - G4
     - The typical and fast offset windows assumed a narrower tree ratio
       than release 1.1 measured (typical up to 0.67, fast up to 0.47), so
       a layout inside the slow window could fail the others.
     - low
     - Upper edges raised to 0.94 ns (typical) and 0.66 ns (fast); the lower
       edges stay above the input hold bounds.
     - clock report at three corners
   * - G5
     - Each half of the core has its own stage, so paths across the centre
       line (lane 0's region straddles it) carry about 0.05 ns more derate.
     - low
     - None. The term is in the specification, and the grade's timing
       shows such paths.
     - sign-off timing of the 160 MHz layout
   * - G6
     - The rule for an RTL change named neither the odd residual write
       latency nor the one common latency into the accumulator, nor the
       new sign-off of the 137.5 MHz grade that such a change needs.
     - low
     - Both invariants and the second sign-off are in the rule.
     - testbench (``+test=k1``, ``+test=reconfig``) if the RTL changes
   * - G7
     - The reason given for two layouts was not physical: a 160 MHz layout
       meets every 137.5 MHz bound but the project's own offset window.
     - low
     - The specification gives the reason: the slower grade keeps release
       1.1's layout, window and power.
     - --
   * - G8
     - Recording both grades' sign-offs side by side writes one record
       file from two runs.
     - low
     - The record is checked for both grades' rows after the run.
     - release 1.2 record
   * - G9
     - The period that sign-off's modes give the constraints is typed apart
       from the grade's description, so a tighter figure would judge a
       grade that was never built.
     - low
     - CI checks each configuration's modes against its locked period.
     - CI step "grade design descriptions"
   * - G10
     - Stale text: the clock tree section still said that ``scan_en``'s
       ring paths go without a verdict, one table line was doubled, the
       input hold bound read 0.94 ns for 1.1 ns, and the integration and
       interface notes gave 137.5 MHz only.
     - low
     - Corrected; the integration notes give each grade's figures.
     - --
   * - E1
     - The new flops cannot reach the reset and ``scan_en`` trees: the flow
       keeps every net and buffer of both designed trees from repair, so the
       first connect of a new ``RESET_B`` or ``SCE`` pin is refused, the
       leaves already drive eight pins each, and ``scan_en``'s tree starts at
       an inverter, so a net chosen by distance can carry the inverted
       enable.
     - high
     - The ECO hangs each tree's 48 new pins on six new leaf buffers of
       eight pins. No node net of true polarity near the packer had room for
       six more loads, so the leaves hang on one new branch buffer under the
       nearest true node net with room for one. The kept flag is cleared on
       that net alone for the connection and set again on it and on every
       new net and cell.
     - ECO sign-off (electrical, crossings, equiv), the ECO stage's shift
       check and the scan shift simulation on each ECO layout
   * - E2
     - The frozen start named as the rebuilt database cannot be read, and a
       start inside the ECO's own folder is the final layout itself.
     - medium
     - The start is the DEF of the database that the ECO edits, copied to
       ``build/eco/start`` (``start_160``), which the ECO never writes, and
       held to release 1.2's checksum.
     - ``frozen`` check of each ECO configuration
   * - E3
     - An ``except`` entry for removed filler matches nothing and fails,
       since filler is not compared.
     - low
     - ``except`` names only the new flops, which the clock tree reports as
       added sinks. The ECO removes no start cell, and its report lists the
       filler under new cells.
     - ``frozen`` check of each ECO configuration
   * - E4
     - The nearest chain can be the ring clock's chain 8, or the stitch can
       fall between a synchronizer's first and second stage.
     - low
     - Only the ``clk`` chains 0 to 7 are candidates, and no link that
       starts at a first stage is cut. The ECO writes the new chain list.
     - floorplan check, scan shift simulation and ``crossings`` on each ECO
       layout
   * - L1
     - The folded bench reads its cases from the ECO's copy: the patch set
       the bench's default case folder to the copy under ``build/``, which
       leaves with the ECO, so on a clean checkout every run stops on a
       missing scene file, and on a stale tree the runs pass on release
       1.3's cases.
     - high
     - The bench's default case folder is ``tests/cases`` again; the line
       peak's own mutant check reads the main design description.
     - CI's bench on a clean checkout after the fold
   * - L2
     - A peak at pixel 63,488 (0xF800), which the mutants of ``peak_index``
       bits 11 to 15 need, does not fit the bench: the line needs at least
       63,489 pixels, the frame-buffer model holds 65,536 beats, so only a
       4-band scene fits, and at K = 1 it takes about a million cycles.
     - medium
     - A scene of its own (``tests/peak_cases/peak_high``, about a million
       cycles), outside the bench's twelve runs and outside CI, run by the
       line peak's own mutant check from ``make signoff``
       (``make peak-mutants-long``).
     - ``make peak-mutants-long``, every line peak mutant caught
   * - L3
     - ``LANES`` never reaches sign-off: the bench cannot override
       parameters, and a description generated like the 160 MHz grade's
       changes only the period, so sign-off would simulate four lanes (544
       cycles against the derivative's 1,088) and compare a two-lane
       netlist with four-lane RTL.
     - medium
     - The default of ``LANES`` comes from the design macro
       ``SAGUENAY_LANES``, which the derivative's description sets in the
       defines of the design and of the bench and its synthesis sets too.
       The four-lane descriptions leave it unset.
     - the derivative's bench under its configuration (1,088 cycles a
       pixel); sign-off's ``equiv`` on its first full pass (cbc0a06,
       6 of 6 items)
   * - L4
     - The memory count of the derivative said seven; its table and its
       macro area (471,730 um2) are six macros.
     - low
     - Six: two reflector macros, two residual macros, the raw macro and the
       target macro.
     - the derivative's floorplan check on its first full pass (cbc0a06:
       6 macros, all fixed, the stack in the south row)
   * - M1
     - Mutant 23 of the derivative's draw, ``stages`` of the pass sequencer
       never reset, survives every bench run. No run gives a core reset of
       three cycles while passes run: the resets run's three- and five-cycle
       resets come with the engine idle, and its reset in traffic lasts a
       whole ring read, so idle words fill the eight stages before it ends.
       A sequencer that kept its stages through a short reset would pass.
     - medium
     - The resets run adds three-cycle core resets across the last pass of
       a pixel pair (scene ``mid_pass``), one cycle apart, each followed by
       a ring read in its first cycle and a replay of the scene, and
       requires every one to fall inside the pair's passes. The drawn
       mutant still survives, since it drops the reset of stage 7's pass
       kind alone, whose only load is stage 8 with the same reset, so it
       changes no output. The four-lane draws' mutant of the same line (24)
       is proved equivalent by sign-off.
     - ``+test=resets`` in every build: a copy of the RTL with no reset on
       any stage fails at its fourth short reset (offset 3)

Release 2.1 review
------------------

A reviewer read the release 2.1 plan for fixed pins, a ``test_mode`` root
and spare cells against the block requirements and release 2.0 as
released, by reading only. That review numbers its findings S1 to S5 on
its own; they are not the protocol cases S1 to S6 of the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - One low tie drove all 23 spare inputs of a group (22 gate inputs
       and the register's data input), against the library's fanout limit
       of 8, which sign-off holds every net to. The ties are dont_touch,
       and tie repair runs at the floorplan, before the spares exist, so
       nothing would have split it.
     - medium
     - Three low ties a group, with 7, 8 and 8 loads.
     - sign-off's ``electrical`` on each build (fanout at most 8 at every
       corner); the floorplan check's ``spare-ties`` item, seen to fail on
       a copy with one tie given nine loads
   * - S2
     - A group that lands in a lane region is pushed out and split, since
       legalization moves every cell outside a region's group to free rows
       elsewhere, here the SRAM pin-register strips about 212 um away.
     - medium
     - A group inside a lane region joins that region's group; none may
       stand in the accumulator's. A group may not cross a region's edge
       either: in the first 160 MHz placement with spares, legalization
       stopped on the two cells of a group that stood outside its lane
       region.
     - the floorplan check's ``spare-groups`` (every cell inside 60 x 8 um
       round its intended place, each move reported) and
       ``spare-regions`` items on every routed layout, seen to fail on a
       cell moved 40 um and on a lane group left out of its region's group
   * - S3
     - A pin comparison that failed on any shift would stop ``make views``
       at the derivative, whose shorter west edge moved its pin zones.
     - medium
     - The comparison takes the expected shift of each interface and fails
       on any other shift or shape. The pin rules' offsets fit the
       derivative's die, so every expected shift is zero.
     - ``make views`` on all three builds; a 160 MHz abstract with one pin
       moved one track (0.48 um) and a two-lane abstract with the ring
       interface moved 8.4 um both fail
   * - S4
     - A ``test_mode`` buffer cannot be made like the reset roots: both SDCs
       fix ``test_mode`` by case analysis, so port buffering skips it, and a
       floorplan buffer is removed by timing-driven global placement.
     - low
     - The clock-tree hook makes the buffer beside the pin, as it makes the
       ``scan_en`` root, and keeps it with both its nets.
     - the ``test_mode`` load in ``make views`` (Liberty views of every
       build); the floorplan check's ``test-mode`` item, seen to fail on a
       second load and on the buffer moved 50 um
   * - S5
     - The budget counted 14 cells a group and left out the spare
       registers' clock power.
     - low
     - 16 cells a group, so 384, 384 and 256 cells; the 24, 24 and 16 spare
       registers are clocked sinks (about 0.1 mW at 137.5 MHz).
     - ``make added-cells`` (spare cells by master) and the floorplan
       check's ``spare-cells`` item on every build
