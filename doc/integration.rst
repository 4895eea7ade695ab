Saguenay-OSP integration notes
==============================

Saguenay-OSP is delivered as one flat hard macro on IHP SG13G2, in three
builds of one RTL: the 137.5 MHz and 160 MHz grades, with four reflection
lanes and eight SRAMs on a 3205.44 x 801.36 um die, and the two-lane
derivative, with six SRAMs on a 2812.32 x 703.08 um die, at 137.5 MHz. A
chip takes one build, with that build's views. The block takes pixels from
the frame-buffer controller on its north edge, sends scores, flags and
endmember spectra to the downlink compressor on its south edge, and is
configured through station 5 of the register ring on its west edge. Ports,
registers and the stream rules are given in the *Saguenay-OSP interface*
note, and positions inside the block in the *Floorplan* note. Every
section below covers all three builds; where a figure differs, each
build's is given.

Releases
--------

A chip gets release 2.0 of its build. The three builds have the same ports
and the same function at the ports, but for the two-lane derivative's rate
(section "Throughput"). The four-lane grades' function at the ports is
release 1.4's: the line word's bits 31:16 give the pixel index of the
line's highest score (*Saguenay-OSP interface*, section "Result stream").
Release 2.0 lays every build out again (placement, clock tree, repair and
routing are new), so a chip that holds release 1.4 takes release 2.0's
views whole. Releases 1.0 to 1.4 rebuild from their release commits, named
in the README.

Views
-----

``make views`` writes the hand-off views of each build from the final
database of its layout. The views handed to the chip are those of the
release, written by ``make views`` on release 2.0's sign-off build (the
clean checkout of e9e14b5, with the view scripts of 8b7f20c); every figure
in these notes that comes from a view names that run.

=================== =============================== =====================================
Build               Folder                          Made from
=================== =============================== =====================================
137.5 MHz grade     ``build/views/``                ``build/flow/final/saguenay.odb``
160 MHz grade       ``build/views_160/``            ``build/flow_160/final/saguenay.odb``
two-lane derivative ``build/views_two_lane/``       ``build/flow_two_lane/final/saguenay.odb``
=================== =============================== =====================================

Each folder holds the same files; the views of one build are never
combined with those of another.

============================= ================================================
View                          Content
============================= ================================================
``saguenay.gds``              layout, with the SRAMs merged in (eight, or six
                              in the derivative)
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
* Each timing model is written in a session of its own, one corner loaded,
  from the functional hand-off SDC without its driving cells and from the
  corner's SPEF. With both corners in one session the fast model took the
  slow clock-to-output.

Before it ends, ``make views`` checks every view but the GDS:

* the abstract against the outline, the edge and layer of each pin, the
  supply pins on TopMetal1, and obstructions that cover no pin and leave
  TopMetal2 free;
* each SDC on the hand-off netlist, for plain SDC with every object matched
  and every endpoint constrained;
* each timing model against the block's own timing at its corner, for the
  setup and hold of ``pixel_data`` and ``ring_in_data`` and the clock to
  output of ``result_data`` and ``ring_out_data``, within 10 ps;

and then prints each build's pin loads from its timing models and compares
the 160 MHz and two-lane abstracts pin by pin with the 137.5 MHz one.

On release 2.0's build every check passed in every build. The abstract
checks read:

=================== ===================== ========================== ===================
Build               Outline               Signal pins N / S / W / E  Supply straps
=================== ===================== ========================== ===================
137.5 MHz grade     3205.44 x 801.36 um   69 / 67 / 58 / 0           VDD 36, VSS 32
160 MHz grade       3205.44 x 801.36 um   69 / 67 / 58 / 0           VDD 36, VSS 32
two-lane derivative 2812.32 x 703.08 um   69 / 67 / 58 / 0           VDD 44, VSS 28
=================== ===================== ========================== ===================

and the timing models matched the block within 3.1 ps (137.5 MHz),
3.0 ps (160 MHz) and 2.8 ps (two-lane) over the eight arcs at each corner.
The four-lane grades' 36 ``VDD`` shapes are 31 straps and five pieces of
one short strap; the derivative's 44 are 27 straps and 17 pieces of two
short straps (*Floorplan*, section "Power grid").

Placement and pins
------------------

