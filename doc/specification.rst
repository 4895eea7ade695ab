Saguenay-OSP specification
==========================

Saguenay-OSP scores every pixel of a hyperspectral line against a target
signature after removing the background of the scene. The background is
spanned by K endmembers that the block finds itself in a training segment.
We use the Householder QR form of orthogonal subspace projection. Each
endmember yields one reflector u, a unit vector that is zero below its pivot
band, and a pixel sent through all K reflectors holds its background in bands
0 to K-1 and its background-free part in the bands above. The score is the
dot product of that part with the target, which has been sent through the
same reflectors.

The block runs on ``clk`` at 137.5 MHz, or at 160 MHz in its faster speed
grade (Speed grades). The register ring station runs on ``ring_clk`` at
50 MHz. Ports, result words and registers are given in the
*Saguenay-OSP interface* note and are not repeated here.

Design
------

Pixels arrive four 16-bit samples a beat. The pixel buffer writes each beat
into a slot of the raw pixel memory, and a pixel is complete when its
``W = bands/4`` beats are in. The pass sequencer takes complete pixels two at
a time and sends each through K+1 passes of the four reflection lanes. A
pass sweeps one vector, four bands a cycle. The lanes update the residual in
place in the working residual memory and hand their products to the sweep
accumulator, which forms in one pass the factor s that the next pass of the
same pixel needs. At the end of the last pass the accumulator holds the
score (detection) or the tail energy (training).

In training, the tracker asks the frame-buffer controller to replay the
training segment once per round, keeps the pixel of highest tail energy, and
hands it to the reflector generator, which writes the next reflector. The
result packer sends score words, line words and endmember blocks on the
result stream. The ring station holds the configuration and writes the raw
target.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Pixel buffer
     - ``pixel_buffer``
     - accepts beats into raw-memory slots, frees slots, handles
       ``pixel_last``, drops unscored and partial pixels
   * - Reflection lanes
     - ``reflection_lane`` (4)
     - update multiplier (s times u), subtract, round and saturate, dot-product
       multiplier with carry-save output, band mask
   * - Sweep accumulator
     - ``sweep_accumulator``
     - input stage compressing eight carry-save rows to two, the one-cycle
       loop, pass-end rounding of s, energy and score
   * - Pass sequencer
     - ``pass_sequencer``
     - mode control, pass schedule, two-pixel interleave, memory addresses
       and bank parity
   * - Training tracker
     - ``training_tracker``
     - replay handshake, best energy and its slot, endmember count
   * - Reflector generator
     - ``reflector_generator``
     - square root, reciprocal and scaling, writes u
   * - Result packer
     - ``result_packer``
     - score, line and endmember words, output skid buffer
   * - Ring station
     - ``ring_station``
     - ring framing on ``ring_clk``, staged and active configuration, apply,
       crossing into ``clk``

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x48``, ``sram_64x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync``.

Number formats
--------------

We write ``Qn`` for a two's-complement integer whose value is its integer
reading times 2^-n, and ``sW`` for a signed W-bit field.

=================== ========= ======= ===================================================
Quantity            Field     Grid    Notes
=================== ========= ======= ===================================================
sample x            u12       Q0      bits 11:0 of each 16-bit field
residual y          s24       Q7      range +-65,536
reflector u         s16       Q15     unit norm, zero below its pivot band
s = 2 u.y           s25       Q7      reaches 2 ||x|| = 92,655
reflected target t  s16       Q-1     half scale: the value is 2 t
energy operand e    s23       Q6      y rounded by one bit
sums                s44       kind    s: Q22, energy: Q12, score: Q6
score               s32       Q0      units of sample squared
energy E            u44       Q12     the energy sum, never negative
sqrt(E)             u23       Q6      truncated
norm of v           u25       Q7      truncated
reciprocal q        u48       --      floor(2^48 / n), see below
=================== ========= ======= ===================================================

Two narrowing operations are used everywhere:

* ``rnd(a, n)`` divides by 2^n and rounds to nearest, ties away from zero:
  ``sign(a) * floor((|a| + 2^(n-1)) / 2^n)``.
* ``satW(a)`` clamps to the range of a signed W-bit field.

Square root and reciprocal truncate: ``isqrt(a) = floor(sqrt(a))`` and the
reciprocal is ``floor(2^48 / a)``.

Arithmetic
----------

A pixel with samples ``x[i]`` enters pass 0 as ``y[i] = x[i] * 2^7``. Bands
``bands`` to ``4P-1`` of a pass of length P are padding. They read as zero,
are never written, and add nothing.

Update (lane, every pass after pass 0)
  ``y'[i] = sat24(rnd(y[i] * 2^15 - s * u[i], 15))``. In pass 0, s is zero and
  ``y' = y``.

Reflection sum (kind s)
  ``acc = sum over all bands of y'[i] * u[i]`` on Q22, saturated to s44 after
  every word, and ``s = sat25(rnd(acc, 14))``. The factor 2 of ``s = 2 u.y``
  is the 14 in place of 15.

Energy sum (kind energy)
  ``e[i] = sat23(rnd(y'[i], 1))``, ``acc = sum over i >= m of e[i]^2`` on Q12,
  saturated to s44, and ``E = acc``. The mask start m is given below.

Score sum (kind score)
  ``acc = sum over i >= m of y'[i] * t[i]`` on Q6, saturated to s44, and
  ``score = sat32(rnd(acc, 6))``.

The accumulator adds the products of one word (four bands) exactly and
saturates to s44 after each word, so the grouping is part of the definition.
Word 0 comes first. In practice no sum at the specified input ranges reaches
the limit.

Mask start
  In training round k, m = k. In detection, m is the number of endmembers
  found by the last training (``FOUND``), not the configured K, so that bands
  that no endmember has reflected keep their signal.

Reflector generator
  Round k (0-based) takes the winner's reflected vector y (after reflectors
  1 to k) and its tail energy E on Q12, with pivot band k.

  #. If E = 0, the round has no endmember (see Training).
  #. ``r = isqrt(E)`` on Q6. ``a = 2r`` is sqrt(E) on Q7.
  #. ``v[i] = 0`` for i < k, ``v[i] = y[i]`` for i > k, and
     ``v[k] = y[k] + a`` if ``y[k] >= 0``, else ``y[k] - a``. This is
     ``y[k] - alpha`` with ``alpha = -sign(y[k]) sqrt(E)`` and sign(0) = +1.
     v is s25 on Q7.
  #. ``D = 8 E + 4 |y[k]| r``, which is ``2 (E + |y[k]| sqrt(E))`` on Q14.
  #. ``n = isqrt(D)`` on Q7, never zero when E is not.
  #. ``q = floor(2^48 / n)``.
  #. ``u[i] = sat16(rnd(v[i] * q, 33))`` for every band, zero for padding.

Reflected target
  At the start of a training, and before a new target alone is reflected,
  ``t[i] = rnd(target[i], 1)`` (target on Q0, bits 11:0). Passing t through a
  reflector u is the same arithmetic as a pixel pass. It starts from
  ``y[i] = t[i] * 2^8`` (Q7), forms ``s`` by the reflection sum over all bands
  and ``y'`` by the update, and ends with ``t[i] = sat16(rnd(y'[i], 8))``.
  Training does this with each new reflector as it is written. A new target
  alone goes through reflectors 1 to K in turn.

