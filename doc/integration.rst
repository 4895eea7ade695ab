Saguenay-OSP integration notes
==============================

Saguenay-OSP is delivered as one flat hard macro on IHP SG13G2. These notes
list what the chip needs to know to place it, feed it and connect it. Ports,
registers and stream rules are in the *Saguenay-OSP interface* note.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database:

============================ ==============================================
View                         Content
============================ ==============================================
``saguenay.gds``             layout, with the eight SRAMs merged in
``saguenay.lef``             abstract: outline, pins, obstructions
``saguenay_slow.lib``        timing model at 1.08 V, 125 C
``saguenay_fast.lib``        timing model at 1.32 V, -40 C
``saguenay.v``               final netlist, scan chains stitched
``saguenay.spef``            extracted parasitics, slow corner
``saguenay.sdc``             the functional constraints as signed off
============================ ==============================================

The timing models are written one corner a session, from constraints without
driving cells, so the fast model carries the fast clock-to-output.

Placement and pins
------------------

* The block is a 4:1 rectangle with its long axis east to west, and it is
  placed in R0 or MX only. Its outline and pin positions are in the LEF.
* Pixel stream and replay pins are on the north edge, at the west end. The
  result stream is on the south edge, at the west end. The ring, both
  clocks, both resets and the scan pins are on the west edge. The east edge
  has no pins.
* Signals use Metal1 to Metal5. TopMetal1 holds the block's supply straps.
  TopMetal2 is free for the chip.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``). The chip feeds them from its horizontal TopMetal2 straps, with vias
where the two cross. Sign-off computes the static IR drop with current fed
only at those crossings, at the pitch given in the floorplan note. The
block's own share of the 3% drop limit is its figure in the README, and the
chip's grid above it must keep the sum within 3% per rail.

Clocks and resets
-----------------

* ``clk`` runs at up to 137.5 MHz and must run while ``rst_n`` is low.
  ``ring_clk`` runs at up to 50 MHz, asynchronous to ``clk``. In scan shift
  both run at 25 MHz.
* Each reset must be held low for at least three cycles of its own clock.
  Both are synchronized inside the block, on assertion and release, so a
  reset can be driven from any domain.
* ``test_mode`` holds both internal resets inactive, and ``scan_en`` opens
  every clock gate. Both must be low in functional operation.

Scan
----

Nine chains are stitched by placement: ``scan_in[7:0]`` to ``scan_out[7:0]``
on ``clk`` and ``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``. Chain
lengths are in ``build/flow/scan/chains.txt`` of the build.

Frame-buffer controller
-----------------------

The controller must follow the replay handshake of the interface note. In
short, it finishes a live line that it has begun when ``replay_req`` rises,
starts no new live line while ``replay_req`` is high, raises ``replay_ack``
only at a line boundary, and drops it after the segment's last beat. With
K = 16 and a segment of N pixels, training takes about 4,384 N + 8,704
cycles of passes plus about 22,600 cycles of generator and target runs, or
33 ms for N = 1,024 at 137.5 MHz. The training run of the testbench (N = 14)
measured 92,661 cycles against 70,080 + 22,600 from these figures. Live lines that arrive during a training are accepted, dropped and
reported as not scored.

Register ring
-------------

The block is station 5 of the ring. The ring master must keep one request
outstanding at a time and repeat an access that is answered "not ready".
