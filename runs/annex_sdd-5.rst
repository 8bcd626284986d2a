annex_sdd-5: outline for the 32-pattern tile
============================================

1. Cause
--------

With the tile at 32 test patterns (sdd_tile-5) its abstract grew from
61.56 to 76.68 um square, and the floorplan stopped: the tile rows left
-10.53 um to the north and south edges of the 355.05 x 142.02 um outline.

2. Fix
------

The outline was derived again from the regions, west to east: the west
region (222 sites, 11.988 um), four tile columns (4 x 76.68 um), three
channels (3 x 9.72 um) and the east region with the collector strip,
five SRAM columns with their routing gaps and the output strip (at least
67.6 um). The sum is 415.48 um; at 2.5 : 1 in whole sites and an even
number of rows the least outline is 7700 sites by 616 rows, 415.8 x
166.32 um (69,156 um2). The height holds two tile rows and the 9.72 um
channel (604 rows) with 6 rows of margin at each edge. This is the
plan's first estimate of about 415 x 166 um.

3. Result
---------

``make -f tools/annex_sdd.mk annex_sdd-place`` (68 s on 4 threads) with
the placed tile's views, at SS with placement parasitics and ideal
clocks:

=====================================  ============
Path group                             Worst slack
=====================================  ============
Broadcast, dispatch register to tiles  +270.3 ps
Collector, tiles to row register       +344.7 ps
APB feedthrough against pclk_s         -101.5 ps
=====================================  ============

The feedthrough paths are port-to-port nets that the flow does not yet
buffer, and their window against the forwarded pclk_s is judged with
pclk_s propagated but its master ideal; both are for the clock tree
stage. The floorplan check passes every item on the placed DEF
(outline, pins, twins, macro rows and orientation, channels of 9.72 um,
keep-out blockages, 17 chains).
