annex_sdd-6: feedthrough chains, clock trunk and first route
============================================================

1. Run
------

The top was placed, given its clock structure and routed on the routed
tile's views (sdd_tile-7, 178 ps of clock latency at SS). Three changes
came first.

The APB feedthroughs, which the flow had left as port-to-port nets with
repair buffers wherever timing-driven placement put them, are rebuilt
after detailed placement as one chain of cells each, fixed in the row
channel under their pins (``flow/annex_sdd/feedthrough.tcl``). ``pclk``
takes an input and an output buffer; the forward data take the same two
buffers with two HB1xp67 delay cells between them, which gives pclk_s
its lead.

The clock trunk is built by script before the tree builder runs
(``clock_tree.tcl``): a root at the west end of the row channel, a
repeater, and at the centre between the outer tile columns a tile spine
and a register spine. The tile spine branches to a point between each
pair of columns and then to a tap at each column, between the north and
south tile clock pins. The register spine feeds a west and an east tap,
and each of the four clock gates of the west region's wide registers
gets a tap of its own, because the tree builder balanced the gated
trees neither with each other nor with the rest (in a first try the
gated flops came 85 ps after the west flops). The tree builder works
only on the taps' nets. After it, buffers ahead of each tap bring every
branch to the latest one, the tile branch counted at the tile pin plus
the tile's own tree from its model (``clock_balance.tcl``).

The constraints check the forward data against pclk_s on one edge with
the window that the stack budget gives each copy (integration notes,
section 4), and a false path from the feedthrough's virtual clock to
``pclk`` ends 1,237 hold violations at the copy's own registers, which
compared the virtual clock's edge with a pclk tree of 119 ps.

2. Result
---------

The clock report (``clock_report.tcl``, one corner a session) after the
tree, at SS::

    tile flops, longest path                 8    448.7    449.0    449.1
    top registers                         2927    424.2    432.8    465.2
    output registers                       290    430.7    441.6    464.8
    SRAM clock pins                         20    460.0    461.3    463.4
    skew, flat                                     41.0
    port registers from the mean                   32.0
    pclk_s lead, least                             53.8
    pclk_s lead, greatest                          74.7

At FF the least lead was 28.2 ps, under the 30 ps target. The SRAMs had
been hung on the nearest leaves of the east register tree, each through
a buffer of its own. Their 25 fF pins came 27 ps late, and the wire to
them slowed the leaves that also clock the output registers, which
spread those by 34 ps.

Detailed routing ended with 610 violations, 601 of them on the pin edge
of SRAM column 0 (M4 spacing, shorts with the SRAM's M4 rails, end of
line keep-out)::

    Violations left: 339 Metal Spacing on M4, 143 Short on M4, 94 Lef58EolKeepOut on M4, ...
      21 at ( 353.41 98.06 ) - ( 353.53 99.29 ): pins or wires hemmed in by obstructions or supply wires

Extraction then refused the layout (``RCX-0577 145 faults of the layout``)
and no final timing was made.

3. Next
-------

The SRAMs take a tap of their own from the east spine (annex_sdd-7), and
the feedthrough data a third delay stage. The band of the collector
strip along column 0, 40 sites clear of cells in this run, is widened to
a whole gap.
