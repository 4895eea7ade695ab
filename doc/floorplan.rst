Floorplan
=========

The block is a strip four times as long as it is high. The eight SRAMs stand in
two rows along the long edges with their pins facing inward, and the logic
fills the band between them. The datapath stands under the reflector row, the
control units fill the west end, and the stream pins sit at the west end of
the north and south edges. The ring, clocks, resets and scan enter on the west
edge. The pins are placed by the rules in ``flow/pin_rules.tcl``, and every
other position below is found by query from the core edges and the macro
sizes in ``flow/macro_placement.tcl``, ``flow/datapath_regions.tcl`` and
``flow/spare_cells.tcl``. ``scripts/check_floorplan.tcl`` holds the placed
block to these rules.

Positions and counts that depend on the netlist are those of the layout run
on e8989d6.

Outline
-------

The core is sized so that cells and macros fill 52% of it at global placement,
once scan flops and the buffers of placement are in. We take the area from
synthesis and add what the layout adds before that point:

========================================= ============
Item                                      Area (um2)
========================================= ============
Standard cells after synthesis            546,922
Scan flops, 5,162 x 3.84 x 3.78 um more   74,928
Ties, port buffers and placement repair   48,554
SRAM macros (3 x 256x64, 4 x 256x48,      613,430
1 x 64x64)
Total                                     1,283,834
Core at 52%                               2,468,912
========================================= ============

The buffer figure is the one measured at global placement (run record
*Outline of the block*), about 9% of the synthesized cells.

The die is exactly 4:1. Its height is a whole number of 3.78 um rows, and its
width a whole number of 0.48 um sites, which holds when the height is an even
number of rows (4 x 7.56 um = 63 sites). The core is set in from the die by
3 rows (11.34 um) at the north and south and by 24 sites (11.52 um) at the
east and west. No power ring is drawn, so the margin only has to carry the
pins' wires from the die edge into the rows and keep the macros that stand on
the core edge clear of the die edge. With these margins the core area is
(4H - 23.04)(H - 22.68), which reaches 2,468,912 um2 at H = 799.9 um. The next
even row count gives:

============ =============================== =============================
Item         Die                             Core
============ =============================== =============================
Corners      (0, 0) to (3205.44, 801.36)     (11.52, 11.34) to (3193.92, 790.02)
Size         3205.44 x 801.36 um, 4:1        3182.40 x 778.68 um
Rows, sites  212 rows                        206 rows of 6,630 sites
Area         2,568,711 um2                   2,478,071 um2
============ =============================== =============================

On the release 1.1 layout (d86358b) the floorplan check reads 51.9% at
global placement (672,415 um2 of cells) and 52.4% after routing
(686,239 um2), with the clock tree, its delay cells and the repair of the
later stages in.

Macros
------

Macros keep R0 in the north row and MX in the south row, so that the pins on
their bottom edges face the logic. All but the raw pixel macro stand on the
core edge.

=================================== ====== =================== ====================
Macro                               Orient Lower left (um)     Upper right (um)
=================================== ====== =================== ====================
``u_target`` (64x64)                R0     (411.78, 725.66)    (1196.26, 790.02)
``u_raw_pixels`` (256x64)           R0     (411.78, 511.26)    (1196.26, 630.04)
``u_reflector_even`` (256x64)       R0     (1316.58, 671.24)   (2101.06, 790.02)
``u_reflector_odd`` (256x64)        R0     (2141.22, 671.24)   (2925.70, 790.02)
``u_residual_bank0_lanes01``        MX     (391.62, 11.34)     (988.10, 130.12)
``u_residual_bank1_lanes01``        MX     (1028.10, 11.34)    (1624.58, 130.12)
``u_residual_bank0_lanes23``        MX     (1664.58, 11.34)    (2261.06, 130.12)
``u_residual_bank1_lanes23``        MX     (2301.06, 11.34)    (2897.54, 130.12)
=================================== ====== =================== ====================

The north row starts 400 um east of the core edge, one halo past the pixel pin
zone, and the south row 380 um, one halo past the result pin zone. The target
and the raw pixel macro form a stack with the target's pin channel between
them. The reflectors follow the stack three halos (120 um) to the east,
because nearly every net that leaves the channel turns south at its east
mouth, and the two reflectors stand 40 um apart. The four residual macros
also stand 40 um apart.