The block is placed in R0, with its long axis east to west, which puts the
pixel pins toward the frame-buffer controller and the result pins toward
the compressor. The abstract also allows MX, for a chip in which the two
neighbours change places. Every build has the same pins on the same edges
and layers, in the same order along each edge:

====== ============== ===== ============================================
Edge   Layers         Pins  Ports
====== ============== ===== ============================================
north  Metal2, Metal4 69    ``pixel_*``, ``replay_*``, at the west end
south  Metal2, Metal4 67    ``result_*``, at the west end
west   Metal3         58    ``ring_*``, ``clk``, ``rst_n``, ``scan_*``,
                            ``test_mode``
east                  0
====== ============== ===== ============================================

The pin placer sets each pin inside its group's zone in every layout, so
the exact positions differ between builds. ``make views`` compared them on
release 2.0's build, against the 137.5 MHz grade (positions of the pin
centres; the per-pin table is ``checks/pins_against_137.txt`` in each
build's views folder):

=================== ===== ====================================== ======================================
Edge                Pins  160 MHz grade                          Two-lane derivative
=================== ===== ====================================== ======================================
north               69    all 3.84 um west (x 288.48 to          all 72.00 um west (x 220.32 to
                          353.76 um, against 292.32 to 357.60)   285.60 um)
south               67    the same positions (x 276.00 to        all 1.92 um west (x 274.08 to
                          339.36 um)                             337.44 um)
west                58    ``clk`` and ``rst_n`` 2.52 um lower    34.44 to 53.76 um lower (y 219.66 to
                          (y 340.62 and 341.46 um), the other    401.94 um, against 254.10 to
                          56 the same                            455.70 um)
=================== ===== ====================================== ======================================

So a chip that changes from one build to another reconnects every pin
from the new LEF; within a build the positions are fixed by its release.
The LEF gives every pin's position. Signals inside the block use Metal1 to
Metal5, TopMetal1 holds the supply straps, and TopMetal2 is left to the
chip for its own routing and power straps over the block.

Pin loads
---------

The input capacitance of the clock, reset and test pins in each build's
timing models (``make views`` on release 2.0's build, in fF; the models
give rise and fall values, which differ by up to 3%):

============== ========= ========= ========= ========= ========= =========
Pin            137.5 MHz 137.5 MHz 160 MHz   160 MHz   Two-lane  Two-lane
               slow      fast      slow      fast      slow      fast
============== ========= ========= ========= ========= ========= =========
``clk``        19.1      20.9      19.2      20.9      18.8      20.7
``ring_clk``   70.5      69.3      42.8      39.5      37.4      35.3
``rst_n``      10.8      11.4      10.4      11.1      4.3       4.2
``ring_rst_n`` 4.7       4.6       4.5       4.4       5.5       5.2
``scan_en``    10.0      10.8      10.0      10.8      10.1      10.8
``test_mode``  94.1      79.2      137.0     112.9     43.6      39.5
============== ========= ========= ========= ========= ========= =========

