annex_sdd-2: first tile abstract, scan enable timed in function
===============================================================

1. Run
------

The tile's first abstract (61.02 x 61.02 um, Liberty at SS only) replaced
the stand-in. The outline was derived anew from it: 352.350 x 140.940 um
(6525 sites by 522 rows), which is the least that holds the east region
beside four tile columns at 2.5 : 1. The top was synthesized from its RTL
with the tile as a macro, and placed with development constraints in
which ``scan_en`` had an input delay of 330 ps in the functional mode.

2. Fault
--------

After scan insertion every one of the 3,005 scan flops has ``scan_en`` on
its SE pin, and each was a setup endpoint of the 941 ps clock. Timing
driven placement rebuffered those nets and the bus nets beside them,
and crowded the region it worked in::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1386.602 um^2 (+90.08%)
    [INFO GPL-0047] Routing estimate: top 1% at 1.688 of the target, top 5% 1.613 horizontal, 1.541 vertical, wire 1201151 um.

The placed design held 26,834 buffers, 20,606 of them from rebuffering.
The broadcast path from ``u_feeder.bus_b_llr[82]`` to tile 7 went through
24 buffers and missed by 190.9 ps.

The functional mode holds ``scan_en`` at 0, as the tile's functional
constraints do, so the scan enable is timed in the shift mode alone. The
next run (annex_sdd-3) places with that setting.

3. Figures
----------

The table gives the slow corner with placement parasitics and ideal
clocks. The repaired column is the timing repair that follows detailed
placement, run on this placement.

=============================  ==============  ==================
Figure                         Placed          Repaired
=============================  ==============  ==================
WNS                            -392.4 ps       0 (+80.9 ps)
TNS                            -55,274.2 ps    0
Broadcast, worst               -190.9 ps       +80.9 ps or more
Standard cells (no taps)       34,975          29,618
Buffers among them             26,834          21,477
Global placement overflow      0.0997          0.0997
=============================  ==============  ==================

The repaired counts follow from the repair's own log, which removed 8,204
buffers and inserted 2,847. Hold, clock tree and routing were not run,
and the tile's fast view was its slow one.
