annex_sdd-18: spare clusters at the top
=======================================

1. Change
---------

The layout of annex_sdd-17 with the tile of sdd_tile-8 and 70 spare
clusters of the top, inserted after global placement by
flow/common/spares.tcl on a lattice of 26 by 11 cells of 16 x 15 um. Only
the lattice cells that hold a register or an SRAM input pin get one, so
the clusters stand in the west region, the row channel, the column
channels and the east region. The other settings are those of release
1.2. The layout took 8.4 min at 4 threads and routed with no violation.

2. Result
---------

The sign-off's parasitics, slack, power, IR, clocks and electrical checks
were run on it (``--only``). Every one passed. The goals check failed only
because the bench's figures are not measured in such a run.

===============================  ============  ============
Figure                           annex_sdd-17  annex_sdd-18
===============================  ============  ============
Setup at SS                      +21.96 ps     +20.10 ps
Hold at FF                       +10.93 ps     +10.86 ps
Top's own power at TT            15.17 mW      15.43 mW
Spare clusters, power at TT                    0.151 mW
Top's own cells                  18,581        19,700
Static drop                      1.29%         1.29%
Clock insertion at SS (mean)     352.8 ps      352.9 ps
===============================  ============  ============

The least setup slack is the APB feedthrough window again
(``apb_n_pwdata[10]`` to ``apb_s_pwdata[10]``), and the least hold the
SRAM write data (``u_collector.row_payload[266]`` to bank 1, column 2,
``wdata_in[38]``). ``spare-reach`` found every register within 14.0 um of
a cluster and every SRAM input pin within 25.0 um. Of the top's 0.26 mW of
added power, 0.15 mW is the clock pins of the 140 spare flops.

3. Crosstalk
------------

``make crosstalk`` on this layout lost the margin of four classes, as on
release 1.2 (run annex_sdd-19 gives the figures and the fixes). The layout
was therefore not released.
