sdd_tile-10: drive for the crosstalk bound
==========================================

1. Cause
--------

The loss split of ``make crosstalk-loss`` on sdd_tile-8 put 57.4 of the 60.2 ps
that the tile's worst path lost under the bound on its data path, chiefly two
nets of high load between the selection and the extrinsic stage on M4 and M5
(``_24555_``, AND3x2 to INVx4, +15.0 ps, and ``_24556_``, INVx4 to OA332x1,
+19.6 ps). The repairs had sized them to 10 ps of setup slack on estimates that
ground every coupling capacitance.

2. Change
---------

The tile of sdd_tile-9 (clock rule) with the repairs behind the tree and on
global routes aiming at 50 ps of setup slack (``SETUP_SLACK_MARGIN``).

3. Result
---------

``make signoff`` in the development build of the release 1.4 work gave SIGNOFF
PASS, 27 checks, twice on the same GDS bytes (ee62d27f...), once under each of the
tops annex_sdd-23 and annex_sdd-24. The figures below are the sign-off's, in ps
unless named.

==================================  ==========  ===========
Figure                              sdd_tile-8  sdd_tile-10
==================================  ==========  ===========
Setup at SS                         +35.7       +73.5
Hold at FF                          +13.7       +13.2
Cells placed                        22,558      22,722
Cell area, um2                      2,964.4     2,969.3
Power at TT, mW                     3.148       3.166
Clock power at TT, mW               0.539       0.521
Leakage at TT, mW                   0.005       0.012
==================================  ==========  ===========

The tile's clock latency at SS is 173.1 ps, its skew 20.1 ps and its static drop
0.13%. Under the crosstalk bound, tile alone (the project's timer, ps):

==============================================  ==========  ===========
Item                                            sdd_tile-8  sdd_tile-10
==============================================  ==========  ===========
Setup at SS, nominal                            +32.1       +73.4
Setup at SS, factor 2 on both clocks            -14.5       +44.9
Setup at SS, capture clock at factor 0          -29.7       +34.8
Hold at FF, capture clock at factor 2           +1.7        +1.9
Hold at SS, capture clock at factor 2           +6.8        -9.8
==============================================  ==========  ===========

The hold at SS under the bound is open. The trial metal-only ECO applied to this
tile unchanged (same net and spare cluster) and gave SIGNOFF PASS with frozen and
equiv (runs/sdd_tile-eco-trial.rst).