Passes
------

A pass is P cycles long and handles one word of four bands a cycle. The pass
length is

    P = max(P_MIN, W rounded up to even), with W = bands/4.

The words from W to P-1 are idle padding. P must be even so that every pass
starts on an even cycle, which keeps residual reads and writes on opposite
banks (see Memories). ``P_MIN`` is the shortest pass for which the s formed
in pass j of a pixel is back at the update multipliers when pass j+1 of the
same pixel starts. It follows from the pipeline depth: ``P_MIN`` = 8. At
128 bands, P = 32.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Pass
     - Reads
     - Update
     - Sum
   * - 0
     - raw pixel slot
     - none (s = 0)
     - s1 with u1
   * - j, 1 to K-1
     - residual
     - with uj and sj
     - s(j+1) with u(j+1)
   * - K
     - residual
     - with uK and sK
     - energy (training) or score (detection), from band m

Pass 0 writes x into the residual memory through the same lane and write
stage as every later pass, with s forced to zero. When a pixel runs
with no reflector (training round 0), pass 0 is also the last pass. It has
no update and its mask starts at band 0. Pass j reads uj and u(j+1) in the
same cycle, one from each reflector macro, and delays u(j+1) to the
dot-product stage.

Two-pixel interleave
~~~~~~~~~~~~~~~~~~~~

The sequencer runs two pixels A and B pass by pass, in the order
A0 B0 A1 B1 ... AK BK. The s of pass Aj is needed by pass A(j+1), and the
whole pass Bj lies between them, which gives the accumulator P cycles to
round s, register it and fan it out to the four update multipliers.

With K = 16 at 128 bands a pixel takes K+1 = 17 passes of 32 cycles. A pair
therefore takes 2 x 17 x 32 = 1,088 cycles, or 544 cycles a pixel. At
137.5 MHz that is 252,757 pixels/s, against 1,024 pixels x 200 lines/s =
204,800 pixels/s from the imager. The other 19% of the cycles are left for
training replays. In general a pixel takes (K+1) P cycles.

A pair starts only when both pixels are complete in the raw memory. A pixel
runs alone, with an idle slot in place of its partner, only when
``pixel_last`` leaves it without one. A burst of live pixels therefore keeps
the 544-cycle figure from its first pixel on. The result stream holds the
block back only at pass boundaries. The last pass of a pair starts only when
the output buffer has room for both scores.

Training
--------

Training runs rounds k = 0 to K-1 on the segment of ``SEGMENT`` pixels that
the frame-buffer controller replays for every round. A round goes as follows.

#. The tracker asks for a replay. Every replayed pixel runs k+1 passes
   through reflectors 1 to k, the last pass of the energy kind with mask
   start m = k.
#. The tracker keeps the highest tail energy E and the raw slot of its pixel.
   On equal energy the earlier pixel is kept. Every pixel in flight keeps its
   raw slot until its energy has been compared, so the winner's slot is
   never refilled before the round ends.
#. If the highest E of the round is 0, training ends here (see below).
#. Otherwise the winner runs alone through reflectors 1 to k, and its y and E
   land in the residual memory. The generator forms u(k+1) from them and
   writes it to the reflector memory.
#. The reflected target, set to the raw target at half scale at the start
   of the training, is passed through u(k+1).
#. The endmember block leaves on the result stream. It is a header word with
   the endmember number k+1 and E, followed by the winner's W raw beats as
   they were received, bits 15:12 included.

The first round whose highest E is 0 ends the training. No endmember block is
sent for it, the reflectors from k+1 to K are written as zeros (the
identity), and ``FOUND`` is k. A segment of all-zero pixels thus gives
``FOUND`` = 0 after one replay. ``REFLECTORS_VALID`` is then set, and lines
are scored over all bands against the raw target at half scale.
``REFLECTORS_VALID`` is cleared at the copy that starts a training and set
again after its last target update. At a copy that starts a training,
``APPLY_PENDING`` clears a cycle before ``TRAINING`` sets and
``REFLECTORS_VALID`` clears. At the end of a training, ``TRAINING`` clears a
cycle before ``REFLECTORS_VALID`` sets. A ``STATUS`` read in between returns
the intermediate state.

Training time
~~~~~~~~~~~~~

A replayed pixel in round k needs (k+1) P cycles of passes. It also needs W
raw-memory writes as it arrives and W reads in pass 0, on the single port of
the raw macro, so no pixel can take less than 2W cycles. The winner's rerun
has no partner and takes 2(k+1) P cycles. For an N-pixel segment

    T = N x sum over k of max((k+1) P, 2W) + sum over k of 2 (k+1) P

plus one generator run and one target pass per round. At 128 bands and
K = 16 (P = W = 32) rounds 0 and 1 cost 64 cycles a pixel and round k from
2 on costs 32(k+1). The first sum is 64 + 64 + 32 x (3 + ... + 16) = 4,384
cycles a pixel, and the second is 32 x 16 x 17 = 8,704 cycles. A training on
N pixels therefore takes about 4,384 N + 8,704 cycles, or 33 ms for
N = 1,024. This is about six line times at 200 lines/s, and live lines that
start during training are reported as not scored.

Detection
---------

A live pixel runs K+1 passes, K being the configured ``ENDMEMBERS``. The last
pass forms the score from band m = ``FOUND``. Reflectors above ``FOUND`` are
identities, so bands ``FOUND`` to K-1 still hold signal that no endmember
explains, and starting the mask at K would drop them from every score.

Each complete pixel gives one score word, in pixel order, and the line ends
with a line word that counts the complete pixels and the flagged ones. A
pixel is flagged when its score is greater than ``THRESHOLD``, both signed.

The line word also gives the line's peak: the pixel index of its highest
score. Release 1.3 added it by an ECO on release 1.2's layouts, and from
release 1.4 on it is part of the RTL (the result packer), laid out with the
rest of the block. The line's first score word always loads the peak, and
a later score replaces it only when it is strictly greater (signed), so of
equal scores the earlier pixel stands. A line without score words (not
scored, or without a complete pixel) gives 0. The peak is cleared when the
line word is sent and by the core reset. Release 1.2 and earlier send 0 in
bits 31:16 of every line word. The compressor uses it to centre a region of interest on each
line's strongest detection.

* Whether a line is scored is decided at its first beat, from
  ``REFLECTORS_VALID``. A line that starts while no reflector set is valid is
  accepted, its pixels are dropped, and its line word has the "not scored"
  bit. Its pixel count is still given.
* A ``pixel_last`` inside a pixel ends the line. The partial pixel is dropped
  and the line word has the "partial pixel" bit.
* After a core reset the pixel buffer drops live beats up to and including
  the first ``pixel_last``. These beats give no result. The beats of a
  segment that the tracker has asked for are kept. The ``pixel_last`` of a
  replayed segment also ends the drop. Replay beats that arrive while no
  segment is requested, such as the rest of a segment that the reset cut,
  are taken and give nothing.

Configuration
-------------

Ring writes to ``BANDS``, ``ENDMEMBERS``, ``SEGMENT`` and ``THRESHOLD`` go to
a staged copy, and reads return the staged values. A write of ``CONTROL``
with bit 0 set (apply) checks the staged values and then copies them into the
active set. Bit 1 (retrain) has an effect only together with bit 0.

