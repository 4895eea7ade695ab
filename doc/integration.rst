Saguenay-OSP integration notes
==============================

Saguenay-OSP is delivered as one flat hard macro on IHP SG13G2, in two
speed grades of the same RTL, outline and pins: 137.5 MHz and 160 MHz. Each
grade has its own layout and views, and the chip takes one of them. It takes
pixels from the frame-buffer controller on its north edge, sends scores,
flags and endmember spectra to the downlink compressor on its south edge, and
is configured through station 5 of the register ring on its west edge. Ports,
registers and the stream rules are given in the *Saguenay-OSP interface*
note, and positions inside the block in the *Floorplan* note.

Releases
--------

A chip gets release 1.4 of its grade. Its function at the ports is release
1.3's: the line word's bits 31:16 give the pixel index of the line's highest
score, where release 1.2 and earlier send 0 (*Saguenay-OSP interface*,
section "Result stream"). Release 1.3 added that field by an ECO on release
1.2's routed layout; release 1.4 holds it in the RTL, and each grade is laid
out again by the normal flow. Ports, pins and outline are unchanged, but
placement, clock tree and timing are new, so a chip that holds release 1.3
takes release 1.4's views whole. Release 1.3 and earlier rebuild from their
release commits, named in the README.

A second product, the two-lane derivative, has been through its first
full pass and its RTL is frozen, but it is not released. It keeps the
ports, pin edges, pin order, clocks and scan ports of the four-lane block
on a shorter 4:1 strip, so that a chip can take either product in its
strip, and differs at the ports only in its rate (*Saguenay-OSP
interface*). Section "Two-lane derivative" gives what a chip sees of it.

Views
-----

``make views`` writes the hand-off views of each build, into
``build/views/`` (137.5 MHz), ``build/views_160/`` (160 MHz) and
``build/views_two_lane/`` (the two-lane derivative), from the final
database of the build's layout. The views
handed to the chip are those of the release run, and the figures of the
views in these notes come from it. Each paragraph with figures names the run
that they come from.

============================= ================================================
View                          Content
============================= ================================================
``saguenay.gds``              layout, with the eight SRAMs merged in
``saguenay.lef``              abstract: outline, pins, supply straps, obstructions
``saguenay_slow.lib``         timing model at 1.08 V, 125 C
``saguenay_fast.lib``         timing model at 1.32 V, -40 C (SRAMs at -55 C)
``saguenay.v``                netlist with scan chains and clock tree
``saguenay_slow.spef``        parasitics, slow corner
``saguenay_fast.spef``        parasitics, fast corner
``saguenay_func.sdc``         functional constraints
``saguenay_shift.sdc``        scan shift constraints
============================= ================================================

The views are made as follows.

* The GDS is the flow's final layout, copied.
* The layout tool extracts the routed database with the platform's rules.
  These hold one nominal corner, so the slow SPEF takes 1.12 times its
  capacitance and the fast SPEF 0.88 times, as sign-off does.
* The netlist and the abstract are written in the slow corner's session. In
  the abstract every layer from Metal1 to TopMetal1 is blocked over the whole
  die, except around the pins and supply straps, which are cut out with the
  layer's spacing. TopMetal2 is not blocked. The abstract carries
  ``SYMMETRY X``.
* The SDC of each mode is the block's own constraint file with the port
  budgets written as plain numbers (section "Port timing"). Layout-only
  settings are left out, and so is the call of sign-off's
  ``at_mean_arrival``, whose result the numbers replace.
* Each timing model is written in a session of its own, from the functional
  hand-off SDC without its driving cells and from the corner's SPEF. With
  both corners in one session the fast model took the slow clock-to-output.

Before it ends, ``make views`` checks every view but the GDS:

* the abstract against the outline, the edge and layer of each pin, the
  supply pins on TopMetal1, and obstructions that cover no pin and leave
  TopMetal2 free;
