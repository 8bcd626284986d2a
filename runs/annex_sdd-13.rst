annex_sdd-13: forward delay cells of the APB feedthrough
========================================================

1. Cause
--------

The forwarded clock ``pclk_s`` must lead the forward APB outputs by 30
to 100 ps at every corner. On annex_sdd-12 its lead was 64.5 to 87.6 ps
at SS and 32.0 to 46.3 ps at FF, 2.0 ps inside the minimum (the same
routes as annex_sdd-11, whose own checks read)::

    PASS apb_feedthrough/lead/SS: pclk_s leads by 64.5 ps (apb_n_psel[1]) to 87.6 ps (apb_n_pwrite), clock 73.9 to 75.6 ps, range 30 to 100 ps
    PASS apb_feedthrough/lead/FF: pclk_s leads by 32.0 ps (apb_n_psel[1]) to 46.3 ps (apb_n_paddr[8]), clock 43.4 to 44.2 ps, range 30 to 100 ps

All 53 forward chains were traced stage by stage in the parasitics of
annex_sdd-11 (the same routes as annex_sdd-12). At FF the spread of the
earliest arrivals, 7.6 ps, comes from the two wires of about 80 um on M7
in every chain, whose capacitance runs from 8.7 to 12.1 fF with the
wires that the router put on the tracks beside them. Six of them detour
through M5. The cells add less than 2 ps at each stage. At SS the spread
is set by the RVT delay cell ``HB1xp67_ASAP7_75t_R``, which is twice as
slow at SS as at FF and falls 2.5 ps slower than it rises there.

2. Fix
------

The three forward delay cells of each chain are now ``HB1xp67`` in LVT,
RVT and LVT, in place of two RVT ``HB1xp67`` and an LVT ``BUFx2``. LVT
cells slow down less from FF to SS, so the lead rises at FF without
rising at SS. The cells were first swapped in place on the routed
layout and timed, which ranked six choices; the chosen one was then run
through the layout. Wider spacing on the long wires (double width and
spacing on M5 to M7, or double spacing on M7) was also run: the router
jogged more wires through other layers, the wire capacitance spread
further, and setup at SS failed (-2.5 ps) or fell to +8.8 ps. It was not
taken. The FF spread stays with the router.

3. Result
---------

Figures of the own checks (``apb-feedthrough``, ``apb-stack``,
``flat-timing``) and of the sign-off's slack check, before and after.
The layout was run twice with the same figures to the digit::

    PASS apb_feedthrough/lead/SS: pclk_s leads by 73.2 ps (apb_n_psel[1]) to 84.1 ps (apb_n_pwdata[7]), clock 76.0 to 77.7 ps, range 30 to 100 ps
    PASS apb_feedthrough/lead/FF: pclk_s leads by 34.9 ps (apb_n_psel[1]) to 46.7 ps (apb_n_paddr[3]), clock 45.0 to 45.9 ps, range 30 to 100 ps

=====================================  ============  ============
Figure, ps                             annex_sdd-12  annex_sdd-13
=====================================  ============  ============
``pclk_s`` lead, SS                    64.5 to 87.6  73.2 to 84.1
``pclk_s`` lead, FF                    32.0 to 46.3  34.9 to 46.7
``pclk_s`` arc, SS                     73.9 to 75.6  76.0 to 77.7
Slowest forward arc, SS                161.5         160.1
Setup slack, SS (sign-off)             +20.4         +21.8
Hold slack, FF (sign-off)              +9.1          +10.9
Flat setup, SS                         +20.3         +21.8
Flat hold, SS and FF                   +32.0, +9.0   +32.0, +10.0
Stack write hold at copy 7, SS and FF  556.7, 279.2  580.9, 281.5
=====================================  ============  ============

The margin of the lead at FF rose from 2.0 to 4.9 ps and at SS from 12.4
to 15.9 ps. The in-place swap predicted 33.8 to 48.2 ps at FF, so a part
of the gain, 1 to 3 ps, comes from this run's routes. The hold changes
lie on the scan paths of tiles and feeder, not on the feedthrough.

The own check keeps one path a forward output, chosen by arrival with the
assumed driver's own delay, and can so report the faster edge. Taking the
worse edge of each output, the SS maximum is 88.2 ps on annex_sdd-13
(90.3 ps on annex_sdd-12). That weakness of the check is not mended here.
DRC, LVS and the rest of the sign-off were run on this layout in the
whole run recorded in runs/annex_sdd-signoff.rst.
