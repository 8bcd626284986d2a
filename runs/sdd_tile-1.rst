sdd_tile-1: first synthesis and trial outline
=============================================

1. Run
------

The first full body of the tile RTL was synthesized and taken through the
floorplan, the scan swap, global placement, the chain stitch and the
timing repair after placement, on a trial outline of 64.152 x 64.26 um
(core 61.992 x 62.1 um, 1148 sites by 230 rows). The outline came from
the synthesized area, 1582.0 um2, with room for scan and repair, because
the plan's 78 x 77 um rested on a tile of 24,000 cells and the RTL
synthesized to 11,467 cells (2,294 flops).

2. Result
---------

The table gives the figures after the timing repair that follows
placement, at the slow corner for setup and the fast corner for hold,
with placement parasitics and ideal clocks.

=============================  ==============
Figure                         Placed
=============================  ==============
WNS, SS                        +64.7 ps
TNS                            0
Hold, FF (ideal clocks)        +15.8 ps
Cells                          12,514
Cell area                      1824.8 um2
Utilization                    47.9 %
=============================  ==============

The worst endpoint was the scan output of chain 0, whose last flop lay
in the middle of the tile, and the worst internal path ran from the best
candidate into the extrinsic stage::

    scan_out[0] (output)                  261.0  196.3   64.7 (MET)
    u_extrinsic_stage.q[21]$_DFF_P_/D     871.3  794.0   77.3 (MET)

3. Decision
-----------

The outline is sized so that the placed and repaired tile fills 52% of
its core. With 1824.8 um2 of cells and about 20 um2 of taps, that is a
core of about 3,550 um2, about 59.5 um square. The outline is fixed in
sdd_tile-2, after the cell choice of the repair was corrected.

4. Not checked
--------------

Clock tree, routing, hold with propagated clocks and sign-off were not
run. The repair after placement used cells that the platform bars, as
sdd_tile-2 found, so the area above is about 1% low.