The band between the halos of the two rows is 301.1 um high under the stack
and 461.1 um under the reflectors. The west end, under the stack and west of
it, holds the sequencer, the generator, the tracker, the pixel buffer under
the pixel pins, the result packer over the result pins and the ring station
at the west edge.

Keep-outs
---------

Every macro keeps logic 40 um away on each side that faces rows. The halos go
in as hard placement blockages, and the rows under them are cut, so that no
cell can be legalized there. Where a halo would leave a strip of rows under
20 um wide against the core edge, the blockage runs on to the edge. The macro
placer's own halos are switched off (``MACRO_PLACE_HALO = 0 0``), since its
soft blockages of 40 um covered the whole pin channel.

Target pin channel
------------------

The facing halos of the target and the raw pixel macro are cut to 5 um. The
channel between them is a placement region (``target_pin_channel``) as wide
as the target and its side halos (x = 371.78 um to 1236.26 um), and it
spans y = 635.04 um to 720.66 um. Its group holds, by query through the
target's nets, every cell on a target pin other than the clock:

* the registers that drive ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN`` and
  ``A_WEN``, and the gate that drives ``A_REN``;
* the register on each ``A_DOUT`` pin, since ring reads of the target take
  the registered target word and every read pin drives this one register;
* the ties on the BIST and delay pins.

Two kinds of cell join the group later. Ties whose every load stands in the
channel join it at the floorplan (198 at both lane counts), most of them on
the reset pins of registers that have no reset. Repair buffers and delay
cells whose driver and loads all stand in the channel join it before each
legalization: after placement repair, after the tree's and the shift pass's
hold repair, and after the global-route stage's own repairs, whose nets are
then routed again (``flow/channel_cells.tcl``). Legalization pushes every
other cell out of a region, and before this a tie or hold buffer left
outside made its net cross the channel's mouth, out and back in for a
buffer. At 160 MHz that load on the east mouth left one gcell edge over
its adjusted capacity in release 1.4.

The height is whichever is more of two counts, taken in
``flow/macro_placement.tcl`` from what the channel holds:

* rows for the group's cells at half density over the channel's width;
* rows for the nets that leave the channel. Nearly all leave at the east end
  toward the datapath, and the first channels of this kind (9 and 18 rows)
  showed up to two horizontal crossings there for each net that leaves. A row
  carries about 14 horizontal tracks that the global router keeps, nine on
  each of Metal3 and Metal5 less the router's adjustments (section "Routing").

=================================== ========== ======
Count                               Value      Rows
=================================== ========== ======
cells in the group                  341
their area (um2)                    13,726     9
nets that leave the channel         149        22
=================================== ========== ======

The nets set the height at 22 rows (83.16 um). With the two 5 um halos and
the rounding to whole rows the channel is 95.62 um from the raw macro's top
to the target's bottom, against the minimum of 50 um from the design review
(finding R14) that the floorplan check holds. The group fills about 19% of
its region.

Datapath regions
----------------

The lanes and the accumulator stand in five placement regions side by side
under the reflector row, whose words every lane reads.
``flow/datapath_regions.tcl`` finds each group by query: a lane's registers
and every cell whose output reaches only that lane's registers, and the same
for the accumulator. A cell that reaches two groups, and every cell on a
macro pin, stays free. The regions share the reflector row's length
(x = 1316.58 um to 2925.70 um) in proportion to their groups' cell area.

Along both macro rows a strip of rows stays outside the regions for the
registers on the macros' pins, so that they can stand under their pins. Each
strip holds those registers at half density over the row's length, which
gives 5 rows (18.9 um) on each side. The regions therefore span
y = 189.02 um to 612.34 um.

============== ====== ============= ======================
Region         Cells  Area (um2)    x (um)
============== ====== ============= ======================
lane 0         5,373  73,363        1316.58 to 1642.02
lane 1         5,385  73,487        1642.02 to 1967.94
accumulator    3,463  69,394        1967.94 to 2275.62
lane 2         5,357  73,345        2275.62 to 2600.58
lane 3         5,373  73,378        2600.58 to 2925.70
============== ====== ============= ======================

The groups hold 362,967 um2 of cells in 681,173 um2, or 53.3%, which leaves
room for repair buffers, clock cells and free logic in the same rows.

Pins
----

