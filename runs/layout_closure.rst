Layout closure on the frozen outline
====================================

These runs took the block from the builder's clock tree and the buffered
target pin channel of the passing sign-off on 701d75a to a designed clock
tree, one load on each target read pin, datapath regions, global routing
without a short edge, and the project's own repair and ECO stages. Each
layout ran from synthesis to GDS in about four minutes at four threads, so
every change was judged on a full layout. Figures marked "own extraction"
come from the clock report or the ECO stage, both of which extract the
routed DEF with the platform's rules; sign-off's figures are in
``signoff_closure.rst``.

Target pin channel
------------------

The channel held 16 rows, a fence and 64 fixed ``sg13g2_buf_4`` because the
ring read mux loaded ``A_DOUT`` directly. The RTL now takes ring reads from
the registered target word, one cycle later (``+test=reconfig`` reads every
written target word back during a live line, and fails with the wait state
removed or a lane's slice swapped). Each read pin now drives one register,
the read buffers are gone, and the floorplan check's ``pin-channel`` rule
finds the 64 loads in the channel.

The channel's height is now derived from what it holds
(``flow/macro_placement.tcl``): its 341 cells (13,726 um2) need 9 rows at
half density, but the 149 nets that leave it need more. The first layout at
9 rows overflowed at the channel's east end by 2,840 tracks of 3,165 in all
(``congestion_first.svg``), which showed about 1.75 to 2 crossings at that end
for each leaving net, with their repair buffers and scan enables. At 14
horizontal tracks a row, two crossings a net give 22 rows (95.62 um). The
stack also moved one halo further from the reflector row, since the nets turn
south at that mouth.

Global routing
--------------

Global routing now runs on Metal2 to Metal5, with Metal1 left to pin access,
and the adjustments come from measured track use: on the 20-row layout
Metal2 carried 36% and Metal3 46% of their adjusted capacity while the
overflow sat at the channel's mouth, so Metal2 went from 0.65 to 0.45 and
Metal3 from 0.5 to 0.3. Detailed routing then took 15 s, against 24 to 37 s
before, with no violation. Region adjustments over the channel were tried
and found to change nothing, so they are not used.

======================================== ========= ==============================
Layout                                   Overflow  Where
======================================== ========= ==============================
701d75a, 16-row channel, read buffers    1,488     channel, mostly
9-row channel, one load a read pin       3,165     2,840 in the channel
18-row channel                           151       channel's east mouth
20-row channel, stack one halo further   62        mouth corners
Metal2 to Metal5, 0.45 and 0.3, 22 rows  6         6 edges, all with free tracks
======================================== ========= ==============================

On the final layout the router stopped with "6 gcell edges exceed the
adjusted capacity by 6 tracks; all have free tracks" and no edge short of
tracks; after the stage's repair and incremental routing one edge exceeds
its adjusted capacity by one track, again with free tracks
(``congestion_final.svg``). No edge is short of physical tracks.

Clock tree
----------

The tree is built by ``flow/clock_tree.tcl`` and ``flow/post_cts.tcl`` as
the specification's clock tree section describes, and the ECO stage trims it
once routed. The first designed tree balanced tap means on placement
parasitics and left 293 ps of skew after routing. The steps that brought it
down, each judged on a full layout with the clock report's own extraction:

=============================================================== =========
Change                                                          Skew (ps)
=============================================================== =========
builder's tree with bounded skew (701d75a, sign-off's SPEF)     782
designed tree, taps by region and station, balance on means     293
every gate and SRAM clock pin on a tap of its own, gates cloned 182
per station; clock gates left out of the tap means
taps over 200 sinks split                                       154
taps and gate groups at most 120 sinks                          140 to 153
ECO balance on extracted wires, then trim by cell sizes alone   121
layout of e8989d6 (repeated twice, identical)                   128
=============================================================== =========

Two findings shaped the last steps. The ECO stage first extracted the
database itself, which gave the same capacitance as an extraction of the
routed DEF but two to four times less resistance on the same nets
(``clk_trunk_2_0``: 133 ohm against 511 ohm), so its balance aimed at the
wrong arrivals; it now extracts the DEF in a session of its own, as sign-off
reads the layout. And a delay buffer added or removed on a routed tap takes
the station net's parasitics with it until the next extraction, so after the
first balance the ECO trims by cell sizes alone. Groups of 64 sinks, tried
once, gave 182 ps and were not kept.

On the layout of e8989d6 the clock report reads, at the slow corner on its own
extraction: ``clk`` 5,085 sinks from 2.391 to 2.519 ns (mean 2.484),
128 ps of skew, worst sink slew 77 ps; ``ring_clk`` 4 ps. The tree has
21 trunk nets, 67 taps, 28 clock gates where synthesis had 8, and 242 delay
buffers.

Hold buffers rose from 785 to 1,085. The builder's tree clocked the SRAMs
about 400 ps before the registers, which eased hold into the SRAM inputs;
the designed tree balances them with the registers, so those inputs now need
the SRAM hold margin in full.

Core reset
----------

With the datapath in its regions, the core reset's recovery path ran through
chains of 25 small buffers that placement repair had strung (-0.51 ns at
the flow's own final report). The tree script takes those buffers out (658
of them) and has the tree builder buffer the reset like a clock. The path now
has 0.85 ns of slack.

Lane path and repeatability
---------------------------

On the passing layouts the worst setup path was a lane's ``dot_b`` to
``row_sum``, between +0.07 and +0.46 ns, and each lane's cells were spread
over about 1.3 mm of the long axis (lane 0 from x = 1,200 to 2,520 um, lane 3
from 1,780 to 3,031 um), interleaved with the others. The lanes and the
accumulator now stand in regions found by query (``flow/datapath_regions.tcl``,
``doc/layout.png``). On the layout of e8989d6 the same path, lane 0
``dot_b[19]`` to ``row_sum[36]``, has +1.207 ns on own extraction, and the
worst setup paths are now the SRAM read registers (+0.22 ns).

The same commit (e8989d6) was laid out twice from synthesis in two empty
folders at four threads. The final DEFs were identical (same SHA-256), as
were every figure of the ECO report and the clock report. The earlier spread
of the lane path came from layouts of different commits, not from the flow
repeating itself.

Not checked here
----------------

Hold at the fast corner and every other sign-off figure of this layout are in
``signoff_closure.rst``. The SVG maps are drawn by ``scripts/congestion_map.py``
from the router's congestion reports of the two layouts named in their
titles.