* Legal values are ``BANDS`` a multiple of 4 from 4 to 128, ``ENDMEMBERS``
  from 1 to min(16, ``BANDS`` - 1) and ``SEGMENT`` from 1 to 65,535. An apply
  with any staged value out of range is answered "refused", sets
  ``CONFIG_ERROR`` and changes nothing.
* A legal apply sets ``APPLY_PENDING``. From the next ``pixel_last`` on, or
  at once if the pixel buffer is at a line start, ``pixel_ready`` stays low
  until every pixel in flight has finished. The copy is made then. This
  stops continuous traffic from putting the copy off for ever. A pixel
  buffer that still drops live beats after a core reset is at a line start,
  so an apply written before the first line is copied at once.
* An apply written during a training stays pending until the training ends,
  and live lines are taken meanwhile (not scored). The hold of
  ``pixel_ready`` starts at the first line boundary after the training. A
  hold during the training would deadlock it, because the controller must
  finish a live line before it can replay the next segment.
* While the apply is pending, a write to a staged register is answered
  "busy" and changes nothing. A second apply merges with the pending one,
  retrain bit included, also in the cycle of the copy.
* The copy starts a training if ``BANDS`` or ``ENDMEMBERS`` changed, the
  retrain bit was set, or no reflector set is valid. The reflector set is
  invalid from that copy on, so a line that starts later is not scored with
  a new K and old reflectors.
* Without a training, a target written since the last apply is sent through
  the existing reflectors 1 to K before the next line is scored.
* A new threshold takes effect from the next line. The packer flags each
  score as it enters the score queue, so the words of a line that still
  wait for the compressor at the copy keep the threshold that was active at
  the line's first beat.
* Target writes go to the raw target directly. From the apply until the raw
  target has been read for that apply, a target write is answered "busy",
  so that no word written after an apply leaks into its training.

Replay protocol
---------------

A training asks for one segment per round with a four-phase handshake on
``replay_req`` and ``replay_ack``.

#. The tracker raises ``replay_req``.
#. If the controller is inside a live line, it finishes that line and the
   block keeps taking its beats. The controller starts no new live line while
   ``replay_req`` is high.
#. At the line boundary, with no live beat pending, the controller raises
   ``replay_ack`` and sends the segment. Every beat that moves while
   ``replay_ack`` is high is a replay beat, and ``pixel_last`` on a replay
   beat ends the segment.
#. The block drops ``replay_req`` after the segment's last beat has moved.
   The controller then drops ``replay_ack`` and may send live lines again.

Step 2 matters because a line already begun cannot be paused. If the block
stopped taking its beats, the controller could not reach the line boundary
at which it may raise ``replay_ack``, and training would deadlock. A segment
whose number of complete pixels differs from ``SEGMENT`` sets
``SEGMENT_ERROR`` as it ends. A partial last pixel is dropped. The round goes
on with the pixels received, and a round without a complete pixel ends the
training as a zero energy does.

Resets
------

Each reset is asserted and released synchronously to its own clock by
``reset_sync`` and is held inactive while ``test_mode`` is high. A reset must
last at least three cycles of its own clock, and ``clk`` must run while
``rst_n`` is low. No port accepts a transfer while the logic behind it is in
reset. ``pixel_ready``, ``replay_req``, ``result_valid`` and ``ring_out_valid``
are low, and ring input is ignored.

Core reset alone (``rst_n``)
  The core returns to idle with the default configuration, no valid
  reflector set and ``DEFAULTS`` set. The pixel buffer then drops beats up
  to the first ``pixel_last``. The ring station answers "not ready" while
  the core is in reset and ends an access under way the same way. The core
  half of the ring crossing stays in reset until the ring half has been seen
  in reset too. Without this, a minimum-length core reset could release the
  core half while the ring half still holds a request toggle, and the core
  would carry out the last access a second time.

Minimum core reset in mid-pass
  A core reset of three ``clk`` cycles can land while a pixel pair is in its
  passes. It is shorter than the eight stages of the sequencer's control
  pipeline, so those stages are reset with the sequencer's job and pass
  position rather than left to empty. The pass is dropped, not finished, and
  no word issued before the reset reaches the lanes, the memory pins or the
  accumulator after it. The lanes' rows, the accumulator's running sum and
  its stored s values are cleared, the pixel buffer frees every raw slot,
  and the packer's score and line queues are emptied. Words of the line
  that moved up to the second edge that sees ``rst_n`` low stand. The pair's
  remaining score words, those of the line's later pixels and the line word
  are lost.
  No reflector set is valid afterwards, so no line is scored until a
  training has run. The first ring access after the reset may be answered
  "not ready" while the crossing leaves reset, and a ``STATUS`` read then
  returns ``DEFAULTS`` alone.

Ring reset alone (``ring_rst_n``)
  The ring station and both halves of the ring crossing are reset. The core,
  its configuration and its reflectors are kept. ``STATUS``, the staged
  values and a pending apply are kept too. An access under way may already
  have been carried out, and its answer is lost. The master repeats it, and
  reads ``STATUS`` first before it repeats a write of ``CONTROL`` or
  ``STATUS``.

Both halves of every crossing are reset together. The core half takes a
``clk`` synchronizer of ``rst_n & ring_rst_n`` and the ring half a
``ring_clk`` synchronizer of ``ring_rst_n & rst_n``, so neither toggle can
change without the other. Configuration and reflectors are reset by
``rst_n`` alone.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 46

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Reflectors
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - odd-numbered reflectors in one macro, even-numbered in the other,
       8 of 32 words each, four lanes a word
   * - Working residual
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - two banks of two macros (lanes 0-1 and 2-3), word w of a vector in
       bank w mod 2, 16 addresses a vector in each bank, updated in place
   * - Raw pixels and candidate
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 8 slots of 32 words, beats stored as received
   * - Raw and reflected target
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - raw target in words 0-31 (written 16 bits at a time with the bit
       mask), reflected target in words 32-63

Every residual write, whatever its source (raw memory, residual or target),
leaves one write stage exactly L cycles after the read of its word, with L
odd. A pass starts on an even cycle and reads word w at a cycle of the same
parity as w, so in any cycle the bank read is the one of the cycle's parity.
The write of word w lands L cycles later, on a cycle of the other parity,
and so always on the bank not being read. This holds across pass boundaries
too, where the write tail of one pass overlaps the read head of the next.
All sources also reach the accumulator with one common latency, so two
passes never add into it in the same cycle.

The raw macro gives pass-0 reads priority over beat writes, and
``pixel_ready`` is low in the cycles in which a beat cannot be written. In
detection a slot is freed after pass 0. In training it is held until the
pixel's energy has been compared. The single-port target macro is never
read and written in one cycle. Its update runs at half rate or through a
residual slot, with an idle gap after its dot sweep.

Timing structure
----------------

The sweep accumulator holds the one loop that must close in a single cycle
with no partial sums. Each lane's dot product leaves the lane as two
carry-save rows and is registered at the lane and again at the accumulator.
The input stage compresses the eight rows to two, still in carry-save form.
The loop then runs from the running-sum register through one 3:2 level with
those two rows, a 44-bit prefix adder, saturation and the pass-start clear,
back to the running-sum register. It is placed in one small region at the
centre of the lanes.