Every signal pin is placed by rule (``flow/pin_rules.tcl``), and no pin
placer chooses a position. Each interface has an edge, a layer, the centre
of its first pin as an offset from the die's south-west corner, a pitch and
the order of its ports. The pins are FIXED, 0.2 um wide along the edge and
reaching 0.72 um into the die. The two four-lane grades share the die, so
their pins are identical, and the derivative takes the same offsets on its
own die.

============ ====== ====== ============ ========== =========== ===========================================
Interface    Edge   Layer  First (um)   Pitch (um) Last (um)   Ports, from west or south
============ ====== ====== ============ ========== =========== ===========================================
pixel        north  Metal2 x 292.32     0.96       x 357.60    ``pixel_data[0..63]``, ``pixel_last``,
                                                               ``pixel_ready``, ``pixel_valid``,
                                                               ``replay_ack``, ``replay_req``
result       south  Metal2 x 276.00     0.96       x 339.36    ``result_data[0..63]``, ``result_last``,
                                                               ``result_ready``, ``result_valid``
ring         west   Metal3 y 254.10     0.84       y 283.50    ``ring_clk``, ``ring_in_data[0..15]``,
                                                               ``ring_in_valid``, ``ring_out_data[0..15]``,
                                                               ``ring_out_valid``, ``ring_rst_n``
clock        west   Metal3 y 343.14     0.84       y 343.98    ``clk``, ``rst_n``
test         west   Metal3 y 439.74     0.84       y 455.70    ``scan_en``, ``scan_in[0..8]``,
                                                               ``scan_out[0..8]``, ``test_mode``
============ ====== ====== ============ ========== =========== ===========================================

No pin is placed on the east edge. The numbers follow from the floorplan
and the routing grid:

* The pitch is two routing tracks of the pin's layer (Metal2 tracks run
  0.48 um apart across the north and south edges, Metal3 tracks 0.42 um
  apart up the west edge), so a free track stays between two pins. Every
  first centre lies on a track, since the tracks start at the die corner.
* The pixel interface sits in the north-west gap, between the corner
  clearance of 20 um and the west halo of the north macro row (x =
  371.78 um in the grades, 1,068.74 um in the derivative). Its 69 pins
  take 65.28 um and end 14 um short of the grades' halo, over the pixel
  buffer.
* The result interface ends at x = 339.36 um, the last track pair west of
  the result zone's bound at 340 um, which keeps the south row's west halo
  (x = 351.62 um in every build) clear by 12 um. Its 67 pins start at
  276.00 um.
* On the west edge the three groups keep release 2.0's zones of the
  four-lane core (core bottom at 11.34 um, height 778.68 um). The ring's
  36 pins end at the top of the lowest zone (35% of the core height,
  283.88 um), ``clk`` and ``rst_n`` stand inside 40% to 46% (322.81 to
  369.53 um), and the test pins start at 55% (439.61 um). The groups are
  59.6 um and 95.8 um apart.
* Every offset is the position that the pin placer gave the 137.5 MHz grade
  in release 2.0, so that grade's abstract is unchanged.
* The derivative's west edge is 98.28 um shorter. Its core height would
  move zones given as fractions of it (the west pins stood 34 to 54 um lower
  in release 2.0), but the fixed offsets fit there too, leaving the highest pin
  247.4 um below the die's north-west corner. The derivative therefore
  takes every offset unchanged, and no interface differs from the grades.

Spare cells
-----------

Each four-lane grade holds 24 groups of spare cells and the derivative 16,
so that a later functional fix can be made in the metal layers alone. A
group is 16 cells in two abutted rows, 29.28 um wide and 7.56 um high, and
its cells are named ``spare_<group>_<cell>``:

=================================================== ===== ==================================
Cell                                                Count Use
=================================================== ===== ==================================
``sg13g2_sdfrbpq_1``                                1     register, on the ``clk`` tree and
                                                          in a scan chain
``sg13g2_nand2_1``, ``sg13g2_nor2_1``,              2     general logic
``sg13g2_inv_2``                                    each
``sg13g2_mux2_1``, ``sg13g2_xor2_1``,               1     selects, compares, complex gates,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,             each  a driver
``sg13g2_buf_2``
``sg13g2_tielo``                                    3     the group's low ties
``sg13g2_tiehi``                                    1     the register's reset
=================================================== ===== ==================================

* Every gate input is tied low, and the three low ties share the 23 inputs
  7, 8 and 8, since the library's fanout limit of 8 holds for tie nets too.
  Gate outputs stay open.
