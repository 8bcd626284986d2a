sdd_tile-8: spare clusters, layout of release 1.3
=================================================

1. Change
---------

The tile of sdd_tile-7 with 25 spare clusters of 17 cells, inserted after
global placement by flow/common/spares.tcl (specification, section 15.2).
Netlist, floorplan, pins, clock tree settings and the repair margins of
release 1.2 are as before. The whole flow, with its three timing views,
took about 4.6 min at 8 threads.

2. Hold at FF
-------------

With the spares alone the tile routed clean, but the sign-off's least hold
slack at FF fell from +10.0 to +8.6 ps, under the 10 ps that the top and
the flat timing need from the tile. The ends were scan paths between the
input register and the selection stage, whose flops sit behind different
clock gates, 18 to 20 ps apart at FF::

    u_input.u_register.q[512]/CLK    93.8 ps
    u_select_stage.q[301]/CLK       112.3 ps    hold slack +8.6 ps

The repair behind the tree aims at 6 ps in the flow's own estimate, and
the sign-off finds these ends 2 to 4 ps higher, so the tile's 10.0 ps at
release 1.2 had no margin, and any change to the placement moves it.
Three variants were run from source snapshots, each through the sign-off's
slack check:

===============================================  ===========  ==========
Variant                                          Setup, SS    Hold, FF
===============================================  ===========  ==========
Spares, flops on the port clock                  +36.1 ps     +8.6 ps
Spare flops on the nearest register's clock      +37.8 ps     +9.9 ps
Repair on global routes, ends under 13 ps        +36.5 ps     +9.4 ps
Repair on global routes, ends under 18 ps        +35.7 ps     +13.7 ps
===============================================  ===========  ==========

The last is taken. It is the repair that the top has used since release
1.2 (tools/hooks/route_hold.tcl), with the top's margin of 18 ps, and it
added 233 delay cells. The other repair settings are unchanged.

3. Result
---------

The whole sign-off of the development build (``signoff run
signoff/sdd_tile.toml -j 3``, 67 min on a shared machine) passed 27
checks. The record check failed on cell area and power, which the spares
and the hold cells raise by 2.3% and 3.4% against the record of release
1.2, so the record is written again by the release run.

===============================  ============  ============
Figure                           sdd_tile-7    sdd_tile-8
===============================  ============  ============
Setup at SS                      +44.6 ps      +35.7 ps
Hold at FF                       +10.0 ps      +13.7 ps
Cells                            21,848        22,558
Cell area                        2,898.0 um2   2,964.4 um2
Utilization                      52.6%         53.8%
Power at TT                      3.046 mW      3.148 mW
Static drop                      0.14%         0.25%
Clock insertion at SS (mean)     177.0 ps      177.6 ps
DRC, markers judged              0             0
===============================  ============  ============

Setup lost 8.9 ps. The worst path is now inside the least-reliable-position
search (``u_lrp_search.g_late.u_late_taken.q[26]`` to
``g_extract[0].u_found.q[2]``), where at release 1.2 it ran from the
selection stage to the extrinsic stage. Detailed placement moved cells
aside for the clusters, and the hold cells lengthen some paths. The 20 ps
floor is kept with 15.7 ps to spare. The static drop stays far inside the
tile's 1.0% share.
