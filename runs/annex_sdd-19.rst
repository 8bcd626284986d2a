annex_sdd-19: crosstalk bound, bus drive, feedthrough inputs and SRAM hold
===========================================================================

1. Cause
--------

The crosstalk bound of the integration notes (``make crosstalk``) was run on
the top layout of annex_sdd-18 (the candidate below), with the tile and spare
clusters of release 1.3, and on the sign-off's parasitics of that layout. Four
classes lost their margin, the same four as in release 1.2::

    FAIL crosstalk/flat/func/SS/setup/broadcast:   slack +191.8 ps nominal, -51.8 ps at factor 2
    FAIL crosstalk/flat/func/SS/setup/collector:   slack +206.0 ps nominal, -44.1 ps at factor 2
    FAIL crosstalk/flat/func/SS/setup/feedthrough: slack +20.2 ps nominal, -15.7 ps at factor 2
    FAIL crosstalk/flat/func/FF/hold/sram:         slack +10.8 ps nominal, -3.2 ps at factor 0

The broadcast and collector lines are repeated for slew with their
coupling grounded, so the repairs chose BUFx2, BUFx3 and INVx1 repeaters
for wires whose capacitance is about 70% coupling to the next bits. A
collector line also passes a gate of the row OR and the buffer behind it,
which drives up to 24 fF to the collector register. With each coupling
counted twice, every one of these stages slowed by 30 to 90 ps at SS.

Each forward feedthrough chain started in the row channel, so the port wire
from the north pin to the first cell, about 80 um long, hung on the
driver that the constraints assume outside the macro. The data wires run
beside each other over tile 0, and pclk_s runs alone in the west region,
so the window of the forward data against pclk_s lost 36 ps.

The SRAM inputs were repaired to 18 ps of hold on global routes. On the
long write data wires that estimate reads up to 18 ps more hold than the
extracted layout, and with the coupling taken away the worst SRAM ends
lose 19 to 32 ps of hold at FF, because their data come in on long coupled
wires and the SRAM clock branch on short ones.

2. Change
---------

The top's layout flow was changed in the files below, all in
flow/annex_sdd. None of them touches the floorplan, pins, clock plan,
spares or the router's own settings.

===========================  ==================================================================
File                         Change
===========================  ==================================================================
bus_repeaters.tcl (new)      Finds the repeater trees into every tile's ``cw_`` pins and out of
                             its ``res_`` pins, the latter on through the row OR gates, and
                             resizes them: broadcast BUFx2 and BUFx3 to BUFx4f, INVx1 to INVx2;
                             collector BUFx2, BUFx3 and BUFx4f to BUFx6f, INVx1 and INVx2 to
                             INVx3, OR3x1, OR4x1 and OR5x1 to their x2 size. Legalizes after.
place_repair.tcl (new)       Runs the resizing after the placement repair, ahead of its report.
global_route.tcl (new)       After the repairs on global routes: the resizing again, then the
                             hold repair with the SRAM inputs held to 45 ps by hold uncertainty
                             on the SRAM clock pins for that repair alone, then repair_design for
                             slew, since the delay cells on an address line shared by two SRAM
                             columns left it at 0.328 ns against 0.32 ns at SS.
feedthrough.tcl              The first cell of every chain stands in the edge rows nearest its
                             pin. The 32 write data pins stand over tile 0, where no row lies, so
                             their first cells stand in the west region. The 44 address and
                             write data chains take a BUFx6f first cell, the others a BUFx4f.
config.mk                    ``SRAM_HOLD_MARGIN = 45``, the two hooks above, and ``OR_SEED = 2``.
===========================  ==================================================================

The router's default seed left three violations, a short among them, at
the read data pin ``rdata_out[48]`` of bank 0, column 1 in two layouts of
this change, where a wire reached over the macro's VSS rail on M4. Seed 2
routed both clean, and the final layout was routed with it.

3. Result
---------

The bound per class, flat, functional mode, is listed below for the
candidate and for the changed layout. Slacks are in ps, setup at SS with
the coupling counted twice and hold at FF without it.

======================  ===================  ===================  ==================  ==================
Class                   Setup, candidate     Setup, changed       Hold, candidate     Hold, changed
======================  ===================  ===================  ==================  ==================
Broadcast buses         +191.8 / −51.8       +248.2 / +62.6       +13.4 / +4.8        +16.9 / +7.1
Collector               +206.0 / −44.1       +289.9 / +110.2      +17.7 / +16.0       +17.7 / +16.0
SRAM inputs             +194.8 / +69.8       +201.3 / +89.6       +10.8 / −3.2        +11.9 / +3.5
Resets and scan enable  +194.8 / +92.2       +220.7 / +89.6       +20.9 / +20.7       +20.9 / +19.6
APB feedthrough         +20.2 / −15.7        +28.0 / +8.7         +17.4 / +14.9       +17.5 / +17.5
Clock                   +32.1 / −51.8        +32.1 / −14.5        +10.8 / −3.2        +11.9 / +3.5
======================  ===================  ===================  ==================  ==================

Each entry gives the nominal slack and the bound. The largest delay
change of a repeater tree, from its root to a load, is listed below in ps
for the same readings.

======================  ==========  ==========  ==========  ==========
Class                   Setup,      Setup,      Hold,       Hold,
                        candidate   changed     candidate   changed
