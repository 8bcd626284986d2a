annex_sdd-20: clock rule at the top, and a placement that swung apart
=====================================================================

1. Change
---------

The first layouts with the clock routing rule of the Annex-SDD specification,
section 16.2, on a tile laid out with the rule too (sdd_tile-9). Every clock net
of the top took double spacing on M4 to M7, and in the first run the APB
feedthrough chains took it as well, so that ``pclk_s`` and its data would keep
their lead under coupling. Nothing else changed.

2. What failed
--------------

The router left 558 violations, almost all in the west region (x under 50 um),
on M6, V6 and M7, and the final report stopped on 160 shorts before extraction::

    Violations left: 85 Cut Spacing on V6, 84 Short on M6, 72 Lef58EolKeepOut on M6,
      33 Short on M7, 32 DeadEnd, 32 Lef58EolKeepOut on M7, ...
    [ERROR RCX-0577] 160 faults of the layout; no parasitics are kept.

The global placement was the cause, not the rule. Its wire came out at 822 mm
against 595 mm at release 1.3, and the placement repair found 302 slew violations
against 30. The placer's own buffering during timing-driven placement added 25% of
cell area at an overflow of 0.3, after which its density weight swung and the wire
grew from 0.9 to 1.76 m before routability inflation took over. The same happened
with the 1.3 netlist and the new tile's timing views (751 mm), so a small change of
the views was enough to set it off. A second run without the rule on the
feedthroughs routed clean on that placement but read, under a one-factor crosstalk
bound, -86.9 ps on the broadcast at SS and a nominal hold of +3.9 ps at FF.

3. Placement trials
-------------------

Each trial placed the same netlist and views, to the end of the placement repair.

=====================================  ===========  =====================
Setting                                Wire, mm     Slew violations
=====================================  ===========  =====================
As at release 1.3                      822          302
Routability off                        822          302
Timing-driven off                      534          1,701
Net weight at most 2                   779          487
Density step at most 1.0               517          no end in 3,000 steps
No buffering in placement              556          1,720
=====================================  ===========  =====================

Without its own buffering (``GPL_KEEP_OVERFLOW`` of 0), placement keeps its
timing weights and leaves the netlist to the repair after it. Six placer seeds
(1, 5, 6, 7, 8, 11) then ended within 553 to 566 mm, where seeds 5 to 8 and 11 had
given 740 to 1,212 mm before. The repair after placement takes the slew
violations in one pass.

4. Result
---------

With the setting, the top routed with no violation (annex_sdd-21).
