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

A chip gets release 2.1 of its build. The three builds have the same ports
and the same function at the ports, but for the two-lane derivative's rate
(section "Throughput and training time"). The function at the ports is
release 2.0's, and the four-lane grades' is release 1.4's: the line word's
bits 31:16 give the pixel index of the line's highest score
(*Saguenay-OSP interface*, section "Result stream").

Release 2.1 lays every build out again from release 2.0's RTL and
constraints. Every signal pin is now placed by rule, ``test_mode`` enters a
root buffer beside its pin, and each layout holds spare cells for
metal-only fixes (sections "Placement and pins", "Pin loads" and "Spare
cells"). A chip that holds release 2.0 takes release 2.1's views whole. The
137.5 MHz grade's pins stand where they stood in release 2.0, while the
160 MHz grade's and the derivative's have moved to the rule's positions.
Releases 1.0 to 2.0 rebuild from their release commits, named in the
README.

Views
-----

``make views`` writes the hand-off views of each build from the final
database of its layout. The views handed to the chip are those of the
release, written by ``make views`` on release 2.1's sign-off build (the
clean checkout of d327ffe). Every figure in these notes that comes from a
view, a sign-off report or a project check was taken from that build.

=================== =============================== =====================================
Build               Folder                          Made from
=================== =============================== =====================================
137.5 MHz grade     ``build/views/``                ``build/flow/final/saguenay.odb``
160 MHz grade       ``build/views_160/``            ``build/flow_160/final/saguenay.odb``
two-lane derivative ``build/views_two_lane/``       ``build/flow_two_lane/final/saguenay.odb``
=================== =============================== =====================================

Each folder holds the same files, and the views of one build are never
combined with those of another.

============================= ================================================
View                          Content
============================= ================================================
``saguenay.gds``              layout, with the SRAMs merged in (eight, or six
                              in the derivative)
``saguenay.lef``              abstract: outline, pins, supply straps, obstructions
``saguenay_slow.lib``         timing model at 1.08 V, 125 C
``saguenay_fast.lib``         timing model at 1.32 V, -40 C (SRAMs at -55 C)
``saguenay.v``                netlist with scan chains, clock tree and spare
                              cells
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
  output of ``result_data`` and ``ring_out_data``, within 10 ps.

It then prints each build's pin loads from its timing models and compares
the 160 MHz and two-lane abstracts pin by pin with the 137.5 MHz one
(section "Placement and pins").

On release 2.1's build every check passed in every build. The abstract
checks read:

=================== ===================== ========================== ===================
Build               Outline               Signal pins N / S / W / E  Supply straps
=================== ===================== ========================== ===================
137.5 MHz grade     3205.44 x 801.36 um   69 / 67 / 58 / 0           VDD 36, VSS 32
160 MHz grade       3205.44 x 801.36 um   69 / 67 / 58 / 0           VDD 36, VSS 32
two-lane derivative 2812.32 x 703.08 um   69 / 67 / 58 / 0           VDD 44, VSS 28
=================== ===================== ========================== ===================

The timing models matched the block within 3.1 ps (137.5 MHz), 2.9 ps
(160 MHz) and 3.5 ps (two-lane) over the eight arcs at each corner. The
four-lane grades' 36 ``VDD`` shapes are 31 straps and five pieces of one
short strap, and the derivative's 44 are 27 straps and 17 pieces of two
short straps (*Floorplan*, section "Power grid").

Placement and pins
------------------

The block is placed in R0, with its long axis east to west, which puts the
pixel pins toward the frame-buffer controller and the result pins toward
the compressor. The abstract also allows MX, for a chip in which the two
neighbours change places.

