annex_sdd-21: clock rule on a steady placement
==============================================

1. Change
---------

The top of annex_sdd-20 with placement that leaves the netlist to the repair
(``GPL_KEEP_OVERFLOW`` of 0), on the tile of sdd_tile-9. The clock rule covers
every clock net from ``clk`` and ``pclk`` to the register and SRAM clock pins,
278 nets, and the feedthrough chains keep the default rule.

2. Result
---------

Placement wire 556 mm, and the router ended with no violation at seed 2. The
clock wire and its rule are listed below, in um, against release 1.3.

=====  ===========================  ===========================
Layer  Release 1.3, clock wire      annex_sdd-21, clock wire
       (of it on the tree's rule)   (all on the rule)
=====  ===========================  ===========================
M2     1,091 (1)                    1,133
M3     1,319 (3)                    1,298
M4     858 (115)                    673
M5     606 (259)                    650
M6     2,189 (1,113)                3,052
M7     836 (679)                    1,061
=====  ===========================  ===========================

The rule doubles spacing on M4 to M7 only, so the 5.4 mm of clock wire there
blocks the neighbouring track on each side, 10.9 mm of track in all, against
582 mm of wire of every net on those layers. Global routing overflowed nowhere.

The crosstalk bound of the integration notes, with one factor on both clocks,
read as follows (ps):

================================  =============  ============
Item                              Release 1.3    annex_sdd-21
================================  =============  ============
Tile alone, setup at SS, bound    -14.5          +15.6
Top, setup at SS, bound           +8.7           -1.7
Flat, setup at SS, bound          -14.5          -1.7
Top and flat, hold at FF, bound   +3.4           -8.5
================================  =============  ============

The top lost its margin on two classes,
both outside the clock: the forward feedthrough window (``apb_n_pwdata[9]``),
whose data wires slowed by 33 ps at factor 2 against 3.6 ps on ``pclk_s``, and
the SRAM write data at FF. Both are mended in annex_sdd-23.