======================  ==========  ==========  ==========  ==========
Broadcast buses         +230.5      +207.8      −116.1      −104.5
Collector               +167.8      +167.7      −78.6       −88.0
SRAM inputs             +174.3      +127.8      −98.7       −69.2
Resets and scan enable  +84.0       +87.6       −42.1       −42.2
APB feedthrough         +53.9       +50.8       −23.9       −24.9
Clock                   +64.6       +70.1       −49.0       −52.4
======================  ==========  ==========  ==========  ==========

The delay change of the bus lines falls little. The larger repeaters gain
their margin by making the lines faster at the nominal reading, by 56 ps
on the broadcast and 84 ps on the collector. The clock trees change their
skew by up to 68.7 ps at SS and 52.1 ps at FF under the bound (candidate
63.2 and 48.8 ps).

The worst slack of each reading is listed below.

====================================  =========  =======
Reading                               Candidate  Changed
====================================  =========  =======
Top, setup at SS, factor 2            −53.3      +8.7
Flat, setup at SS, factor 2           −51.8      −14.5
Top and flat, hold at FF, factor 0    −3.2       +3.4
Shift mode, setup at SS, factor 2     −15.7      +8.7
====================================  =========  =======

The flat figure at factor 2 of the changed layout is a path inside the
tile (``u_best_stage.q[37]`` to ``u_extrinsic_stage.q[65]``, in every copy).
It reads −14.5 ps in the candidate too, behind the broadcast, and the tile
is not changed here.

The floors of the release and the cost are listed below, slacks and
clock figures in ps. Sign-off figures come from ``signoff run --only
parasitics,slack,power,clocks,electrical``, the rest from the project's
own checks on the same parasitics.

===============================  ===========  ===========  =========
Figure                           Candidate    Changed      Floor
===============================  ===========  ===========  =========
Setup at SS, sign-off            +20.1        +28.0        +20
Hold at FF, sign-off             +10.86       +12.04       +10
Setup at SS, flat                +20.2        +28.0        +20
Hold at FF, flat                 +10.8        +11.9        +10
Top's own power at TT, mW        15.43        16.24        17.0
Clock insertion at SS, flat      384.1        389.1        595
Skew at SS, flat                 30.3         35.7         100
pclk_s lead at SS                62.5–86.3    55.4–81.6    30–100
pclk_s lead at FF                34.5–48.5    30.4–47.3    30–100
Top's own cells                  19,700       19,816       —
Their area, um2                  2,391        2,616        —
Sign-off groups run              pass         pass         pass
===============================  ===========  ===========  =========

The power rises by 0.81 mW, nearly all of it in the larger repeaters of
the two bus classes (buffers 8.53 to 9.62 mW, inverters 1.44 to 1.08 mW,
delay cells 0.63 to 0.70 mW). The resizing took 4,506 cells after global
routing; the cell count rose by 116 and the delay cells fell by 30.

4. Trials
---------

The change was reached in five layouts, each from the same synthesis
netlist and tile. Trials 1 and 3 were routed again with seed 2 for their
figures.

=====  ==========================================================  ===================================
Trial  Change                                                      Outcome
=====  ==========================================================  ===================================
1      Both bus classes to BUFx4f and INVx2, feedthrough first     Buses and feedthrough kept margin
       cells at the pins, SRAM inputs to 32 ps                     (collector +20.8). SRAM hold −2.7 ps
                                                                   at factor 0. Slew 0.328 ns at a
                                                                   delay cell. Default seed: 3 DRC.
2      As 1 with BUFx6f and INVx3 on both bus classes              Broadcast +170.6, collector +92.9,
                                                                   own power 16.67 mW. SRAM hold and
                                                                   slew as in 1.
3      As 1, SRAM inputs to 45 ps, repair_design after the hold    SRAM hold +6.7, electrical passes.
       repair                                                      Feedthrough −1.6. Default seed: 3
                                                                   DRC at the same pin.
4      As 3, BUFx6f first cells on address and write data          Feedthrough +7.3, collector −7.7 ps
       chains, seed 2 in the settings
5      As 4, collector through the row OR at BUFx6f, INVx3 and     Every class keeps margin
       OR x2 sizes
=====  ==========================================================  ===================================

The collector margin at BUFx4f and INVx2 moved between +37.8 and −7.7 ps
from one layout to the next, so the collector takes the larger sizes. The
feedthrough sizes were chosen on the layout of trial 3 with the timer:
BUFx6f first cells on every forward chain took the least lead at FF to
29.1 ps, because the select and control bits set it, while on the address
and write data chains alone they left it at 31.4 ps.

5. What failed or is left
-------------------------

- The least lead of pclk_s at FF is 30.4 ps against a floor of 30 ps. The
  first cells at the pins slow pclk_s by about 5 ps at FF, and the select
  bits set the least lead. An RVT first cell on the select and control
  chains gave 0.9 ps more in the timer, and 4.7 ps more lead at SS on
  ``penable``, and was not laid out.
- The flat bound at SS fails on a path inside the tile (−14.5 ps), also
  in the candidate. The tile's own paths are not among the classes of the
  bound and were not changed.
- ``flat-timing``, ``clock-tree`` and ``apb-arcs`` failed their
  parasitics item on both layouts, because the open outputs of the spare
  clusters were counted as drivers without parasitics (4,966 of about
  200,000 cells). A driver now counts only when its net has a load, and
  the items pass.
- The layout of trial 5 is the layout of release 1.3. Its GDS, DRC, LVS
  and drop were judged by the release run (runs/annex_sdd-signoff.rst).
