annex_sdd-24: wide clock trunk
==============================

1. Cause
--------

Under the crosstalk bound with the capture clock on the other side, annex_sdd-23
read -34.6 ps of hold at FF at the top. The worst path ran from ``in_valid`` to
its input register, whose capture clock left the reference register's at the
register spine and then moved by 46.2 ps between its couplings left out and
counted twice. Most of that path is the trunk's long M6 and M7 wire, at the
least width and double spacing.

2. Change
---------

The top's scripted trunk, its taps and branch buffers take a second rule: 0.16 um
on M6 and M7, the next width of the kit's width table, with the 0.072 um spacing
of a wide wire. In the first layout all 51 ``clknet_clk_`` nets took it, and the
default seed routed clean, but seeds 1 and 3 each left three Rect Only markers on
M6 at the tile column taps, whose short nets turn into the tile pins. Those four
nets went back to the least width, so 47 nets, 1.3 mm of wire, take the rule.

3. Result
---------

The default seed and seeds 1 and 3 ended with no violation. ``make signoff`` gave
SIGNOFF PASS for the tile (sdd_tile-10, the same GDS bytes as annex_sdd-23's) and
SIGNOFF FAIL for the top on ``rebuilt`` alone, since release/ held the views of
release 1.3. ``make handoff`` and ``make release-views`` then wrote this layout's
views into release/, and the top's whole sign-off again, with ``--record``, gave
SIGNOFF PASS with 30 checks. The figures below are the sign-off's and the own
checks', in ps unless named.

=======================================  ============  ============  ============
Figure                                   annex_sdd-19  annex_sdd-23  annex_sdd-24
=======================================  ============  ============  ============
Setup at SS                              +28.0         +26.2         +20.0
Hold at FF                               +12.0         +11.9         +12.0
Own power at TT, mW                      16.24         16.71         16.77
Clock power at TT, mW                    2.07          2.26          2.25
Insertion at SS                          389.1         413.0         412.1
Flat skew at SS                          35.7          46.9          47.4
``pclk_s`` lead, least at FF             30.4          31.9          32.7
``pclk_s`` lead, greatest at SS          81.6          84.0          90.8
Wire, mm                                 627.1         652.8         653.0
=======================================  ============  ============  ============

The crosstalk bound, in ps:

=====================================  ============  ============  ============
Item                                   annex_sdd-19  annex_sdd-23  annex_sdd-24
=====================================  ============  ============  ============
Top, setup at SS                       -16.0         -19.4         -19.7
Top, hold at FF                        -32.4         -34.6         -15.4
Top, hold at SS                        -7.5          -24.7         -2.5
Flat, hold at FF                       -45.0         -38.0         -16.1
=====================================  ============  ============  ============

The wide trunk halved the hold loss at FF. The setup miss is the forward
feedthrough window, where ``pclk_s`` is the capture clock and its whole change
counts, and the trunk does not reach it. The top's setup at SS, +20.0 ps, stands
on the floor: the trim set the greatest lead at SS to 90.8 ps to lift the least
lead at FF.
