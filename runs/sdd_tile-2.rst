sdd_tile-2: barred cells in the stock repairs, outline at 52%
=============================================================

1. Cause
--------

On the outline of 61.02 x 61.02 um (core 58.86 um square) the placed tile
held 1,849 cells of the drives below x1 (``INVxp33``, ``XOR2xp5``,
``HB1xp67`` and others), which the platform bars to ease routing and
which synthesis had not used. All came from the timing repair after
placement. That step loads the database in a new session and runs its
repair without barring the platform's cells again, so the list of barred
cells was empty there. A later synthesis of the updated RTL showed the
same fault in the repair at the floorplan, with 2,707 such cells in
``2_1_floorplan``.

2. Fix
------

``flow/sdd_tile/repair.tcl`` bars ``DONT_USE_CELLS`` again and runs ahead
of both repairs (``PRE_FLOORPLAN_TCL`` and
``PRE_REPAIR_TIMING_POST_PLACE_TCL``). The other stages that repair
(resize, clock tree, global route) bar the list themselves.

The outline was then set for 52% utilization at the same stage:
61.56 x 61.56 um in whole sites and rows (1140 sites by 228 rows), with
a core of 59.4 x 59.4 um (1100 sites by 220 rows, 3,528.4 um2) inset by
1.08 um on every side for pin access.

3. Result
---------

The table gives the placed figures before and after the fix, at the slow
corner with placement parasitics and ideal clocks.

=============================  ==============  ==============  ==============
Figure                         Core 58.86 um   Fixed           Core 59.4 um
=============================  ==============  ==============  ==============
Barred cells                   1,849           0               0
WNS, SS                        +51.8 ps        +61.1 ps        +44.3 ps
TNS                            0               0               0
Cells                          12,456          12,512          12,483
Cell area                      1801.2 um2      1824.0 um2      1821.4 um2
Utilization                    52.5 %          53.2 %          52.2 %
SLVT share                     1.0 %           0.8 %           0.7 %
=============================  ==============  ==============  ==============

The early sign-off of the placed DEF passed (lock, placement taps,
exceptions, constrained, sdc), with SIGNOFF PARTIAL, in 63 s::

    PASS  placement    2 of 2 items passed, 3 s
            note: only taps were judged, by the rows and by the 12491 of 12491 cells that lie on one
    PASS  sdc          20 of 20 items passed, 62 s

4. Not checked
--------------

Repair results move by about 1% of area from run to run, so the 52%
holds to about a point. Routing was not run on this outline here.
