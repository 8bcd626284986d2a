sdd_tile-eco-trial: trial metal-only ECO on the spare cells
=============================================================

1. Change
---------

The routed tile of release 1.3, which holds 25 spare clusters, was
changed by metal alone. Two spare inverters of cluster 1_3 were put in
series into net ``_07376_``, so that the function stays as it was. The
net runs from ``_24722_/Y`` (INVx1) to ``_24723_/B2`` (AO32x1), both
within 1 um of the cluster, on a path with 293 ps of setup slack at SS
and 139 ps of hold slack at FF in the sign-off's parasitics. The
patch ``eco/sdd_tile_trial.eco`` gives the connections below. Each row
moves one pin to a net, and nets that the database lacks are made.

==================  =====  ===============  ===============
Instance            Pin    Net before       Net after
==================  =====  ===============  ===============
spare_1_3_inv0      A      spare_1_3_zero   _07376_
spare_1_3_inv0      Y      (none)           eco_trial_0
spare_1_3_inv1      A      spare_1_3_zero   eco_trial_0
spare_1_3_inv1      Y      (none)           eco_trial_1
_24723_             B2     _07376_          eco_trial_1
==================  =====  ===============  ===============

The ECO stage ``eco/metal_eco.tcl`` reads the routed database, makes
the connections in an incremental global route, removes the wires of
every net whose pins changed, and routes them again in detail. The new
routes are held to M2 to M4, the layers of the clusters' tie nets, so
M5 and the V4 vias stay as released. The stage writes ``6_1_fill.odb``
of the flow variant ``eco_trial``, and the flow's final report step
writes its database, DEF and netlist. The GDS is streamed from the DEF
as the release's is. The release build is not touched.

2. Run
------

The start was the routed tile of sdd_tile-8, the tile of release 1.3, in
the development build, whose whole sign-off had passed (its
``6_final.odb`` and ``.sdc``, from ``make sdd_tile-route``). The
commands were::

    make sdd_tile-eco-trial
    make sdd_tile-eco-trial-signoff SIGNOFF_CORES=3

The ECO stage took 2.4 s and the whole target, with the final report and
the GDS, 32 s at 4 threads. The router left no violation. In an earlier
trial on a development tile with spares, two runs of the target gave a
DEF, GDS and netlist equal byte for byte.

3. Result
---------

The table gives the sign-off's figures of the start (the whole run of
sdd_tile-8) and of the trial. A dash marks a figure that does not apply.

==============================  ==================  ==================
Figure                          sdd_tile-8          sdd_tile-eco-trial
==============================  ==================  ==================
Cells added                     \-                  0
Cells removed, resized, moved   \-                  0, 0, 0
Nets rerouted                   \-                  4
Setup WNS, SS                   +35.71 ps           +35.71 ps
Setup WNS, FF                   +173.94 ps          +173.94 ps
Hold WNS, SS                    +22.65 ps           +22.65 ps
Hold WNS, FF                    +13.72 ps           +13.72 ps
Placed cells                    22,558              22,558
Cell area                       2,964.4 um2         2,964.4 um2
Wire length                     115,937 um          115,940 um
Router violations               0                   0
DRC markers judged              0                   0
==============================  ==================  ==================

The rerouted nets are ``_07376_``, ``eco_trial_0``, ``eco_trial_1`` and
the tie net ``spare_1_3_zero``, which lost two inputs. No other net
changed. The changed path is far from the worst, so the tile's slack did
not move. The path through ``_24723_/B2``, timed in OpenSTA from each
run's netlist and the sign-off's parasitics, one corner a session:

=========================  ============  ============
Path through _24723_/B2    Before        After
=========================  ============  ============
Setup slack, SS            +292.6 ps     +264.1 ps
Hold slack, SS             +313.8 ps     +333.8 ps
Setup slack, FF            +613.0 ps     +599.0 ps
Hold slack, FF             +138.6 ps     +148.6 ps
=========================  ============  ============

The two inverters and their wire cost 28.5 ps of setup slack at SS and add
10 to 20 ps of hold slack.

4. Sign-off
-----------

The configuration ``signoff/sdd_tile_eco_trial.toml`` includes the
tile's locked limits, with the release's modes and port budgets. Its
``[frozen]`` table keeps the base layers, pins, pin order and outline of
the release tile and its V4 and M5 layers, and its goals hold the cells
added, removed and moved to 0.

A first run of the trial on a development tile failed on the record
check alone, since ``runs/signoff.csv`` had no row for the
configuration, so the target passes ``SIGNOFF_FLAGS`` (``--record``), as
``make signoff`` does for the release levels. The whole run on the tile
of release 1.3, 44 min with 3 jobs on a shared machine, wrote the
configuration's rows and passed::

    PASS  frozen       6 of 6 items passed, 125 s
    PASS  slack        30 of 30 items passed, 377 s
    PASS  equiv        5 of 5 items passed, 665 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 2335 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sdd_tile_eco_trial: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The frozen check found 0 changes in the base layers, pins, pin order,
outline, V4 and M5, and equiv proved all 147 outputs and 2,675
registers equal to the synthesized netlist.

5. Not checked
--------------

The DRC deck ran on 36 of the 64 windows. Window (5, 2), which holds
every changed wire, was among them. No other seed was run. The kit has
no antenna rules. The trial is not released, and ``make signoff`` does
not build it.
