annex_sdd-12: one tap cell and each kit cell once in the GDS
============================================================

1. Cause
--------

The n-well item of the top's LVS failed on every n-well strip inside
the eight tiles, 1104 in all, on annex_sdd-11::

    OPEN  lvs          6 of 7 items passed, 257 s
            fail wells: 1104 n-wells reach no tap (fill every row): 309.54,123.402 um, ...

Two faults in the layout data stood behind it. The cells under one tile
instance of the top's GDS were listed with their shape counts and
compared with the tile's own GDS:

=============================  ===============  ==============  ==============
Cell                           Tile's own GDS   Top, tile part  Top's own rows
=============================  ===============  ==============  ==============
``TAPCELL_ASAP7_75t_R``        33 shapes        66 shapes       not used
``TAPCELL_ASAP7_75t_L``        not used         not used        34 shapes
Kit cells drawn twice          0 of 183         134 of 183      0
Via cells drawn twice          0 of 8           7 of 8          0
=============================  ===============  ==============  ==============

- The flow's GDS merge reads the kit's GDS and then the tile's, and adds
  the shapes of a cell that is already present. Each kit cell that the
  tile places and the top's kit files hold (the LVT and RVT ones, not the
  tile's SLVT cells) was therefore drawn twice, and no longer equalled
  the kit's layout. So were the via cells that both DEFs use.
- The top's rows took the LVT tap cell, which the platform chooses from
  the first threshold voltage, while the tiles use the RVT one. The well
  item counts the taps of the cell that the top's own rows use.

The two were mended in turn and tried with the LVS check of the sign-off
on annex_sdd-11. With the kit cells once and the LVT taps the item still
failed on the same 1104 strips. With the kit cells once and the top's
taps changed to the RVT cell in the DEF, it passed. The RVT taps with the
cells drawn twice were not tried, so whether the doubled cells alone
would also fail the item is not known.

2. Fix
------

- The top's rows take the tiles' tap cell, ``TAPCELL_ASAP7_75t_R``
  (``TAP_CELL_NAME`` in the top's flow settings). The two tap cells have
  the same outline and wells and differ in the threshold marker alone.
- scripts/gds_stream.py writes the macro's GDS after the flow's merge.
  It reads the routed DEF and the kit's GDS as the flow does, then the
  tile's GDS with the setting that a cell of a known name is replaced.
  It stops if any kit cell holds a shape count other than the kit's, or
  if a cell has no layout (the SRAM's view, which has none, aside). It
  writes no time stamps, so the same layout gives the same bytes. The
  flow's own file stays as 6_1_merged.gds.

3. Result
---------

The top's layout was run again from the floorplan with the new tap cell
(annex_sdd-12), and the sign-off's lvs, parasitics, slack, clocks and
electrical checks were run on it:

====================================  ============  ============
Figure                                annex_sdd-11  annex_sdd-12
====================================  ============  ============
lvs                                   6 of 7        7 of 7
n-wells reaching no tap               1104          0
Kit and via cells drawn twice         141           0
GDS size, bytes                       74,459,642    73,438,822
Tap cells in the top's rows           6053 (LVT)    6053 (RVT)
Setup slack, SS                       +20.4 ps      +20.4 ps
Hold slack, FF                        +9.1 ps       +9.1 ps
Clock skew                            21.0 ps       21.0 ps
====================================  ============  ============

::

    PASS  lvs          7 of 7 items passed, 424 s
            note: nothing fails under the pending row annex_sdd:lvs:wells in signoff 1.6d: remove the row if its fault is mended
    PASS  clocks       16 of 16 items passed, 754 s
    figures: period_ns=0.941 setup_slack_ns=0.020356 hold_slack_ns=0.009052

The placement, tree and routes are those of annex_sdd-11, so the margins
are unchanged. The pending row of the n-well item was removed. Two
streams of the same DEF gave the same bytes. DRC and the rest of the
sign-off were not run on this layout here; the whole run is recorded in
runs/annex_sdd-signoff.rst.
