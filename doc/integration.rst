.. ----------------------------------------------------------------------
.. integration.rst    Annex-SDD notes for chip integration
.. ----------------------------------------------------------------------

===========================
Annex-SDD Integration Notes
===========================

``annex_sdd`` is the soft-output Chase decoder of one 200G lane, built as one hard macro
on ASAP7. The DSP places eight copies, one per lane, stacked north to south, with the
equalizers to the west and the RS decoders to the east. Each copy takes LLRs at its
west edge and gives decoded RS symbols at its east edge on its own ``clk``. It is
programmed over an APB bus that enters the north edge of copy 0 and passes from copy to
copy by abutment. Function, ports and registers are defined in the Annex-SDD
specification and the Annex-SDD interface.

Every measured figure names the run that made it. The release run (annex_sdd-19,
sdd_tile-8) is ``make signoff`` on a clean checkout of the release 1.3 commit 006f992,
followed by ``make signoff-release``. It builds the routed top of annex_sdd-19 on the
routed tile of sdd_tile-8 and signs off both levels whole, and the tables name it
Release. Its layouts equal those of the development runs annex_sdd-19 and sdd_tile-8
byte for byte, DEF and GDS. A name in code type, such as
``apb-stack``, is one of the project's own checks, run by the same ``make signoff`` on
these two layouts, and its log is build/checks/NAME.log. The head of the repository
carries the work toward release 1.4, whose development layouts are sdd_tile-10 and
annex_sdd-26 (the build of commit e1d8e12). release/ holds the hand-off views of these
two layouts (section 8). Its clock latency report, release/annex_sdd_clock_latency.rpt,
gives the clock insertion target of each clock and corner from which the hand-off
constraints of release/ count, and these targets replace those of section 2.1. Section
6.3 gives the figures of annex_sdd-26 and section 10 those of annex_sdd-24, and each
names its run. The other sections keep the figures of release 1.3. Values without a run are
design values of the Annex-SDD specification. A cell marked — is a figure that no
report gives.

1 Placement in the DSP
======================

1.1 Outline
-----------

The physical data of one copy are listed below.

=============  ==========================================================  ============
Item           Value                                                       Run
=============  ==========================================================  ============
Outline        415.8 x 166.32 um, 7,700 sites by 616 rows, 2.5 : 1         Release
Orientation    R0 in every copy
Contents       Eight tiles of 76.68 x 76.68 um in two rows, ten SRAMs
               (``fakeregfile_128x64``) in the east region
Keep-out       x = 400.788 to 415.8 um, y = 151.2 to 166.32 um,            Release
               15.012 x 15.12 um
Signal layers  M1 to M7 in the top, M1 to M5 in the tiles                  Release
Supply layers  M8 and M9, no signal wire                                   Release
Abstract       Base layers, OVERLAP and M1 to M5 obstructed over the       Release
               outline but the keep-out, M6 to M9 over the whole outline
=============  ==========================================================  ============

Every copy is placed R0. A mirrored copy would turn either its data pins away from the
equalizers and RS decoders or its south APB pins away from the copy below.

The keep-out at the north-east corner holds the lane's voltage and temperature monitor.
It contains no cell of the macro and no wire or via below M6, and the macro's supply
straps on M6 to M9 cross it. The abstract leaves it open on every layer below M6
(section 1.4).

1.2 Pins
--------

Every signal pin lies on the edge that its data flow takes. The pins are listed below
by edge, with positions of pin centres from the lower left corner of the outline.

=====  ================================  =====  =====  ==========================================
Edge   Ports                             Pins   Layer  Position
=====  ================================  =====  =====  ==========================================
West   ``clk``                           1      M4     y = 83.148 um, the middle of the edge
West   ``rst_n``, ``in_valid``,          38     M4     Beside ``clk``, from y = 79.500 to
       ``in_start``, ``scan_en``,                      86.796 um
       ``scan_in``, ``scan_out``
West   ``in_llr[511:0]`` (slot 0)        512    M4     y = 88.284 to 164.412 um over the north
                                                       tile row, in the order of the tile inputs
West   ``in_llr[1023:512]`` (slot 1)     512    M4     y = 78.012 down to 1.884 um over the south
                                                       tile row
East   ``out_valid``, ``out_start``      2      M4     y = 83.148 and 82.716 um
East   ``out_data[143:0]`` (slot 0)      144    M4     y = 83.580 to 145.356 um, below the
                                                       keep-out
East   ``out_data[287:144]`` (slot 1)    144    M4     y = 82.284 down to 20.508 um
North  ``pclk``, ``presetn``,            90     M5     x = 5.340 to 26.700 um, one pin every
       ``apb_n_*``                                     0.240 um
South  ``pclk_s``, ``presetn_s``,        90     M5     At the x of the north pin of the same name
       ``apb_s_*``                                     and index
=====  ================================  =====  =====  ==========================================

The north pins run from west to east in the order ``pclk``, ``presetn``,
``apb_n_psel[0]`` to ``[7]``, ``penable``, ``pwrite``, ``paddr[0]`` to ``[11]``,
``pwdata[0]`` to ``[31]``, ``prdata[0]`` to ``[31]``, ``pready`` and ``pslverr``.

The pin order file of the hand-off (``annex_sdd_pin_order.txt``) gives every signal
pin with its edge, position and layer. ``make handoff`` writes it from the routed DEF
with ``scripts/pin_order.py``, one line a pin, grouped by edge in the order west, north,
east and south, and along each edge from south to north or from west to east. The pin
counts and positions above are those of the release run.

1.3 Abutment of stacked copies
------------------------------

Copies are stacked with no gap and no offset in x, so that the south edge of copy k is
the north edge of copy k + 1. Each south pin then meets the north pin of the same name
and index in the copy below, and the APB bus needs no wire of the DSP between copies.
The select shifts by one bit in every copy (``apb_s_psel`` = {1'b0,
``apb_n_psel[7:1]``}), so copy k answers to bit k of the select that the DSP drives into
copy 0. In the release run all 90 south pins meet their north twin at the same x and
layer, and none touches another net's pin (``lef-abutment``).

The DSP drives the north pins of copy 0 and ties ``apb_s_prdata``, ``apb_s_pready`` and
``apb_s_pslverr`` of copy 7 to 0. The south outputs of copy 7 are left open. Each copy
has its own ``clk``, ``rst_n``, LLR inputs and decoded outputs on its west and east
edges. The keep-outs of the copies stand one above the other at the east end of the
stack, and the M9 supply straps of all copies line up (section 6.1).

1.4 Monitor in the keep-out
---------------------------

The DSP places the monitor inside the keep-out of each copy, x = 400.788 to 415.8 um and
y = 151.2 to 166.32 um, and may route to it on M1 to M5. The abstract obstructs the rest
of the outline on those layers and the whole outline, the keep-out included, on M6 to
M9. Its footprint for placement is given on the OVERLAP layer as the outline without the
keep-out. OpenROAD's detailed placer and placement check read a block's footprint from
that layer and block the whole outline of a block without one. The kit's technology LEF
holds the OVERLAP layer as a comment only, so the DSP's technology LEF must declare it
(``LAYER OVERLAP`` with ``TYPE OVERLAP``). Without it, the placement check reports the
monitor as an overlap with the macro, while routing to it stays legal.

