annex_sdd-3: outline for the 61.56 um tile, placed at full size
===============================================================

1. Run
------

The tile's second abstract (61.56 x 61.56 um, Liberty at SS only) stood
for ``sdd_tile``. The top was synthesized from its RTL with the tile as a
macro (7,506 cells, 3,023 registers) and placed with development
constraints in which ``scan_en`` is held at 0 in the functional mode (see
annex_sdd-2). The project's top-level SDC did not exist yet.

The outline of annex_sdd-2 no longer held the east region, and the
floorplan stopped::

    floorplan: the east region is 64.962 um wide, too narrow for the SRAM columns; the least outline is 355.050 x 142.020 um (6575 sites by 526 rows)

The outline was set to that figure.

2. Outline
----------

The width binds. Four tile columns of 1140 sites with three channels of
180 sites, the west region of 222 sites, and an east region that holds a
collector strip of at least one SRAM gap, five SRAM columns, four gaps and
the output strip, need 354.03 um. At 2.5 : 1 in an even number of rows
that gives 526 rows. The regions add up as follows.

==========================  ========  ===========  ========================================
Region                      Sites     Width um     Contents
==========================  ========  ===========  ========================================
West                        222       11.988       input and dispatch registers, APB block
Tile columns                4 x 1140  4 x 61.560   tiles 2p north (R0), 2p+1 south (MX)
Column channels             3 x 180   3 x 9.720    bus repeaters, row OR gates
Collector strip             98        5.292        row registers, west of SRAM column 0
SRAM columns                5 x 155   5 x 8.360    bank 0 north (MX), bank 1 south (R0)
SRAM gaps                   4 x 80    4 x 4.320    routing only, hard blockage
Output strip                60        3.240        routing only, hard blockage
Total                       6575      355.050
==========================  ========  ===========  ========================================

The SRAM columns stand on the site grid, so their 8.36 um width and the
gaps share the 98-site remainder of the east region with the collector
strip. The height adds up as follows.

==========================  =======  ==========
Band                        Rows     Height um
==========================  =======  ==========
South margin                17       4.590
South tile row              228      61.560
Row channel                 36       9.720
North tile row              228      61.560
North margin                17       4.590
Total                       526      142.020
==========================  =======  ==========

The outline is 355.050 x 142.020 um, 50,424 um2. The core is inset by 10
sites and 2 rows on every side. Placing a macro aligns its pins with the
routing tracks, which moved the tile array by 12 nm east and 18 nm north
and the SRAM rows by 42 nm north. The keep-out grows to whole sites and
rows, 15.012 x 15.120 um, from x 340.038 and y 126.900 um.

3. Pins and grid
----------------

``clk`` is at y 71.004 um, the middle track of the west edge, with the
controls and scan pins within 3.7 um of it. Slot 0 of ``in_llr`` spans
the north tile row (y 76.14 to 137.15 um) and slot 1 the south row, each
in the order of the tile's ``cw_llr`` pins as placed. ``out_valid`` is at
the middle of the east edge, and ``out_data`` runs at 0.336 um from y
22.28 to 119.39 um, below the keep-out. The 90 APB pins of each of the
north and south edges lie at 0.24 um from x 5.34 to 26.70 um, each south
pin at the x of its north twin.

The supply grid is given in the table below. Over each tile the M6 straps
alternate VDD and VSS every 5.4 um and meet the tile's M5 straps, which
leaves about 93% of the M6 tracks over the tile rows to the buses.

=========  ==========  =========  ==========================================
Layer      Width um    Pitch um   Use
=========  ==========  =========  ==========================================
M1, M2     0.018       rows       cell rails
M5         0.120       5.4        outside the macros
M5         0.120       2.7        over the SRAMs, joined to their M4 rails
M6         0.288       10.8       over all, also over the tiles
M7         0.544       10.8       over all
M8, M9     1.600       20.0       power only, M9 straps are the supply pins
=========  ==========  =========  ==========================================

No VDD and VSS shapes overlap on M5 to M9, and both nets pass the flow's
grid check. Every macro has vias of both nets on its supply pins.

4. Scan
-------

After the floorplan, 3,013 flops became SDFH. The six first stages of the
bit synchronizers and the four flops of the reset synchronizers with an
asynchronous clear stay plain. After global placement the chains were
stitched by location: chain 2t+c runs through tile t's chain c and then
182 or 183 of the top's core flops, cut from west to east, and chain 16
through the 100 flops of the ``pclk`` domain.

5. Result
---------

The table gives the slow corner with placement parasitics and ideal
clocks, after detailed placement and after the timing repair that follows
it. The worst path before repair runs from the last flop of scan chain 14
in the east region to ``scan_out[14]`` on the west edge, which the
development constraints time in the functional mode.

=============================  ==============  ==============
Figure                         Placed          Repaired
=============================  ==============  ==============
WNS                            -113.3 ps       0 (+71.4 ps)
TNS                            -294.4 ps       0
Broadcast, worst               +186.1 ps       +185.5 ps
Collector, worst               +335.4 ps       +256.2 ps
East outputs, worst            +258.2 ps       +262.4 ps
Standard cells (no taps)       22,315          20,770
Buffers among them             14,185          12,639
Taps and end caps              5,499           5,499
Cells over free core           17.7%           17.1%
Global placement overflow      0.0991          0.0991
=============================  ==============  ==============

The worst broadcast path reaches its tile pin 596 ps after the clock edge
when placed (9 buffers, mostly BUFx2) and 650 ps after repair (13),
against the 600 ps input delay that the tile's constraints assume. The
estimates so far price every signal wire at the platform's mean RC, not
at that of M6 and M7, on which those nets will run (annex_sdd-4).

``signoff run --early`` on the placed DEF passed the tap rule and the
lock. Its constraint checks failed on the development constraints, which
lack the derates, the port budgets of the limits and the reasons of the
exceptions. They are to be run again with the project's SDC.

6. Not checked
--------------

Hold, clock tree, routing, antennas and IR drop were not run. The tile's
fast view was its slow one, and the SRAM has a typical view only, so all
figures are estimates. The picture of this placement is
``build/annex_sdd/pictures/annex_sdd_placed.png``.