The budget at the slow corner (1.08 V, 125 C) is derived below. The cell
delays are read from the slow-corner Liberty at 0.3 ns input slew and 10 fF
load, and the flop setup at 0.3 ns data slew and 0.2 ns clock slew, so they
are estimates before wiring. The 5% OCV derate is applied to
the data path. The 44 running-sum flops need at least six leaf buffers,
so launch and capture share the clock tree down to the last leaf level.
The derate on that unshared stage, about 0.19 ns on each side, costs
about 20 ps, which the margin below absorbs.

============================================= ===========
Item                                          ns
============================================= ===========
clock period                                  7.27
setup uncertainty, 3% of the period           -0.22
scan flop setup (sg13g2_sdfrbpq_1)            -0.38
available to the derated path                 6.67
available before the 5% derate                6.35
============================================= ===========

============================================= ================================ ======
Loop stage                                    Cells                            ns
============================================= ================================ ======
running sum, clock to output                  sg13g2_sdfrbpq_1                 0.45
3:2 level                                     two xor2                         0.60
propagate and generate                        xor2                             0.31
44-bit carry tree, six levels                 a21o                             1.80
sum bits                                      xor2                             0.31
saturation                                    xor2, select buffer, mux2        0.93
pass-start clear                              and2                             0.26
total                                                                          4.66
============================================= ================================ ======

The derated loop is about 4.9 ns against 6.67 ns, a margin of about 1.8 ns
for wiring. The library has no full-adder or compressor cell, so every 3:2
level costs two xor2 delays. Compressing all nine rows inside the loop would
have used the whole budget, which is why the input stage does it.

Every path that crosses the die is registered at both ends. SRAM outputs are
registered next to the macro, lane products at the lane and at the
accumulator, and s on its way back to the four update multipliers. No
multicycle path is planned. A project script reports the worst setup slack of
the loop at the slow corner from extracted parasitics.

The interface budgets are 2.9 ns of input delay on the pixel stream and the
replay pair, 3.3 ns on every other functional input and output, and 9 ns in
and out on the ring. They are taken from the mean clock arrival with a
``sg13g2_buf_4`` driver and 20 fF of load. Every output is driven from a
register. Ring writes cross to ``clk`` by a request toggle with held address
and data, and reads and status come back the same way. The constraints bound
these paths with a maximum delay that ignores clock latency and cut their
hold checks. They never use clock groups.

Floorplan and clocking
----------------------

The die is a 4:1 rectangle with its long axis east to west, so that it fits
the strip between the frame-buffer controller (north) and the compressor
(south). The core is sized so that standard cells, scan flops included, and
macros fill 52% of it. The macro areas come from their LEF sizes.

================================== ================== ====== ==============
Macro                              Size (um)          Count  Area (um2)
================================== ================== ====== ==============
RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78    3      279,542
RM_IHPSG13_1P_256x48_c2_bm_bist    596.48 x 118.78    4      283,400
RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36     1      50,489
total                                                 8      613,430
================================== ================== ====== ==============

With the first estimate of 0.50 mm2 of cells, the core needs
(0.50 + 0.61) / 0.52 = 2.14 mm2. A 4:1 core of that area is 731 um tall and
2,927 um wide, which we round to 2,930 x 730 um (193 rows of 3.78 um, 52.0%
utilization). The outline is set again from the measured cell area at the
first synthesis and is frozen with the RTL. If the measured area leaves the
core too short for the rows below, the arrangement changes and the 4:1 rule
stays.

The frozen outline comes from the synthesized block of four lanes (546,922
um2 of cells). Scan flops add 74,928 um2 and the ties, port buffers and repair
of placement 48,554 um2, so cells and macros come to 1,283,834 um2, and a core
at 52% needs 2,468,912 um2. With a margin of 3 rows (11.34 um) north and south
and 24 sites (11.52 um) east and west, the next even number of rows gives:

=============== =============================== =============================
Item            Die                             Core
=============== =============================== =============================
Size            3205.44 x 801.36 um, 4:1        3182.40 x 778.68 um
Area            2,568,711 um2                   2,478,071 um2
Rows                                            206 rows of 6,630 sites
=============== =============================== =============================

The floorplan note gives the derivation step by step and the utilization of
the built layout.

Macros keep orientation R0 or MX, with their pins facing the logic rows, and
are never rotated. They keep at least 40 um of halo toward logic and may abut
the core edge.

North row
  The west end is left for the pixel and replay pins and the pixel buffer.
  East of it stands a stack of the target macro on the north edge and the raw
  pixel macro below it, both R0, with a pin channel between them for the
  target's pin registers and ties. The reflector macros follow, even then
  odd, 40 um apart. The floorplan note gives every position.

South row
  The four residual macros, MX, 40 um apart: bank 0 and bank 1 of lanes 0-1,
  then bank 0 and bank 1 of lanes 2-3. The west end is left for the result
  pins and the result packer.

Target pin channel
  Every data, address and write pin of the target macro drives or is
  driven by one register, and each read pin drives one register (the ring
  reads the registered target word). The read enable comes from a gate and
  the test pins from ties. The channel holds these cells and what repair
  adds. Its
  height is set from what it holds, in the floorplan note.

Central band
  Between the rows, after halos, lies the band that holds the logic. The
  datapath stands under the reflector row, whose words every lane reads:
  lane 0, lane 1, the sweep accumulator, lane 2 and lane 3 from west to east,
  each in a placement region of its own that spans the band's height, less a
  strip along each macro row for the registers on the macros' pins. The five
  regions share the reflector row's length in proportion to their groups'
  cell areas, which fills them about half, so that repair and clock buffers
  can join them. Registers on a macro pin stay out of the groups. Each group is found by query: a lane's registers
  and the cells whose output reaches only that lane's registers, the
  accumulator's registers and the cells that reach only them. This keeps
  every lane's multipliers and row adders together, where a free placement
  spread each lane over 1.3 mm of the long axis. The sequencer, generator and
  tracker are west of the datapath, the pixel buffer under the pixel pins in
  the north-west, the result packer in the south-west, and the ring station
  at the west edge.

Pins
  The 69 pixel and replay pins are on the north edge in the west gap, the
  67 result pins on the south edge in the west gap, and the ring, clock,
  reset and scan pins (58) on the west edge. The east edge has none.

