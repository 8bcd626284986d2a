annex_sdd-22: feedthrough chains on the clock rule
==================================================

1. Change
---------

On the steady placement of annex_sdd-21, the APB feedthrough chains took the
clock rule of ``pclk_s`` (double spacing on M4 to M7), first all of them and
then the forward chains and ``pclk_s`` alone. The design review had asked for
``pclk_s`` and its data on the same rule and layers.

2. What failed
--------------

Both routed, the first with three violations at an SRAM pin (the fault of
annex_sdd-23, section 2) and the second with none. In both, the spaced chains
found no straight tracks in the west region, where the write data pins stand over
tile 0 and every chain runs north to south on M7, and some chains went round.
The figures below are the layout's own at 6_final, before derate, in ps.

==============================  ============  =====================  ===================
Figure                          annex_sdd-21  All chains spaced      Forward chains spaced
==============================  ============  =====================  ===================
Forward, slowest at SS          171.5         201.4                  192.4
``pclk_s`` lead, greatest, SS   82.2          109.1                  101.9
``pclk_s`` lead, least, FF      30.4          30.0                   29.9
Top setup at SS, nominal        +27.7         +7.9                   —
==============================  ============  =====================  ===================

The greatest lead at SS broke its 100 ps limit and the window of the forward
data lost 20 ps of setup. The chains went back to the default rule, with the
pclk_s chain among them, so the two keep the same rule and layers. The
forward window under the bound was then mended by drive and the trim of
annex_sdd-23 instead.
