.. ----------------------------------------------------------------------
.. integration.rst    Annex-SDD notes for chip integration
.. ----------------------------------------------------------------------

===========================
Annex-SDD Integration Notes
===========================

1 Macro
=======

``annex_sdd`` is one hard macro for one lane. The DSP places eight copies, stacked north
to south, with the equalizers to the west and the RS decoders to the east. Its main
physical figures are listed below.

==================  ==============================================================
Item                Value
==================  ==============================================================
Outline             415.800 x 166.320 um, 7700 sites by 616 rows, 2.5 : 1
Contents            Eight tiles of 76.68 x 76.68 um in two rows, ten SRAMs
                    (``fakeregfile_128x64``) in the east region
Routing             M1 to M7 for signals, M8 and M9 for the supply grid only
Keep-out            15.012 x 15.120 um at the north-east corner for the lane's
                    voltage and temperature monitor, with no cells and no wires
                    on M1 to M5
Supplies            ``VDD`` and ``VSS``, pins on M9
==================  ==============================================================

Wires of the macro cross the keep-out on M6 and above only, and the DSP may route its
own signals over it on those layers.

2 Pins
======

Every signal pin lies on the edge that its data flow takes. The pins are listed below by
edge. Positions are pin centres from the lower left corner of the outline.

=====  ===========================================  =====  ================================
Edge   Ports                                        Layer  Position
=====  ===========================================  =====  ================================
West   ``clk``                                      M4     y 83.148 um, the middle of the
                                                           edge
West   ``rst_n``, ``scan_en``, ``scan_in``,         M4     Within 3.7 um of ``clk``
       ``scan_out``, ``in_valid``, ``in_start``
West   ``in_llr[511:0]`` (slot 0)                   M4     Over the north tile row, in the
                                                           order of the tile's inputs
West   ``in_llr[1023:512]`` (slot 1)                M4     Over the south tile row
East   ``out_valid``, ``out_start``,                M4     Below the keep-out, slot 0 north
       ``out_data``                                        and slot 1 south of ``out_valid``
North  ``pclk``, ``presetn``, ``apb_n_*``           M5     x 5.340 to 26.700 um, one pin
                                                           every 0.240 um
South  ``pclk_s``, ``presetn_s``, ``apb_s_*``       M5     At the x of the north pin of the
                                                           same name and index
=====  ===========================================  =====  ================================

The north pins run in the order ``pclk``, ``presetn``, ``apb_n_psel[0]`` to ``[7]``,
``penable``, ``pwrite``, ``paddr[0]`` to ``[11]``, ``pwdata[0]`` to ``[31]``,
``prdata[0]`` to ``[31]``, ``pready`` and ``pslverr``. The pin order file of the hand-off
(section 7) gives every pin with its layer and position.

3 Abutment of stacked copies
============================

