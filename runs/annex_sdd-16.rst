annex_sdd-16: scan port buffers, hold on routes, pclk_s output cell
====================================================================

1. Change
---------

The layout of annex_sdd-15 with four changes:

- The top's stitch script gives every scan port a buffer at its pin, as
  the tile's does. Keeping port buffers in the database
  (``set_opt_config -keep_port_buffers 1``, now in
  ``tools/hooks/annex_sdd.tcl`` too) did not do it alone: a run with only
  that change still left ``scan_out[10]`` bare.
- After global routing, a second hold repair (``tools/hooks/route_hold.tcl``)
  takes only the ends under 14 ps (``ROUTE_HOLD_MARGIN``) up to it, with
  the delay cells, and pads no other end. It found 161 ends and added 68
  cells.
- The ``pclk_s`` chain leaves through an RVT ``BUFx6f`` in place of the
  LVT one. It is slower by more at SS than at FF, so the forward window
  regains setup at SS while the lead at FF stays above 30 ps.

2. Result
---------

The layout routed with no violation. Sign-off, ``--only
power,slack,clocks,electrical``:

=====================================  ============  ============  ============
Figure                                 annex_sdd-13  annex_sdd-15  annex_sdd-16
=====================================  ============  ============  ============
Top's own power at TT, mW              24.14         15.07         15.49
Top's own cells                        35,918        18,182        18,290
Setup at SS, ps                        +21.8         +12.8         +22.3
Hold at FF, ps                         +10.9         +6.0          +9.6
Port buffers (electrical)              pass          fail          pass
``pclk_s`` lead at FF, flow report     35.0          36.3          33.2
=====================================  ============  ============  ============

Hold at FF still fell 1.3 ps short of release 1.1, again on SRAM write
data (``u_collector.row_payload[218]`` to bank 1, column 3,
``wdata_in[40]``), and the input registers came to +11.1 ps. Both lose
about 4 ps between the routed estimate and the extracted sign-off, so
annex_sdd-17 raises the two hold margins to 17 and 18 ps.