* The register's data input is tied low and its reset high. Its clock is
  the ``clk`` port's net and its scan enable the ``scan_en`` port's net, so
  the tree builder takes it as one more sink and the chains take it up by
  location. It therefore needs no clock or scan change when a fix uses it.
* Gates and ties are dont_touch, so that repair neither sizes nor removes
  them. The register is not, because the tree builder stops on a
  dont_touch sink. Every spare is placed FIRM, which keeps legalization and
  repair from moving or sizing it.

``flow/spare_cells.tcl`` makes the groups in the global placement hook,
before the chains are stitched and the ``scan_en`` tree is built. The
positions follow the logic, found by query:

* A k-means pass over the centres of the placed standard cells (every
  fourth cell, 20 rounds from a grid of three rows, or two in the
  derivative) gives one centre for each group.
* Ten minimax rounds follow, since k-means leaves the sparse edges far from
  any group. Each round moves every centre to the middle of the box of its
  cells and snaps it to the nearest legal spot. The round with the
  smallest largest distance from a cell to its nearest group is kept. The
  target's pin channel takes no part, because no group may stand in it.
* A legal spot is a pair of abutting rows, clear by 2 um of the
  accumulator's region, the pin channel, the channels between two macros of
  one row and every placement blockage, clear of fixed cells, and 10 um
  from groups placed before it. A partial blockage keeps groups 40 um away,
  because it marks a routing hot spot and a block of fixed cells beside it
  pushes logic into it. A spot may not cross a region's edge.
* A group inside a lane region joins that region's group, or legalization
  would push its cells out of the region.
* Every lane register is behind a clock gate, so a spare register in a lane
  region joins the nearest register tap of another region. The farthest
  stands 389 um from its tap's centre; the tree builder buffers it like any
  other sink, and the balance counts no new tap.

The 137.5 MHz grade's groups stand as follows. The 160 MHz grade, whose
placement differs, has its own set, and the derivative's are in its
section below.

====== ==================== ==============
Group  Lower left (um)      Region
====== ==================== ==============
0      (163.68, 294.84)
1      (336.00, 574.56)
2      (433.44, 173.88)
3      (492.00, 321.30)
4      (683.04, 461.16)
5      (796.80, 272.16)
6      (993.12, 461.16)
7      (1102.56, 291.06)
8      (1324.80, 438.48)    lane 0 region
9      (1384.32, 619.92)
10     (1395.84, 268.38)    lane 0 region
11     (1642.56, 514.08)    lane 1 region
12     (1705.44, 275.94)    lane 1 region
13     (1949.28, 616.14)
14     (1962.72, 177.66)
15     (2102.88, 616.14)
16     (2277.60, 253.26)    lane 2 region
17     (2277.60, 521.64)    lane 2 region
18     (2464.32, 294.84)    lane 2 region
19     (2600.64, 510.30)    lane 3 region
20     (2730.72, 268.38)    lane 3 region
21     (2823.84, 510.30)    lane 3 region
22     (3023.52, 238.14)
23     (3040.32, 525.42)
====== ==================== ==============

.. image:: spare_groups.png
   :alt: The 137.5 MHz grade's spare groups and the test_mode root, marked over the macros

On the routed layouts of the release 2.1 sign-off build (d327ffe), every
standard cell outside the pin channel lies within 233.5 um of a group in
the 137.5 MHz grade, 223.1 um in the 160 MHz grade and 234.8 um in the
derivative, against 250 um, and the pin channel's cells lie up to 294.6,
302.5 and 403.4 um away. No spare moved from its intended place. The
floorplan check measures all three on the routed layout.

Clock tree
----------

The specification (section "Floorplan and clocking") gives the structure of
the ``clk`` tree. Its cells stand as follows.

* The root, an ``sg13g2_buf_16``, stands at the ``clk`` pin. Three repeaters
  carry the clock east along the pin's row to the trunk's first buffer at
  the core's centre (x = 1602.72 um).
* The trunk's branches are 795.6, 397.8 and 198.9 um long, and each branch
  of the first level has a repeater midway. The eight stations stand on the
  same row at x = 210.42 um + k x 397.8 um (k = 0 to 7). The 21 feed and
  trunk nets are routed with double width and spacing.
