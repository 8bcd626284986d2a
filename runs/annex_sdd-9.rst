annex_sdd-9: routed top with clean SRAM pins
============================================

1. Run
------

As annex_sdd-7, with SRAM column 0 two sites further west (353.322 um),
so that the nearest M5 track stands 18 nm inside its pins (annex_sdd-8),
and the third delay stage of the forward feedthroughs a BUFx2 in place
of a BUFx4f. The tile entered as its routed views and GDS (sdd_tile-7).
From the floorplan to the GDS and the clock reports, the make targets
``annex_sdd-place``, ``annex_sdd-cts``, ``annex_sdd-route`` and
``annex_sdd-final`` took 3 min 47 s on 4 threads, 63 s of it in detailed
routing.

2. Result
---------

Detailed routing closed with no violation (``Number of violations =
0``), and the flow's extraction, timing and GDS merge followed. The
figures of the final report, with the flow's own extraction:

=================================  =================
Figure                             Value
=================================  =================
Setup WNS, TNS                     +17.96 ps, 0
Hold                               met at repair
Routing violations                 0
Global placement overflow          0.0998
Standard cells (no taps, fill)     34,253
Buffers among them                 25,537
Hold buffers (tree, global route)  3,343 and 1,342
Cell area (no taps, fill)          4,447 um2
=================================  =================

The clock and feedthrough report at each corner (``6_final_clock_*.rpt``)::

                                               SS       TT       FF
    insertion, flat                          371.2    276.6    224.2
    skew, flat                                25.0     19.5     17.6
    port registers from the mean              12.1      8.2      6.7
    clock pin slew, largest                   53.7     40.3     33.6
    pclk to pclk_s                           103.3     71.2     53.8
    forward, north to south pin, longest     193.2    132.1     99.8
    pclk_s lead, least                        67.5     46.4     33.9
    pclk_s lead, greatest                     92.3     62.4     47.0

Every clock target of the specification is met: insertion at most 595
ps, flat skew at most 100 ps, port registers within 25 ps of their
mean, and clock pin slew at most 60 ps at TT. The feedthroughs stay
under 300 ps, and pclk_s leads every forward path by 30 to 100 ps at
every corner, with 3.9 ps to spare at FF and 7.7 ps at SS.

3. Weak points
--------------

The repair on global routes added 9,196 buffers, most of them on nets
over the tiles that the router wants with sharper edges, and hold repair
4,685 more, most on the input registers, whose budget counts from the
mean register and gets no credit for the clock path that the two share.
The flow's drop analysis, fed at every M9 strap, gave 27 mV on VDD and
41 mV on VSS, over the top's 2% share (14 mV); sign-off repeats it with
the workload's activity. The rule that places the SRAM columns rests on
five cases (annex_sdd-8).