In a stack the north edge of the keep-out meets the south edge of the copy above, which
is obstructed there, so the monitor of every copy is reached across the 15.12 um east
edge of its keep-out, and that of copy 0 across its north edge too. The nearest signal
pin is ``out_data[143]`` on M4, whose pin ends 5.832 um below the keep-out on the east
edge. The macro has no supply pin in the keep-out. Its M6 straps (VDD and VSS every
2.7 um), M7 straps, one M8 VDD strap and the M9 straps cross it as obstruction, so the
monitor's supply comes in from the east on M1 to M5 as its signals do.

``keepout`` holds the routed DEF and the abstract to this: no cell, pin, wire or via
below M6 inside the keep-out, no obstruction below M6 inside it in the abstract, and
M6 to M9 obstructed over it. ``keepout-route`` places and routes a monitor as the DSP
would, in OpenROAD with the kit and the abstract alone (the OVERLAP layer declared in a
copy of the kit's technology LEF). Its results in the release run are listed below.

==========================  ===================================================  =======
Item                        Value                                                Run
==========================  ===================================================  =======
Monitor                     BUFx2_ASAP7_75t_R, fixed at x = 408.294,             Release
                            y = 158.76 um
Net                         From a pin on the east edge of the die, signal       Release
                            routing on M3 and M4
Placement check             Legal                                                Release
Global route                No overflow                                          Release
Detailed route              0 violations, 23.95 um, of which 23.66 um on M4,     Release
                            crossing the outline at y = 158.844 um on M4
==========================  ===================================================  =======

1.5 Spare cells
---------------

Both levels hold clusters of spare cells for later fixes in the metal and via layers:
25 clusters in each tile and 70 in the top, 17 cells each (specification, section 15.2).
Their instances are named ``spare_<row>_<column>_<cell>``, for example
``spare_2_3_inv0`` or ``spare_5_11_flop1``. Every input of a cluster is tied low by its
tie cell ``spare_<row>_<column>_tie`` on net ``spare_<row>_<column>_zero``, and every
output is open. The gates and ties are marked don't-touch in the layout database, so no
repair of the DSP's flow may resize, buffer or remove them. The flops are clocked by the
nearest register's port clock and are on no scan chain. A change is made by
eco/metal_eco.tcl from a patch of pin and net rows, as the trial of run sdd_tile-eco-trial
shows, and the changed level's views are written again.

2 Clocks
========

2.1 Clock latency
-----------------

The macro has two clocks, asynchronous to each other. Their periods in each mode are
listed below.

========  ======  ======  =================================================
Clock     func    shift   Enters
========  ======  ======  =================================================
``clk``   941 ps  10 ns   Each copy at the middle of its west edge
``pclk``  10 ns   10 ns   Copy 0 at its north edge, every other copy from
                          ``pclk_s`` of the copy above
========  ======  ======  =================================================

The core clock drives a balanced trunk in the channel between the tile rows, with taps
to the eight tile clock pins, the west registers, and the east registers and SRAMs.
``pclk`` drives a small tree for the APB block in the north-west.

The DSP's clock tree must take the insertion delay target of each clock pin: the mean
clock arrival over the macro's own registers. The port budgets of section 3 count from
that mean, and so do the hand-off constraints, and the Liberty models count each port
arc from the clock pin through the same registers. Apart from the scan ports, whose
chains enter the tiles directly, no port meets a tile register or an SRAM, so the flat
figures over every sink, which count them too, are given as information only. The means over the top's registers are taken midway between the early
and late arrival with derate. The flat figures are taken without derate over every
register and SRAM clock pin of the top and its eight tiles. The clock latency report of
the hand-off (section 8) gives both, in the same words. ``clock-tree`` holds the latest
flat arrival and the flat skew of ``clk`` to their limits at SS and FF.

The table below gives the figures of release 1.3. The DSP takes the targets of the clock
latency report in release/, which belongs to the same layouts as the constraints and
the other views there.

=================================================  ==============  ==============  ==============  =======
Latency, ps                                        SS              TT              FF              Run
=================================================  ==============  ==============  ==============  =======
``clk``, insertion delay target                    350.6           265.4           217.4           Release
``clk``, port registers from the mean, largest     7.3             5.3             6.0             Release
``clk``, earliest flop or SRAM, flat               353.4           266.9           216.8           Release
``clk``, latest flop or SRAM, flat (limit 595)     389.1           291.5           237.2           Release
``clk``, skew, flat (limit 100)                    35.7            24.6            20.4            Release
``clk``, mean over every flop and SRAM, flat       376.0           281.9           229.1           Release
``pclk``, insertion delay target                   161.4           118.4           94.3            Release
``pclk``, earliest to latest register, flat        162.7 to 168.9  119.2 to 122.3  94.8 to 97.5    Release
``pclk``, mean over every register, flat           165.3           121.1           96.2            Release
=================================================  ==============  ==============  ==============  =======

The target counts 3,031 registers for ``clk`` and 132 for ``pclk``, the spare flops of
the top among them (114 and 26). It is the same in both modes. It moved at release 1.2,
when the top's layout was built again (runs annex_sdd-14 to annex_sdd-17): from 343.6 to
352.8 ps for ``clk`` and from 171.9 to 224.0 ps for ``pclk`` at SS. At release 1.3 (runs
annex_sdd-18 and annex_sdd-19) it moved to 350.6 ps for ``clk`` and 161.4 ps for ``pclk``,
whose tree came out 63 ps shorter with the spare flops among its sinks. The flat skew of
``clk`` rose from 25.2 to 35.7 ps at SS, against its limit of 100 ps.

2.2 Forwarded APB clock
-----------------------

``pclk_s`` is ``pclk`` passed through a buffered chain to the south pin, where it
becomes the ``pclk`` of the copy below. The forward APB signals pass through chains of
the same cells under their pins, the data with three more stages, so that ``pclk_s``
leads every forward signal by 30 to 100 ps at every corner before derate (Annex-SDD
specification, section 13). Each feedthrough must take at most 0.3 ns, and the copy's
own response must reach its north pins within 1.0 ns of ``pclk``.

The feedthrough figures of one copy are listed below. The arcs are measured from pin to
pin without derate, from a rising and from a falling input each, with each input driven
by a BUFx2_ASAP7_75t_R and each output loaded with 4 fF. The lead is taken at the worse
of the two edges of every forward signal, for the least lead and for the greatest. The own response is the arrival at the north pins after the ``pclk``
edge at its pin, with derate. The last two rows are the derated window that the
constraints check (section 4.2).

======================================================  ==============  =====  ==============  ===================
Figure, ps                                              SS              TT     FF              Run
======================================================  ==============  =====  ==============  ===================
``pclk`` to ``pclk_s``, rising edge                     88.4 to 90.4    —      49.8 to 50.8    ``apb-feedthrough``
Forward, north pin to south pin, 53 signals             145.8 to 169.9  —      81.2 to 97.0    ``apb-feedthrough``
``presetn`` to ``presetn_s``                            149.0 to 158.9  —      83.0 to 87.8    ``apb-feedthrough``
Response OR, south pin to north pin, 34 signals         111.0 to 137.1  —      64.2 to 83.3    ``apb-feedthrough``
Own response, ``pclk`` to north pin                     350.3 to 498.7  —      186.1 to 255.2  ``apb-stack``
``pclk_s`` lead, least (at least 30)                    55.4            —      30.4            ``apb-feedthrough``
``pclk_s`` lead, greatest (at most 100)                 81.6            —      47.3            ``apb-feedthrough``
Window slack, data at most 125 ps behind ``pclk_s``     +28.0           +53.9  +69.0           Release
Window slack, data never ahead of ``pclk_s``            +43.3           +31.3  +23.3           Release
======================================================  ==============  =====  ==============  ===================

The least lead at SS comes from the rising edge of ``apb_n_paddr[1]`` and the greatest
from the falling edge of ``apb_n_paddr[11]``. At FF they come from the rising edge of
``apb_n_psel[2]`` and the falling edge of ``apb_n_paddr[11]``. Since release 1.2 the
``pclk_s`` chain ends in an RVT output cell, which is slower by more at SS than at FF, so
that the window keeps its setup slack at SS while the least lead at FF stays above 30 ps
(run annex_sdd-16). Since release 1.3 the first cell of every chain stands at its north
pin, so that the driver outside sees a short port wire (run annex_sdd-19). That costs
about 5 ps of lead at FF, which leaves the least lead 0.4 ps above its floor.

3 Port budgets
==============

The modes ``func`` and ``shift`` read one set of port constraints, so every budget below
holds in both. They differ only in the period of ``clk`` (941 ps and 10 ns) and in
``scan_en``, held at 0 in ``func`` and at 1 in ``shift`` by case analysis. Every input,
clock pins included, is driven by a BUFx2_ASAP7_75t_R, and every output drives 4 fF.
Cells and nets take a derate of 5% early and late, and the SRAM 10%. Every clock
carries an uncertainty of 30 ps for setup and 8 ps for hold.

A delay on ``clk`` or ``pclk`` counts from the clock edge at the macro's mean register
arrival of section 2.1. The timer takes as reference the register clock pin whose
arrival lies nearest that mean at every corner. The DSP therefore launches and captures
these ports with an edge that reaches its own registers the mean latency after the edge
at the macro's clock pin. The virtual clock ``apb_feedthrough`` is ideal, and its edge
stands at the north pins of the copy, at the ``pclk`` edge that launches the forward
signals. The budgets are listed below.

+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| Ports                       | Delay      | Clock reference     | Max    | Min  | Meaning                       |
+=============================+============+=====================+========+======+===============================+
| ``in_llr``, ``in_valid``,   | Input      | ``clk``, mean       | 330 ps | 0    | The DSP's data reach the pins |
| ``in_start``                |            |                     |        |      | within 330 ps of its edge     |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``out_data``, ``out_valid``,| Output     | ``clk``, mean       | 375 ps | 0    | The DSP needs 375 ps from the |
| ``out_start``               |            |                     |        |      | pins to its capture edge      |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``apb_n_psel``,             | Input      | ``pclk``, mean      | 4.5 ns | 0    | Budget of the DSP, or of the  |
| ``apb_n_penable``,          |            |                     |        |      | copy above, into this copy's  |
| ``apb_n_pwrite``,           |            |                     |        |      | registers                     |
| ``apb_n_paddr``,            +------------+---------------------+--------+------+-------------------------------+
| ``apb_n_pwdata``            | Input      | ``apb_feedthrough`` | 0      | 0    | Launch of the feedthrough     |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``apb_n_prdata``,           | Output     | ``pclk``, mean      | 9.0 ns | 0    | Own response within 1.0 ns of |
| ``apb_n_pready``,           |            |                     |        |      | ``pclk``, inside the port's   |
| ``apb_n_pslverr``           |            |                     |        |      | limit of 4.5 ns               |
|                             +------------+---------------------+--------+------+-------------------------------+
|                             | Output     | ``apb_feedthrough`` | 9.6 ns | 0    | Response OR within 300 ps     |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``apb_s_prdata``,           | Input      | ``apb_feedthrough`` | 100 ps | 0    | The copy below answers within |
| ``apb_s_pready``,           |            |                     |        |      | 100 ps of the edge            |
| ``apb_s_pslverr``           |            |                     |        |      |                               |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``apb_s_psel``,             | Output     | ``pclk_s``          | -155   | 8 ps | Forward data 0 to 125 ps      |
| ``apb_s_penable``,          |            |                     | ps     |      | behind ``pclk_s`` (4.2)       |
| ``apb_s_pwrite``,           +------------+---------------------+--------+------+-------------------------------+
| ``apb_s_paddr``,            | Output     | ``apb_feedthrough`` | 9.7 ns | 0    | Forward feedthrough within    |
| ``apb_s_pwdata``            |            |                     |        |      | 300 ps                        |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``pclk_s``                  | Generated clock of ``pclk`` at its pin, divided by 1, latency propagated         |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``presetn`` to its          | Max delay  | None                | 300 ps |      | Asynchronous, no hold check   |
| synchronizer and to         |            |                     |        |      |                               |
| ``presetn_s``               |            |                     |        |      |                               |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``rst_n`` to its            | Max delay  | None                | 500 ps |      | Asynchronous, no hold check   |
| synchronizer                |            |                     |        |      |                               |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``scan_en``,                | Input and  | ``clk``, mean       | 100 ps | 0    | Core chains 0 to 15           |
| ``scan_in[15:0]``,          | output     |                     |        |      |                               |
| ``scan_out[15:0]``          |            |                     |        |      |                               |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+
| ``scan_in[16]``,            | Input and  | ``pclk``, mean      | 100 ps | 0    | APB chain 16                  |
| ``scan_out[16]``            | output     |                     |        |      |                               |
+-----------------------------+------------+---------------------+--------+------+-------------------------------+

The limits of the Annex-SDD specification are 330 ps, 375 ps and 4.5 ns for the three
port groups and 0.8 ns for each feedthrough. The tighter APB figures are its design
targets, which close a stack of eight copies (section 4). The crossings between ``clk``
and ``pclk`` are bounded to 941 ps of data path delay, without clock latency and without
a hold check.

3.1 Hand-off constraints
------------------------

The committed constraints find the reference pin of each clock with a Tcl procedure of the
sign-off tool. The hand-off has one constraint file for each mode and corner instead
(``annex_sdd_func_SS.sdc`` and so on), which gives the arrival at the reference pin as
numbers and reads no other file. It reads in plain OpenSTA with the kit's Liberty and the
hand-off netlist and parasitics. A delay adds the late arrival to its ``-max`` value and
the early arrival to its ``-min`` value, or takes them from it at an output, as the timer
does with the reference pin. The reference pins and their arrivals with derate are
listed below. They are the same in both modes, and each file names them in a comment
with the insertion delay target of its clock (section 2.1). The table gives the figures
of release 1.3; the constraints in release/ name the reference pins and arrivals of the
layouts of their views.

========  ======  =================================================  ======  ======  =======
Clock     Corner  Reference pin                                      Early   Late    Run
========  ======  =================================================  ======  ======  =======
``clk``   SS      ``u_deinterleaver.out_data[33]$_DFF_P_/CLK``       326.99  378.56  Release
``clk``   TT      ``u_deinterleaver.out_data[5]$_DFF_P_/CLK``        248.32  286.20  Release
``clk``   FF      ``u_feeder.bus_a_llr[199]$_DFF_P_/CLK``            203.00  234.94  Release
``pclk``  SS      ``u_config_sender.config_hold[5]$_DFFE_PP_/CLK``   208.58  239.51  Release
``pclk``  TT      ``u_config_sender.config_hold[12]$_DFFE_PP_/CLK``  149.13  170.79  Release
``pclk``  FF      ``u_apb_slave.prdata[9]$_DFF_P_/CLK``              116.65  133.14  Release
========  ======  =================================================  ======  ======  =======

``handoff-sdc`` times every port path of the sign-off's report in this way, at SS and
FF in each mode, and holds each slack within 2 ps of the sign-off's. In the release run
the 3,035 to 3,036 port paths of each mode and corner differ by at most 0.99 ps. The
largest differences lie on the scan inputs that enter a tile directly, which the
sign-off ends at the pin of the tile's Liberty view and the hand-off netlist times into
the tile.

Note that the kit's register libraries put a condition on the clock arcs of the clock
gates, under which OpenSTA passes no edge through a gate whose SE is held at 1. With the
kit's files as they are, every register behind a clock gate is left unclocked in shift
mode. In a run of ``handoff-sdc`` on the release 1.1 layouts with the kit's files as they
are, 1,045 of the 3,001 port paths of that mode found no path. The sign-off reads
those libraries without the condition, and ``handoff-sdc`` reads a copy of them made the
same way (``make kit-libs``). The DSP must do the same to time shift mode.

4 APB stack of eight copies
===========================

4.1 Stack timing
----------------

Eight copies share one APB port of the DSP, with a budget of 4.5 ns in each direction at
the north pins of copy 0 and ``pclk`` at 100 MHz. The longest access is one to copy 7.
A read takes ``pclk`` through seven ``pclk_s`` feedthroughs, the response of copy 7 from
its register, and seven response OR stages back to copy 0, where it must arrive within
10 - 4.5 = 5.5 ns of the ``pclk`` edge. A write takes the forward signals through seven
copies, in each of which they may fall behind ``pclk_s`` by their difference in delay.
Each copy may lag by at most 125 ps with derate, so copy 7 sees its inputs at most
0.875 ns later than its own budget of 4.5 ns (Annex-SDD specification, section 13). Down
the stack the forward signals must never gain on the clock, so that every copy keeps its
own hold margin.

``apb-stack`` chains the arcs of section 2.2 over seven copies, with a derate of 1.05
late and 0.95 early on each, and adds the copy's own response and input paths as the
functional constraints time them. The select of copy 7 enters copy 0 as
``apb_n_psel[7]`` and passes ``psel[7]`` to ``psel[1]`` of the copies above it. The
results for copy 7 are listed below.

=================================================================  ======  ======
Copy 7 at 100 MHz, ps                                              SS      FF
=================================================================  ======  ======
Read, response at the DSP after ``pclk`` (at most 5500)            2139.1  1232.6
Read, earliest response at the DSP (at least 0)                    1690.9  953.8
Write, lag of the inputs gathered over seven copies (at most 875)  661.4   382.3
Write, setup slack of copy 7's input paths                         4010.5  4679.9
Write, hold margin gathered over seven copies (at least 0)         +329.3  +185.4
Write, hold slack of copy 7's input paths                          407.6   227.0
=================================================================  ======  ======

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
Seen from that copy, the data launched by edge n change at D' = D + (t_f - t_c) after
its own edge n. Its budget holds in the same form as this copy's, 0 <= D' <= 4.5 ns plus
its share of the drift, when in every copy, with derate,

    0 <= t_f - t_c <= 0.125 ns

The lower bound keeps D' from going below 0, where the copy below would miss hold. The
upper bound is one seventh of the 0.875 ns of drift that section 4.1 allows at copy 7.
Both bounds compare a path with edge n of ``pclk_s``, the edge that launched its data.
No other edge of ``pclk_s`` bears on a forward path of this copy, because the capture at
edge n + 1 is the copy below's own check.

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

which is the relation above, each side at the corner and derate that make it hardest.
The uncertainty is given back because both edges come from one ``pclk`` edge at the
north pins, so any jitter of that edge is common to data and clock. The virtual clock
serves the feedthrough alone. Its paths into the copy's own registers, and the paths
that the north inputs' ``pclk`` budget would start into the south pins, are false paths,
because the registers are timed by the 4.5 ns budget on ``pclk`` and the feedthrough by
the virtual clock. The pair therefore checks every forward path against its one true
edge and removes no path from timing.

The bound on ``pclk_s`` itself follows from the same checks. The forward paths are held
to 300 ps from pin to pin by their output delay on the virtual clock, and the hold side
puts t_c at or below t_f, so ``pclk_s`` is bounded by them. The lead of 30 to 100 ps
before derate is a design target, kept by the matched chains and measured by
``apb-feedthrough`` (section 2.2). It is not a constraint.

5 Resets
========

Each copy has two reset inputs, both active low and asserted asynchronously. ``rst_n``
resets the core domain on ``clk`` and is driven to each copy on its own. ``presetn``
resets the APB domain on ``pclk`` and passes through to ``presetn_s``, so the DSP's
``presetn`` at copy 0 resets the APB domains of all eight copies. Each domain has one
synchronizer, and its logic enters and leaves reset on clock edges. A pulse of any
length is held by the synchronizer until its clock runs. No port accepts a transfer
while the logic behind it is in reset.

The behaviour at the ports is listed below, with the reset input falling before edge E
and rising before edge F of its own domain's clock (Annex-SDD interface, section 8).

+------------------+------------------------------------------+------------------------------------------+
| Reset            | While in reset                           | After release                            |
+==================+==========================================+==========================================+
| ``rst_n`` alone  | The top's logic is in reset from E + 2   | The beat sampled at F + 4 is the first   |
|                  | to F + 3 and the tiles' from E + 3 to    | accepted, and its output comes at F + 26 |
|                  | F + 4. Beats sampled from E + 2 to F + 3 | with branch 0 and 1 symbols at 0 until   |
|                  | are dropped. ``out_valid``,              | the deinterleaver has filled. The        |
|                  | ``out_data`` and ``out_start`` are 0     | counters start from 0, and the core      |
|                  | from E + 2. APB registers answer, and    | decodes with the default settings until  |
|                  | STATUS shows CORE_READY = 0. Counter     | the register values are sent again       |
|                  | reads and CLEAR end with PSLVERR.        | (CONFIG_PENDING = 1 until then).         |
+------------------+------------------------------------------+------------------------------------------+
| ``presetn``      | The APB logic of every copy is in reset  | An access whose setup phase ends at      |
| alone            | from E + 2 to F + 3. No copy answers,    | F + 4 starts there and completes as the  |
|                  | and the feedthroughs pass. Decoding goes | Annex-SDD interface, section 7, gives,   |
|                  | on with the stamp that the core holds,   | at F + 5 for a plain register. The       |
|                  | and the counters count. A configuration  | registers read their defaults, which are |
|                  | transfer or counter request in flight    | sent to the core and take effect at a    |
|                  | runs to its end in the core.             | codeword boundary.                       |
+------------------+------------------------------------------+------------------------------------------+
| Both             | Each domain as above. Register writes    | Each domain leaves reset on its own, and |
|                  | accepted after the APB release reach the | either may come first. The core accepts  |
|                  | core only after the core release.        | beats from F + 4 of ``clk``, and the APB |
|                  |                                          | logic answers from F + 4 of ``pclk``.    |
|                  |                                          | The core ends on the register values,    |
|                  |                                          | and counter reads and CLEAR end with     |
|                  |                                          | PSLVERR until CORE_READY reads 1.        |
+------------------+------------------------------------------+------------------------------------------+

``presetn`` passes each copy more slowly than ``pclk`` (section 2.2), so a release that
copy 0 sees before its edge F can reach a lower copy after that copy's edge F, which then
leaves reset one edge later. The DSP should start its first access after an APB reset
no earlier than edge F + 5 of copy 0. ``rst_n`` and ``presetn`` are held high while the
chains shift.

The four-state check ``reset-x`` on the RTL saw every control output known from E + 2
in both domains, over 2437 ``clk`` cycles and 227 ``pclk`` cycles. The bench runs of
each reset alone, in mid-traffic, with a transfer in the first cycle after release, and
of both together pass on the RTL and on both netlists in the release run.

6 Power
=======

6.1 Supply pins
---------------

The supply grid of the macro ends in M8 and M9 straps at the DSP's grid pitch of 20 um
for each net. Its pins are listed below, with centres from the lower left corner of the
outline (release run).

=======  =====  ==========  =======  ===================================  ========================
Net      Layer  Direction   Width    Centres                              Pin
=======  =====  ==========  =======  ===================================  ========================
``VSS``  M9     Vertical    1.6 um   x = 4.54 + 20k um, k = 0 to 20       Whole strap, full height
``VDD``  M9     Vertical    1.6 um   x = 14.54 + 20k um, k = 0 to 20      Whole strap, full height
``VSS``  M8     Horizontal  1.6 um   y = 8.2 + 20k um, k = 0 to 7         West and east edges
``VDD``  M8     Horizontal  1.6 um   y = 18.2 + 20k um, k = 0 to 7        West and east edges
=======  =====  ==========  =======  ===================================  ========================

The M9 straps reach the north and south edges at the same x in every copy, so the
straps of stacked copies join. The copy's height of 166.32 um is not a whole number of
pitches, so the M8 pins of copy k + 1 stand 6.32 um lower in the 20 um pitch than those
of copy k. Inside the macro, M7 and M6 straps join M8 to the tiles' M5 grid and to the
SRAMs, with finer straps over the SRAMs (runs annex_sdd-10 and annex_sdd-11).

6.2 Static IR drop
------------------

The static drop limit of 3% of the supply on each rail is shared between the levels,
because the drop inside a tile adds to the drop in the top's grid. The shares and the
drops at the workload's power (section 6.3) are listed below. Each level is fed at its
pins as ideal supplies, the tile at its M5 pins and the top at its M9 pins, so the drop
of the DSP's own grid up to the M9 pins comes on top of the 3%.

=======  ===================  ================  ================  ============
Level    Share                VDD               VSS               Run
=======  ===================  ================  ================  ============
Tile     1.0% (7 mV)          0.209% (1.46 mV)  0.249% (1.74 mV)  Release
Top      2.0% (14 mV)         1.184% (8.29 mV)  1.290% (9.03 mV)  Release
Sum      3.0% (21 mV)         1.393%            1.538%            ``ir-sum``
=======  ===================  ================  ================  ============

6.3 Power at TT
---------------

The power of one copy at TT (0.7 V, 25 C) under the bench's workload is split below. The
workload runs every beat valid at the 941 ps period with mixed noisy and random
codewords and the default settings, over 973.8 ns. The figures are those of the power
report of the development build's run annex_sdd-26 and its table of instances, with the
tile's own power from the tile's sign-off in the same build (sdd_tile-10).

=====================================================  =====  ========  =========
Part                                                   Count  Each, mW  Total, mW
=====================================================  =====  ========  =========
Tiles, the fixed power of the tile's own run           8      3.166     25.33
SRAMs, the assumed power added by the sign-off         10     2.000     20.00
SRAMs, the kit's typical SRAM view at the workload     10     5.862     58.62
Top, its own cells                                                      16.58
Total                                                                   120.53
=====================================================  =====  ========  =========

The top's own cells draw 16.58 mW, against the goal of 17.0 mW (``top_own_power_mw``),
0.34 mW more than at release 1.3, for the broadcast repeaters at the collector's sizes,
their setup repair to 250 ps and the hold repair to 22 ps, which the crosstalk bound asks
for (section 10, runs annex_sdd-23 and annex_sdd-24). A power recovery on the broadcast
lines after their setup repair (Annex-SDD specification, section 16.3) takes back the
sizes that the repair gives beyond the 250 ps. The table below splits them by the
classes of the cell census (Annex-SDD specification, section 15.1), and ``make
power-classes-check`` holds this section to it.

The table below is generated by scripts/power_classes.py from the sign-off's instance
power table of run annex_sdd-26 (TT, the bench's workload) and the routed layout. Classes
follow the cell census of specification section 15.1, with registers taken out of logic.

=============================  ======  ===========  ============  ==========  ========  ======
Class                          Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
=============================  ======  ===========  ============  ==========  ========  ======
Broadcast bus repeaters        2,557   1.148        3.822         0.001       4.971     30.0%
Collector bus repeaters        467     0.111        0.329         0.000       0.440     2.7%
SRAM input repeaters           317     0.076        0.445         0.000       0.521     3.1%
Scan repeaters                 235     0.012        0.040         0.000       0.053     0.3%
Other repeaters                151     0.032        0.091         0.000       0.123     0.7%
Port buffers                   1,366   0.192        0.375         0.000       0.567     3.4%
Hold buffers, input registers  2,045   0.263        0.158         0.000       0.421     2.5%
Hold buffers, other            2,524   0.175        0.361         0.000       0.536     3.2%
APB feedthrough chains         369     0.001        0.002         0.001       0.004     0.0%
Registers                      3,026   3.842        0.560         0.001       4.403     26.6%
Clock tree buffers             249     0.849        1.431         0.001       2.281     13.8%
Clock gates                    4       0.004        0.001         0.000       0.005     0.0%
Logic                          4,507   0.256        1.790         0.001       2.047     12.3%
Tie cells                      717     0.000        0.000         0.000       0.000     0.0%
Spare cells                    1,547   0.209        0.000         0.000       0.210     1.3%
Fill, decap and tap cells      57,848  0.000        0.000         0.000       0.000     0.0%
Top's own cells                77,929  7.170        9.405         0.006       16.580    100.0%
Tiles (eight)                  8       0.000        0.000         0.000       0.000
SRAMs (ten)                    10      57.154       0.175         1.289       58.618
=============================  ======  ===========  ============  ==========  ========  ======

Sign-off figures: power_mw 120.527, macro_power_mw 103.947, difference 16.580 mW. The macro rows above are the
instance table's; the sign-off's macro_power_mw counts its own figures for them.

What makes each class exist and toggle is listed below.

- The broadcast repeaters exist for the length of the bus lines, about one a tile
  pitch, and toggle with the LLR data on every valid beat along the whole line, since
  every tile column sees every beat. Of their 5.33 mW, 3.89 mW is the switching of the
  wire and the pins that they drive.
- The collector and SRAM input repeaters exist for the same reason on the result and
  row wires, and toggle with the decoded data.
- The registers toggle with the clock: 2,097 of them stand behind the four clock gates,
  which open on every valid beat, and most of the rest load on every beat too. Their
  internal power is almost all at the clock pins.
- The clock tree buffers drive the 3,026 register clock pins, the 140 clock pins of the
  spare flops, the eight tile clock pins and the SRAMs' 20 clock pins on every cycle.
- The spare cells draw nothing but the internal power of their flops' clock pins, since
  every input is tied.
- The port buffers exist because every switching port must have one, and the input
  ones toggle with the LLR data.
- The hold cells at the input registers exist for the hold need of the port budgets
  (specification, section 15.1), one or two delay cells a bit, and toggle with the LLR
  data. The other hold cells sit mostly on scan paths, where they toggle with the data
  that the scan path also carries, and at the SRAM inputs.
- Logic includes the drivers of the first segment of each long line, which carry that
  wire's switching.

The tiles' share does not come from their activity in the top's run. The sign-off
counts each tile instance with the fixed power of the tile's own run, which is the
activity of tile 0 under the same workload, so all eight tiles carry the same figure.

The SRAMs' share holds two parts. The sign-off adds the assumed 2 mW of the Annex-SDD
specification, section 14, to each SRAM, and the kit's typical SRAM view gives power of
its own at the workload's activity, almost all of it internal power at the clock pins.
Each SRAM therefore counts the sum of both rows. The drop of section 6.2 uses the same
power for each instance, so it carries each SRAM at that sum, not at the assumed 2 mW.
The SRAM view is a placeholder, so these figures and the total are estimates. The
activity comes from a simulation without cell delays, so glitch power is left out.

At release 1.1 the top's own cells drew 24.14 mW (run annex_sdd-13), with 10.03 mW in
the broadcast repeaters and 2.00 mW in the hold buffers of the input registers. The
router had buffered every net into or over a tile against crosstalk, and padded hold
with small buffers (runs annex_sdd-14 to annex_sdd-17). The router's crosstalk cures
are off at the top since release 1.2. Since release 1.3 the bus repeaters are sized for
the crosstalk bound of section 10 instead.

7 Scan
======

Scan is full scan with mux flops, and one ``scan_en`` serves every chain and the test
enable of every clock gate. In shift, ``scan_en`` is held at 1, ``rst_n`` and
``presetn`` are held high, and ``clk`` and ``pclk`` both run at 10 ns. The SRAMs are not
scanned, and neither are the first flop of every synchronizer and the two asynchronous
flops of each reset synchronizer. The chains are listed below, with the lengths and
polarity that ``scan-shift`` found in the routed netlists of the release run.

===========================  ==========  =====  ============  ======================
Chain                        Port bit    Clock  Flops         Polarity
===========================  ==========  =====  ============  ======================
2t + c, tile t chain c and   0 to 15     clk    1519 (even),  Even chains and chain
a share of the top's                            1520 (odd),   15 invert, the other
``clk`` registers                               1521 (15)     odd chains do not
16, the top's ``pclk``       16          pclk   100           Does not invert
registers
Tile chain 0 and 1           Inside the  clk    1337 and      Chain 0 inverts,
                             tile               1338          chain 1 does not
===========================  ==========  =====  ============  ======================

The macro holds 24,413 scan flops on its chains, and 540 spare flops that are on none
(section 1.5). The shift mode is timed at SS, TT and FF with
the port budgets of section 3. Capture with ``scan_en`` at 0 is timed by the functional
mode. The paths between ``clk`` and ``pclk`` have no hold check in either mode, so a
capture should pulse one clock at a time.

8 Hand-off views
================

``make handoff`` writes the views of the macro from the routed layouts of the top and the
tile in the build, and names the top's run (``HANDOFF_RUN`` of the Makefile) in the
clock latency report and the constraints. At the head of the repository these layouts
are annex_sdd-26 and sdd_tile-10, and release/ holds their views; at release 1.3 they
were annex_sdd-19 and sdd_tile-8. The views are listed below.

====================  =========================================================================
View                  Contents
====================  =========================================================================
LEF abstract          Pins, supply pins (section 6.1), obstructions of the routed macro and its
                      footprint on the OVERLAP layer, with the keep-out open below M6
                      (section 1.4)
GDS                   Routed top with the tile's GDS (``annex_sdd.gds``), and the routed tile
                      alone (``sdd_tile.gds``). Both are streamed with each kit cell drawn once
                      and without time stamps. The kit has no SRAM layout, so the ten SRAMs
                      are empty cells.
Netlist               Routed top and routed tile in one file, the SRAMs as instances, the
                      spare cells with their open outputs (section 1.5)
Liberty, SS, TT, FF   Timing models, written one corner a session without driving cells. All
                      5,988 port arcs lie within 1.1 ps at SS, 0.7 ps at TT and 0.5 ps at FF
                      of the routed macro timed flat, against a limit of 10 ps
                      (``liberty-vs-layout``).
SPEF, SS, TT, FF      Extracted parasitics of the top, and of the tile to be read into each of
                      its eight instances. One set of RC rules serves every corner.
SDC                   One file for each of ``func`` and ``shift`` at SS, TT and FF, with the
                      port constraints (section 3) and the reference arrivals as numbers
                      (section 3.1)
Pin order file        Every signal pin with its edge, position and layer (section 1.2)
Clock latency report  The insertion delay target of each clock pin and corner, and the flat
                      figures as information (section 2.1)
====================  =========================================================================

The text views are committed in release/ of the repository, and release/MANIFEST gives
the size and SHA-256 of all 21 views. A build of the release commit gives every view
byte for byte (``handoff-manifest``).

The SRAM has a typical Liberty view only. It is timed at every corner from that view
with a derate of 10%, and every figure that rests on it is an estimate.

9 Known weaknesses and open items
=================================

In the release run the tile gives SIGNOFF PASS and the top SIGNOFF PASS, with and
without the release bars. The n-well item
of the top's LVS, which failed on annex_sdd-11, passes since annex_sdd-12 (lvs 7 of 7)
and in the release run, after the top's rows took the tiles' tap cell and the GDS stream
drew each kit cell once. The weaknesses that the DSP should know are listed below, each
with its figure.

+----------------------+------------------------------------------------+--------------------+------------------------+
| Item                 | Figure                                         | Run                | Status                 |
+======================+================================================+====================+========================+
| Hold margin at FF    | +12.0 ps in the top (SRAM write address),      | Release, ``flat-   | Met                    |
|                      | +11.9 ps flat and +13.7 ps in the tile         | timing``           |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Feedthrough window   | The window at SS is the worst setup path of    | Section 2.2        | Met                    |
| and ``pclk_s`` lead  | the macro (+28.0 ps). The least lead at FF,    |                    |                        |
|                      | 30.4 ps at the worse edge, lies 0.4 ps above   |                    |                        |
|                      | its 30 ps minimum.                             |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Crosstalk            | The sign-off does not time crosstalk. Under    | Section 10, run    | Met for the top's      |
|                      | the bound of section 10 every class of the top | annex_sdd-19       | classes. Open for the  |
|                      | keeps its margin (+8.7 ps setup at SS, +3.4 ps |                    | tile's own path and    |
|                      | hold at FF), but a path inside every tile      |                    | the screened nets.     |
|                      | reads -14.5 ps flat. Of the 587 nets that must |                    |                        |
|                      | hold still, 389 have over 0.30 of their        |                    |                        |
|                      | capacitance in coupling and need a noise       |                    |                        |
|                      | analysis, which was not run.                   |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| SRAM model           | Placeholder view, typical only. Each SRAM      | Section 6.3        | Estimate until a real  |
|                      | counts about four times the assumed 2 mW in    |                    | SRAM is placed         |
|                      | power and drop, and DRC and LVS take it as its |                    |                        |
|                      | LEF pins.                                      |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Tile power in the    | One fixed figure for every tile, from tile 0's | Section 6.3        | Method of the sign-off |
| top                  | activity                                       |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Monitor placement    | The abstract gives the footprint on the        | Section 1.4        | The DSP's technology   |
|                      | OVERLAP layer, which the kit's technology LEF  |                    | LEF must declare       |
|                      | holds as a comment only. Without it OpenROAD's |                    | OVERLAP.               |
|                      | placement check blocks the whole outline.      |                    |                        |
|                      | ``keepout-route`` routes on M3 and M4 only and |                    |                        |
|                      | connects no supply to the monitor.             |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| M8 pins in a stack   | Their phase steps by 6.32 um from copy to copy | Section 6.1        | Open. The M9 pins line |
|                      |                                                |                    | up.                    |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Shift mode in        | The kit's clock gates carry a condition on     | Section 3.1        | The DSP reads the      |
| OpenSTA              | their clock arcs, under which OpenSTA leaves   |                    | register libraries     |
|                      | every register behind a gate unclocked when    |                    | without it, as the     |
|                      | ``scan_en`` is 1.                              |                    | sign-off does.         |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Static drop          | Supplies ideal at the M9 pins, the DSP's grid  | Section 6.2        | Part of the DSP's      |
|                      | not included                                   |                    | budget                 |
+----------------------+------------------------------------------------+--------------------+------------------------+
| DRC on a sample      | The deck ran on 143 of the top's 714 windows   | Release, seeds     | 0 violations in the    |
|                      | and 36 of the tile's 64 in the release run.    |                    | windows run. 244       |
|                      | Release 1.2 has a new GDS of the top, so the   |                    | windows of the top are |
|                      | seeded runs of release 1.1 no longer count for |                    | unchecked.             |
|                      | it. With eight seeds on the new GDS, 470       |                    |                        |
|                      | windows of the top and all 64 of the tile were |                    |                        |
|                      | checked in all (run records annex_sdd-signoff, |                    |                        |
|                      | section 9, and sdd_tile-signoff). Of the 349   |                    |                        |
|                      | windows that hold top-level cells or wires     |                    |                        |
|                      | below M6, 56 are unchecked, against 19 of 347  |                    |                        |
|                      | at release 1.1. The 87,646 markers of the top  |                    |                        |
|                      | in 16 rules and 10,755 of the tile in 9 rules, |                    |                        |
|                      | which stock blocks also break, are not judged. |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| LVS of the kit       | No device extraction. Metal and vias are       | Release            | Limit of the kit       |
|                      | traced to the cells' pins, and the tiles only  |                    |                        |
|                      | to their pins.                                 |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Corners              | One set of RC rules at SS, TT and FF, with     | Release            | Limit of the kit       |
|                      | 113.6 pF of wire at each                       |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Flat analyses        | 0 of 200,174 cells drive a loaded net without  | ``clock-tree``,    | Within the 1% that the |
|                      | parasitics. The open outputs of the spare      | ``flat-timing``    | checks allow           |
|                      | cells drive no load and are not counted.       |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Equivalence          | Proved with ``scan_en`` at 0 only, the         | Release            | Shift covered by       |
|                      | ``scan_out`` ports not compared                |                    | ``scan-shift``         |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Surviving mutants    | Tile 13 and 105, top 96. Tile 13 and 105 are   | Release, ``formal- | Proved (tile), studied |
|                      | proved unobservable by ``make formal-          | mutants``          | (top), Annex-SDD       |
|                      | mutants``, in functional mode from the state   |                    | verification, section  |
|                      | after reset, under the load spacing that the   |                    | 2                      |
|                      | bench asserts. Top 96 is beyond the bench's    |                    |                        |
|                      | run length.                                    |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Size                 | The routed top places 19,816 cells of its own  | Release            | Closed. The locked     |
|                      | against an estimate of 14,000, for repeaters,  |                    | counts are a ceiling   |
|                      | feedthrough chains, hold and spare cells. The  |                    | on synthesis, not on   |
|                      | locked counts bound synthesis, buffers and     |                    | the routed cells.      |
|                      | ties aside. Synthesis gives 7,455 such cells   |                    |                        |
|                      | in the top (28,000 planned, at most 42,000)    |                    |                        |
|                      | and 19,729 in the tile (48,000 planned, at     |                    |                        |
|                      | most 72,000).                                  |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+
| Spare cells          | Every register lies within 14.8 um of a        | ``spare-reach``,   | Met. The reach of an   |
|                      | cluster (plan 16 um), and every SRAM input pin | specification      | SRAM pin rests on the  |
|                      | within 25.0 um (plan 31 um), since no cell may | section 15.2       | x2 spares.             |
|                      | stand in the SRAMs' routing gaps.              |                    |                        |
+----------------------+------------------------------------------------+--------------------+------------------------+

10 Crosstalk
============

The sign-off times both levels with every extracted coupling capacitance grounded at its
own value and does not time crosstalk. ``make crosstalk`` bounds the effect of coupling
on timing, as the Annex-SDD specification, section 16.1, defines the bound, and
``make crosstalk-loss`` splits the loss of the worst paths. Every figure of this section
comes from these targets on the development layouts sdd_tile-10 and annex_sdd-24 and the
sign-off's parasitics of that build, unless a run is named. Logs and tables are in
build/checks/crosstalk/.

10.1 Timing bound
-----------------

The sign-off's parasitics are read again with each coupling capacitance grounded and
multiplied by a factor (``read_spef -coupling_reduction_factor``): 2 counts every
neighbour switching against the victim, 0 every neighbour switching with it, and 1 is
the sign-off's own reading. Some timers accept the factor and apply any value but 0 as
1 (OpenSTA 3.1.0 and OpenROAD 26Q2 as installed). The timer of the project's checks
(tools/) scales it, and the check fails unless the second count of the coupling adds
between half and twice what the first count adds.

Each level, mode and corner is timed at factors 1, 2 and 0, one thread a session. A
session at factor 2 (setup, SS) or 0 (hold, FF) also reads the clock arrivals of the
other factor, and each path's slack is moved by the change of its capture clock
between the two factors beyond the point where launch and capture part. A port's clock
is the clock path of its reference register. Every endpoint whose slack lies within
the largest capture change of the bound is evaluated, or the check fails as
undecided. The sessions are listed below.

==========  ================================================================  ========
Item        Sessions                                                          Count
==========  ================================================================  ========
Levels      Tile alone with its own constraints, top alone with the tiles     3
            by their Liberty, and flat with both routed netlists
Modes       ``func`` and ``shift``                                            2
Corners     SS and FF, with setup and hold at each                            2
Factors     1, 2 and 0, and the two bound sessions                            5
Run time    About 2.5 min wall on four cores                                  —
==========  ================================================================  ========

The results are listed below, in ps: the worst slack at the sign-off's reading, with
one factor on both clocks, and under the bound.

=====  ======  =============  ============  ============  ============  ============  ============
Level  Corner  Setup,         Setup, one    Setup,        Hold,         Hold, one     Hold,
               nominal        factor        bound         nominal       factor        bound
=====  ======  =============  ============  ============  ============  ============  ============
Tile   SS      +73.4          +44.9         +34.8         +18.4         +6.9          -9.8
Tile   FF      +174.9         +174.0        +168.4        +13.2         +8.2          +1.9
Top    SS      +20.0          +13.1         -19.7         +38.3         +31.2         -2.5
Top    FF      +70.8          +62.0         +42.0         +13.0         +4.1          -15.4
Flat   SS      +20.0          +13.1         -19.7         +38.3         +31.1         -2.1
Flat   FF      +70.8          +62.0         +42.0         +13.2         +4.1          -16.1
=====  ======  =============  ============  ============  ============  ============  ============

The ``shift`` mode reads the same, since its clocks run at 10 ns and its worst paths
are the same. The bound is met in the tile at SS setup and FF hold, and missed in four
places:

- Setup at SS at the top and flat, -19.7 ps, on the forward feedthrough window
  (``apb_n_pwdata[6]`` to ``apb_s_pwdata[6]`` against ``pclk_s``). ``pclk_s`` is the
  capture clock there and shares nothing with the data's launch, so its whole change
  between factors 0 and 2, 31.7 ps, counts.
- Hold at FF at the top and flat, -15.4 and -16.1 ps, on input and SRAM paths whose
  capture clock leaves their reference register's at the register spines. With the
  trunk at the least width this read -34.6 ps (annex_sdd-23).
- Hold at SS at the top, -2.5 ps, and in the tile, -9.8 ps.

At release 1.3, with one factor on both clocks, the top read +8.7 ps of setup and
+3.4 ps of hold and the tile -14.5 ps of setup. Under the present bound, release 1.3
reads tile -29.7, top -16.0 setup and top -32.4 ps hold at FF.

10.2 Where the loss comes from
------------------------------

``make crosstalk-loss`` times the 100 worst setup paths at SS under factor 2 and the 100
worst hold paths at FF under factor 0 again at factor 1 through the same pins, and
splits each path's loss into launch clock, capture clock and data. It shares each
stage's change among the routing layers by the net's coupling on each layer. The split
is of the one-factor bound. Its sums on release 1.3 and on the development layouts are
listed below, in ps over the 100 paths of each level and check.

=====  =====  ===========================  ===========================
Level  Check  Release 1.3: clock, data     annex_sdd-24: clock, data
=====  =====  ===========================  ===========================
Tile   setup  -79.9, +4,811                -44.9, +4,932
Top    setup  -419, +2,523                 -835, +2,663
Flat   setup  +86, +5,370                  -737, +4,551
Top    hold   +238, +936                   +226, +1,921
=====  =====  ===========================  ===========================

On release 1.3 the worst tile path lost 60.2 ps, 57.4 ps of it on its data path, chiefly
two nets of high load from the selection to the extrinsic stage on M4 and M5, and
2.7 ps on the clock, from the unshared stages behind the two clock gates. The tile
paths were therefore mended by drive (sdd_tile-10), and the clock trees took the rule
on every level (specification, section 16.2). Under one factor, the clock trees' skew
change over the whole macro fell from +68.7 ps at release 1.3 to +29.1 ps.

10.3 Glitch analysis
--------------------

The peak-noise analysis of the Annex-SDD specification, section 16.4, is not yet run on
these layouts, so no net is judged by it. ``make crosstalk`` still screens the nets that
must hold still by the share of coupling in their capacitance, against 0.30. A victim
that is not driven takes a step of VDD times that share when every neighbour switches
together, and a driven one less, so the screen bounds a glitch from above and shows none.
On the development layouts it lists 349 of 505 nets, against 389 of 587 at release 1.3.

====================  ===========  ============
Class                 Nets         Over 0.30
====================  ===========  ============
Resets                64           44
Scan enable           251          181
Configuration stamp   126          79
Clock gate enables    64           45
====================  ===========  ============

The list is committed as runs/crosstalk-glitch.txt, generated by ``make crosstalk`` on
sdd_tile-10 and annex_sdd-24. The clock nets are not yet among the screened classes.

10.4 Scope of the bound
-----------------------

What the bound counts and what it leaves out is listed below.

==========================================  ==================================================
Effect                                      In the bound
==========================================  ==================================================
Delay change of a victim from its           Counted through the factor on every coupling
neighbours' switching                       capacitance, at SS and FF, both modes, at three
                                            levels
Clock tree coupling                         Counted on the launching side with the data and
                                            on the capturing side at the other factor, beyond
                                            the point where the two clock paths part
Timing windows of the aggressors            Ignored. Every neighbour is taken to switch at
                                            the worst moment, which is pessimistic.
Aggressors faster than their victim         Not counted beyond the factors of 2 and 0, which
                                            bound the change only where the aggressor is no
                                            faster than the victim
Noise on the waveform                       Not modelled in the timing. The delay comes from
                                            a larger or smaller grounded load.
Coupling across the tile boundary           Not extracted. The top's parasitics see the tile
                                            as an abstract and the tile's see no top wire.
Coupling below 0.1 fF                       Grounded by the extraction at its own value, so
                                            the factor leaves it out.
Neighbours in the DSP                       Not counted. Wires of the DSP over the macro on M8
                                            and M9 carry power only.
==========================================  ==================================================

The bound is a separate figure from the specification's timing limits, which hold for
the sign-off's reading. ``make crosstalk`` fails on the four misses of section 10.1, so
it is not one of the own checks of ``make signoff``. It fails when it cannot read a
parasitics file, finds no net of a class or cannot decide a bound, and ``make
crosstalk-fault`` shows it failing on parasitics without coupling at the top and in the
tile, on a moved capture clock and on too few candidates.
