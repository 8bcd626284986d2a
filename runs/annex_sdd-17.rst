annex_sdd-17: hold margins 17 and 18 ps, layout of release 1.2
=================================================================

1. Change
---------

The layout of annex_sdd-16 with the hold margins raised: 17 ps behind the
tree (``TREE_HOLD_MARGIN``) and 18 ps for the ends that the repair after
global routing takes (``ROUTE_HOLD_MARGIN``). The repair behind the tree
found 2,330 ends under its margin and added 2,842 cells; the one on
global routes found 477 and added 183.

2. Result
---------

The layout routed with no violation. The sign-off's power, slack,
clocks and electrical checks were run on it first (``--only``), then the
whole release run of section Release 1.2 in runs/annex_sdd-signoff.rst,
on a clean clone, gave the same layout::

    PASS  electrical   13 of 13 items passed, 87 s
    PASS  slack        42 of 42 items passed, 88 s

=====================================  ============  ============  ============
Figure                                 annex_sdd-13  annex_sdd-16  annex_sdd-17
=====================================  ============  ============  ============
Top's own power at TT, mW              24.14         15.49         15.17
Top's own cells                        35,918        18,290        18,581
Setup at SS, ps                        +21.8         +22.3         +22.0
Hold at FF, ps                         +10.91        +9.57         +10.93
``pclk_s`` lead at FF, flow report     35.0          33.2          32.7
=====================================  ============  ============  ============

The least hold is on SRAM write data again (``u_collector.row_payload[204]``
to bank 0, column 3, ``wdata_in[24]``), now 0.02 ps above release 1.1.
The input registers, which the repair behind the tree serves, stand at
+12.7 ps and more. The power by class is in the integration notes,
section 6.3.

3. Registers and clock
----------------------

Registers (4.26 mW) and the clock tree (2.02 mW) come next after the
broadcast. Of the 3,023 registers, 2,097 stand behind the four clock
gates: the input registers (1,024 and the start bit, 1.43 mW) and the bus
registers (1,072 with their settings, 1.46 mW). Their gates open on a
valid beat, and the workload has every beat valid, so they clock every
cycle, as they must. The collector (298, 0.54 mW) and the deinterleaver
(314, 0.52 mW) load on every valid beat too. The rest, about 300
registers (counters, configuration copies, start delay, reset
synchronizers) hold most of the time but are clocked every cycle: at
most about 0.3 mW, 2% of the top's own power, could be saved by gating
them, which needs an RTL change. It was not made, and no other register
class gives a reason for one.

4. What is left
---------------

The broadcast wires are now the largest class (4.62 mW, 4.01 mW of it
switching of wire and pins), and they toggle on every valid beat along
their whole length, although each beat is for one column only. Keeping
the segments past the addressed column quiet is an RTL change of the
feeder, with a review, and was not attempted in this release, since the
goal of 17.0 mW is met by 1.8 mW without it.
