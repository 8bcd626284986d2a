sdd_tile-3: clock tree, routing and timing views
================================================

1. Run
------

The RTL of the tile had grown by one module (``sdd_symbol_cover``) and
synthesized to 11,583 cells and 2,323 flops (1600.4 um2). It was taken
from a clean build folder through synthesis (15 s), placement and repair
(62 s), and then through the clock tree, global and detailed routing,
fill and the GDS merge (73 s), on the outline of sdd_tile-2. The SS, TT
and FF timing views and the LEF abstract were then written from the
routed database, one corner a session, from the constraints without
driving cells.

The clock tree is bounded to 30 ps of skew and 75 ps of clock pin slew
at SS. The port budgets were read again behind the tree, against the mean
clock arrival, before the timing repair that follows it.

2. Result
---------

The table gives the figures at each stage. Placement figures are by
placement parasitics and ideal clocks, and the sign-off figures by
extracted parasitics and propagated clocks, with 5% derates.

=============================  ==============  ==============  ==============
Figure                         Placed          Routed (flow)   Sign-off
=============================  ==============  ==============  ==============
Setup WNS, SS                  +44.4 ps        +33.5 ps        +35.3 ps
TNS                            0               0               0
Hold WNS, FF                   +17.0 ps        +7.9 ps         +7.0 ps
Clock latency, SS              -               259 to 265 ps   238.6 ps (mean)
Clock skew                     -               5.7 ps          11.0 ps
Clock pin slew, TT             -               -               25.5 ps
Cells (no taps or fill)        12,615          13,669          -
Cell area                      1848.7 um2      1954.4 um2      -
Utilization (with taps)        52.9 %          56 %            -
=============================  ==============  ==============  ==============

Global routing cleared its overflow (278 tracks over on the first routes,
17 after them, none at the end of the extra passes, with 28% of the
resources of M2 to M5 used), and detailed routing ended with no
violation. The repair behind the tree added 737 hold buffers, almost all
at the codeword inputs, whose minimum input delay of 20 ps leaves the
input register's hold to the tile.

The sign-off timing groups passed on ``6_final.def``, in 7 min::

    PASS  slack        30 of 30 items passed, 103 s
    PASS  clocks       10 of 10 items passed, 428 s
    PASS  sdc          20 of 20 items passed, 429 s
    figures: period_ns=0.941 setup_slack_ns=0.035285 hold_slack_ns=0.006952

The worst setup paths after placement run through the least-reliable
search (``u_lrp_search.u_taken`` to ``g_early[*].u_found``, +44.4 ps),
the metric sums (``u_select_stage`` to ``u_candidate_select.u_metric``,
+45.7 ps), the extrinsic stage (+50.4 ps) and the best-candidate compare
(+52.5 ps).

3. Open points
--------------

The tile's clock latency, 239 ps at SS, is 19 ps over the 220 ps that
the plan gives the tile tree. The next build of newer RTL (sdd_tile-4 in
the table) gave 206 ps, with setup +48.4 ps and hold +7.8 ps at sign-off,
so the figure moves with the RTL by about 30 ps.

The flow's own drop estimate was 0.81% of VDD against the tile's 1.0%.
Sign-off's drop, power, DRC, LVS and the functional checks were not run
on this layout.
