annex_sdd-23: seed, hold, broadcast and feedthrough trim
========================================================

1. Causes
---------

On annex_sdd-21 the crosstalk bound with one factor on both clocks failed on the
forward feedthrough window and on the SRAM write data hold, and a later layout of
the same setup (on sdd_tile-10) read -17.2 ps on the broadcast at SS. The least
lead of ``pclk_s`` at FF stayed at 30 ps, and the default router seed had never
been tried since release 1.3.

- **Default seed.** The SRAM view obstructs M4 only from 100 nm inside its west
  edge, while its M4 rails start at 48 nm, 24 nm east of the pins, and nothing
  obstructs V4. The router dropped vias from the M5 tracks 36 and 48 nm inside the
  edge onto the pins and ran their M4 onto a rail: a short on ``rdata_out[48]``,
  which lies within a rail's height, and spacing faults elsewhere. At iteration 5
  of a default-seed run, 409 of 483 markers lay at columns 1 and 3.
- **Broadcast.** About 70% of the broadcast lines' wire capacitance is coupling to
  the next bits. The lines lost about 220 ps at SS with it counted twice, against
  about 210 ps of nominal slack, so the class passed or failed by the routing of
  each run (+62.6, -13.4, -14.4 and -17.2 ps in four layouts).
- **SRAM hold.** The write data arrive up to 25 ps earlier with their coupling
  left out, and the hold repair held them to 45 ps on global routes, about 27 ps
  once extracted.
- **Feedthrough lead.** The select and control chains drove their long wire from
  a BUFx4f, which made them slow at SS and fast at FF. The least lead at FF came
  from them, and the greatest at SS too.

2. Changes
----------

=============================  ================================================================
File                           Change
=============================  ================================================================
macro_place.tcl                V4 obstruction over the strip from the SRAM rails' west ends to
                               its own M4 obstruction, on all ten SRAMs. ``OR_SEED`` removed.
bus_repeaters.tcl              Broadcast repeaters take the collector's sizes (BUFx6f, INVx3).
global_route.tcl, config.mk    Broadcast setup repaired on global routes to 250 ps, held as
                               setup uncertainty on the tiles' clock pins for that repair alone.
                               SRAM input hold to 65 ps, other ends to 22 ps.
feedthrough.tcl                Every chain drives its long wire from a BUFx6f.
feed_measure.tcl, feed_trim    After the final report, each forward chain is timed at SS and
.tcl (new)                     FF with every choice of LVT and RVT for its three delay cells,
                               and takes the choice furthest inside 38 ps at FF and 86 ps at SS.
=============================  ================================================================

3. Results
----------

The default seed routed with no violation, as did seeds 1 and 3 on an earlier
layout of this series (before the broadcast repair) and the placements that had
failed before. The seeds of the final layout are in annex_sdd-24. ``make signoff``
on this layout (commit 033b447, development build) gave SIGNOFF PASS for the tile
(sdd_tile-10) and SIGNOFF FAIL for the top on ``rebuilt`` alone, because release/
held the views of release 1.3. Every other check of the top passed (29), and the
own checks passed but for ``handoff-manifest`` and ``power-classes``; the latter
found the repair's ``max_cap`` buffers in no class, which the cell census then
learned.

=====================================  ===========  ============
Figure (ps unless named)               annex_sdd-19 annex_sdd-23
=====================================  ===========  ============
Setup at SS, sign-off                  +28.0        +26.2
Hold at FF, sign-off                   +12.0        +11.9
Own power at TT, mW                    16.24        16.71
Clock power at TT, mW                  2.07         2.26
Static drop, VDD, both levels         1.39%        1.47%
Insertion at SS                        389.1        413.0
Flat skew at SS                        35.7         46.9
``pclk_s`` lead, least at FF           30.4         31.9
``pclk_s`` lead, greatest at SS        81.6         84.0
=====================================  ===========  ============

Under the bound with the capture clock on the other side, the top read -19.4 ps
of setup at SS on the feedthrough window and -34.6 ps of hold at FF, where the
capture clock of ``in_valid`` moved by 46.2 ps beyond the register spine. That
led to the wide trunk of annex_sdd-24.