Every signal pin is placed by rule and is FIXED, so its position does not
depend on the layout. Each interface has one edge, one layer, a first pin
centre, a pitch and an order of its ports, from west to east on the north
and south edges and from south to north on the west edge. Positions are
pin centres measured from the die's south-west corner (x on the north and
south edges, y on the west edge). Each pin is 0.2 um wide along its edge
and reaches 0.72 um into the die. The rule is ``flow/pin_rules.tcl``, and
the *Floorplan* note (section "Pins") derives its offsets and pitches.

========= ====== ====== ======== ====== ======== ==== ============================================
Interface Edge   Layer  First    Pitch  Last     Pins Ports, in order
                        (um)     (um)   (um)
========= ====== ====== ======== ====== ======== ==== ============================================
pixel     north  Metal2 x 292.32 0.96   x 357.60 69   ``pixel_data[0..63]``, ``pixel_last``,
                                                      ``pixel_ready``, ``pixel_valid``,
                                                      ``replay_ack``, ``replay_req``
result    south  Metal2 x 276.00 0.96   x 339.36 67   ``result_data[0..63]``, ``result_last``,
                                                      ``result_ready``, ``result_valid``
ring      west   Metal3 y 254.10 0.84   y 283.50 36   ``ring_clk``, ``ring_in_data[0..15]``,
                                                      ``ring_in_valid``, ``ring_out_data[0..15]``,
                                                      ``ring_out_valid``, ``ring_rst_n``
clock     west   Metal3 y 343.14 0.84   y 343.98 2    ``clk``, ``rst_n``
test      west   Metal3 y 439.74 0.84   y 455.70 20   ``scan_en``, ``scan_in[0..8]``,
                                                      ``scan_out[0..8]``, ``test_mode``
========= ====== ====== ======== ====== ======== ==== ============================================

No pin is placed on the east edge. The derivative takes the same offsets,
on every edge and for every interface, on its own die, because the rule's
offsets fit that die too (*Floorplan*, section "Pins"). Release 2.0 gave
the west pins zones as fractions of the core height, which put the
derivative's west pins 34.44 to 53.76 um lower than the grades'. Along each
edge the derivative's pins now stand at the grades' positions. Its north
edge lies at y = 703.08 um, and its east edge 393.12 um further west than
the grades'.

``make views`` compares the 160 MHz and two-lane abstracts with the
137.5 MHz one, pin by pin: each pin's edge, layer and shape, the pins'
order along each edge, and each interface's shift along its edge against
the shift expected for it (``PIN_SHIFTS`` in the Makefile, zero for every
interface of both builds). Any other shift or difference fails ``make
views``. On release 2.1's build it read (the per-pin table is
``checks/pins_against_137.txt`` in each build's views folder):

=================== ===== ============================== ================================
Build               Pins  Edge, layer, shape and order   Shift along the edge (expected)
=================== ===== ============================== ================================
160 MHz grade       194   the same, every interface      +0.000 um, every interface (0)
two-lane derivative 194   the same, every interface      +0.000 um, every interface (0)
=================== ===== ============================== ================================

The two four-lane grades are therefore pin-compatible. Their abstracts carry
identical pins, and a chip can change from one grade to the other without
moving a connection. A chip that changes to or from the derivative keeps the
order and the offsets along each edge, but its north and east edges move
with the die. Signals inside the block use Metal1 to Metal5, TopMetal1
holds the supply straps, and TopMetal2 is left to the chip for its own
routing and power straps over the block.

Pin loads
---------