Power
  Signals use Metal1 to Metal5. The grid is on Metal5 (horizontal straps,
  which also cross each SRAM's Metal4 supply pins) and TopMetal1 (vertical
  straps, which are the block's supply pins). TopMetal2 belongs to the chip.
  Static IR drop must stay within 3% per rail, 36 mV of the 1.20 V supply.
  It is analysed with feed points where the chip's TopMetal2 straps would
  cross our TopMetal1 straps, at the pitch given in the integration notes.

Clock tree
  ``clk`` enters at the west edge, about midway up, and reaches 5,077
  register clock pins, eight SRAM clock pins and the clock gates, spread
  over 3.2 mm. The tree is built by our own script in four parts.

  * Feed and trunk. A root buffer stands at the pin. A buffered feed runs
    east along the band's centre line to the core's centre, and from there a
    trunk of three mirrored levels (branches of a quarter, an eighth and a
    sixteenth of the core width) ends in eight stations at
    x = x0 + (2k + 1) W / 16 along the same line (x0 and W the core's west edge
    and width, k = 0 to 7). Each station is the same number of buffers and
    the same wire length from the root. The SRAM taps hang on the first
    level, so its two nodes carry more load than the rest, and the balance
    below takes up the difference. The feed and trunk use the strongest
    buffer and a non-default rule of double width and spacing: they are few
    long nets whose resistance sets most of the insertion delay and whose
    coupling would otherwise add skew.
  * Taps. Every sink is sorted into a region by query: west control
    (everything not named below), lanes 0-1, lanes 2-3, the accumulator, the
    north SRAM row's clock pins, the south SRAM row's clock pins and the
    target pin channel. A sink goes to the station nearest to it in x, and
    each pair of region and station gets one tap buffer, placed at the
    centre of its sinks and driven by the station. A tap of more than 120
    sinks is split along the long axis.
  * Clock gates. A gate whose registers fall to more than one station, or
    number more than 120, is cloned, one gate for each group. Each gate is
    placed at the centre of its registers and gets a tap of its own. The
    gate cell is weak, so a strong buffer beside it drives the registers,
    and the tree builder gives that buffer one level of leaves, as under a
    tap. Under the bare gate the builder had hung four levels of inverters,
    which made the gated taps 0.6 ns later than the plain ones.
  * SRAM taps. Each SRAM clock pin gets a tap of its own on the first trunk
    level, two levels above its station, so that it runs ahead of the
    registers by the SRAM clock offset below.
  * Leaves. The tree builder clusters the sinks of each tap, and of each
    gate's buffer, at most eight to a buffer (the library's fanout limit)
    and within 100 um. A tap or station that ends up with more than eight
    loads gets branch buffers, eight loads each. The builder's leaf buffers
    (buf_8) and the branch buffers (buf_16) then go one size down, to save
    the clock's power, except where the slew at one of their loads would
    pass 120 ps on placement parasitics. The sink slew stays well inside its
    200 ps target.
  * Balance. The tap arrivals differ by the depth and wiring of their
    leaves. Each tap's mean sink arrival is measured at the slow corner with
    placement parasitics. The latest taps set the aim that every other tap
    is brought to. Taps within 0.1 ns of the latest are moved up to the
    trunk node above their station, as long as no trunk buffer drives more
    than eight loads, and the moves are taken back unless the latest tap
    comes at least 20 ps earlier. Then each tap gets delay cells in front of
    it: the kit's delay cells of about 0.55, 0.26 and 0.18 ns for the bulk,
    and buffers of about 0.1 ns and the tap cell's size for the rest (down
    to a buf_1 for a tap that drives one gate). An SRAM tap aims at the
    register aim less the SRAM clock offset. On the extracted wires the
    taps move by up to 80 ps from this estimate, and the ECO stage trims
    them again, by cell sizes first, which keep every wire, and by a delay
    buffer where sizes cannot reach, while they spread over more than 50 ps
    from their aims.

  SRAM clock offset
    The SRAM inputs need a long hold time, and the clock pins of the eight
    SRAMs therefore run ahead of the registers' mean arrival by an offset E.
    With the SRAMs clocked with the registers, as in release 1.0, each
    input path needed up to five delay cells, about 1,000 cells in all. The
    figures below are from the release 1.0 layout on the layout flow's
    extraction (``scripts/sram_timing.tcl``), at the worst pin of each kind.

    ================================== ======= ======= =======
    Figure (ns)                        slow    typ     fast
    ================================== ======= ======= =======
    hold time of ``A_DIN``             1.014   0.613   0.396
    hold time of ``A_BM``              0.958   0.583   0.376
    hold time of ``A_ADDR``            0.737   0.463   0.303
    clock-to-output of the pin         0.32    0.19    0.13
    register (``sdfrbpq_1``)
    mean register clock arrival        2.57    1.62    1.10
    ================================== ======= ======= =======

    Hold at an SRAM input is met without a delay cell when

      E >= t_hold + 0.05 ns - t_cq - d + s + v

    with 0.05 ns the hold uncertainty, d the wire delay (taken as 0), s the
    distance of the earliest register from the mean (half the 150 ps skew
    target) and v the 5% derates on the clock paths below their common trunk
    node (0.085 ns slow, 0.055 ns typical, 0.036 ns fast). The hold time
    also rises by up to 40 ps when the data edge at the pin is sharp, as it
    is without delay cells. This gives E >= 0.94 ns slow, 0.63 ns typical and
    0.45 ns fast. The offset is built from buffers and wires and scales with
    the tree (typical 0.62 and fast 0.41 of the slow figure), so the fast
    corner sets the bound, at 1.1 ns slow. The terms seldom meet on one
    path, and the sum is a bound, not an estimate.

    The offset costs setup on the SRAM input paths, whose worst slack at the
    slow corner was 2.59 ns (``A_DIN``), and hold on the SRAM read paths,
    whose worst slack at the fast corner was 1.74 ns. It gains setup on the
    read paths, which set the block's worst slack in release 1.0 (+0.17 ns).
    The SRAM taps hang two trunk levels above the stations and reach their
    pins 0.9 to 1.0 ns ahead of the gated taps. A larger offset would have
    made the SRAM taps the latest of all and padded every register tap. We
    build E = 0.90 ns at the slow corner, which leaves a delay cell or two
    on the shortest SRAM input paths (61 chains on the release 1.1 layout,
    60 of them at the target's bit-mask pins, against 471 in release 1.0),
    and hold the clock report to:

    ======== ============== ==================================================
    Corner   Window (ns)    Reason
    ======== ============== ==================================================
    slow     0.80 to 1.00   E within 0.1 ns. Below 0.8 ns, several hundred
                            SRAM inputs need a delay cell. Setup at the SRAM
                            inputs would allow 2.3 ns.
    typical  0.49 to 0.64   the slow window scaled by the tree's ratio
    fast     0.32 to 0.44   the slow window scaled by the tree's ratio; read
                            hold would allow 1.7 ns
    ======== ============== ==================================================

  Scan enable
    ``scan_en`` reaches every scan flop and clock gate. It is constant in
    functional operation, and sign-off holds it constant in both modes, so
    the layout flow times it in shift mode's terms: the shift clock of
    40 ns with a 10 ns port budget. Placement strings it into repeater
    trees of small buffers and inverter pairs across the die. The tree
    script takes those cells out, the port drives one strong buffer placed
    beside its pin, and the tree builder buffers ``scan_en`` from that
    buffer in balanced levels of strong cells, as it does the core reset.
    Both trees are then kept from timing repair, which had rebuilt the
    reset's into chains 30 buffers deep. The buffers of ``rst_n`` and
    ``ring_rst_n`` also stand beside their pins, so that the load of each of
    the three pins does not depend on placement. After the tree, one pass in shift mode with
    ``scan_en`` free times it and repairs hold on every shift path. After
    the ECO stage, a check in the same terms on the extracted wires fails
    on any setup or hold miss from ``scan_en`` to the registers of either
    clock or on any shift-mode hold miss. Its paths into the ring clock's
    registers are timed against ``ring_clk`` (Speed grades).

  The targets hold at the slow corner on sign-off's parasitics, over every
  register clock pin, and the SRAM offset at every corner:

  ========================== ========= ===========================================
  Figure                     Target    Reason
  ========================== ========= ===========================================
  skew on ``clk``, registers 150 ps    about 2% of the period; with the hold
                                       uncertainty it leaves hold buffers only on
                                       the shortest paths
  SRAM clock offset          above     the SRAM clock pins against the register
                                       mean, each within its corner's window
  insertion delay, ``clk``   3.0 ns    nine buffer levels to the stations at
                                       about 0.14 ns, then the tap, a gate, its
                                       buffer and up to two leaf levels on the
                                       slowest branch, which the balance brings
                                       every tap to;
                                       about 2.7 ns with the kit's clock wire
                                       values, and 10% for extraction
  skew on ``ring_clk``       100 ps    one small tree at the west edge
  clock slew at every sink   200 ps    a leaf buffer drives eight sinks within
                                       100 um
  ========================== ========= ===========================================

  The insertion delay counts for the chip only through the port budgets,
  which are taken from the mean arrival, so the chip must deliver its clock
  that much earlier at the block's pin. The west control units wait for the
  whole feed and trunk although they sit next to the pin: that is the price
  of balance on a long block. ``scripts/clock_report.tcl`` reads sign-off's
  parasitics of one corner at a time and reports the insertion delay (minimum, mean
  and maximum) and skew of each region and of each clock, with the SRAM
  clock pins apart from the registers, and the offset of every SRAM clock
  pin. It fails above these targets or outside the offset window.

  ``ring_clk`` reaches only the ring station at the west edge and gets the
  tree builder's own tree.

Clocks and scan
  Clock gates on ``sg13g2_slgcp_1``, open while ``scan_en`` is high, gate
  the generator, the tracker, the ring configuration registers and idle
  lanes. Scan runs at 25 MHz on nine chains, chains 0 to 7 on ``clk`` and
  chain 8 on ``ring_clk``, stitched by location after the first global
  placement.

Speed grades
------------

The block comes in two speed grades of one RTL: 137.5 MHz (``clk`` at
7.27 ns) and 160 MHz (6.25 ns). Both have the same outline, pins (edges,
layers, order and zones; the pin placer sets each layout's exact positions,
given in the integration notes, section "Placement and pins"), SRAMs,
ring clock (50 MHz) and shift clock (25 MHz), and both take 544 cycles a
pixel: 3.96 us or 252,757 pixels/s at 137.5 MHz, 3.40 us or 294,118
pixels/s at 160 MHz. A chip that needs a higher line rate or longer training
replays takes the faster grade. Each grade has its own layout, built from the
same RTL with its own settings, and its own sign-off configuration. A
160 MHz layout would also meet the 137.5 MHz grade's timing, but the slower
grade keeps its own layout, offset window and power, and the faster
grade's register stage, larger offset and upsizing cost it nothing.

Figures of the grades
~~~~~~~~~~~~~~~~~~~~~

One constraint source for each mode serves both grades. It takes the period
from the grade and derives the rest from it, so that the grades cannot drift
apart.

=============================== ============ ============ ====================================
Figure                          137.5 MHz    160 MHz      Reason
=============================== ============ ============ ====================================
``clk`` period                  7.27 ns      6.25 ns      the grade
setup uncertainty on ``clk``    0.2181 ns    0.1875 ns    3% of the period
hold uncertainty                0.05 ns      0.05 ns      does not scale with the period
crossing bounds (resets, ring   7.27 ns      6.25 ns      one core period, as in Timing
crossing, both modes)                                     structure
port budgets                    2.9 / 3.3 /  the same     the neighbours' budgets in ns; the
                                9.0 ns       in ns        chip's timing owns them
SRAM clock offset E, slow       0.90 ns      1.30 ns      below
insertion delay on ``clk``      3.0 ns       3.4 ns       below
register skew on ``clk``        150 ps       150 ps       hold, which the period does not
                                                          change
workload power (goal)           96.0 mW      111.7 mW     the same energy a cycle:
                                                          96.0 x 160 / 137.5
standard-cell area (goal)       700,000 um2  700,000 um2  the same outline
=============================== ============ ============ ====================================

Accumulator loop at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget of Timing structure at 6.25 ns: 6.25 - 0.19 - 0.38 = 5.68 ns for
the derated path, 5.41 ns before the derate, against the 4.66 ns estimate,
which leaves 0.75 ns for wiring against 1.69 ns at 7.27 ns. The release 1.1
layout, timed at 6.25 ns on the layout flow's extraction, gives the loop
+0.278 ns, so the loop does not set the grade. The loop stays one cycle with
no partial sums, and the project's loop script reports its slack for each
grade.

SRAM clock offset at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the SRAMs' clock-to-output is 5.15 to 5.57 ns, and with
the derate, the capturing flop's setup and the uncertainty a read takes
6.0 to 6.2 ns of the 6.25 ns period. Every read output already goes straight
into a register next to its macro, so the RTL has nothing to give, and the
offset E is the lever. The bounds below come from the release 1.1 layout
(E about 0.90 ns) timed with the 160 MHz constraints on the layout flow's
extraction at each corner (``scripts/sram_timing.tcl``), at the worst pin:

======================================= ============ ======================
Path, corner                            slack at     bound on E (slow)
                                        E = 0.90 ns
======================================= ============ ======================
SRAM read setup, slow                   -0.152 ns    E >= 1.07 ns
SRAM input setup (``A_WEN``), slow      +1.583 ns    E <= 2.48 ns
SRAM read hold, fast                    +1.359 ns    fast E <= 1.76 ns
SRAM input hold, each corner            release 1.1  E >= 1.1 ns, set by the
                                        derivation   fast corner
======================================= ============ ======================

The offset is measured with late arrivals on both sides, but setup takes the
capturing register's clock early, so the read slack gains only 0.95/1.05 of
each step of E, and the read bound is 0.90 + 0.152/0.905 = 1.07 ns. The read
bound sets the grade. We build E = 1.30 ns at the slow corner, which gives
the reads about +0.21 ns and leaves the SRAM inputs more than 1 ns. The
layout's setting is 1.32 ns (``SRAM_CLOCK_OFFSET``): the balance aims the SRAM
taps from the latest tap, about 40 ps after the register mean that the offset
counts from, and with 1.30 ns the target's offset came out at 0.479 ns at the
fast corner, 1 ps under its window, once the pin channel kept its own ties and
repair cells. With 1.32 ns the offsets span 1.275 to 1.318 ns slow and 0.510 to
0.574 ns fast (run record ``two_lane_closure.rst``). Its
windows, the slow one within 0.1 ns and the others from the tree's ratio as
measured on release 1.1 (typical 0.61 to 0.67, fast 0.41 to 0.47 of the slow
figure):

======== ============== ==================================================
Corner   Window (ns)    Margin at the window's edges
======== ============== ==================================================
slow     1.20 to 1.40   reads about +0.12 ns at 1.20; SRAM inputs +1.08 ns
                        at 1.40
typical  0.73 to 0.94   the slow window by the tree's ratio
fast     0.48 to 0.66   the slow window by the tree's ratio; input hold
                        needs 0.45 ns, read hold allows 1.76 ns
======== ============== ==================================================

Building the offset
~~~~~~~~~~~~~~~~~~~

On release 1.1 the SRAM taps on the first trunk level reach their pins 0.9
to 1.0 ns ahead of the latest gated taps, and the SRAM pins arrive at 1.65
to 1.68 ns. An offset of 1.30 ns with the same trunk would make the SRAM taps
set the balance's aim, and padding the other taps by 0.35 ns each would cost
190 to 290 delay cells against the bar of 100. The 160 MHz grade therefore
puts one shared stage of three ``sg13g2_buf_16`` cells on the registers' side
of each first-level trunk node, below the point where the SRAM taps leave
the node. From the Liberty tables three cells would give the offset only
about 0.34 ns, because the node also loses the branch's load, and the first
trial layout confirmed it: its SRAM taps, with three cells, came out 40 ps
later than the latest register tap less 1.30 ns and set the balance's aim.
The grade takes four cells, about 0.45 ns for every register and none for
the SRAMs. The balance then pads only the SRAM taps that come out early
against the register aim less 1.30 ns. The two halves of the core have a
stage each, so paths that cross the core's centre line (lane 0's region
straddles it) see about 2 x 5% x 0.45 = 0.05 ns more of the derate.

