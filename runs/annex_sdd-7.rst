annex_sdd-7: SRAM tap, and the pin edge of SRAM column 0
========================================================

1. Run
------

As annex_sdd-6 with three changes. The SRAMs hang on the register spine
through a tap of their own beside the east tap, with a buffer for each
SRAM in the row channel, and the balance treats them as one more branch.
A BUFx4f was added to the three delay stages of each forward feedthrough.
The band along SRAM column 0 kept clear of cells was widened from 40
sites to a whole SRAM gap (80 sites, 4.32 um).

2. Result
---------

The clock figures after the tree, SS, before and after:

==============================  ============  ============
Figure                          annex_sdd-6   annex_sdd-7
==============================  ============  ============
Insertion, flat                 465.2 ps      402.1 ps
Skew, flat                      41.0 ps       26.2 ps
Port registers from the mean    32.0 ps       4.3 ps
SRAM clock pins, mean           461.3 ps      394.8 ps
pclk_s lead at FF, least        28.2 ps       34.0 ps
pclk_s lead at SS, greatest     74.7 ps       83.7 ps
Hold buffers after the tree     3,646         4,136
==============================  ============  ============

The routing violations did not move: 629 were left, 625 of them at the
pin edge of SRAM column 0, with no cell within a gap's width of it. The
cells of the collector strip were therefore not the cause. The other
four columns routed clean in both runs.