* The eight clock gates are cloned, one for each station's registers and at
  most 120 registers a gate, which gives 31 gates. Each stands at the centre
  of its registers, and an ``sg13g2_buf_16`` beside it drives them.
* Each region and station gets a tap at the centre of its sinks, split at 120
  sinks, and each clock gate and SRAM clock pin a tap of its own. The 71 taps
  drive 2,821 sinks, the rest lying behind the gates. The SRAM taps hang on
  the trunk's first level, whose buffers stand at x = 806.88 um and
  2398.08 um.

============== ====== ======= ==========================================
Region         Taps   Sinks   Of which
============== ====== ======= ==========================================
control        36     1,918   15 taps of the tracker, ring and generator gates
lanes 0 and 1  8      8       one tap for each lane gate clone
accumulator    6      679
lanes 2 and 3  8      8       one tap for each lane gate clone
north SRAMs    3      3       reflectors and raw pixel macro
south SRAMs    4      4
pin channel    6      201     one tap for the target's clock pin
============== ====== ======= ==========================================

The tree builder adds the leaf buffers under every tap and gate buffer. A
leaf buffer whose sinks all stand in one placement region is then moved
back into it (836 buffers). The taps within 0.1 ns of the latest, 12 of the
gated taps, moved to the trunk node above their station, which brought the
latest tap from 2.241 to 2.204 ns on placement parasitics. Taps and stations
with more than eight loads get a level of branch buffers (104), and the leaf
and branch buffers then go one size down (781 of them, 5 put back for slew).
The balance added 91 delay cells in front of the taps in two rounds, which
left the taps between 57 ps early and 27 ps late on placement parasitics. On
the extracted wires of the routed layout the taps spread over 0.181 ns from
their aims. The ECO stage trimmed their sizes in four rounds and built the
delay cells of five taps again, down to 0.070 ns. The insertion delay, skew
and SRAM offsets that the chip sees are in the integration notes (section
"Clocks").

``ring_clk`` gets the tree builder's own tree at the ring station. The core
reset reaches 2,123 reset pins and ``scan_en`` 5,194 scan and gate pins.
The 608 buffers and 910 repeaters that placement strung along them are
taken out before the clock tree, the tree builder buffers both in balanced
levels, and their 1,570 nets are then kept from timing repair.

The ``scan_en`` port drives one ``sg13g2_buf_8`` (``scan_en_root``) placed
beside its pin, and the tree builder starts from that buffer. The buffers of
the ``rst_n`` and ``ring_rst_n`` ports are moved beside their pins in the
same step. Left to the builder, the root of the ``scan_en`` tree stood from
beside the pin to 536 um into the die, and the pin's load in the timing
views followed it (12.3 to 74.6 fF).

``test_mode`` drives the six reset-bypass gates, which stand far apart, and
both modes fix it by case analysis, so port buffering skips it and a buffer
made at the floorplan is removed by timing-driven placement. The clock-tree
hook therefore puts an ``sg13g2_buf_8`` (``test_mode_root``) beside its pin
and keeps it and both its nets dont_touch, which takes the pin's load from
the gates' wire (94.1 fF in release 2.0) to one buffer's.

Routing
-------

Global routing uses Metal2 to Metal5 (``flow/fastroute.tcl``). Metal1 holds
the cells' pins and rails and is left to pin access. The router gives up 45%
of Metal2, 30% of Metal3 and 15% of Metal4 and Metal5, since a crowded Metal2
slows the detailed router, and runs up to 100 congestion rounds. On the
release 1.1 layout global routing ended with no gcell edge above the
adjusted capacity, at 26% of the routing resources (3.95 m of wire), and
detailed routing left no violation.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The TopMetal1 straps are the block's supply pins. There is no ring.

============= ========== ======== ========== ==========================================
Layer         Direction  Width    Pitch      Placement
============= ========== ======== ========== ==========================================
Metal1        horizontal 0.44 um  3.78 um    rails on every row boundary
Metal5        horizontal 1.2 um   120.96 um  every 32 rows, VDD and VSS 60.48 um apart,
                                             midway between two rails
TopMetal1     vertical   4.0 um   100.8 um   VSS from x = 36.72 um, VDD 50.4 um east
                                             of it, 31 VDD and 32 VSS straps
Metal5 (SRAM) horizontal 2.0 um   15.12 um   over each SRAM, VDD and VSS 7.56 um
                                             apart, onto its Metal4 supply bars
============= ========== ======== ========== ==========================================

