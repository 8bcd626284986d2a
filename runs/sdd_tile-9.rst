sdd_tile-9: clock rule in the tile
==================================

1. Change
---------

The tile of release 1.3 (sdd_tile-8) with the clock routing rule of the Annex-SDD
specification, section 16.2. After the repair behind the tree, every net from the
``clk`` port through the tree's buffers and the clock gates to the register clock
pins takes double spacing on M4 to M7, 168 nets. The tree builder had ruled 10 of
them, its root nets, with double spacing on every layer.

2. Result
---------

The router ended with no violation. The clock wire moved little, in um:

=====  ============  ===========
Layer  sdd_tile-8    sdd_tile-9
=====  ============  ===========
M2     735           773
M3     1,272         1,222
M4     1,722         1,509
M5     1,374         1,270
=====  ============  ===========

The 2.8 mm of clock wire on M4 and M5 blocks 5.6 mm of neighbouring track. The two
layers hold about 245 mm of track over the tile (1,597 tracks of 76.68 um each at a
48 nm pitch), of which the tile's wires take 53 mm, so the rule costs 2.3% of their
tracks. Under the crosstalk bound with one factor
on both clocks, the tile alone read (the project's timer, ps):

=============================  ============  ===========
Item                           sdd_tile-8    sdd_tile-9
=============================  ============  ===========
Setup at SS, nominal           +32.1         +47.5
Setup at SS, factor 2          -14.5         +15.6
Hold at FF, factor 0           +9.8          +10.2
=============================  ============  ===========

The loss split of make crosstalk-loss put 57.4 of the 60.2 ps that the worst
path lost on sdd_tile-8 on its data path, and 2.7 ps on the clock, so most of the
gain is the new routing of the data nets, not the rule. The data paths were
mended by drive in sdd_tile-10.