The stage adds its delay to every register's clock, so the grade's insertion
target is the 137.5 MHz grade's 3.0 ns plus the stage's 0.4 to 0.45 ns:
3.4 ns at the latest register. The insertion delay counts for the chip only through
the port budgets, taken from the mean arrival (Timing structure). The skew
target stays 150 ps.

RTL and layout of the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 layout timed at 6.25 ns misses on these classes of endpoint
(slow corner, layout flow's extraction; the run record of release 1.2 gives
the table):

================================= ======== ========= ====================================
Class                             failing  worst     worst path
================================= ======== ========= ====================================
ring station configuration        3        -0.451    ``access_state[0]`` to
                                                     ``response_data[12]``
lanes                             15       -0.370    ``u_sequencer.stages[3][29]`` to a
                                                     lane's ``y_reg``
control and pin registers         78       -0.326    ``u_tracker.best_energy[16]`` to
                                                     ``slot_free_id``
target pin channel                12       -0.325    ``u_sequencer.word[0]`` to
                                                     ``target_pin_mask``
SRAM reads                        8        -0.152    offset, above
ports                             8        -0.031    ``pixel_valid``
================================= ======== ========= ====================================

Release 1.1's repair worked to +0.3 ns at 7.27 ns, and the worst paths of
the four register classes had +0.54 to +0.66 ns there, so repair never
touched them; the worst holds a ``nand4_1`` driving 79 fF of wire in the
ring station's read multiplexer. The grade's layout repairs at its own
period first. An RTL change is made only for a class that still fails on
the grade's layout at global routing, with the report line that calls for
it named here. It keeps the accumulator at one cycle with no partial sums,
544 cycles a pixel, the odd residual write latency L and the one common
latency into the accumulator (Memories), and the testbench unchanged. It
serves both grades, so the 137.5 MHz grade is then built and signed off
again. None was needed: on the 160 MHz grade's layout every class met at
6.25 ns, the ring station's read multiplexer at +0.247 ns on the layout
flow's extraction (run record of release 1.2).