The Metal5 straps are 1.2 um wide because at 1.6 um they came too close to the
via stacks between TopMetal1 and the rails, which then stayed unconnected. The
SRAM strap pitch is below the shortest Metal4 supply bar less one strap, so
that every bar meets a strap of its net.

No VDD strap crosses the 40 um strip of rows between the target's east halo
and the even reflector's west halo. The grid has a short VDD strap
there on TopMetal1, at x = 1255.46 um from y = 717.57 um to the core top, in
five pieces. It is part of the ``VDD`` pin,
so the abstract lists 36 ``VDD`` shapes.

Feed points
-----------

The chip feeds the block from horizontal TopMetal2 straps at the pitch given
in the integration notes (section "Power"). Static IR drop is computed with
current fed only where such a strap lies wholly on a TopMetal1 strap of its
own net, which gives five straps of each net over the block:

====== ======================== ====================== ============
Net    Chip strap centres (um)  Block straps crossed   Feed points
====== ======================== ====================== ============
VDD    37.5 to 637.5            31                     155
VSS    112.5 to 712.5           32                     160
====== ======================== ====================== ============

``scripts/feed_points.tcl`` reads these crossings from the routed database
and writes them into ``signoff/power.toml``, which must be generated again
whenever the grid or the outline changes.

Two-lane derivative
-------------------

The derivative keeps the four-lane rules: a 4:1 strip, the same margins,
halos, pin edges and pin order, the grid on Metal5 and TopMetal1, and signals
on Metal1 to Metal5. What changes is the outline and the arrangement of its
six macros. Positions and counts that depend on the netlist are those of the
layout run on cbc0a06 (``make GRADE=two_lane``).

Outline
~~~~~~~

We size the core as for four lanes, from the synthesized area plus what
layout adds up to global placement. The buffers and ties were measured at
global placement on a first 184-row trial outline, at 10.6% of the
synthesized cells.

========================================= ============
Item                                      Area (um2)
========================================= ============
Standard cells after synthesis            396,514
Scan flops, 4,180 x 3.84 x 3.78 um more   60,674
Ties, port buffers and placement repair   41,955
SRAM macros (3 x 256x64, 2 x 256x48,      471,731
1 x 64x64)
Total                                     970,874
Core at 52%                               1,867,065
========================================= ============

The core area (4H - 23.04)(H - 22.68) reaches 1,867,065 um2 at
H = 697.5 um, or 184.5 rows, and the next even row count gives:

============ =============================== =============================
Item         Die                             Core
============ =============================== =============================
Corners      (0, 0) to (2812.32, 703.08)     (11.52, 11.34) to (2800.80, 691.74)
Size         2812.32 x 703.08 um, 4:1        2789.28 x 680.40 um
Rows, sites  186 rows                        180 rows of 5,811 sites
Area         1,977,286 um2                   1,897,826 um2
============ =============================== =============================

The floorplan check reads 51.1% at global placement (498,730 um2 of
cells) and 52.1% after routing (516,536 um2).

Macros
~~~~~~

The four-lane north row (the target and raw stack, then both reflectors)
needs 400 + 784.48 + 120 + 1,608.96 = 2,913 um, more than the core's
2,789 um. Two arrangements fit:

* the target stacked over a reflector in the north row, with the raw memory
  in the south row beside the residual macros;
* the target and raw stack in the south row, west of the residual macros,
  with both reflectors in the north row.

We take the second. It keeps the stack and its pin channel as built and
checked at four lanes, mirrored (MX) so that the target stands on the core's
south edge and the raw memory's pins face the band. Both reflectors stay
level over the whole datapath band, which is 362.8 um high under them. In
the first arrangement the stack would take 170 um more of the north row
over lane 0, leave about 200 um of band under it, and send the channel's
nets round a reflector to the lanes. The stream and ring pins are at the
west end, so the second also keeps the raw memory's writes and the ring's
target reads short.

=================================== ====== =================== ====================
Macro                               Orient Lower left (um)     Upper right (um)
=================================== ====== =================== ====================
``u_target`` (64x64)                MX     (391.62, 11.34)     (1176.10, 75.70)
``u_raw_pixels`` (256x64)           MX     (391.62, 152.42)    (1176.10, 271.20)
``u_residual_bank0_lanes01``        MX     (1296.42, 11.34)    (1892.90, 130.12)
``u_residual_bank1_lanes01``        MX     (1932.90, 11.34)    (2529.38, 130.12)
``u_reflector_even`` (256x64)       R0     (1108.74, 572.96)   (1893.22, 691.74)
``u_reflector_odd`` (256x64)        R0     (1933.38, 572.96)   (2717.86, 691.74)
=================================== ====== =================== ====================

