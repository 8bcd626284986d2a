sdd_tile-5: 32 test patterns and the tile outline
=================================================

1. Cause
--------

The first synthesis of the tile at 16 test patterns gave 12,461 cells,
about half of the 24,000 that the specification estimates for a tile.
The RTL decodes one odd-parity pattern of each pair (the even partner is
valid only when it yields the same word), so a pattern costs less than
planned. The trial synthesis of the same RTL at 8, 16 and 32 patterns,
with an 80 ps setup margin, gave the counts below.

==========  =======  ==========  ===================
Patterns    Cells    Area (um2)  Synthesized slack
==========  =======  ==========  ===================
8           9,810    1322.0      +88 ps
16          12,461   1646.7      +104 ps
32          20,767   2573.6      +80 ps
==========  =======  ==========  ===================

32 patterns come nearest the estimate, so TEST_PATTERNS was set to 32.
Throughput and latency do not change with it.

2. Fix
------

The tile outline was derived again from the project's own synthesis at 32
patterns (19,732 cells, 2523.4 um2 with the three threshold flavours and
the 80 ps margin). Placement and repair had grown the 16-pattern tile by
about 16%, so about 2920 um2 is expected, which at 52% needs a core of
5553 um2: 276 rows by 1380 sites (74.52 um square), inset by 1.08 um,
for a die of 76.68 x 76.68 um (284 rows by 1420 sites).

3. Result
---------

The placed and repaired tile (``make sdd_tile-place``, 83 s on 8
threads, ideal clocks, placement parasitics) gives the figures below.

==========================  ==================
Figure                      Placed and repaired
==========================  ==================
Setup WNS, SS               +53.8 ps
Hold WNS, FF                +15.5 ps
Cells (no taps or fill)     21,392
Cell area                   2831.9 um2
Utilization                 51.4 %
Flavours R / L / SL         88.6 / 10.3 / 1.1 %
Scan chains                 1337 and 1338 flops
==========================  ==================

The worst paths run from the decode stage into the select stage (the
error positions of the 16 candidates against the least reliable
positions) and through the least-reliable search. The floorplan check
passes every item on the placed DEF.
