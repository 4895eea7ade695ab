Floorplan
=========

The block is a strip four times as long as it is high. The eight SRAMs stand in
two rows along the long edges with their pins facing inward, and the logic
fills the band between them. The stream pins sit at the west end of the north
and south edges, and the ring, clocks, resets and scan enter on the west edge.
Every position below is found by query from the core edges and the macro
sizes in ``flow/macro_placement.tcl`` and ``flow/io_placement.tcl``, and
``scripts/check_floorplan.tcl`` holds the placed block to these rules.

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

At global placement the check reads 51.8% (670,404 um2 of cells), and 52.1%
after routing.

Macros
------

Macros keep R0 in the north row and MX in the south row, so that the pins on
their bottom edges face the logic. They stand on the core edge, 40 um apart
where logic passes between them.

=================================== ====== =================== ====================
Macro                               Orient Lower left (um)     Upper right (um)
=================================== ====== =================== ====================
``u_target`` (64x64)                R0     (411.78, 725.66)    (1196.26, 790.02)
``u_raw_pixels`` (256x64)           R0     (411.78, 533.94)    (1196.26, 652.72)
``u_reflector_even`` (256x64)       R0     (1276.26, 671.24)   (2060.74, 790.02)
``u_reflector_odd`` (256x64)        R0     (2100.90, 671.24)   (2885.38, 790.02)
``u_residual_bank0_lanes01``        MX     (391.62, 11.34)     (988.10, 130.12)
``u_residual_bank1_lanes01``        MX     (1028.10, 11.34)    (1624.58, 130.12)
``u_residual_bank0_lanes23``        MX     (1664.58, 11.34)    (2261.06, 130.12)
``u_residual_bank1_lanes23``        MX     (2301.06, 11.34)    (2897.54, 130.12)
=================================== ====== =================== ====================

The north row starts 400 um east of the core edge, one halo past the pixel pin
zone, and the south row 380 um, one halo past the result pin zone. The band
between the halos of the two rows is 323.8 um high (85 rows), and holds the
lanes, the accumulator, the sequencer, the generator and the tracker.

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

The target and the raw pixel macro form a stack with a channel between them.
Its facing halos are cut to 5 um, and it is 72.94 um high, with 16 rows
between the halos. The plan asks for at least 50 um. At 10 rows the global
route overflowed at the channel's east end by a third of its capacity and
detailed routing took ten minutes, so we added six rows.

The channel is a placement region (``target_pin_channel``) whose group holds,
by query through the target's nets:

* the registers that drive ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN`` and
  ``A_WEN``, and the gate that drives ``A_REN``;
* one ``sg13g2_buf_4`` for each ``A_DOUT`` pin, fixed in the channel's top row
  under its pin, and the register that it loads;
* the ties on the BIST and delay pins.

The read buffers are needed because the ring read mux takes bits 16 apart on
each of its inputs, so that a read pin would otherwise drive up to 600 um of
wire against its limit of 64 fF. The mux itself stays free and is placed by
the ring station. Buffers that repair puts behind a cell of the group join the
group, and after the clock tree every leaf buffer whose registers all lie in
the channel is moved into it. The registered buses leave the channel at both
ends, round the raw pixel macro.

Pins
----

Pins stand 4 um apart at least and 20 um or more from the corners. The north
and south pins are on Metal2 and Metal4, the west pins on Metal3.

=============================== ====== ======================================
Ports                           Edge   Zone
=============================== ====== ======================================
``pixel_*``, ``replay_*``       north  20 to 360 um from the west edge
``result_*``                    south  20 to 340 um from the west edge
``ring_*``                      west   core bottom + 20 um to 35% of its height
``clk``, ``rst_n``              west   40% to 46% of the core height
``scan_*``, ``test_mode``       west   55% of the core height to 20 um below its top
=============================== ====== ======================================

No pin is placed on the east edge.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The TopMetal1 straps are the block's supply
pins. There is no ring.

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

Feed points
-----------

The chip feeds the block from horizontal TopMetal2 straps, 10 um wide, VDD
and VSS alternating 75 um apart, so that each net has a strap every 150 um.
Counted from the block's south edge, the VDD straps lie at 37.5 um + k x 150 um
and the VSS straps at 112.5 um + k x 150 um. Static IR drop is computed with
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
whenever the grid or the outline changes. With that file included, sign-off's
power and IR drop checks read 91.2 mW for the workload at the typical corner
and a worst static drop of 1.20 mV on VDD (0.10% of 1.2 V) and 0.92 mV on
VSS. The chip's own grid above these points takes the rest of the 3%.