Copies are stacked with no gap and no offset in x, so that the south edge of copy k is
the north edge of copy k + 1. Each south pin then meets the north pin of the same name
and index in the copy below, and the APB bus needs no wire of the DSP between copies. The
select shifts by one bit in every copy (``apb_s_psel`` = {1'b0, ``apb_n_psel[7:1]``}), so
copy k answers to bit k of the select that the DSP drives into copy 0.

The DSP drives the north pins of copy 0 and ties ``apb_s_prdata``, ``apb_s_pready`` and
``apb_s_pslverr`` of copy 7 to 0. The south outputs of copy 7 are left open. Each copy
has its own ``clk``, ``rst_n``, LLR inputs and decoded outputs on the west and east
edges.

The M9 straps of the grid run to the north and south edges at the same x in every copy,
so that the straps of stacked copies join. The keep-outs of the copies stand one above
the other at the east end of the stack.

4 APB stack timing
==================

4.1 Budget
----------

Eight copies share one APB port of the DSP, with a budget of 4.5 ns in each direction at
the north pins of copy 0. A read of copy 7 takes ``pclk`` through seven ``pclk_s``
feedthroughs, the response of copy 7 from its register, and seven response stages back to
copy 0. A write of copy 7 takes its inputs through seven forward feedthroughs, which
drift against ``pclk_s`` by their difference in every copy. The figures of one copy,
routed and extracted (run annex_sdd-11), are listed below as delays before derate. Each
is the largest over the paths of its kind, unless marked least.

=============================================  ======  ======  ======
Path, ps                                       SS      TT      FF
=============================================  ======  ======  ======
``pclk`` to ``pclk_s``, t_c                    104.5   71.9    54.3
Forward, north to south pin, t_f               195.4   133.5   100.2
Forward, north to south pin, least             168.2   115.8   86.4
Response, south to north pin                   150.5   104.8   81.1
Own response, ``pclk`` to north pin            528.2   359.1   266.6
``pclk_s`` lead, least                         63.7    43.9    32.1
``pclk_s`` lead, greatest                      93.3    63.1    46.9
=============================================  ======  ======  ======

A read of copy 7 reaches the north pins of copy 0 after 7 x 0.105 + 0.528 + 7 x 0.151 =
2.31 ns at SS, and 2.43 ns with 5% late derate, against 5.5 ns. A write of copy 7 sees
its inputs drift by at most 1.05 x 0.195 - 0.95 x 0.102 = 0.108 ns per copy at SS, 0.76
ns over seven copies, against the 0.875 ns that the Annex-SDD specification, section 13,
allows. Down the stack the data never gain on the clock: the least margin, at FF, is
0.95 x 86.4 - 1.05 x 54.3 = +25.1 ps per copy.

4.2 Same-edge check of the feedthrough
--------------------------------------

The constraints time the forward feedthrough of one copy with a multicycle pair,
``set_multicycle_path -setup 0`` and ``-hold -1`` from the virtual clock
``apb_feedthrough`` to the forwarded clock ``pclk_s``. This section shows that the pair
states the relation that the stack needs, and no other.

Let edge n of ``pclk`` reach the north pins at time nT, with T = 10 ns. The DSP, or the
copy above, launches the forward signals from that edge, so they change at the north
pins at nT + D with 0 <= D <= 4.5 ns, and hold from there until the next launch. The
virtual clock ``apb_feedthrough`` is ideal with its edge n at nT, which is the launch
reference of these inputs (input delay 0). Let t_f be the delay of a forward path from
its north pin to its south pin, and t_c the delay from ``pclk`` to ``pclk_s``. At the
south pins, edge n of ``pclk_s`` arrives at nT + t_c and the data launched by edge n at
nT + D + t_f.

The copy below receives ``pclk_s`` as its ``pclk`` and the forward signals as its north
inputs. It samples them on its edge n + 1, as this copy samples its own north inputs.
Seen from that copy, the data launched by edge n change at D' = D + (t_f - t_c) after its
own edge n. Its budget holds in the same form as this copy's, 0 <= D' <= 4.5 ns plus its
share of the drift, when in every copy, with derate,

    0 <= t_f - t_c <= 0.125 ns

The lower bound keeps D' from going below 0, where the copy below would miss hold. The
upper bound is one seventh of the 0.875 ns of drift that the Annex-SDD specification,
section 13, allows at copy 7. Both bounds compare a path with edge n of ``pclk_s``, the
edge that launched its data. No other edge of ``pclk_s`` bears on a forward path of this
copy, because the capture at edge n + 1 is the copy below's own check.

A static timer checks a path launched by edge n of one clock for setup against the next
edge of the capture clock after the launch, here edge n + 1 of ``pclk_s``, 10 ns later.
Any forward path under 10 ns would pass, and the check would say nothing. Its hold check
is made one capture edge before the setup edge. ``-setup 0`` moves the setup check to
edge n. Hold would then be checked against edge n - 1, and ``-hold -1`` moves it to edge
n as well. The output delays of the forward pins on ``pclk_s`` are -155 ps for ``-max``
and 8 ps for ``-min``, which give back the clock's uncertainty of 30 ps for setup and
8 ps for hold. The two checks then become

    setup:  nT + t_f(late)  <= nT + t_c(early) + 125 ps
    hold:   nT + t_f(early) >= nT + t_c(late)

which is the relation above, each side at the corner and derate that makes it hardest.
The uncertainty is given back because both edges come from one ``pclk`` edge at the
north pins, so that any jitter of that edge is common to data and clock. The virtual
clock serves the feedthrough alone. Its paths into the copy's own registers, and the
paths that the north inputs' ``pclk`` budget would start into the south pins, are false
paths, because the registers are timed by the 4.5 ns budget on ``pclk`` and the
feedthrough by the virtual clock. The pair therefore checks every forward path against
its one true edge and removes no path from timing.

The bound on ``pclk_s`` itself follows from the same checks. The forward paths are held
to 300 ps from pin to pin by their output delay on the virtual clock, and the hold side
puts t_c at or below t_f, so ``pclk_s`` is bounded by them.

The design target of the Annex-SDD specification, a lead of 30 to 100 ps at every corner
before derate, is kept by building ``pclk_s`` and the forward signals as the same chain
of cells under their pins, the data with three more stages. It is measured by the flow's
clock report (section 4.1) and is not a constraint.

5 Clock latency
===============

The core clock enters at the middle of the west edge. A trunk in the channel between the
tile rows feeds the eight tiles at their clock pins, and balanced branches feed the
top's registers and the SRAMs. The latencies from the ``clk`` pin are listed below, from
the routed and extracted macro (run annex_sdd-11), with the tiles' own trees taken from
their models.

=====================================  ======  ======  ======
Latency, ps                            SS      TT      FF
=====================================  ======  ======  ======
``clk`` to the tile clock pins         191.9   145.0   118.8
``clk`` to the top registers, mean     361.0   268.8   217.7
``clk`` to any flop or SRAM, latest    375.2   279.3   227.7
Skew over all flops and SRAMs          25.0    21.5    22.5
``pclk`` to the APB registers, mean    180.1   126.5   97.0
=====================================  ======  ======  ======

The port timing of the Liberty models counts from the ``clk`` pin and includes this
latency. The DSP's clock tree should deliver ``clk`` to every copy with equal latency,
and its input and output budgets of 330 ps and 375 ps count from the mean register
arrival above.

6 Supplies and grid
===================

The grid of the macro ends in M8 and M9 straps at the DSP's grid pitch. Its straps are
listed below.

=======  ===========  ==========  ==========  ==========================================
Layer    Direction    Width, um   Pitch, um   Use
=======  ===========  ==========  ==========  ==========================================
M9       Vertical     1.600       20.0        Supply pins, a VDD and VSS pair
M8       Horizontal   1.600       20.0        Joins M9 to M7
M7       Vertical     0.544       10.8        Over all but the SRAMs
M7       Vertical     0.544       2.7         Over the SRAMs
M6       Horizontal   0.288       5.4         Outside the tiles, over the SRAMs too
M6       Horizontal   0.288       10.8        Over the tiles, joined to their M5 pins
=======  ===========  ==========  ==========  ==========================================

The pitch is that of one net, and the straps of the two nets alternate. The M9 straps of
``VSS`` stand at x = 4.54 + 20k um and those of ``VDD`` at x = 14.54 + 20k um, from the
west edge of the outline. The M8 straps start at y = 8.20 um, where two straps of each net
cross every SRAM. The static IR drop budget of the lane is 3% of the supply, of
which 2.0% is the top's grid and 1.0% the tiles' own. The DSP's grid must deliver the supply at the M9 straps within its own
share. Each SRAM is taken at 2 mW for the analysis.

7 Hand-off views
================

The views of the macro are made from the routed layout and are listed below.

============================  =====================================================
View                          Source
============================  =====================================================
LEF abstract                  Pins, obstructions and supply pins of the routed macro
GDS                           Routed top merged with the tile's GDS; the SRAM is an
                              empty view of the platform
Netlist                       Routed top and routed tile in one file, the SRAMs as
                              instances
Liberty, SS, TT and FF        Timing models, one corner a session, within 10 ps of
                              the routed macro's port timing
SPEF, SS, TT and FF           Extracted parasitics of the top and of the tile, to be
                              read into each tile instance
SDC                           ``func`` and ``shift`` constraints of the macro
Pin order                     Every pin with its edge, layer and position
Clock latency report          The figures of section 5 at each corner
============================  =====================================================

Figures marked as estimates in the Annex-SDD specification rest on the SRAM's typical
model, which is timed at every corner with a 10% derate.