Scan enable in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The tester drives ``scan_en`` with both shift clocks running. Where the
layout flow frees ``scan_en``, the shift constraints time it against each
clock whose scan flops it reaches, with the 10 ns budget at the 40 ns shift
period: against ``clk`` for chains 0 to 7 and against ``ring_clk`` for
chain 8, each arrival judged only at its own clock's registers. The crossing
bound between the clocks stays for functional data. Sign-off holds
``scan_en`` constant in both modes, so these lines stand only in the flow's
branch where it is free, and the shift check on the extracted layout judges
both clocks' paths for each grade.

Two-lane derivative
-------------------

The derivative is the same block with two reflection lanes, for a payload
that needs only 100 lines/s, on a shorter 4:1 strip. It is built from the
same RTL with ``LANES`` = 2 and keeps the top module ``saguenay``, its
ports, pin edges and pin order, both clocks (``clk`` at 137.5 MHz,
``ring_clk`` at 50 MHz), both modes and the nine scan chains, so that a chip
can take either product in its strip. Its level and configuration are
``saguenay_two_lane``.

Rate
~~~~

Two bands go through a cycle. A pass reads W = bands/2 words of two bands,
and its length is P = max(P_MIN, W rounded up to even), so P = 64 at 128
bands. ``P_MIN`` is the four-lane value, since the pipeline depth that sets
it is counted in cycles. With K = 16 a pixel takes 17 x 64 = 1,088 cycles:
126,379 pixels/s at 137.5 MHz against 1,024 pixels x 100 lines/s =
102,400 pixels/s, the same 19% of headroom as four lanes.

Training takes twice as long. Every pass is twice as long, and the raw
macro's 2 x bands/4 accesses a pixel never bind, so at 128 bands and K = 16

    T = N x 64 x 136 + 128 x 136 = 8,704 N + 17,408

cycles of passes, plus one generator run and one target pass per round: about
65 ms for N = 1,024 at 137.5 MHz. The testbench's training run (14 pixels,
K = 16) measured 164,210 cycles from the first replay request, against
92,661 at four lanes.

Memories
~~~~~~~~

The derivative has six macros.

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 46

   * - Memory
     - Macro
     - Count
     - Organisation at two lanes
   * - Reflectors
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - as four lanes; a word is read once for two cycles, its upper pair
       held
   * - Working residual
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - one macro a bank, both lanes a word, 32 addresses a vector, three
       slots
   * - Raw pixels and candidate
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - as four lanes, beats as received; a word serves two cycles
   * - Raw and reflected target
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - as four lanes; a word serves two cycles

The reflector, raw and target macros keep four bands a word. Word w of a
pass (two bands) lies in macro word w/2, read only for even w. The read-stage
register takes the whole word, bits 63:32 of it load a 32-bit hold register
in every cycle, and odd words take their pair from the hold register in the
next stage. Reflector reads halve. Since the hold register loads from the
read-stage register and not from the macro, a ring read of the target
between the two cycles cannot disturb it. The target update writes one pair
of bands a cycle, under the lower or upper half of the bit mask.

The residual word w holds bands 2w (bits 23:0) and 2w+1 (bits 47:24). It
lives in bank w mod 2, at address slot x 32 + floor(w/2), so pixel A takes
addresses 0 to 31, pixel B 32 to 63 and the target 64 to 95 of each bank.
The bank rule of section "Memories" holds unchanged, with L = 7: every
write lands L cycles after its read, on the bank not being read. The
generator reads four-band word v from both banks at address v in one
cycle.

Sums
~~~~

The accumulator adds the two products of a cycle exactly, in band order,
and saturates to s44 after every cycle, that is after every two bands. A
sum that saturates part-way can therefore differ from the four-lane result,
whose grouping is four bands. The model takes the lane count and follows
the grouping. At the specified input ranges no sum reaches the limit, and
none of the ten scenes ends differently at two lanes; a scene that did would
carry its own expected file in ``tests/cases_two_lane/``, written by the
scene generator.

Two bench runs differ at two lanes. The ``resets`` run takes a scene of its
own from ``tests/cases_two_lane/``, the k1 scene with a 24-pixel line, since
at two lanes no score of the six-pixel line has left when its core reset
lands. The ``pivot_zero`` run has a cycle limit of 8,300 cycles, about 5%
over its length, because a reflector generator that runs past the vector's
last word changes no result, only the length of each round.

