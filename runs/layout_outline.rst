Outline of the block
====================

The requirements ask for a 4:1 rectangle at a starting utilization of 52%.
The flow sized the core from ``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO =
0.25``, and the ratio applies to the core, so the platform's margin of 17.5 um,
snapped to the rows and sites, left a die of 3.87:1::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3159.540 816.135 ) um
   [INFO IFP-0101] Core BBox: ( 17.760 18.900 ) ( 3141.600 797.580 ) um

Fix
---

``DIE_AREA`` and ``CORE_AREA`` are now set explicitly. The core area comes
from the synthesized cells, the scan flops, the buffers measured at global
placement and the macros, at 52%. The die height is an even number of rows, so
that four times it is a whole number of sites, and the core is set in by 3 rows
and 24 sites, since the block draws no power ring. The derivation is in the
*Floorplan* note, section *Outline*.

Results
-------

================ ==================================== ====================================
Figure           Before                               After (run 11)
================ ==================================== ====================================
Die              3159.54 x 816.135 um, 3.871:1        3205.44 x 801.36 um, 4.000:1
Core             3123.84 x 778.68 um at (17.76, 18.9) 3182.40 x 778.68 um at (11.52, 11.34)
Rows             206 of 6,508 sites                   206 of 6,630 sites
Core area        2,432,472 um2                        2,478,071 um2
Utilization      51.9% at global placement            51.8% at global placement,
                                                      52.1% after routing
================ ==================================== ====================================

The "before" utilization is the floorplan check's at global placement in the
shared build folder before this work. ``IFP-0028`` no longer snaps the core,
and the floorplan check's utilization line passes at both stages. The core
keeps its 206 rows, so the band between the macro rows is as high as before
for the same channel. Sign-off with slack, electrical and clocks passes on
run 11 (see *Target pin channel*).

Not run
-------

The lock check, which will hold the outline once it joins the locked limits,
and the DRC and LVS decks on the new outline.
