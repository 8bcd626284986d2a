annex_sdd-15: hold margins by step, tile origins on the track grid
===================================================================

1. Change
---------

The layout of annex_sdd-14 with three changes:

- Hold is repaired behind the tree with 15 ps in hand
  (``TREE_HOLD_MARGIN``), and the flow's repair after global routing
  keeps a margin just under 0 (``HOLD_SLACK_MARGIN = -0.1``), which
  leaves out the router's padding of ends that meet hold narrowly.
- The tile origins are computed as the track grid gives them and placed
  exactly (``flow/annex_sdd/macro_place.tcl``). The placement is the
  same as before, since the macro placer moved each tile up to the 48 nm
  grid of the M4 and M5 tracks by itself (specification, section 11.3).
- A run between the two (not recorded on its own) changed the flow
  scripts while it ran, so the flow redid its placement with the new
  settings; it was stopped.

2. Result
---------

The layout routed with no violation. The sign-off's power, slack,
clocks and electrical checks were run on it (``--only``)::

    FAIL  electrical   12 of 13 items passed, 120 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[10]
    PASS  slack        42 of 42 items passed, 121 s
    PASS  power        4 of 4 items passed, 270 s
    PASS  clocks       16 of 16 items passed, 464 s
    figures: power_mw=118.05 period_ns=0.941 setup_slack_ns=0.012835 hold_slack_ns=0.006043

The top's own power fell from 24.14 to 15.07 mW:

=============================  ======  ========  ======  ========
Class                          Cells,  mW,       Cells,  mW,
                               -13     -13       -15     -15
=============================  ======  ========  ======  ========
Broadcast bus repeaters        11,280  10.025    3,009   4.646
Collector bus repeaters        3,475   1.705     1,256   0.895
SRAM input repeaters           3,138   2.133     508     0.649
Hold buffers, input registers  4,485   2.003     1,911   0.406
Hold buffers, other            1,595   0.436     750     0.141
Registers                      3,023   4.220     3,023   4.264
Clock tree buffers             193     1.986     193     1.965
Logic                          4,537   0.477     4,505   1.174
All own cells                  35,918  24.141    18,182  15.068
=============================  ======  ========  ======  ========

Logic rose by 0.70 mW because its drivers now carry the first segment
of each bus wire, which the removed repeaters used to take.

Three figures fell below release 1.1:

- ``scan_out[10]`` lost the buffer in front of its pin. The flow never
  buffered the scan ports, since they were open or tied when its port
  buffering ran, and at annex_sdd-13 a noise cure stood there.
- Hold at FF fell from +10.9 to +6.0 ps, on SRAM write data from the
  collector. The noise cures had slowed those nets; the margin of the
  tree's repair is lost on them once routed.
- Setup at SS fell from +21.8 to +12.8 ps, on the APB forward window
  (``apb_n_pwdata[9]`` to ``apb_s_pwdata[9]`` against ``pclk_s``). The
  ``pclk`` input wire came out 9.03 fF against 10.21 fF, so ``pclk_s``
  left 6.4 ps earlier, and the data chain was 2.4 ps slower. annex_sdd-16
  takes on all three.