``clk`` enters its tree's root buffer, ``ring_clk`` its tree's root
(an ``sg13g2_inv_16`` in the 137.5 MHz grade, an ``sg13g2_buf_16`` in the
others), and ``scan_en``, ``rst_n`` and ``ring_rst_n`` one buffer each
beside the pin. ``test_mode`` has no buffer at the pin: it drives the six
OR gates of the reset bypass (at the core reset synchronizer and the ring
station's synchronizers) directly, so most of its load is wire, and it
differs between the builds with those gates' placement. It is static in
every mode.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, which run the
full core height (*Floorplan*, section "Power grid"). There is no ring. The
chip feeds them from horizontal TopMetal2 straps, with vias where a chip
strap lies wholly on a block strap of its own net. Sign-off computes the
static IR drop with current fed only at those crossings, and assumes chip
straps at this pitch, counted from the block's south edge, in every build:

========================= ==========================================
Item                      Value
========================= ==========================================
chip strap width          10 um
strap pitch               75 um, VDD and VSS alternating
pitch of each net         150 um
VDD strap centres         37.5 um + k x 150 um
VSS strap centres         112.5 um + k x 150 um
========================= ==========================================

That gives these feed points (``signoff/power.toml`` for the four-lane
outline, ``signoff/power_two_lane.toml`` for the derivative's, both written
by ``make feed-points`` from the routed layout):

=================== ==== ===================== ============== ============
Outline             Net  Chip straps (y, um)   Block straps   Feed points
=================== ==== ===================== ============== ============
four-lane           VDD  37.5 to 637.5, 5      31             155
four-lane           VSS  112.5 to 712.5, 5     32             160
two-lane            VDD  37.5 to 637.5, 5      27             135
two-lane            VSS  112.5 to 562.5, 4     28             112
=================== ==== ===================== ============== ============

Release 2.0's sign-off (the clean checkout of e9e14b5) read, for the
workload at the typical corner at each build's clock:

=================== ============ ================ ===========================
Build               Power        Worst drop       Share of the 3% per rail
=================== ============ ================ ===========================
137.5 MHz grade     94.2 mW      2.9 mV           0.24%
160 MHz grade       110.1 mW     1.7 mV           0.14%
two-lane derivative 55.2 mW      2.3 mV           0.19%
=================== ============ ================ ===========================

The chip's grid down to the feed points may use the rest of the 3%. A
sparser feed raises the block's share.

Clocks and modes
----------------

``clk`` runs at up to 137.5 MHz (the 137.5 MHz grade and the derivative) or
160 MHz (the 160 MHz grade), and ``ring_clk`` at up to 50 MHz,
asynchronous to ``clk``. In scan shift both run at 25 MHz. The block has
two modes, each with its own hand-off SDC: functional (``test_mode`` and
``scan_en`` low) and scan shift (both high). Scan capture is not
constrained as a mode of its own.

Each clock enters on the west edge. ``clk`` drives the block's own tree, a
balanced feed and trunk to stations along the block with taps and leaves
under them, and ``ring_clk`` a small tree at the ring station. The SRAM
clock pins run ahead of the registers by a designed offset, so that their
inputs meet the macros' hold time without delay cells. The 160 MHz grade
clocks the SRAMs further ahead, through a stage of four buffers on the
registers' side of the trunk, so its registers see about 0.4 ns more
insertion delay. The project's clock report measures every register and
SRAM clock pin with the late derate, at each corner. On release 2.0's
sign-off parasitics it read at the slow corner (times in ns):

========= ================ ====== ======== ======== ======== ========
Build     Clock pins       Sinks  Min      Mean     Max      Skew
========= ================ ====== ======== ======== ======== ========
137.5 MHz ``clk``,         5,125  2.436    2.512    2.566    0.130
          registers
137.5 MHz ``clk``, SRAMs   8      1.602    1.623    1.638    0.036
137.5 MHz ``ring_clk``     86     0.366    0.371    0.374    0.008
160 MHz   ``clk``,         5,125  2.839    2.904    2.960    0.120
          registers
160 MHz   ``clk``, SRAMs   8      1.586    1.605    1.630    0.044
160 MHz   ``ring_clk``     86     0.368    0.370    0.373    0.006
two-lane  ``clk``,         4,094  2.324    2.382    2.441    0.117
          registers
two-lane  ``clk``, SRAMs   6      1.474    1.489    1.510    0.036
two-lane  ``ring_clk``     86     0.359    0.365    0.369    0.009
========= ================ ====== ======== ======== ======== ========

The SRAMs' offset from the register mean, against each build's windows
(specification, sections "Floorplan and clocking", "Speed grades" and
"Two-lane derivative"), in ns:

========= ========================== ========================== ==========================
Build     Slow (window)              Typical (window)           Fast (window)
========= ========================== ========================== ==========================
137.5 MHz 0.874-0.911 (0.80-1.00)    0.548-0.604 (0.49-0.64)    0.368-0.428 (0.32-0.44)
160 MHz   1.275-1.318 (1.20-1.40)    0.776-0.841 (0.73-0.94)    0.510-0.574 (0.48-0.66)
two-lane  0.871-0.907 (0.80-1.00)    0.540-0.586 (0.51-0.64)    0.354-0.403 (0.34-0.43)
========= ========================== ========================== ==========================

The worst slew at a register clock pin was 113, 115 and 104 ps at the slow
corner. Every figure is within the build's clock tree targets.

The chip must allow for this insertion delay. The timing models count every
port arc from the clock pin, so the chip's timer sees it without further
constraints. The block was timed with every input, the clocks included,
driven by an ``sg13g2_buf_4``; the chip must deliver each clock at its pin
with an edge no slower than that buffer gives on the pin's load (section
"Pin loads").