The input capacitance of the clock, reset and test pins in each build's
timing models (``make views`` on release 2.1's build, in fF). The models
give rise and fall values, which differ by up to 3.3%, and the table gives
the larger:

============== ========= ========= ========= ========= ========= =========
Pin            137.5 MHz 137.5 MHz 160 MHz   160 MHz   Two-lane  Two-lane
               slow      fast      slow      fast      slow      fast
============== ========= ========= ========= ========= ========= =========
``clk``        19.2      20.9      19.2      20.9      19.2      21.0
``ring_clk``   43.4      40.0      43.9      40.4      31.6      30.7
``rst_n``      10.8      11.4      10.8      11.5      5.3       5.0
``ring_rst_n`` 4.4       4.4       5.7       5.3       4.8       4.6
``scan_en``    9.9       10.7      10.0      10.8      10.0      10.8
``test_mode``  9.8       10.6      9.8       10.6      10.5      11.2
============== ========= ========= ========= ========= ========= =========

``clk`` enters its tree's root buffer beside the pin and ``ring_clk`` its
tree's root, an ``sg13g2_buf_16`` in each case. The ``ring_clk`` load is the
larger because its root stands at the ring station, away from the pin.
``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` enter one buffer
each beside the pin.

``test_mode`` enters ``test_mode_root``, an ``sg13g2_buf_8`` that the
floorplan check finds 14.3 um from the pin in the grades and 14.8 um in the
derivative (centre to centre). The buffer drives the six OR gates of the
reset bypass, at the core reset synchronizer and the ring station's
synchronizers. The buffer and both its nets are kept from repair, so the
pin sees one buffer's input and its wire, about 10 fF in every build. In
release 2.0 the pin drove those gates directly and carried 43.6 to 137.0 fF
(slow models), so a driver sized for release 2.0 is more than strong
enough. ``test_mode`` is static in every mode.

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

Release 2.1's sign-off (the clean checkout of d327ffe) read, for the
workload at the typical corner at each build's clock:

=================== ============ ================ ===========================
Build               Power        Worst drop       Share of the 3% per rail
=================== ============ ================ ===========================
137.5 MHz grade     94.8 mW      3.0 mV (VDD)     0.25%
160 MHz grade       110.3 mW     2.9 mV (VDD)     0.24%
two-lane derivative 55.8 mW      2.0 mV (VDD)     0.17%
=================== ============ ================ ===========================

The power includes the spare cells, whose registers are clocked (section
"Spare cells"). The chip's grid down to the feed points may use the rest
of the 3%. A sparser feed raises the block's share.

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
registers' side of the trunk, so its registers see about 0.3 ns more
insertion delay. The project's clock report measures every register and
SRAM clock pin with the late derate, at each corner. On the sign-off
parasitics of release 2.1's build it read at the slow corner (times in ns,
the spare registers counted with the registers):

========= ================ ====== ======== ======== ======== ========
Build     Clock pins       Sinks  Min      Mean     Max      Skew
========= ================ ====== ======== ======== ======== ========
137.5 MHz ``clk``,         5,149  2.438    2.515    2.575    0.137
          registers
137.5 MHz ``clk``, SRAMs   8      1.611    1.626    1.639    0.027
137.5 MHz ``ring_clk``     86     0.371    0.375    0.380    0.009
160 MHz   ``clk``,         5,149  2.763    2.825    2.888    0.125
          registers
160 MHz   ``clk``, SRAMs   8      1.520    1.539    1.551    0.031
160 MHz   ``ring_clk``     86     0.371    0.373    0.376    0.005
two-lane  ``clk``,         4,110  2.396    2.457    2.512    0.116
          registers
two-lane  ``clk``, SRAMs   6      1.549    1.558    1.571    0.022
two-lane  ``ring_clk``     86     0.345    0.348    0.351    0.006
========= ================ ====== ======== ======== ======== ========

The SRAMs' offset from the register mean, against each build's windows
(specification, sections "Floorplan and clocking", "Speed grades" and
"Two-lane derivative"), in ns:

========= ========================== ========================== ==========================
Build     Slow (window)              Typical (window)           Fast (window)
========= ========================== ========================== ==========================
137.5 MHz 0.876-0.904 (0.80-1.00)    0.537-0.591 (0.49-0.64)    0.353-0.412 (0.32-0.44)
160 MHz   1.274-1.305 (1.20-1.40)    0.765-0.830 (0.73-0.94)    0.492-0.572 (0.48-0.66)
two-lane  0.886-0.908 (0.80-1.00)    0.550-0.585 (0.51-0.64)    0.364-0.404 (0.34-0.43)
========= ========================== ========================== ==========================

The worst slew at a register clock pin was 109, 113 and 112 ps at the slow
corner, and at an SRAM clock pin 110, 106 and 110 ps. Every figure is within
the build's clock tree targets.

The chip must allow for this insertion delay. The timing models count every
port arc from the clock pin, so the chip's timer sees it without further
constraints. The block was timed with every input, the clocks included,
driven by an ``sg13g2_buf_4``, and the chip must deliver each clock at its
pin with an edge no slower than that buffer gives on the pin's load
(section "Pin loads").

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
  answers "not ready" during it. A ring reset clears only the ring station.
  ``STATUS``, the staged values and a pending apply are kept too. An access
  under way may already have been carried out, and its answer is lost. The
  master repeats it, and reads ``STATUS`` first before it repeats a write of
  ``CONTROL`` or ``STATUS``.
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

The SRAM clock pins and the clock gates take no part in the mean, and the
spare registers do. On release 2.1's build the mean arrivals on the views'
own SPEF were (in ns):

=================== ============ ========== ============================ ============================
Build               Clock        Registers  Slow corner (early to late)  Fast corner (early to late)
=================== ============ ========== ============================ ============================
137.5 MHz grade     ``clk``      5,149      2.337 (2.220 to 2.454)       0.953 (0.905 to 1.001)
137.5 MHz grade     ``ring_clk`` 86         0.348 (0.330 to 0.365)       0.145 (0.138 to 0.152)
160 MHz grade       ``clk``      5,149      2.682 (2.548 to 2.816)       1.095 (1.040 to 1.150)
160 MHz grade       ``ring_clk`` 86         0.348 (0.330 to 0.365)       0.145 (0.138 to 0.152)
two-lane derivative ``clk``      4,110      2.280 (2.166 to 2.394)       0.935 (0.888 to 0.981)
two-lane derivative ``ring_clk`` 86         0.323 (0.306 to 0.339)       0.137 (0.130 to 0.144)
=================== ============ ========== ============================ ============================

Functional mode, with ``clk`` at 7.27 ns (6.25 ns in the 160 MHz grade) and
``ring_clk`` at 20 ns. The hand-off numbers follow each build's mean
arrivals (max / min, in ns):

================================================ ============ ===== ====== ====== ================= ================= =================
Ports                                            Clock        Dir   Budget Budget Hand-off,         Hand-off,         Hand-off,
                                                                    max    min    137.5 MHz         160 MHz           two-lane
================================================ ============ ===== ====== ====== ================= ================= =================
``pixel_data``, ``pixel_valid``, ``pixel_last``, ``clk``      in    2.9    0.0    5.354 / 0.905     5.716 / 1.040     5.294 / 0.888
``replay_ack``
``pixel_ready``, ``replay_req``                  ``clk``      out   3.3    0.0    1.080 / -1.001    0.752 / -1.150    1.134 / -0.981
``result_ready``                                 ``clk``      in    3.3    0.0    5.754 / 0.905     6.116 / 1.040     5.694 / 0.888
``result_data``, ``result_valid``,               ``clk``      out   3.3    0.0    1.080 / -1.001    0.752 / -1.150    1.134 / -0.981
``result_last``
``scan_en``, ``test_mode``, ``scan_in[7:0]``     ``clk``      in    3.3    0.0    5.754 / 0.905     6.116 / 1.040     5.694 / 0.888
``scan_out[7:0]``                                ``clk``      out   3.3    0.0    1.080 / -1.001    0.752 / -1.150    1.134 / -0.981
``ring_in_data``, ``ring_in_valid``              ``ring_clk`` in    9.0    0.0    9.365 / 0.138     9.365 / 0.138     9.339 / 0.130
``ring_out_data``, ``ring_out_valid``            ``ring_clk`` out   9.0    0.0    8.670 / -0.152    8.670 / -0.152    8.694 / -0.144
``scan_in[8]``                                   ``ring_clk`` in    3.3    0.0    3.665 / 0.138     3.665 / 0.138     3.639 / 0.130
``scan_out[8]``                                  ``ring_clk`` out   3.3    0.0    2.970 / -0.152    2.970 / -0.152    2.994 / -0.144
``rst_n``                                        ``clk``      in    0.0    0.0    2.454 / 0.905     2.816 / 1.040     2.394 / 0.888
``ring_rst_n``                                   ``ring_clk`` in    0.0    0.0    0.365 / 0.138     0.365 / 0.138     0.339 / 0.130
================================================ ============ ===== ====== ====== ================= ================= =================

In functional mode ``scan_en`` and ``test_mode`` are held low, so their
budgets time no path. The resets' zero budget only starts their paths at a
clock. A maximum delay of one core period (7.27 ns, or 6.25 ns at 160 MHz),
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
``pixel_data``, ``pixel_valid``, ``pixel_last``, ``clk``      in    10.0   0.0    12.454 / 0.905    12.816 / 1.040    12.394 / 0.888
``replay_ack``, ``result_ready``, ``scan_en``,
``test_mode``, ``scan_in[7:0]``
``pixel_ready``, ``replay_req``,                 ``clk``      out   10.0   0.0    7.780 / -1.001    7.452 / -1.150    7.834 / -0.981
``result_data``, ``result_valid``,
``result_last``, ``scan_out[7:0]``
``ring_in_data``, ``ring_in_valid``,             ``ring_clk`` in    10.0   0.0    10.365 / 0.138    10.365 / 0.138    10.339 / 0.130
``scan_in[8]``
``ring_out_data``, ``ring_out_valid``,           ``ring_clk`` out   10.0   0.0    9.670 / -0.152    9.670 / -0.152    9.694 / -0.144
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
On release 2.1's layouts, with the spare registers counted (section "Spare
cells"):

=================== ========================= ======== ======== ============= =====================
Build               Chains 0 to 7 (flops)     Chain 8  Flops    Shift cycles  Load at 25 MHz
=================== ========================= ======== ======== ============= =====================
137.5 MHz grade     644 (0, 1, 3, 4, 6),      86       5,235    644           25.8 us
                    643 (2, 5, 7)
160 MHz grade       the same                  86       5,235    644           25.8 us
two-lane derivative 514, 513 (3, 7)           86       4,196    514           20.6 us
=================== ========================= ======== ======== ============= =====================

The project's scan shift simulation on release 2.1's sign-off build
shifted every chain of every build with no mismatch.

``scan_en`` enters one ``sg13g2_buf_8`` placed beside its pin in every
build, which drives its own buffer tree to every scan flop and clock gate.
The block times it in shift mode's terms, against each shift clock whose
scan flops it reaches (``clk`` for chains 0 to 7, ``ring_clk`` for chain
8): it may change up to 10 ns after an edge of either 40 ns shift clock,
and it reaches every pin before the next edge. It is not timed against the
functional clock.

Spare cells
-----------

Each layout holds spare cells, so that a later fix of the block can be
made in the metal layers alone. They stand in groups of 16 cells, 24 groups
in each four-lane grade and 16 in the derivative. The counts below are
those of ``make added-cells`` and the floorplan check on release 2.1's
sign-off build:

==================== ======= ========== ========== =========================================
Cell                 A group Each grade Derivative Connections
==================== ======= ========== ========== =========================================
``sg13g2_sdfrbpq_1`` 1       24         16         D tied low, RESET_B tied high, CLK on the
                                                   ``clk`` tree, SCE on the ``scan_en``
                                                   tree, in a scan chain on ``clk``
``sg13g2_nand2_1``   2       48         32         inputs tied low, output open
``sg13g2_nor2_1``    2       48         32         inputs tied low, output open
``sg13g2_inv_2``     2       48         32         input tied low, output open
``sg13g2_mux2_1``    1       24         16         inputs tied low, output open
``sg13g2_xor2_1``    1       24         16         inputs tied low, output open
``sg13g2_a21oi_1``   1       24         16         inputs tied low, output open
``sg13g2_o21ai_1``   1       24         16         inputs tied low, output open
``sg13g2_buf_2``     1       24         16         input tied low, output open
``sg13g2_tielo``     3       72         48         the gates' inputs and the register's D,
                                                   at most 8 loads each
``sg13g2_tiehi``     1       24         16         the register's RESET_B
total                16      384        256
==================== ======= ========== ========== =========================================

Each cell is named ``spare_<group>_<cell>``, where the cell part is the
master's name without the library prefix, with an index where a group holds
two of a kind (for example ``spare_7_nand2_1_0``, ``spare_7_sdfrbpq_1`` and
``spare_7_tielo_2``). The gates and ties are dont_touch, and every spare is
FIXED in place, so repair neither moves nor sizes any of them. A group fills
two abutted rows, and the groups follow the logic: a script spreads them
over the placed standard cells (*Floorplan*, section "Spare cells", gives
the method and the 137.5 MHz grade's positions). No group stands in the
accumulator's placement region, in the target's pin channel or in a channel
between two macros. A group inside a lane region belongs to that region. The
floorplan check read on the routed layouts:

=================== ============ ========================== ==========================
Build               Groups in    Farthest cell outside the  Farthest cell of the
                    lane regions pin channel (limit 250 um) pin channel
=================== ============ ========================== ==========================
137.5 MHz grade     10           233.5 um                   294.6 um
160 MHz grade       11           223.1 um                   302.5 um
two-lane derivative 7            234.8 um                   403.4 um
=================== ============ ========================== ==========================

A metal-only fix takes a spare gate by disconnecting the inputs that it
needs from their tie and wiring them and the output into the changed
logic. The unused inputs stay tied. The spare register is taken the same
way at D, and at RESET_B if the fix needs a reset. Its clock and scan
enable are already connected, and its Q already feeds the next flop's scan
input or the chain's output buffer, so using it needs no clock-tree or scan
change and the chain order stays. A fix made this way keeps the base
layers, the pins and the outline, and it reaches the chip as a new release
of the build's views. The spares serve fixes of the block only, since the
abstract gives the chip no access to them.

Sign-off treats the spares as ordinary cells, so placement, routing, LVS,
DRC and the electrical check cover them, and every tie net is held to the
fanout limit of 8. The floorplan check holds them on every routed layout.
It fails on a missing or unplaced spare, a spare input that is not tied, a
tie with more than 8 loads, a group outside a box of 60 x 8 um round its
intended place, a group in a region where none may stand, a logic cell
outside the pin channel more than 250 um from a group, or a spare register
that is not clocked from ``clk``, takes its scan enable from another net,
stands outside a chain or between a synchronizer's two stages. The clock
report accepts the open outputs of the spare gates (264 in each grade, 176
in the derivative) and fails on any other driver without parasitics.

A chip team must allow for the following.

* The spare registers are scan flops in chains 0 to 7 (24, 24 and 16 of
  them), so the chain lengths in section "Scan chains" include them. Their
  D is tied low, so they capture 0.
* Their reset is tied inactive, so a reset does not clear them. Each holds
  an unknown value from power-up until its first ``clk`` edge, and 0 after
  it in functional mode. Its Q reaches only the scan path, which is the
  next flop's scan input or, where the register ends its chain, that
  chain's ``scan_out`` pin (chain 2 in the 137.5 MHz grade, chain 0 in the
  derivative).
* They are clocked with no clock gate, so each adds one sink to the ``clk``
  tree and a little clock power, which the workload power in section
  "Power" includes. The spare gates draw leakage only.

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

A segment whose number of complete pixels differs from ``SEGMENT`` sets
``SEGMENT_ERROR`` as it ends. A partial last pixel is dropped. The round goes
on with the pixels received, and a round without a complete pixel ends the
training as a zero energy does. Live lines that start while no reflector
set is valid, during every training and before the first, are accepted and
dropped, and their line words are marked "not scored". The first live line
after a core reset is lost up to its ``pixel_last``, so the controller may
send a short line first. No line is needed before a training: an apply
written before the first line is copied at once, and the segments that the
training asks for are kept. Live lines between the rounds of a training are
taken, also while an apply is pending.

Throughput and training time
----------------------------

A pixel takes 544 ``clk`` cycles in the four-lane grades and 1,088 in the
derivative, in the testbench's sustained workload run under release 2.1's
sign-off of every build:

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
cycles from the first replay request in the 137.5 MHz grade and 92,687 in
the 160 MHz grade, against 70,080 cycles of passes, so the generator runs,
target passes and handshakes take about 22,600 cycles in all. For
N = 1,024 this gives about 4.52 million cycles, or 33 ms at 137.5 MHz and
28 ms at 160 MHz, more than six and more than five line times at
200 lines/s. The derivative's training run measured 164,212 cycles. For
N = 1,024 the specification's estimate is about 65 ms, more than six line
times at 100 lines/s.

Register ring
-------------

The block is station 5 of the ring, and every ring output is registered. The
ring master must keep one request outstanding at a time and repeat an access
that is answered "not ready".

Open items of release 2.1
-------------------------

Release 2.1 closes release 2.0's items on the pin positions, which now
follow one rule in every build, and on the unbuffered ``test_mode`` pin
(sections "Placement and pins" and "Pin loads"). These stand open in
release 2.1, each with its reason. The record of the release gives the
runs behind them.

* Mutant 23 of the two-lane derivative's mutant draw survives. It drops the
  reset of the sequencer's stage 7 pass kind, a 2-bit field whose only load
  is stage 8, which has the same reset, so no port can differ under the
  three-cycle minimum reset with ``clk`` running (section "Resets and test
  mode"). Sign-off's proof reached its limit of 8 frames without deciding
  it.
* The other surviving mutants do not show in a simulation without delays.
  Mutant 18, an inverted SRAM clock, is a timing fault only, and 25 and 103
  (24 and 104 in the derivative's draw) cannot reach the ports.
* The derivative's full global route again leaves one gcell edge one track
  over its adjusted capacity (26 tracks against 25, on Metal5 at (1166.4,
  280.8) to (1173.6, 288.0) um), just north of the raw memory's north-east
  corner. The stage's incremental routes then reroute the nets that they
  find over (7 nets after timing repair) and leave no congestion marker, so
  the stage ends with no edge over, and the routed layout is clean. The
  four-lane grades' full routes end with no edge over.
* The clock balance aims the SRAM clock taps from the latest tap, not from
  the register mean from which the offset counts, so the offsets do not
  centre on the layout's setting (``SRAM_CLOCK_OFFSET``). At the slow corner
  they read 0.876 to 0.904 ns against a setting of 0.90 ns at 137.5 MHz,
  1.274 to 1.305 ns against 1.32 ns at 160 MHz and 0.886 to 0.908 ns
  against 0.90 ns in the derivative, each inside its window (section
  "Clocks and modes").
* Every lane register is behind a clock gate, so a spare register in a lane
  region hangs on a register tap of another region (*Floorplan*, section
  "Spare cells"). The clock report's skew includes these registers.
* The target's pin channel holds no spare group, so a fix there reaches
  farther than elsewhere. Its cells lie up to 294.6, 302.5 and 403.4 um
  from a group (section "Spare cells").
* No clock gating was tried beyond the RTL's existing gates.
* The ring crossing's reset handshake assumes ``clk`` faster than
  ``ring_clk``. It is covered by the testbench only, not by a proof.
