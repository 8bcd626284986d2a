annex_sdd-8: SRAM columns moved against the M5 tracks
=====================================================

1. Cause sought
---------------

The SRAM's pins are 24 nm squares at its west edge, 24 nm from the
macro's own M4 supply rails. The routed net of one pin of column 0 went
up to M5 on the pin itself::

    - _03030_ ( u_deinterleaver.g_bank\[1\].g_column\[0\].u_sram.u_macro rdata_out[6] ) ...
      NEW M5 ( 353436 45840 ) RECT ( -12 15 12 28 )
      NEW M4 ( 353436 45660 ) RECT ( -61 -12 -11 12 )

and the violations paired such wires with the rails (``net:_03030_
net:VSS`` on M4 at x 353.459 to 353.478). The M5 tracks stand at 12 +
48k nm. The columns were placed on the site grid, so each had its own
offset between the nearest track and its pins.

2. Try
------

Each column was stepped west until an M5 track crossed its pins at least
6 nm inside them. Column 0 already did and stayed; columns 1, 3 and 4
moved by 162 to 270 nm, and column 2 stayed. The result was worse:

=========  ==============  ========================  ==========
Column     x, um           Track from the west edge  Violations
=========  ==============  ========================  ==========
0          353.430         6 nm                      623
1          365.958         6 nm                      595
2          378.810         18 nm                     0
3          391.446         6 nm                      591
4          403.974         6 nm                      532
=========  ==============  ========================  ==========

Four more lay near the west edge, 2,348 in all. Every column with the
track 6 nm inside its pins failed, and the ones
with the track at 0, 18, 30 or 36 nm (columns 1 to 4 as first placed)
routed clean. The rule was set by these five cases and is not derived
from the design rules: each column now steps west to the nearest place
where the track stands 0, 18, 30 or 36 nm from its west edge
(``outline.tcl``), which moves column 0 by two sites to 353.322 um and
leaves the others as first placed (annex_sdd-9).