At the ports
~~~~~~~~~~~~

Every port behaves as in the four-lane block. Only the rate differs: a pixel takes
1,088 cycles in place of 544, and a training twice as long.

Floorplan
~~~~~~~~~

The outline follows the four-lane rule: a 4:1 die whose core holds the
cells after scan and placement repair plus the macros at 52%, with the same
margins. The synthesized derivative has 24,411 cells (396,514 um2, 4,180
flops) against the plan's 24,500. Scan flops add 60,674 um2, the ties, port
buffers and repair of placement 41,955 um2, and the six macros 471,731 um2,
so a core at 52% needs 1,867,065 um2, and the next even number of rows gives:

=============== =============================== =============================
Item            Die                             Core
=============== =============================== =============================
Size            2812.32 x 703.08 um, 4:1        2789.28 x 680.40 um
Area            1,977,286 um2                   1,897,826 um2
Rows                                            180 rows of 5,811 sites
=============== =============================== =============================

The four-lane north row does not fit this length. The target and raw stack
moves to the south row, mirrored (MX), west of the two residual macros, and
both reflectors stand in the north row over the datapath band, which holds
lane 0, the accumulator and lane 1 from west to east. Pins, pin order, pin
edges, layers, halos and the grid are the four-lane ones. The floorplan
note (section "Two-lane derivative") gives the derivation, the positions and
the reasons for this arrangement.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The clock plan is release 1.1's: the SRAM clock pins on the first trunk
level with E = 0.90 ns at the slow corner, the strong buffers under the
gates, and ``scan_en`` and the core reset on their own kept trees. The
hold bound on E has the four-lane terms, since the period, uncertainty,
derates and cells are the same, so the slow window stays 0.80 to 1.00 ns.
The other windows follow this tree's corner ratio. On sign-off's
parasitics of the first full pass (cbc0a06) the SRAM offsets averaged
0.888 ns slow, 0.564 ns typical and 0.382 ns fast, a ratio of 0.635 and
0.430 against 0.62 and 0.41 at four lanes:

======== ============== ==============================================
Corner   Window (ns)    Measured on the first full pass (ns)
======== ============== ==============================================
slow     0.80 to 1.00   0.875 to 0.908
typical  0.51 to 0.64   0.544 to 0.586
fast     0.34 to 0.43   0.354 to 0.405
======== ============== ==============================================

The insertion delay target (3.0 ns) and the skew targets are the
four-lane ones. Scan has eight ``clk`` chains of 511 or 512 flops and the
``ring_clk`` chain of 86.

No RTL change was needed for timing. At detailed placement, with scan
flops, clock gates, the 5% derates and the setup uncertainty in and ideal
clocks, the worst setup path at the slow corner was -0.30 ns (4% of the
period), in a lane's update adder, and the routed layout met setup by
+0.543 ns on sign-off's extraction.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at the first full pass, with the outline
above: die 2812.32 x 703.08 um (1,977,286 um2), core 2789.28 x 680.40 um
(1,897,826 um2). The die area is a goal of the derivative's sign-off
configuration. A later change to the RTL needs a reason from a report, a
review or a failing test.

Build
~~~~~

The default of ``LANES`` comes from the design macro ``SAGUENAY_LANES``.
The derivative's design description (``design_two_lane.json``, generated
from ``design.json`` by ``scripts/grade_design.py``) sets it to 2 in the
defines of the design and of the testbench, and its synthesis sets it too.
The four-lane descriptions leave it unset, and the four-lane netlist of each
grade stays equal to release 1.4's.

Reference model and test scenes
-------------------------------

``model/saguenay_model.py`` is the bit-exact reference. It follows the
sections "Number formats" and "Arithmetic" and the behaviour at the ports
given above, with training carried out at the copy and the same segment
replayed for every round. It has no notion of cycles, so handshake timing,
stalls, busy answers and resets in mid-traffic are left to the testbench.
``model/test_model.py`` checks the model against itself, and
``model/gen_cases.py`` writes the scenes in ``tests/cases/``. Every scene
but apply_after_reset starts with a short live line, because the first line
after a core reset is dropped.

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 8 10 54

   * - Scene
     - Bands
     - K
     - Pixels
     - Live pixels
     - Checks
   * - workload
     - 128
     - 16
     - 20
     - 64
     - four lines of 16 pixels back to back, for the 544-cycle figure
   * - training
     - 128
     - 16
     - 14
     - 6
     - ties on equal energy (a band permutation, and a copy that differs only
       in bits 15:12), spectra returned as received
   * - bands124
     - 124
     - 16
     - 12
     - 11
     - an odd word count padded to an even pass, a lone last pixel
   * - bands_min
     - 4
     - 3
     - 10
     - 11
     - the smallest legal band count, one beat a pixel
   * - flat_first
     - 128
     - 4
     - 10
     - 12
     - a flat 4095 pixel as first endmember, so that s exceeds the residual
       range
   * - pivot_zero
     - 32
     - 3
     - 10
     - 8
     - the pivot band of the winners of rounds 0 and 1 is exactly 0, the
       second after reflection
   * - k1
     - 64
     - 1
     - 8
     - 12
     - K = 1, then a retrain with nothing changed giving the same results
   * - dark
     - 32
     - 4
     - 6
     - 10
     - an all-zero segment, ``FOUND`` = 0 and scores over all bands
   * - partial
     - 32
     - 4
     - 8
     - 12
     - a line that is not scored, and lines ending inside a pixel
   * - reconfig
     - 64
     - 5, 2
     - 10
     - 24
     - two trainings with different K, refused applies, a segment error, a
       new target with a negative threshold, a threshold alone
   * - apply_after_reset
     - 16
     - 3
     - 4
     - 5
     - resets run, after its own checks: an apply with no line since the
       core reset, and core resets in a line, before a held last beat and
       in mid-segment
   * - apply_in_training
     - 16
     - 3
     - 6
     - 3
     - training run: a live line offered between rounds with an apply
       pending
   * - threshold_at_line
     - 16
     - 3
     - 4
     - 4
     - partial run: a line's words held in the queue over the copy of a new
       threshold, both ways, with and without retrain
   * - apply_target_race
     - 16
     - 1
     - 4
     - 1
     - reconfig run: an apply, a retrain and a target write swept across the
       end of a raw target read
   * - apply_merge_race
     - 16
     - 1
     - 4
     - 1
     - k1 run: a retrain and a staged write swept across a copy, a
       ``STATUS`` write across a segment that sets ``SEGMENT_ERROR``

The last five scenes are phases that follow the named run's own checks,
after a core reset, so that the testbench keeps its twelve runs. The sweeps
step the second access in thirds of a ``clk`` period from the bench's own
timing and judge every step at the ports. ``tb/window_probes.sv``, which
only ``make window-coverage`` builds beside the bench, watches the core and
fails a sweep that missed any offset from -2 to +2 cycles between the two
events, in all three builds.

One scene stands outside the testbench's runs, in ``tests/peak_cases/``,
because it is far longer than they may be. ``peak_high`` (4 bands, K = 1)
sends one line of 63,489 pixels whose highest score is its last, so the
line word's peak index is 63,488 (0xF800) with bits 11 to 15 set. It fills
63,492 of the bench's 65,536 beats and runs about a million cycles. The line
peak's own mutant check runs it from ``make signoff``.
