sdd_tile-6: clock tree at 32 test patterns
==========================================

1. Run
------

The placed tile of sdd_tile-5 (2,675 registers and 22 clock gates) was
taken through the clock tree, global and detailed routing, fill and the
GDS merge, with 6 threads. The whole flow, placement included, took
136 s, of which the clock tree took 14 s and detailed routing 8 s.

2. Cause
--------

The tree met its skew and slew bounds, but its insertion delay was over
the 220 ps that the plan gives the tile tree. The builder took the RVT
buffers that the libraries offer first, 181 of them, and needed seven
levels from the clock pin, counting the clock gate. The routed tile
reported::

    latency_slow   235.3 to 244.5 ps, mean 239.3, spread 9.2, 2675 pins
    clock_slew_slow 38.7 ps

A launch path behind a clock gate shows about 40 ps a stage at SS::

    clkbuf_0_clk/Y (BUFx6f_ASAP7_75t_R)                        28.0   32.7
    clkbuf_leaf_0_clk/Y (BUFx24_ASAP7_75t_R)                   45.2   78.0
    clkbuf_2_0__f_clk/Y (BUFx5_ASAP7_75t_R)                    47.9  125.8
    clkbuf_leaf_3_clk/Y (BUFx12f_ASAP7_75t_R)                  26.9  151.9
    u_candidate_select.u_metric.u_clock_gate.u_icg/GCLK        26.9  178.8
    clkbuf_0__02690_/Y (BUFx12_ASAP7_75t_R)                    43.0  221.8
    clkbuf_leaf_1__02690_/Y (BUFx6f_ASAP7_75t_R)               38.1  259.9

3. Fix
------

The tree is now built from the LVT buffers alone (``CTS_ARGS`` in
``flow/sdd_tile/config.mk``). Trial trees on the placed database, with
the same skew and slew bounds, gave the mean latencies below at SS with
placement parasitics.

===============================  ==============  ==============
Tree cells                       Mean latency    Clock buffers
===============================  ==============  ==============
RVT, as the libraries offer      249.0 ps        181
LVT                              187.0 ps        149
LVT with a BUFx16f root          195.1 ps        144
RVT, leaf slew aim 1.5 times     268.7 ps        182
LVT, leaf slew aim 1.5 times     192.7 ps        127
===============================  ==============  ==============

The run was then repeated with the LVT tree (sdd_tile-7). LVT is not
SLVT, so the share of SLVT cells does not grow.

4. Result
---------

The table gives the routed figures of both trees, by the flow's own
extraction with propagated clocks and 5% derates, one corner a session.

=============================  ==============  ==============
Figure                         sdd_tile-6      sdd_tile-7
                               (RVT tree)      (LVT tree)
=============================  ==============  ==============
Setup WNS, SS                  +25.6 ps        +35.1 ps
TNS                            0               0
Hold WNS, FF                   +8.8 ps         +10.0 ps
Clock latency, SS (mean)       239.3 ps        178.0 ps
Clock latency, SS (range)      235.3 to 244.5  174.7 to 182.2
Clock pin slew, TT             26.8 ps         28.3 ps
Hold buffers (tree, route)     835, 215        388, 110
Cells (no taps or fill)        22,491          21,836
Cell area                      2941.2 um2      2897.5 um2
Utilization (with taps)        53.4 %          52.6 %
SLVT share                     1.6 %           0.9 %
Global route overflow          0               0
Detailed route violations      0               0
=============================  ==============  ==============

At global route the LVT tree gave +22.5 ps of setup slack at SS and
+10.9 ps of hold slack at FF, with a mean latency of 190.1 ps at SS.
Setup gained 13 ps from global route to extraction.

The slow, typical and fast timing views and the LEF abstract were then
written from the routed database of sdd_tile-7, one corner a session,
in 15 s together. Its sign-off is in sdd_tile-signoff.

5. Not checked
--------------

The flow's final report reads no timing, so the figures above come
from ``flow/common/report_routed.tcl``. The flow routes from the
detailed placement and not from the database of the repair after
placement, which was the same here.