* each SDC on the hand-off netlist, for plain SDC with every object matched
  and every endpoint constrained;
* each timing model against the block's own timing at its corner, for the
  setup and hold of ``pixel_data`` and ``ring_in_data`` and the clock to
  output of ``result_data`` and ``ring_out_data``, within 10 ps.

On the build of the whole sign-off run on d86358b every check passed, and
so they did on both grades of release 1.2 (the build of 399a50f, views
written with 2585e14's scripts). The 137.5 MHz grade's abstract check
read, and the 160 MHz grade's read the same::

   PASS outline 3205.44 x 801.36 um
   PASS signal pins: north 69, south 67, west 58, east 0, each on its edge's layers
   PASS supply pins on TopMetal1: VDD 36, VSS 32 straps
   PASS obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, none on TopMetal2, no pin covered

Release 1.4's views of both grades, written by ``make views`` on the build
of the whole sign-off run of release 1.4 (a clean checkout of b5080cd, with
the scripts of 1c0a295), passed the same checks with the same abstract
figures, and the timing models matched the block within 3.0 ps at
137.5 MHz and 3.2 ps at 160 MHz.

The 36 ``VDD`` shapes are the 31 straps and five pieces of one short strap
(*Floorplan*, section "Power grid").

Placement and pins
------------------

The block is 3205.44 x 801.36 um, with its long axis east to west. It is
placed in R0, which puts the pixel pins toward the frame-buffer controller
and the result pins toward the compressor. The abstract also allows MX, for
a chip in which the two neighbours change places.

====== ============== ===== ============================================
Edge   Layers         Pins  Ports
====== ============== ===== ============================================
north  Metal2, Metal4 69    ``pixel_*``, ``replay_*``, at the west end
south  Metal2, Metal4 67    ``result_*``, at the west end
west   Metal3         58    ``ring_*``, ``clk``, ``rst_n``, ``scan_*``,
                            ``test_mode``
east                  0
====== ============== ===== ============================================

The LEF gives every pin's position. Signals inside the block use Metal1 to
Metal5, TopMetal1 holds the supply straps, and TopMetal2 is left to the chip
for its own routing and power straps over the block.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, which run the
full core height (*Floorplan*, section "Power grid"). There is no ring. The
chip feeds them from horizontal TopMetal2 straps, with
vias where a chip strap lies wholly on a block strap of its own net.

Sign-off computes the static IR drop with current fed only at those
crossings, and assumes chip straps at this pitch, counted from the block's
south edge:

========================= ==========================================
Item                      Value
========================= ==========================================
chip strap width          10 um
strap pitch               75 um, VDD and VSS alternating
pitch of each net         150 um
VDD strap centres         37.5 um + k x 150 um
VSS strap centres         112.5 um + k x 150 um
========================= ==========================================

The whole sign-off run on d86358b read 93.8 mW for the workload at the
typical corner and a worst static drop of 2.7 mV (0.22% of 1.2 V). The block
thus uses 0.22% of the 3% limit per rail, and the chip's grid down to the
feed points may use the other 2.78%. The 160 MHz grade's whole sign-off on
399a50f read 109.4 mW at 160 MHz, the same energy a cycle, and a worst drop
of 1.2 mV (0.10%), with an average drop of 0.37 mV against 0.32 mV at
137.5 MHz. Release 1.4's whole sign-off run (b5080cd) read 94.1 mW and a
worst drop of 0.26% at 137.5 MHz, and 109.6 mW and 0.10% at 160 MHz. The
137.5 MHz worst point lies in a 40 um gap between two placement blockages
west of the even reflector macro, whose VDD rails reach the grid through a
short TopMetal1 piece, and only where placement puts logic there. The feed points that this pitch gives are counted in the *Floorplan*
note (section "Feed points"). A sparser feed raises the block's share.

Clocks
------

``clk`` runs at up to 137.5 MHz, or 160 MHz in the faster grade, and
``ring_clk`` at up to 50 MHz, asynchronous to each other. In scan shift both
run at 25 MHz.

Each clock enters on the west edge. ``clk`` drives the block's own tree, a
balanced feed and trunk to eight stations along the block with taps and
leaves under them, and ``ring_clk`` a small tree at the ring station. The
eight SRAM clock pins run ahead of the registers by a designed offset, so
that their inputs meet the macros' hold time without delay cells. The clock
report measures every register and SRAM clock pin with the late derate, at
each corner. The 160 MHz grade clocks the SRAMs further ahead, through a
stage of four buffers on the registers' side of the trunk, so its registers
see about 0.4 ns more insertion delay. In the whole sign-off run of
release 1.4 (b5080cd), on sign-off's parasitics, the report read at the
slow corner (times in ns):

========= ================================ ======== ======== ======== ======== ========
Grade     Clock pins                       Sinks    Min      Mean     Max      Skew
========= ================================ ======== ======== ======== ======== ========
137.5 MHz ``clk``, registers               5,125    2.427    2.482    2.553    0.126
137.5 MHz ``clk``, SRAMs                   8        1.570    1.591    1.624    0.053
137.5 MHz ``ring_clk``                     86       0.368    0.370    0.373    0.005
160 MHz   ``clk``, registers               5,125    2.831    2.896    2.954    0.122
160 MHz   ``clk``, SRAMs                   8        1.598    1.619    1.633    0.035
160 MHz   ``ring_clk``                     86       0.374    0.377    0.382    0.009
========= ================================ ======== ======== ======== ======== ========

The SRAMs' offset from the register mean was 0.859 to 0.912 ns at the slow
corner, 0.531 to 0.593 ns at the typical corner and 0.356 to 0.421 ns at the
fast corner at 137.5 MHz, and 1.263 to 1.298, 0.762 to 0.821 and 0.501 to
0.559 ns at 160 MHz, each within its grade's window. The worst slew at a
sink was 112 ps and 109 ps. Every figure is within the grade's clock tree
targets (specification, sections "Floorplan and clocking" and "Speed
grades").

The chip must allow for this insertion delay. The timing models count every
port arc from the clock pin, so the chip's timer sees it without further
constraints. The block was timed with every input, the clocks included,
driven by an ``sg13g2_buf_4``. On the pins' own load (19 fF on ``clk``,
48 fF on ``ring_clk``) that gives a rising slew of 54 ps on ``clk`` and 96 ps
on ``ring_clk`` at the slow corner, on the layout run on e8989d6. The chip
must deliver each clock at its pin with an edge no slower than that.

Resets and test mode
--------------------

Both resets are active low and asynchronous at the pins. Each is
synchronized inside the block on assertion and release, so it can be driven
from any domain.

* Each reset must be held low for at least three cycles of its own clock.
  ``clk`` must run while ``rst_n`` is low, and ``ring_rst_n`` acts only on
  edges of ``ring_clk``.
* At power-up both resets must be asserted with both clocks running and
  with ``scan_en`` and ``test_mode`` low.
* Either reset may later be asserted alone. A core reset returns the core to
  its default configuration with no valid reflector set, and the ring station
  answers "not ready" during it. A ring reset clears only the ring station,
  and the ring master repeats the access that it cut short.
* After either reset ends, the station answers "not ready" for up to 16
  ``ring_clk`` cycles. After a core reset the block drops live beats up to
  and including the first ``pixel_last``.

``test_mode`` holds both internal resets inactive, and ``scan_en`` opens
every clock gate and selects the scan path. Both must be low in functional
operation. For scan test ``test_mode`` is raised first and stays high for
the whole test. After the test both pins go low before the two resets are
asserted, since the registers still hold scan data and a reset has no
effect while ``test_mode`` is high.

Port timing
-----------

The block's constraints give each port a budget for the logic outside it.
The budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The hand-off SDC states them as numbers
from the clock pin. An input's ``-max`` adds the late mean arrival at the
slow corner and its ``-min`` the early one at the fast corner, and an
output's ``-max`` loses the early slow arrival and its ``-min`` the late fast
one. Every input is driven by an ``sg13g2_buf_4`` and every
output loaded with 20 fF, and every output comes from a register.

The SRAM clock pins and the clock gates take no part in the mean. On the
build of release 1.4's whole sign-off run (b5080cd) the mean arrivals on
the views' own SPEF were:

========= ============ ========== ============================ ============================
Grade     Clock        Registers  Slow corner (ns)             Fast corner (ns)
========= ============ ========== ============================ ============================
137.5 MHz ``clk``      5,125      2.299 (2.184 early, 2.414    0.938 (0.891 early, 0.984
                                  late)                        late)
137.5 MHz ``ring_clk`` 86         0.343 (0.326 early, 0.360    0.143 (0.136 early, 0.151
                                  late)                        late)
160 MHz   ``clk``      5,125      2.730 (2.593 early, 2.866    1.114 (1.058 early, 1.169
                                  late)                        late)
160 MHz   ``ring_clk`` 86         0.349 (0.332 early, 0.366    0.146 (0.138 early, 0.153
                                  late)                        late)
========= ============ ========== ============================ ============================

Functional mode, with ``clk`` at 7.27 ns or 6.25 ns and ``ring_clk`` at
20 ns. The budgets are the same in both grades; the hand-off numbers follow
each grade's mean arrivals (in ns):

================================================ ============ ===== ====== ====== ================= =================
Ports                                            Clock        Dir   Budget Budget Hand-off,         Hand-off,
                                                                    max    min    137.5 MHz         160 MHz
                                                                                  max / min         max / min
================================================ ============ ===== ====== ====== ================= =================
``pixel_data``, ``pixel_valid``, ``pixel_last``, ``clk``      in    2.9    0.0    5.314 / 0.891     5.766 / 1.058
``replay_ack``
``pixel_ready``, ``replay_req``                  ``clk``      out   3.3    0.0    1.116 / -0.984    0.707 / -1.169
``result_ready``                                 ``clk``      in    3.3    0.0    5.714 / 0.891     6.166 / 1.058
``result_data``, ``result_valid``,               ``clk``      out   3.3    0.0    1.116 / -0.984    0.707 / -1.169
``result_last``
``scan_en``, ``test_mode``, ``scan_in[7:0]``     ``clk``      in    3.3    0.0    5.714 / 0.891     6.166 / 1.058
``scan_out[7:0]``                                ``clk``      out   3.3    0.0    1.116 / -0.984    0.707 / -1.169
``ring_in_data``, ``ring_in_valid``              ``ring_clk`` in    9.0    0.0    9.360 / 0.136     9.366 / 0.138
``ring_out_data``, ``ring_out_valid``            ``ring_clk`` out   9.0    0.0    8.674 / -0.151    8.668 / -0.153
``scan_in[8]``                                   ``ring_clk`` in    3.3    0.0    3.660 / 0.136     3.666 / 0.138
``scan_out[8]``                                  ``ring_clk`` out   3.3    0.0    2.974 / -0.151    2.968 / -0.153
================================================ ============ ===== ====== ====== ================= =================

In functional mode ``scan_en`` and ``test_mode`` are held low, so their
budgets time no path. The resets have no budget. A zero input delay only
starts their paths at a clock, and a maximum delay of one core period
(7.27 ns, or 6.25 ns at 160 MHz), from the pin and ignoring clock latency,
bounds their arrival at the synchronizers of
both clocks, with no hold check. The ring crossing inside the block is
bounded the same way, and the constraints hold no clock groups.

Scan shift, with both clocks at 40 ns and ``scan_en`` and ``test_mode``
high:

================================================ ============ ===== ====== ====== ================= =================
Ports                                            Clock        Dir   Budget Budget Hand-off,         Hand-off,
                                                                    max    min    137.5 MHz         160 MHz
                                                                                  max / min         max / min
================================================ ============ ===== ====== ====== ================= =================
``pixel_data``, ``pixel_valid``, ``pixel_last``, ``clk``      in    10.0   0.0    12.414 / 0.891    12.866 / 1.058
``replay_ack``, ``result_ready``, ``scan_en``,
``test_mode``, ``scan_in[7:0]``
``pixel_ready``, ``replay_req``,                 ``clk``      out   10.0   0.0    7.816 / -0.984    7.407 / -1.169
``result_data``, ``result_valid``,
``result_last``, ``scan_out[7:0]``
``ring_in_data``, ``ring_in_valid``,             ``ring_clk`` in    10.0   0.0    10.360 / 0.136    10.366 / 0.138
``scan_in[8]``
``ring_out_data``, ``ring_out_valid``,           ``ring_clk`` out   10.0   0.0    9.674 / -0.151    9.668 / -0.153
``scan_out[8]``
================================================ ============ ===== ====== ====== ================= =================

Scan chains
-----------

Placement stitches nine chains by location after the first global
placement, so their order and lengths change with each layout. The
hand-off netlist holds the chains as built, and the build also lists
every flop of each chain in order (``scan/chains.txt`` in the flow's
folder). Each chain shifts on its own clock at 25 MHz, and no chain crosses
between the clocks. On the layouts of release 1.4 (b5080cd), the same in
both grades:

===== ============ ================ ================= ======
Chain Clock        Input            Output            Flops
===== ============ ================ ================= ======
0     ``clk``      ``scan_in[0]``   ``scan_out[0]``   641
1     ``clk``      ``scan_in[1]``   ``scan_out[1]``   641
2     ``clk``      ``scan_in[2]``   ``scan_out[2]``   640
3     ``clk``      ``scan_in[3]``   ``scan_out[3]``   641
4     ``clk``      ``scan_in[4]``   ``scan_out[4]``   641
5     ``clk``      ``scan_in[5]``   ``scan_out[5]``   640
6     ``clk``      ``scan_in[6]``   ``scan_out[6]``   641
7     ``clk``      ``scan_in[7]``   ``scan_out[7]``   640
8     ``ring_clk`` ``scan_in[8]``   ``scan_out[8]``   86
===== ============ ================ ================= ======

The 5,211 flops need 641 shift cycles to load, 25.6 us at 25 MHz.

``scan_en`` enters one ``sg13g2_buf_8`` placed beside its pin, which drives
its own buffer tree to every scan flop and clock gate, and loads its pin
with 10.0 fF in both four-lane grades' slow timing models and 10.1 fF in the
two-lane derivative's (closure build of e75ea3b). Before, the root of the
tree stood where the tree builder put it, and the pin saw 12.3 to 74.6 fF.
The block times it in shift mode's terms, against each shift
clock whose scan flops it reaches (``clk`` for chains 0 to 7, ``ring_clk``
for chain 8): it may change up to 10 ns after an edge of either 40 ns shift
clock, and it reaches every pin before the next edge. It is not timed
against the functional clock.

Frame-buffer controller
-----------------------

The controller sends live lines and replays the training segment on the
same pixel stream. It must:

* offer a pixel as ``bands/4`` beats, band 0 first, and mark the last beat
  of a line with ``pixel_last``, with at most 65,535 pixels a line;
* hold an offered beat unchanged until it moves, and accept that
  ``pixel_ready`` can fall in any cycle;
* on a rise of ``replay_req``, finish a live line that it has begun and
  start no new one while ``replay_req`` is high;
* at that line boundary, with no live beat pending, raise ``replay_ack`` and
  send the training segment, ``SEGMENT`` pixels with ``pixel_last`` on the
  last beat;
* send the same segment for every round of a training;
* drop ``replay_ack`` once the block has dropped ``replay_req`` after the
  segment's last beat, and only then send live lines again.

A segment with another pixel count sets ``SEGMENT_ERROR``, and the round
goes on with the pixels received. Live lines that start while no reflector
set is valid, during every training and before the first, are accepted and
dropped, and their line words are marked "not scored". The first live line
after a core reset is lost up to its ``pixel_last``, so the controller may
send a short line first.

Training time
-------------

A training asks for one replay of the segment per round, K rounds at most.
The specification (section "Training time") gives its length at 128 bands
and K = 16 as about 4,384 N + 8,704 cycles of passes for a segment of N
pixels, plus one generator run and one target pass per round. The
testbench's training run (14 pixels, K = 16) measured 92,661 cycles from the
first replay request, against 70,080 cycles of passes, so the generator
runs, target passes and handshakes take about 22,600 cycles in all. For
N = 1,024 this gives about 4.52 million cycles, or 33 ms at 137.5 MHz and
28 ms at 160 MHz, more than six and more than five line times at
200 lines/s.

Register ring
-------------

The block is station 5 of the ring, and every ring output is registered. The
ring master must keep one request outstanding at a time and repeat an access
that is answered "not ready".

Two-lane derivative
-------------------

The derivative is a block of its own with the four-lane ports, on a die of
2812.32 x 703.08 um. Everything in these notes holds for it but the
figures below, which come from its layout at cbc0a06 (the first full pass,
``runs/two_lane_first_pass.rst``): the sign-off figures from that run, the
views from ``make views`` on the same layout, written into
``build/views_two_lane/``.

* Pins keep their edges, layers and order, and the north and south pins
  their zones from the west edge (20 to 360 um and 20 to 340 um). The
  west pins keep their shares of the core height, which is 680.40 um, so
  they stand lower: ``clk`` at y = 294.42 um against 343.98 um. The
  abstract passed the four-lane checks with an outline of 2812.32 x
  703.08 um and 69, 67 and 58 pins on the north, south and west edges.
* Its supply pins are 27 VDD and 28 VSS TopMetal1 straps and 17 pieces of
  two short VDD straps, at x = 1237.22 um between the stack and the
  residual macros and at x = 2780.78 um east of the odd reflector. Five VDD
  and four VSS chip straps of the four-lane pitch lie over the die, which
  gives 134 and 111 feed points (``signoff/power_two_lane.toml``).
  Sign-off read 55.6 mW for the workload at 137.5 MHz and a worst static
  drop of 1.9 mV (0.16%).
* The clock tree has the four-lane plan. On sign-off's parasitics the
  4,094 ``clk`` registers arrived at 2.339 to 2.466 ns at the slow corner
  (skew 0.127 ns), the six SRAM clock pins at 1.493 to 1.526 ns, and the
  SRAMs' offset was 0.875 to 0.908, 0.544 to 0.586 and 0.354 to 0.405 ns at
  the slow, typical and fast corners.
* The views' mean arrivals were 2.227 ns on ``clk`` (2.116 early, 2.339
  late) and 0.326 ns on ``ring_clk`` at the slow corner, 0.913 ns and
  0.138 ns at the fast corner. The port budgets are the four-lane ones, and
  the hand-off SDC follows these arrivals. The timing models matched the
  block within 2.9 ps.
* Chains 0 to 7 hold 511 or 512 flops and chain 8 holds 86: 4,180 flops,
  512 shift cycles, 20.5 us at 25 MHz. ``scan_en`` loads its pin with
  10.1 fF in the slow model, as at four lanes.
* A pixel takes 1,088 cycles (7.91 us, 126,379 pixels/s) and a training
  about twice the four-lane time: the testbench's training run measured
  164,212 cycles from the first replay request. For N = 1,024 the
  specification's estimate is about 65 ms at 137.5 MHz, more than six line
  times at 100 lines/s.