The south row starts one halo past the result pin zone, as at four lanes,
and the residual macros follow the stack three halos (120 um) to the east,
since the channel's nets leave at its east mouth. The reflectors stand
40 um apart, centred over the residual row, so that lane 0 and lane 1 lie at
the same distance from the reflector words and the residual words that they
read. The north-west corner stays free of macros up to x = 1108.74 um for the
pixel buffer and the control units, which fill the band of 380.5 um over the
stack.

The channel height follows the four-lane count. Its group holds 341 cells
(13,726 um2, 9 rows at half density), and 118 nets leave it, which need 17
rows. With the two 5 um halos the channel is 76.72 um from the target's top
to the raw memory's bottom.

The datapath regions share the reflector row's length and span the band
between the pin register strips (5 rows on each side):

============== ====== ============= ======================
Region         Cells  Area (um2)    x (um)
============== ====== ============= ======================
lane 0         5,415  73,755        1216.32 to 1782.24
accumulator    2,274  47,985        1782.24 to 2150.40
lane 1         5,423  73,919        2150.40 to 2717.86
============== ====== ============= ======================

The band starts one halo east of the stack (x = 1216.32 um), not at the
reflector row's west end (1108.74 um), and the groups fill 40.1% of their
regions. With the band starting at the reflector, lane 0's cells packed the
rows over the raw memory's north-east corner, the memory's ties and the
channel's buffers stood west of them, and global routing left one gcell edge
over its adjusted capacity in the halo there (28 tracks against 27). The
channel's nets leave its east mouth and turn west over that corner, where
the bus from the held pairs to both lanes passes, so cells are also held to
40% in the 120 by 80 um above the corner's halo
(x = 1096.10 um to 1216.10 um, y = 311.20 um to 391.20 um). The attempts and
their figures are in the run record ``runs/two_lane_closure.rst``.

Spare cells
~~~~~~~~~~~

The derivative holds 16 groups, placed by the same script. In its first
routed layout with spares, group 6 stood just north of the 40% blockage
over the raw memory's north-east corner (section "Macros"), and the global
route stage ended with three gcell edges one track over their adjusted
capacity beside that corner. Partial blockages now keep groups 40 um away,
group 6 moved into lane 0's region, and the stage ends with none.

====== ==================== ==============
Group  Lower left (um)      Region
====== ==================== ==============
0      (153.12, 517.86)
1      (175.20, 185.22)
2      (388.80, 476.28)
3      (661.44, 476.28)
4      (898.08, 313.74)
5      (904.80, 559.44)
6      (1244.64, 434.70)    lane 0 region
7      (1290.72, 177.66)
8      (1552.80, 351.54)    lane 0 region
9      (1776.48, 177.66)
10     (1839.84, 517.86)
11     (2152.80, 287.28)    lane 1 region
12     (2222.88, 453.60)    lane 1 region
13     (2421.12, 306.18)    lane 1 region
14     (2597.76, 480.06)    lane 1 region
15     (2631.84, 211.68)    lane 1 region
====== ==================== ==============

.. image:: spare_groups_two_lane.png
   :alt: The derivative's spare groups and the test_mode root, marked over the macros

Clock tree and grid
~~~~~~~~~~~~~~~~~~~

The ``clk`` tree has the four-lane structure, scaled to the core: the trunk
centre at x = 1406.16 um and eight stations at x = 185.85 um +
k x 348.66 um. The tree script makes 59 taps over 2,625 sinks and clones
the six clock gates of two lanes into 22. Lane 1 takes the taps of the east
lane region. The SRAM clock pins hang on the trunk's first level, with the
offset of release 1.1.

The grid is the four-lane grid over the new outline. The chip's TopMetal2
straps cross the block at the four-lane heights, of which five VDD straps
(37.5 to 637.5 um) and four VSS straps (112.5 to 562.5 um) lie over it.
``scripts/feed_points.tcl`` writes the derivative's feed points into
``signoff/power_two_lane.toml`` (134 for VDD and 111 for VSS).