Resets and test mode
--------------------

Both resets are active low and asynchronous at the pins. Each is
synchronized inside the block on assertion and release, so it can be driven
from any domain. The rules are the same in every build.

* Each reset must be held low for at least three cycles of its own clock.
  ``clk`` must run while ``rst_n`` is low, and ``ring_rst_n`` acts only on
  edges of ``ring_clk``.
* At power-up both resets must be asserted with both clocks running and
  with ``scan_en`` and ``test_mode`` low.
* Either reset may later be asserted alone. A core reset returns the core to
  its default configuration with no valid reflector set, and the ring station
  answers "not ready" during it. A ring reset clears only the ring station,
  and the ring master repeats the access that it cut short.
* A core reset of the minimum three cycles may fall at any time, also while
  a pixel pair is in its passes (specification, section "Resets", "Minimum
  core reset in mid-pass"). The pass is dropped, not finished. Score words
  of the line that left the block up to the second ``clk`` edge that sees
  ``rst_n`` low stand; the pair's remaining score words, those of the
  line's later pixels and its line word are lost. No line is scored until a
  training has run, and a ``STATUS`` read then returns ``DEFAULTS`` alone.
  The testbench's ``resets`` run applies such resets one cycle apart across
  a whole pass in every build and checks the block's output word for word
  against the model afterwards.
* After either reset ends, the station answers "not ready" for up to 16
  ``ring_clk`` cycles. After a core reset the block drops live beats up to
  and including the first ``pixel_last``.

``test_mode`` holds both internal resets inactive, and ``scan_en`` opens
every clock gate and selects the scan path. Both must be low in functional
operation. For scan test ``test_mode`` is raised first and stays high for
the whole test. After the test both pins go low before the two resets are
asserted, since the registers still hold scan data and a reset has no
effect while ``test_mode`` is high.

The ring crossing's reset handshake assumes ``clk`` faster than
``ring_clk``, as every build's clocks are; it is covered by the testbench,
not by a proof.

Port timing
-----------

The block's constraints give each port a budget for the logic outside it,
the same in every build. The budgets count from the mean arrival of the
clock at the block's registers, not from the clock pin. The hand-off SDC
states them as numbers from the clock pin. An input's ``-max`` adds the
late mean arrival at the slow corner and its ``-min`` the early one at the
fast corner, and an output's ``-max`` loses the early slow arrival and its
``-min`` the late fast one. Every input is driven by an ``sg13g2_buf_4``
and every output loaded with 20 fF, and every output comes from a
register.

The SRAM clock pins and the clock gates take no part in the mean. On
release 2.0's build the mean arrivals on the views' own SPEF were (in ns):

=================== ============ ========== ============================ ============================
Build               Clock        Registers  Slow corner (early to late)  Fast corner (early to late)
=================== ============ ========== ============================ ============================
137.5 MHz grade     ``clk``      5,125      2.339 (2.222 to 2.456)       0.955 (0.907 to 1.003)
137.5 MHz grade     ``ring_clk`` 86         0.342 (0.324 to 0.359)       0.149 (0.142 to 0.157)
160 MHz grade       ``clk``      5,125      2.740 (2.603 to 2.877)       1.119 (1.063 to 1.175)
160 MHz grade       ``ring_clk`` 86         0.341 (0.324 to 0.358)       0.143 (0.136 to 0.150)
two-lane derivative ``clk``      4,094      2.207 (2.097 to 2.317)       0.903 (0.858 to 0.948)
two-lane derivative ``ring_clk`` 86         0.337 (0.320 to 0.353)       0.141 (0.134 to 0.148)
=================== ============ ========== ============================ ============================

Functional mode, with ``clk`` at 7.27 ns (6.25 ns in the 160 MHz grade) and
``ring_clk`` at 20 ns. The hand-off numbers follow each build's mean
arrivals (max / min, in ns):

================================================ ============ ===== ====== ====== ================= ================= =================
Ports                                            Clock        Dir   Budget Budget Hand-off,         Hand-off,         Hand-off,
                                                                    max    min    137.5 MHz         160 MHz           two-lane
================================================ ============ ===== ====== ====== ================= ================= =================
``pixel_data``, ``pixel_valid``, ``pixel_last``, ``clk``      in    2.9    0.0    5.356 / 0.907     5.777 / 1.063     5.217 / 0.858
``replay_ack``
``pixel_ready``, ``replay_req``                  ``clk``      out   3.3    0.0    1.078 / -1.003    0.697 / -1.175    1.203 / -0.948
``result_ready``                                 ``clk``      in    3.3    0.0    5.756 / 0.907     6.177 / 1.063     5.617 / 0.858
``result_data``, ``result_valid``,               ``clk``      out   3.3    0.0    1.078 / -1.003    0.697 / -1.175    1.203 / -0.948
``result_last``
``scan_en``, ``test_mode``, ``scan_in[7:0]``     ``clk``      in    3.3    0.0    5.756 / 0.907     6.177 / 1.063     5.617 / 0.858
``scan_out[7:0]``                                ``clk``      out   3.3    0.0    1.078 / -1.003    0.697 / -1.175    1.203 / -0.948
``ring_in_data``, ``ring_in_valid``              ``ring_clk`` in    9.0    0.0    9.359 / 0.142     9.358 / 0.136     9.353 / 0.134
``ring_out_data``, ``ring_out_valid``            ``ring_clk`` out   9.0    0.0    8.676 / -0.157    8.676 / -0.150    8.680 / -0.148
``scan_in[8]``                                   ``ring_clk`` in    3.3    0.0    3.659 / 0.142     3.658 / 0.136     3.653 / 0.134
``scan_out[8]``                                  ``ring_clk`` out   3.3    0.0    2.976 / -0.157    2.976 / -0.150    2.980 / -0.148
``rst_n``                                        ``clk``      in    0.0    0.0    2.456 / 0.907     2.877 / 1.063     2.317 / 0.858
``ring_rst_n``                                   ``ring_clk`` in    0.0    0.0    0.359 / 0.142     0.358 / 0.136     0.353 / 0.134
================================================ ============ ===== ====== ====== ================= ================= =================

In functional mode ``scan_en`` and ``test_mode`` are held low, so their
budgets time no path. The resets' zero budget only starts their paths at a
clock; a maximum delay of one core period (7.27 ns, or 6.25 ns at 160 MHz),
from the pin and ignoring clock latency, bounds their arrival at the
synchronizers of both clocks, with no hold check. The ring crossing inside
the block is bounded the same way, and the constraints hold no clock
groups.

Scan shift, with both clocks at 40 ns and ``scan_en`` and ``test_mode``
high (max / min, in ns):

================================================ ============ ===== ====== ====== ================= ================= =================
Ports                                            Clock        Dir   Budget Budget Hand-off,         Hand-off,         Hand-off,
                                                                    max    min    137.5 MHz         160 MHz           two-lane
================================================ ============ ===== ====== ====== ================= ================= =================
``pixel_data``, ``pixel_valid``, ``pixel_last``, ``clk``      in    10.0   0.0    12.456 / 0.907    12.877 / 1.063    12.317 / 0.858
``replay_ack``, ``result_ready``, ``scan_en``,
``test_mode``, ``scan_in[7:0]``
``pixel_ready``, ``replay_req``,                 ``clk``      out   10.0   0.0    7.778 / -1.003    7.397 / -1.175    7.903 / -0.948
``result_data``, ``result_valid``,
``result_last``, ``scan_out[7:0]``
``ring_in_data``, ``ring_in_valid``,             ``ring_clk`` in    10.0   0.0    10.359 / 0.142    10.358 / 0.136    10.353 / 0.134
``scan_in[8]``
``ring_out_data``, ``ring_out_valid``,           ``ring_clk`` out   10.0   0.0    9.676 / -0.157    9.676 / -0.150    9.680 / -0.148
``scan_out[8]``
================================================ ============ ===== ====== ====== ================= ================= =================

Scan chains
-----------

Placement stitches nine chains by location after the first global
placement, so their order changes with each layout. The hand-off netlist
holds the chains as built, and the build also lists every flop of each
chain in order (``scan/chains.txt`` in the flow's folder). Each chain
shifts on its own clock at 25 MHz, and no chain crosses between the
clocks. Chain 0 to 7 run from ``scan_in[n]`` to ``scan_out[n]`` on
``clk``, chain 8 from ``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``.
On release 2.0's layouts:

=================== ========================= ======== ======== ============= =====================
Build               Chains 0 to 7 (flops)     Chain 8  Flops    Shift cycles  Load at 25 MHz
=================== ========================= ======== ======== ============= =====================
137.5 MHz grade     641 (0, 1, 3, 4, 6),      86       5,211    641           25.6 us
                    640 (2, 5, 7)
160 MHz grade       the same                  86       5,211    641           25.6 us
two-lane derivative 512, 511 (3, 7)           86       4,180    512           20.5 us
=================== ========================= ======== ======== ============= =====================

``scan_en`` enters one ``sg13g2_buf_8`` placed beside its pin in every
build, which drives its own buffer tree to every scan flop and clock gate.
The block times it in shift mode's terms, against each shift clock whose
scan flops it reaches (``clk`` for chains 0 to 7, ``ring_clk`` for chain
8): it may change up to 10 ns after an edge of either 40 ns shift clock,
and it reaches every pin before the next edge. It is not timed against the
functional clock.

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

Throughput and training time
----------------------------

A pixel takes 544 ``clk`` cycles in the four-lane grades and 1,088 in the
derivative, in the testbench's sustained workload run of every build:

=================== ======== ============== ============== ======================
Build               Clock    Cycles a pixel Time a pixel   Pixels a second
=================== ======== ============== ============== ======================
137.5 MHz grade     7.27 ns  544            3.96 us        252,757
160 MHz grade       6.25 ns  544            3.40 us        294,118
two-lane derivative 7.27 ns  1,088          7.91 us        126,379
=================== ======== ============== ============== ======================

A training asks for one replay of the segment per round, K rounds at most.
The specification (section "Training time") gives its length at 128 bands
and K = 16 as about 4,384 N + 8,704 cycles of passes for a segment of N
pixels with four lanes, plus one generator run and one target pass per
round. The testbench's training run (14 pixels, K = 16) measured 92,661
cycles from the first replay request at four lanes, against 70,080 cycles
of passes, so the generator runs, target passes and handshakes take about
22,600 cycles in all. For N = 1,024 this gives about 4.52 million cycles,
or 33 ms at 137.5 MHz and 28 ms at 160 MHz, more than six and more than
five line times at 200 lines/s. The derivative's training run measured
164,212 cycles; for N = 1,024 the specification's estimate is about 65 ms,
more than six line times at 100 lines/s.

Register ring
-------------

The block is station 5 of the ring, and every ring output is registered. The
ring master must keep one request outstanding at a time and repeat an access
that is answered "not ready".


Open items of release 2.0
-------------------------

These stand open in release 2.0, each with its reason; the record of the
release gives the runs behind them.

* Mutant 23 of the two-lane derivative's mutant draw survives. It drops the
  reset of the sequencer's stage 7 pass kind, a 2-bit field whose only load
  is stage 8, which has the same reset, so no port can differ under the
  three-cycle minimum reset with ``clk`` running (section "Resets and test
  mode"). Sign-off's proof reached its limit of 8 frames without deciding
  it.
* The other surviving mutants do not show in a simulation without delays:
  18, an inverted SRAM clock, is a timing fault only, and 25 and 103 (24
  and 104 in the derivative's draw) cannot reach the ports.
* The derivative's full global route leaves one gcell edge one track over
  its adjusted capacity at the raw memory's north-east corner; the
  global-route stage's incremental routes clear it, and its routed layout
  is clean.
* The clock balance aims the SRAM clock taps from the latest tap, 26 to
  43 ps after the register mean from which the offset counts, so every
  SRAM offset stands under its plan, inside its window (section "Clocks
  and modes").
* No clock gating was tried beyond the RTL's existing gates.
* The ring crossing's reset handshake assumes ``clk`` faster than
  ``ring_clk``; it is covered by the testbench only, not by a proof.
* The pins' exact positions differ between builds (section "Placement and
  pins").
* ``test_mode`` has no buffer at its pin (section "Pin loads").
