annex_sdd-26: power recovery on the broadcast lines
===================================================

1. Cause
--------

On annex_sdd-25, the layout of the mended handshakes with the wider spare
search, the sign-off failed on the goal ``top_own_power_mw`` alone: 17.009 mW
against 17.0 mW. The build of 152a450, one commit earlier, read 16.516 mW. The
instance power tables of both layouts, split by class with
scripts/power_classes.py, put the difference in the broadcast repeaters: 5.334
against 4.675 mW, 0.66 mW more, while the collector's drew 0.21 mW less and each
other class moved by 0.08 mW or less; the 136 spare cells that 69c6dd9 adds draw
0.021 mW.

The masters of the broadcast repeaters show why. annex_sdd-25 has 402 of them at
``BUFx12f`` in LVT (1.18 mW), the build of 152a450 51. Both come from the setup
repair of the broadcast lines on global routes, which holds 250 ps of setup
uncertainty on the tile clock pins. Its log in 5_1_grt.log: on annex_sdd-25 the
sizing pass resized 1,004 cells for 4 ends under the margin (545 up, 375 to
another threshold) and met the margin, so the repair ended there; on 152a450 the
sizing pass left -2.0 ps, the repair went on to rebuffer, removed 396 buffers,
inserted 741 and sized 188 cells down. Which of the two the repair takes turns
on a few ps at a few ends, and the sizing pass alone leaves whole lines sized up
past what the 250 ps needs.

2. Change
---------

After that setup repair, and with the tile clock pins still at the broadcast
margin, a power recovery runs on the broadcast lines alone
(flow/annex_sdd/global_route.tcl). Every cell that is not a broadcast repeater,
18,969 of them, is held by dont_touch for the step, and buffers under ``BUFx6f``
and inverters under ``INVx3`` are barred, so no repeater falls below the sizes
that bus_repeaters.tcl gives (Annex-SDD specification, section 16.3). The line
collection of bus_repeaters.tcl became a procedure, so that the step finds the
lines again after the repair.

Three trial layouts of the same netlist were judged by the sign-off's power,
slack, electrical and clocks checks and by ``make crosstalk``:

===========================================  ========  ========  ========  ============
Trial (own power at TT from power alone)     Own, mW   Setup SS  Hold FF   Top setup SS
                                                                           under bound
===========================================  ========  ========  ========  ============
Recovery on all cells, 40 ps setup margin    15.96     +24.8     +14.9     -44.1
Recovery on all cells, 70 ps setup margin    16.36     +25.0     +8.6      -8.5
Broadcast lines alone, BUFx4 and BUFx5 free  16.27     +22.5     +11.1     -12.9
Broadcast lines alone, floor kept (chosen)   16.58     +23.5     +13.5     -6.4
===========================================  ========  ========  ========  ============

Recovery on all cells took slack from every path: at 40 ps the SRAM class fell to
-44.1 ps under the crosstalk bound (``scan_out[13]``), a class that the broadcast
margin does not cover. With the broadcast lines alone and smaller buffers
allowed, the flat broadcast class under the bound fell to between -12.9 and
+33.0 ps, against at least +70.6 ps with the floor kept. The chosen step leaves
all other classes as the repair left them.

3. Result
---------

The layout was built from the same tile (sdd_tile-10, the same GDS bytes) in
1.6 min on 4 threads; its GDS is byte-equal to the trial layout's. The tile's
sign-off with ``--record`` gave SIGNOFF PASS, 27 checks. ``make handoff`` and
``make release-views`` wrote this layout's views into release/, and the top's
whole sign-off with ``--record`` then gave SIGNOFF PASS, 30 checks (20.0 min on 8
threads): own power 16.58 mW, mutants 30 of 30 and 19 of 20 (survivor 98, the
saturating counter). ``make own-checks`` passed all 18 targets (8.7 min), and
``make own-checks-faults`` rejected every bad input of the 18 (6.2 min). The
figures below are the sign-off's and the own checks', in ps unless named.

=======================================  ============  ============  ============
Figure                                   annex_sdd-24  annex_sdd-25  annex_sdd-26
=======================================  ============  ============  ============
Setup at SS                              +20.0         +23.5         +23.5
Hold at FF                               +12.0         +9.5          +13.5
Own power at TT, mW                      16.77         17.01         16.58
Broadcast repeaters at TT, mW            4.71          5.33          4.97
Clock power at TT, mW                    2.25          2.28          2.28
Insertion at SS                          412.1                       395.5
Flat skew at SS                          47.4                        45.2
``pclk_s`` lead, least at FF             32.7                        34.9
Wire, mm                                 653.0         657.9         655.1
Top cells of its own                     20,376        20,159        20,081
=======================================  ============  ============  ============

annex_sdd-25's clock and lead figures were not taken, since its own checks did
not run whole.

The crosstalk bound, from ``make crosstalk`` on this build, in ps:

=====================================  ============  ============
Item                                   152a450       annex_sdd-26
=====================================  ============  ============
Top, setup at SS                       -0.1          -6.4
Top, hold at FF                        -12.0         -22.7
Top, hold at SS                        +6.4          -4.4
Tile, hold at SS                       -9.8          -9.8
=====================================  ============  ============

The worst path of the top's setup under the bound is a forward feedthrough,
``apb_n_pwdata[17]`` to ``apb_s_pwdata[17]``, and of its hold a scan path from
``u_feeder.tile_load[4]`` into the collector. The recovery touches neither: both
move with the placement of each new netlist. Flat timing under the bound reads
as the top's (setup -6.4, hold at FF -22.7, hold at SS -4.4), and the tile's as
before.

The bounds on ``presetn`` were read from ``signoff run signoff/annex_sdd.toml --only
parasitics,slack`` on this layout, built again from e1d8e12 with the GDS of both levels
byte-equal to release/MANIFEST (setup at SS +23.5 ps and hold at FF +13.5 ps, as
above). At SS, against 300 ps with ideal clocks, the clears of the APB reset
synchronizer have 251.5 ps of slack and ``presetn_s`` 127.6 ps, in both modes.

4. Not checked
--------------

``make crosstalk`` is not an own check and still fails at the top and flat. The
glitch analysis of the specification, section 16.4, was not run.
