annex_sdd-10: supply straps over the SRAMs
==========================================

1. Cause
--------

The sign-off of annex_sdd-9, stopped before its DRC deck had finished,
failed its drop limit of 2% at the SRAMs alone::

    FAIL  ir           0 of 2 items passed, 1344 s
            fail drop/VDD: 3.534 % (at most 2), 24.7 mV at u_deinterleaver.g_bank[1].g_column[4].u_sram.u_macro (408.37, 61.68)
            fail drop/VSS: 3.62 % (at most 2), 25.3 mV at u_deinterleaver.g_bank[0].g_column[3].u_sram.u_macro (395.68, 105.096)

The standard cells next to them were at 14 mV and the tiles' pins at 2
mV. Each SRAM takes its 2 mW through its M4 rails and the 0.12 um M5
straps over it, which reached the core grid only at M6 straps of each
net 10.8 um apart, so the current ran up to 5 um along the thin M5.

2. Fix
------

The core grid's M6 straps stand 5.4 um apart for each net outside the
tiles, and the M5 straps over the SRAMs 1.35 um apart for each net. Over
the tiles, whose own M6 grid is unchanged, the buses keep their share of
M6. Two other grids were tried first on the floorplan alone and dropped,
because they left SRAM rails cut off from the grid: M6 straps in the
SRAMs' own grid, which cut the core's M6 over every SRAM and left the
columns that no M7 strap crosses joined to nothing, and M5 straps of
0.312 um.

3. Result
---------

The flow's own drop analysis of the final report, fed at every M9
strap, with the flow's activity (not the workload's), before and after:

=================================  ============  =============
Figure                             annex_sdd-9   annex_sdd-10
=================================  ============  =============
Worst drop, VDD                    27.4 mV       11.6 mV
Worst drop, VSS                    40.8 mV       14.4 mV
Routing violations                 0             0
Setup WNS, flow extraction         +17.96 ps     +10.02 ps
Standard cells (no taps, fill)     34,253        35,735
Insertion, flat, SS                371.2 ps      372.7 ps
Skew, flat, SS                     25.0 ps       22.1 ps
Port registers from the mean, SS   12.1 ps       5.8 ps
Forward feedthrough, longest, SS   193.2 ps      203.2 ps
pclk_s lead, SS, greatest          92.3 ps       99.6 ps
pclk_s lead, FF, least             33.9 ps       31.9 ps
=================================  ============  =============

The lead of pclk_s stays within 30 to 100 ps at every corner, but with
0.4 ps to spare at SS and 1.9 ps at FF: with the denser M6 the longest
forward path took a longer way (203.2 ps against 193.2 ps), and the
spread of the forward paths grew from 22 to 34 ps at SS. The derated
window that the constraints check, 0 to 125 ps, keeps 10 ps at SS. The
sign-off of this layout, also stopped before its DRC deck had finished,
passed the drop limit on VDD and missed it on VSS by 0.19%
(annex_sdd-11). The clock report counted the input
registers anew in this run (1,026 against 834), past chains of hold
buffers that it had taken for gates.
