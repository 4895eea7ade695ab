Saguenay-OSP interface
======================

This note gives what is seen at the ports and in the registers of the
``saguenay`` block, enough to write a testbench from. The arithmetic behind
the scores is in the specification (sections "Number formats" and
"Arithmetic"). Every figure here is at the planned size of four lanes. The
two-lane derivative has exactly these ports, registers, streams and word
formats; a chip sees only its rate, 1,088 cycles a pixel in place of 544
and a training twice as long (specification, section "Two-lane
derivative").

Ports
-----

=================== ===== ==== ============ ===============================================
Port                Dir   Bits Clock        Use
=================== ===== ==== ============ ===============================================
``clk``             in    1                 core clock, 137.5 MHz or 160 MHz by grade
``rst_n``           in    1    async        core reset, active low
``ring_clk``        in    1                 register ring clock, 50 MHz
``ring_rst_n``      in    1    async        ring reset, active low
``ring_in_data``    in    16   ``ring_clk`` word from the previous ring station
``ring_in_valid``   in    1    ``ring_clk`` ``ring_in_data`` holds a word
``ring_out_data``   out   16   ``ring_clk`` word to the next ring station
``ring_out_valid``  out   1    ``ring_clk`` ``ring_out_data`` holds a word
``pixel_data``      in    64   ``clk``      four samples, lowest band in bits 15:0
``pixel_valid``     in    1    ``clk``      a beat is offered
``pixel_last``      in    1    ``clk``      last beat of a line or of a replayed segment
``pixel_ready``     out   1    ``clk``      the block takes the beat offered
``replay_req``      out   1    ``clk``      request for one training segment
``replay_ack``      in    1    ``clk``      the frame-buffer controller is replaying
``result_data``     out   64   ``clk``      result word
``result_valid``    out   1    ``clk``      a result word is offered
``result_last``     out   1    ``clk``      last word of a line or of an endmember block
``result_ready``    in    1    ``clk``      the compressor takes the word offered
``scan_en``         in    1                 scan shift enable
``test_mode``       in    1                 holds both resets inactive for scan
``scan_in``         in    9                 chain inputs; chains 0 to 7 on ``clk``, 8 on ``ring_clk``
``scan_out``        out   9                 chain outputs
=================== ===== ==== ============ ===============================================

Every output is driven from a register. ``scan_en`` and ``test_mode`` are low
in functional operation.

Streams
-------

Both streams use valid/ready. A word moves in a ``clk`` cycle in which valid
and ready are both high at the rising edge. A source may not withdraw or change
an offered word until it moves. The block may raise or drop ``pixel_ready``
at any cycle, whatever ``pixel_valid`` is.

Pixel stream
~~~~~~~~~~~~

A pixel is ``bands/4`` beats, band 0 first. Each 16-bit field holds an
unsigned 12-bit sample in bits 11:0; bits 15:12 are ignored. A line is a run
of pixels, and ``pixel_last`` marks the last beat of its last pixel. A line
can hold any number of pixels up to 65,535.

* A beat that moves while ``replay_ack`` is low is a live beat. Live lines are
  scored. A live line that starts while no reflector set is valid (before the
  first training ends, and during every training) is accepted and dropped,
  and gives a line word with the "not scored" bit. Whether a line is scored
  is decided once, at its first beat.
* A ``pixel_last`` that arrives inside a pixel ends the line. The partial pixel
  is dropped and the line word has the "partial pixel" bit set.
* After a core reset the block drops live beats up to and including the
  first ``pixel_last``, so that it starts at a line boundary. These beats give
  no result and no line word. The beats of a segment that the block has asked
  for are never dropped this way, since a segment always starts at a line
  boundary. The ``pixel_last`` of a replayed segment also ends the drop.
  Replay beats that arrive while no segment is requested, such as the rest of
  a segment that the reset cut, are taken and give nothing.
* The line word of a line that is not scored counts its complete pixels and
  has a flagged count of zero.

Replay handshake
~~~~~~~~~~~~~~~~

Training asks for segments of ``SEGMENT`` pixels with a four-phase handshake.

1. The block raises ``replay_req``.
2. The controller finishes a live line that it has already begun; the block
   keeps taking its beats. The controller starts no new live line while
   ``replay_req`` is high.
3. At that line boundary, with no live beat pending, the controller raises
   ``replay_ack`` and sends the segment. Every beat that moves while
   ``replay_ack`` is high is a replay beat, and ``pixel_last`` on a replay beat
   ends the segment.
4. The block drops ``replay_req`` after the segment's last beat has moved.
   The controller then drops ``replay_ack`` and may send live lines again.

A segment whose number of complete pixels differs from ``SEGMENT`` sets
``SEGMENT_ERROR`` as it ends. A partial last pixel is dropped. The round goes
on with the pixels received, and a round without a complete pixel ends the
training as a zero energy does.

Result stream
~~~~~~~~~~~~~

The result stream carries blocks of words. A block is either one line (its
score words in pixel order, then its line word) or one endmember (a header
word and its spectrum). Blocks are never interleaved, and ``result_last`` is
set on the last word of each block. Bits not named below are zero.

=========== ====== =======================================================
Word        Bits   Field
=========== ====== =======================================================
score       63:60  type, ``4'h1``
score       56     flag: score greater than ``THRESHOLD`` (signed)
score       47:32  pixel index in the line, from 0
score       31:0   score, signed
line        63:60  type, ``4'h2``
line        59     not scored
line        58     partial pixel dropped
line        47:32  complete pixels in the line
line        31:16  peak: pixel index of the line's highest score, the
                   earliest of equal ones; 0 for a line without score
                   words. Added by ECO in release 1.3 and part of
                   the RTL from release 1.4; release 1.2 and earlier
                   send 0
line        15:0   flagged pixels in the line
endmember   63:60  type, ``4'h3``
endmember   55:48  endmember number, 1 to 16
endmember   43:0   tail energy E of the winner, unsigned, on the energy grid
spectrum    63:0   the winner's raw beats as received, ``bands/4`` words
=========== ====== =======================================================

Results are held back only between passes. The last pass of a pixel pair
starts only when the output buffer has room for both score words, so a stalled
compressor stalls the pass sequence and then ``pixel_ready``.

Register ring
-------------

The ring is a daisy chain of stations on ``ring_clk``. Every station
registers its output. Frames are two words on consecutive cycles with
``ring_in_valid`` high: a header and a data word.

====== ===========================================================
Bits   Header field
====== ===========================================================
15:12  station number; this block answers to ``4'h5``
11     write (1) or read (0)
10     response (1) or request (0)
9:8    status, in responses: 0 done, 1 not ready, 2 refused, 3 busy;
       ignored in requests
7:0    register address
====== ===========================================================

A word that is not a request to station 5 is forwarded unchanged, one cycle
later. A request to station 5 is taken off the ring, and the station sends a
response frame once the access is done: the request's header with bit 10 set
and the status in bits 9:8, and the data word (the value read, or the value
written). The ring master keeps one request outstanding at a time and sends
nothing else while it waits. A word that arrives while the station sends its
own response is lost. ``ring_clk`` may stop between accesses. The station
answers once it runs again.

The response time is not fixed. A ``TARGET`` access waits for a cycle in which
the engine leaves the target memory free, and a ``TARGET`` read then takes the
word from the register behind the memory, one ``clk`` cycle after the memory
has read it. A ``TARGET`` write is answered in the cycle in which the memory
performs it, and a ``TARGET`` read two ``clk`` cycles later.

Status 1 (not ready) answers every request while the core is in reset, and
ends an access that a core reset cuts short. Status 2 (refused) answers an
address that is not in the map, a write to a read-only register, and an
``APPLY`` whose staged values are out of range. Status 3 (busy) answers a
write to a staged register while an apply is pending, and a target write while
the raw target may still be read for an apply.

Registers
~~~~~~~~~

Writes to configuration registers go to a staged copy. ``APPLY`` copies the
staged copy into the active one. Every read/write register stores, returns and
checks all 16 bits, so a value such as 0x104 in ``BANDS`` is out of range. Reads return
the staged values. A read of ``CONTROL`` returns 0, and a write of ``CONTROL``
with bit 0 clear does nothing. ``TARGET`` reads return all 16 bits as written.

======== ================ ====== ============ =======================================
Address  Name             Access Reset value  Use
======== ================ ====== ============ =======================================
0x00     ``IDENT``        R      ``0x5A61``   block identification
0x01     ``CONTROL``      W      0            bit 0 apply, bit 1 retrain, bits 15:2 ignored
0x02     ``STATUS``       R/W1C  see below    state and sticky errors
0x03     ``BANDS``        R/W    128          band count: a multiple of 4, 4 to 128
0x04     ``ENDMEMBERS``   R/W    16           K: 1 to min(16, bands-1)
0x05     ``SEGMENT``      R/W    1024         training segment length in pixels, 1 to 65,535
0x06     ``THRESHOLD_LO`` R/W    ``0xFFFF``   score threshold bits 15:0
0x07     ``THRESHOLD_HI`` R/W    ``0x7FFF``   score threshold bits 31:16
0x08     ``FOUND``        R      0            endmembers found by the last finished training, 0 to 16
0x80+b   ``TARGET[b]``    R/W    undefined    raw target sample of band b (bits 11:0 used)
======== ================ ====== ============ =======================================

``STATUS`` bits:

===== ====================== ========================================================
Bit   Name                   Meaning
===== ====================== ========================================================
0     ``APPLY_PENDING``      an apply waits for the pixel stream to drain
1     ``TRAINING``           a training is in progress
2     ``REFLECTORS_VALID``   lines started now are scored
3     ``CONFIG_ERROR``       sticky: an apply was refused
4     ``SEGMENT_ERROR``      sticky: a segment had the wrong pixel count
5     ``DEFAULTS``           sticky: a core reset has set the configuration to defaults
===== ====================== ========================================================

Writing 1 to a sticky bit clears it. ``DEFAULTS`` is set by every core reset.

Apply
~~~~~

Writing ``CONTROL`` with bit 0 set checks the staged values. If one is out of
range, the write answers refused, sets ``CONFIG_ERROR`` and changes nothing.
Otherwise ``APPLY_PENDING`` is set, and writes to staged registers answer busy
until the copy. From the next ``pixel_last`` on (at once,
if the unpacker is at a line start) ``pixel_ready`` stays low until every
pixel in flight has finished and the copy is made. An unpacker that still
drops live beats after a core reset is at a line start, so an apply written
before the first line is copied at once. A new threshold then scores the
next line. Every score word of a line and its flagged count are judged
against the threshold that was active at the line's first beat, however long
the words wait for the compressor. Training starts at the copy if ``BANDS`` or
``ENDMEMBERS`` changed, bit 1 was set, or no reflector set is valid. A write of
a target sample since the last apply, with no training, re-reflects the target
through the existing reflectors before the next line is scored. A further
apply while one is pending merges with it (its retrain bit too), also in the
``clk`` cycle of the copy. During a target-only reflection
``REFLECTORS_VALID`` stays set, and the next line is held back until the
reflection is done.

An apply written during a training stays pending until the training ends.
Live lines are taken as usual meanwhile (not scored), since the controller
must be able to finish a line before it replays the next segment.
``pixel_ready`` is held back for the apply from the first line boundary after
the training's end.

From the apply write until the raw target has been read for it, a write to
``TARGET`` answers busy and changes nothing.

Training
~~~~~~~~

Training clears ``REFLECTORS_VALID`` at the copy and sets it again after the
last target update. At a copy that starts a training, ``APPLY_PENDING``
clears a cycle before ``TRAINING`` sets and ``REFLECTORS_VALID`` clears. At
the end of a training, ``TRAINING`` clears a cycle before
``REFLECTORS_VALID`` sets. A ``STATUS`` read in between returns the
intermediate state. It runs rounds k = 0 to K-1, each on one replayed segment.
The pixel with the highest tail energy wins the round (on equal energy, the
earlier pixel). Each round with a winner of non-zero energy yields one
endmember block on the result stream and one reflector. The first round whose
highest energy is zero ends the training: the remaining reflectors are the
identity, and ``FOUND`` holds the number of endmembers found.

Resets
------

Each reset must last at least three cycles of its own clock, and ``clk`` must
run while ``rst_n`` is low.

* A core reset (``rst_n``) returns the core to idle with the default
  configuration, no valid reflector set and ``DEFAULTS`` set. Both edges of
  ``rst_n`` are sampled by ``clk``. Counting the first rising edge that sees
  ``rst_n`` low as edge 1, a transfer can still complete on edge 2, and
  ``pixel_ready``, ``replay_req`` and ``result_valid`` are low just after
  edge 2. Counting the first rising edge that samples ``rst_n`` high as
  edge 1, they stay low at least until edge 3, and the unpacker then drops
  live beats up to the first ``pixel_last``. The ring station answers "not ready" while the core is
  in reset. The core side of the ring crossing stays in reset until the ring
  side has been reset too, so an access that was under way is never repeated.
* A ring reset (``ring_rst_n``) resets the ring station and both sides of the
  ring crossing. The core, its configuration and its reflectors are kept.
  ``ring_out_valid`` is low during the reset, and ring words are ignored
  during it and for two ``ring_clk`` cycles after ``ring_rst_n`` rises.
  ``STATUS``, the staged values and a pending apply are kept too. An access
  under way may already have been carried out, and its answer is lost. The
  master repeats it, and reads ``STATUS`` first before it repeats a write of
  ``CONTROL`` or ``STATUS``.
* After either reset ends, the station answers "not ready" for up to 16
  ``ring_clk`` cycles while the two halves of the crossing leave reset in
  turn. A master that receives "not ready" repeats the access.

Where requests meet
-------------------

============================================ ====================================================
Case                                         Outcome
============================================ ====================================================
ring write to a staged register while an     answered busy, nothing changes
apply is pending
unpacker write and pass-0 read on the raw    the read goes first; ``pixel_ready`` is low in that
memory in one cycle                          cycle
result buffer full at the last pass          the pair waits; earlier passes of other pairs go on
``replay_req`` raised inside a live line     the line is finished as live; the segment follows it
target write between apply and target read   answered busy
ring access and engine access to the target  the engine goes first; the ring access waits for a
memory in one cycle                          free cycle and is then answered done
a second apply while one is pending          merged with it, answered done
an apply in the ``clk`` cycle of a pending   merged into that copy, answered done; its retrain
apply's copy                                 bit starts a training at that copy
a staged register write in the ``clk`` cycle answered busy, nothing changes
of a copy
an apply accepted in the ``clk`` cycle in    ``TARGET`` writes answer busy until the raw target
which an earlier apply's raw target read     has been read for the new apply
ends
a ``STATUS`` write that clears a sticky      the bit stays set
error in the ``clk`` cycle that sets it
a live line offered during a training with   taken, not scored; the apply waits for the first
an apply pending                             line boundary after the training
============================================ ====================================================
