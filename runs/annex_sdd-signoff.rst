annex_sdd-signoff: whole sign-off of annex_sdd-13 at releases 1.0 and 1.1
=========================================================================

1. Run
------

A clean clone of commit 221a5d4 was built from its own checkout by
``make signoff``: the tile and then the top were synthesized, placed and
routed again, with the same DEF and GDS as sdd_tile-7 and annex_sdd-13.
After the tile's whole run, the top's parasitics were extracted alone to
write the hand-off views, and the top's whole sign-off ran with
``--record``::

    signoff run signoff/annex_sdd.toml -j 7 --record

It took 42.5 min, the DRC deck finishing last, on a machine shared with
other jobs. Its verdict was SIGNOFF PASS with every check passed. The
record check is not applicable in a run that writes the record. Every
committed hand-off view equalled the one just built (rebuilt, 8 of 8),
and the tile's report of the same build gave levels its pass. The same
build was then run with ``--release`` (section 4).

2. Report
---------

The summary lines of the report follow, with notes cut short::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 28 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   13 of 13 items passed, 366 s
    PASS  slack        42 of 42 items passed, 372 s
    PASS  corners      11 of 11 items passed, 377 s
    PASS  crossings    9 of 9 items passed, 497 s
    PASS  rtl          6 of 6 items passed, 631 s
    PASS  lvs          7 of 7 items passed, 656 s
    PASS  macros       11 of 11 items passed, 656 s
    PASS  power        4 of 4 items passed, 696 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  bench        16 of 16 items passed, 980 s
    PASS  coverage     3 of 3 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  clocks       16 of 16 items passed, 1464 s
    PASS  constrained  19 of 19 items passed, 1465 s
    PASS  exceptions   3 of 3 items passed, 1465 s
    PASS  sdc          21 of 21 items passed, 1471 s
    PASS  gatesim      24 of 24 items passed, 1471 s
    PASS  mutants      2 of 2 items passed, 2468 s
            note: survivor 96 (control): rtl/sdd_saturating_counter.sv:28: 'increment != 2'd0' inverted,
              in the logic of u_counters.u_corrected.saturate
    PASS  drc          3 of 3 items passed, 2550 s
            note: the deck ran on 143 of the die's 714 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS annex_sdd: 30 passed; not applicable: frozen, antenna, faults, record

Items of the checks that were open or thin in earlier runs::

    lvs     wells 0 n-wells reach no tap (fill every row)
    slack   output_setup/func/SS 0.021775 ns (at least 0), apb_n_pwdata[10] to apb_s_pwdata[10]
    slack   setup/func/SS 0.1413 ns (at least 0), u_counters.u_uncorrectable.count[2]$_DFFE_PP_/QN to ...count[30]$_DFFE_PP_/D
    slack   hold/func/FF 0.01091 ns (at least 0), u_collector.row_payload[48]$_DFF_P_/QN to u_collector.row_payload[2]$_DFF_P_/SI
    ir      drop/VDD 1.699 % (at most 2), 11.9 mV at hold17134 (0.783, 0.81)
    ir      drop/VSS 1.4321 % (at most 2), 10 mV at load_slew24628 (10.206, 164.7)
    goals   die_area_um2/min 69156 (at least 69155), die_area_um2/max 69156 (at most 69156)

3. Figures
----------

The table sets the main figures against those of the last whole run,
on annex_sdd-11 at commit 4f4c888.

==============================  ====================  ====================
Figure                          annex_sdd-11          annex_sdd-13
==============================  ====================  ====================
Verdict                         SIGNOFF OPEN          SIGNOFF PASS
Open items                      lvs:wells             none
Setup, worst (feedthrough), SS  +20.4 ps              +21.8 ps
Setup, registers, SS            +144.0 ps             +141.3 ps
Hold, FF                        +9.1 ps               +10.9 ps
Hold, SS                        +46.1 ps              +46.1 ps
Clock latency, mean, SS         346.6 ps              343.6 ps
Clock skew, top registers       21.0 ps               21.1 ps
Port registers from the mean    9.1 ps                9.2 ps
Clock pin slew, TT              27.0 ps               26.8 ps
Drop, VDD and VSS               1.72 % and 1.39 %     1.70 % and 1.43 %
DRC markers judged              0                     0
Cells, top, placed              35,980                35,918
Wire length                     666,600 um            665,326 um
Power, workload at TT           127.1 mW              127.1 mW
Lines and branches covered      98.8 % and 97.7 %     98.8 % and 97.7 %
Mutants, all and control        30 of 30, 19 of 20    30 of 30, 19 of 20
Gate-level runs                 24 of 24              24 of 24
==============================  ====================  ====================

The rows of both levels in ``runs/signoff.csv`` were written by this
run and the tile's.

4. Release run
--------------

The same build was then judged with the release bars, in a folder of its
own, so that the record run's reports stay where the own checks read
them::

    signoff run signoff/annex_sdd.toml -j 6 --release --out build/signoff/annex_sdd.release

It was started once the record run had written its report, while the
own checks still ran, and took 54.8 min. Every check passed again with
the same figures, and the record check compared them with the rows that
the record run wrote::

    PASS  drc          3 of 3 items passed, 3282 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS annex_sdd: 31 passed; not applicable: frozen, antenna, faults

5. DRC windows
--------------

The deck runs on 143 of the die's 714 windows of 9.900 x 9.784 um, drawn
toward the windows with the most signal wires; ``--seed`` draws others.
The draw depends only on the routed layout and the seed, and the GDS of
annex_sdd-13 has had the same bytes at both releases (SHA-256
8d841a97...). So the windows of the release 1.0 runs, the whole run and
seeds 1 to 4, were found again: each run was started on the same GDS
with ``-j 1``, its clips were copied once they were written, and it was
stopped before its deck ran. Seed 2, drawn twice, gave the same 143
windows, with clips that differ only in the time stamps of their headers,
and the new windows of the five draws repeat the release 1.0 record: 143,
70, 59, 41 and 31, 344 in all. These windows were checked at release 1.0
with no marker judged, and they are counted as checked here on that
record, since their reports are gone.

Seeds 5 to 48 were then drawn in the same way, and the twelve that
together drew the most windows with top-level cells or wires not yet
checked were run whole on the same GDS, three at a time on 3 jobs each::

    signoff run signoff/annex_sdd.toml --only drc --seed N -j 3 --out build/signoff/annex_sdd.drc-sN

The GDS hash was checked before and after each set of three. Every run
passed, with 0 markers judged and 88,962 to 93,412 markers in the stock
rules, and the clips of each run equal those of its draw. The reports
hold other markers only outside their window, where a clip leaves out
the neighbours of the shapes at its edge, or on the SRAM abstracts' M4
pins, and the check counts neither. One of them, M6.W.5 at
(88.49, 60.24) um in window (8, 6), was held against the whole GDS: it
is a via pad whose M6 wire the clip leaves out. The table lists the runs
in the order in which they were counted.

=======================  ==============================  ========  ===========  ================
Run                      Folder (build/signoff/)         Time      New windows  Checked in all
=======================  ==============================  ========  ===========  ================
Release 1.0, five runs   annex_sdd.drc-draw-s0 to -s4    (drawn)   344          344
Seed 5                   annex_sdd.drc-s5                62.6 min  33           377
Seed 13                  annex_sdd.drc-s13               61.9 min  27           404
Seed 15                  annex_sdd.drc-s15               54.8 min  26           430
Seed 34                  annex_sdd.drc-s34               52.2 min  26           456
Seed 35                  annex_sdd.drc-s35               52.8 min  24           480
Seed 47                  annex_sdd.drc-s47               63.0 min  20           500
Seed 21                  annex_sdd.drc-s21               58.6 min  12           512
Seed 38                  annex_sdd.drc-s38               60.7 min  19           531
Seed 45                  annex_sdd.drc-s45               59.2 min  14           545
Seed 37                  annex_sdd.drc-s37               50.7 min  13           558
Seed 24                  annex_sdd.drc-s24               49.7 min  16           574
Seed 32                  annex_sdd.drc-s32               51.5 min  11           585
=======================  ==============================  ========  ===========  ================

The 143 windows of the release 1.1 record run are those of the whole run
at release 1.0 and add none. ``scripts/drc_windows.py --def`` maps every
clip to its window and classes the windows from the routed DEF. A window
takes the first class, in the order keep-out, east pins, west pins, row
channel, column channel, SRAM region and tile footprint, that covers at
least a quarter of it, or else the class that covers most of it. A window
is required when it holds a top-level cell, or a top-level wire or via
with its width on M1 to M5 or V0 to V5. Over the tiles, 366 windows hold
nothing of the top below M6 but the grid's vias from M6 down to the
tiles' M5 straps, and they are counted apart. The windows checked by
class are listed below.

==============  =======  =======  ==============  =======  ===============  =======
Class           Windows  Checked  Cells or wires  Checked  Grid vias only   Checked
==============  =======  =======  ==============  =======  ===============  =======
Keep-out        4        3        3               2        0                0
East pins       15       15       15              15       0                0
West pins       17       17       17              17       0                0
Row channel     34       34       34              34       0                0
Column channel  80       80       80              80       0                0
SRAM region     100      93       100             93       0                0
Tile footprint  464      343      98              87       366              256
All             714      585      347             328      366              256
==============  =======  =======  ==============  =======  ===============  =======

So 585 of the 714 windows (82%) were checked in all, none with a marker
judged, and 328 of the 347 windows that hold top-level cells or wires
below M6. The 19 left are (41, 15) at the keep-out's edge, seven in the
SRAM region, (36, 1), (37, 0), (37, 1), (37, 3), (37, 14), (37, 15) and
(37, 16), and eleven at the edges of the tiles, (2, 9), (3, 16), (4, 0),
(5, 0), (6, 0), (6, 9), (8, 0), (8, 6), (8, 11), (28, 0) and (32, 9). Of
the 366 tile windows with grid vias only, 110 were not checked. Window
(41, 16), inside the keep-out, holds no top-level shape below M6. The
draw seldom takes a window with few signal wires. Fifteen of the 19 were
drawn by some seed from 0 to 48, but no twelve seeds drew them all, and
(3, 16), (4, 0), (37, 16) and (41, 15) were drawn by none.

6. Not checked
--------------

The kit has no antenna rules, and its LVS traces metal to the cells'
pins without extracting devices, and the tiles only to their pins. The
SRAM has a typical view only, so its paths are estimates, and its power
is what its Liberty and the sign-off's macro setting state. The drop is
judged with the macro's 63 M9 pin shapes of each supply as ideal
sources, not with the DSP's bumps. The own checks that span both levels
are in doc/verification.rst.

7. Release 1.1
--------------

Release 1.1 keeps the layout and changes the hand-off views: the
abstract, the constraints, the clock latency report and the manifest. A
clean clone of the release commit 068ff53, with an empty build folder,
ran ``make signoff`` in 156 min and then ``make signoff-release``, on a
machine shared with other jobs. The top gave the same DEF and the same
GDS bytes as at release 1.0 (SHA-256 8d841a97...), and every hand-off
view equalled release/MANIFEST (21 of 21). The record run::

    signoff run signoff/annex_sdd.toml -j 4 --record

took 74 min and gave SIGNOFF PASS with 30 checks. The rebuilt check now
holds the twelve committed text views, the six constraint files among
them. The top's rows in ``runs/signoff.csv`` came out unchanged::

    PASS  rebuilt      12 of 12 items passed, 10 s
    PASS  lvs          7 of 7 items passed, 444 s
    PASS  slack        42 of 42 items passed, 598 s
    PASS  drc          3 of 3 items passed, 4335 s
    PASS  mutants      2 of 2 items passed, 4442 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS annex_sdd: 30 passed; not applicable: frozen, antenna, faults, record

``make signoff-release`` then ran each level with ``--release`` in its
own folder::

    signoff run signoff/annex_sdd.toml -j 5 --release --out build/signoff/annex_sdd.release

The target was started while the top's record run was still under way:
its first run, the tile's, needs only the tile's record, and the top's
release run began after the top's record run had ended. The tile's run
took 38 min and the top's 62 min, 99.5 min for the target. Every check passed again with the same figures, and the
record check compared them with the rows that the record runs wrote::

    PASS  rebuilt      12 of 12 items passed, 10 s
    PASS  mutants      2 of 2 items passed, 3532 s
    PASS  drc          3 of 3 items passed, 3697 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS annex_sdd: 31 passed; not applicable: frozen, antenna, faults

The own checks of ``make signoff`` passed, 16 of 16, and ``make
own-checks-faults`` in the same build rejected all 16 fault cases in
940 s. Two of the checks decided something at this release:

- ``apb-feedthrough`` now measures each forward arc from a rising and
  from a falling input. At the worse edge, the lead of ``pclk_s`` is
  67.9 to 88.2 ps at SS and 34.9 to 46.7 ps at FF, against 73.2 to 84.1
  and 34.9 to 46.7 ps as release 1.0 reported. The least lead at FF did
  not fall below 30 ps, so the feedthrough cells and the layout stay.
  The slowest arcs at SS grew to 164.2 ps forward and 115.5 ps for the
  response OR, and the read of copy 7 in ``apb-stack`` to 1942.1 ps.
- ``handoff-sdc`` timed the 3,001 port paths of the sign-off's report
  of each mode at SS and FF from the hand-off views in OpenSTA. The
  largest difference was 1.08 ps (hold at SS, ``scan_in[12]`` into tile
  6), where the sign-off ends the path at the tile's Liberty pin. In a
  development run with the kit's register libraries as they are, 1,045
  paths of shift mode found no path, because OpenSTA passes no edge
  through a clock gate whose SE is held at 1. The check reads them
  without that condition, as the sign-off does.

8. Release 1.2
--------------

Release 1.2 lays out the top again for lower power (runs annex_sdd-14 to
annex_sdd-17) and keeps the RTL and the tile. A clean clone of the
release commit 1f85cab, with an empty build folder, ran ``make
signoff`` in 88 min and then ``make signoff-release`` in 53 min, once
each, with 7 jobs. The top's DEF and GDS came out with the same bytes as
annex_sdd-17 in the development build (GDS SHA-256 800ad617...), and
every hand-off view equalled release/MANIFEST (21 of 21). The record
run::

    signoff run signoff/annex_sdd.toml -j 7 --record

took 37 min and gave SIGNOFF PASS with 30 checks, the goal
``top_own_power_mw`` among them::

    PASS  rebuilt      12 of 12 items passed, 9 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  power        4 of 4 items passed, 772 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 2174 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS annex_sdd: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... power_mw=118.16 period_ns=0.941 setup_slack_ns=0.021958 hold_slack_ns=0.01093 ... top_own_power_mw=15.169

The top's rows of ``runs/signoff.csv`` changed as below; the tile's did
not.

=====================  ============  ============
Figure                 Release 1.1   Release 1.2
=====================  ============  ============
power_mw               127.071       118.158
top_own_power_mw       (none)        15.1688
cell_area_um2          4530.01       2243.12
setup_slack_ns         0.021775      0.021958
hold_slack_ns          0.01091       0.01093
wire_length_um         665,326       617,802
=====================  ============  ============

``make signoff-release`` then ran each level with ``--release`` in its
own folder, after the top's record run had ended. The top's run took
35 min and passed every check again, the record check comparing its
figures with the rows just written::

    PASS  rebuilt      12 of 12 items passed, 19 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  mutants      2 of 2 items passed, 2053 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS annex_sdd: 31 passed; not applicable: frozen, antenna, faults

The 17 own checks of ``make signoff`` passed, the new ``power-classes``
among them (15.169 mW over 78,922 instances, equal to the sign-off's
figures), and ``make own-checks-faults`` in the same build rejected all
20 fault cases of the 17 targets in 615 s. ``make power-classes-check`` and ``make cell-census-check``
found the tables of the integration notes (section 6.3) and of the
specification (section 15.1) equal to those generated from this build.

The DRC deck of the record run drew 143 windows of the new GDS, and the
seeded runs of section 5 were started again on it (section 9).

9. DRC windows of release 1.2
-----------------------------

The top's GDS is new at release 1.2 (SHA-256 800ad617...), so the windows
of section 5 no longer count for it. The record run drew 143 windows of
the new GDS, and seeds 1 to 8 were then run whole on the same GDS in the
development build, whose layout has the same bytes, two or three at a
time on 3 jobs each::

    signoff run signoff/annex_sdd.toml --only drc --seed N -j 3 --out build/signoff/annex_sdd.drc-sN

The seeds were taken in order, not chosen by a draw first as in
section 5. Every run passed with 0 markers judged, and 86,272 to 90,110
markers in the rules that stock blocks break too. ``scripts/drc_windows.py
--def`` counts the windows as in section 5:

=======================  ==============================  ========  ===========  ================
Run                      Folder (build/signoff/)         Time      New windows  Checked in all
=======================  ==============================  ========  ===========  ================
Release 1.2 record run   annex_sdd                       36.2 min  143          143
Seed 1                   annex_sdd.drc-s1                52.1 min  76           219
Seed 2                   annex_sdd.drc-s2                49.1 min  61           280
Seed 3                   annex_sdd.drc-s3                45.3 min  46           326
Seed 4                   annex_sdd.drc-s4                47.7 min  36           362
Seed 5                   annex_sdd.drc-s5                50.2 min  36           398
Seed 6                   annex_sdd.drc-s6                48.8 min  32           430
Seed 7                   annex_sdd.drc-s7                46.7 min  24           454
Seed 8                   annex_sdd.drc-s8                47.3 min  16           470
=======================  ==============================  ========  ===========  ================

==============  =======  =======  ==============  =======  ===============  =======
Class           Windows  Checked  Cells or wires  Checked  Grid vias only   Checked
==============  =======  =======  ==============  =======  ===============  =======
Keep-out        4        0        3               0        0                0
East pins       15       11       15              11       0                0
West pins       17       17       17              17       0                0
Row channel     34       33       34              33       0                0
Column channel  80       77       80              77       0                0
SRAM region     100      85       100             85       0                0
Tile footprint  464      247      100             70       364              177
All             714      470      349             293      364              177
==============  =======  =======  ==============  =======  ===============  =======

So 470 of the 714 windows were checked, none with a marker judged, and
293 of the 349 windows that hold top-level cells or wires below M6,
against 328 of 347 on the GDS of release 1.1. The 56 left are three at
the keep-out's edge, four of the east pins, one of the row channel,
three of the column channels, fifteen in the SRAM region and thirty over
the tiles' edges. More seeds, or a draw that picks them first, are
needed to reach the coverage of release 1.1; this was not done at this
release.

10. Release 1.3
---------------

Release 1.3 adds spare clusters to both levels and sizes the top's bus
repeaters, feedthrough inputs and SRAM input hold for the crosstalk bound
(runs sdd_tile-8, annex_sdd-18 and annex_sdd-19). A clean clone of the
release commit 006f992, with an empty build folder, ran ``make
signoff`` in 96 min (exit 0) and then ``make signoff-release`` in
78 min, once each, with 7 jobs. The top's DEF and GDS came out with
the same bytes as annex_sdd-19 in the development build (GDS SHA-256
c40eb5bd...), and every hand-off view equalled release/MANIFEST (21 of
21). The record run took 43 min and gave SIGNOFF PASS with 30 checks::

    PASS  rebuilt      12 of 12 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  slack        42 of 42 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  power        4 of 4 items passed, 970 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  mutants      2 of 2 items passed, 2553 s
    PASS  drc          3 of 3 items passed, 2595 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS annex_sdd: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... power_mw=120.05 period_ns=0.941 setup_slack_ns=0.027953 hold_slack_ns=0.012045 ... top_own_power_mw=16.238

The top's rows of ``runs/signoff.csv`` changed as below.

=====================  ============  ============
Figure                 Release 1.2   Release 1.3
=====================  ============  ============
power_mw               118.158       120.048
top_own_power_mw       15.1688       16.2381
cell_area_um2          2243.12       2615.93
setup_slack_ns         0.021958      0.027953
hold_slack_ns          0.01093       0.012045
synth_cells            7638          7530
wire_length_um         617,802       627,107
=====================  ============  ============

The top's synthesis reads the tile's slow Liberty, so the new tile gave
108 fewer cells there. ``make signoff-release`` then ran each level with
``--release`` in its own folder::

    sdd_tile, 23.6 min:
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    annex_sdd:
    PASS  drc          3 of 3 items passed, 2974 s
    PASS  mutants      2 of 2 items passed, 3220 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS annex_sdd: 31 passed; not applicable: frozen, antenna, faults

The 18 own checks of ``make signoff`` passed, the new ``spare-reach``
among them, and ``make own-checks-faults`` in the same build did not finish before that machine was shut down. Its build went with it; the layouts were built again from the files of commit 3cae40e, whose layout inputs are those of 006f992, to the same bytes (GDS SHA-256 c40eb5bd... and b76a05c2...), and a second ``make signoff`` in that build gave SIGNOFF PASS with 27 and 30 checks and all 18 own checks in 76 min. ``make own-checks-faults`` then passed there, each of the 21 fault cases of the 18 targets rejected, in 366 s.
``make power-classes-check`` and ``make cell-census-check`` found the
tables of the integration notes (section 6.3) and of the specification
(section 15.1) equal to those generated from the development build,
whose layouts have the same bytes.

11. DRC windows of release 1.3
------------------------------

The top's GDS is new at release 1.3 (SHA-256 c40eb5bd...), so the windows
of section 9 no longer count. Seeds were chosen by drawing first with
scripts/drc_draw.py, which starts the sign-off's DRC for a seed, records
the windows that its clips cover once all are written and stops it
before the deck. Seeds 0 to 24 were drawn on the release GDS, at about
5 min a draw on one core, and scripts/drc_windows.py picked, one at a
time, the seed that added the most required windows not yet checked.
The picked seeds were run whole in a copy of the development build whose
files are linked to the same bytes::

    signoff run signoff/annex_sdd.toml --only drc --seed N -j 3 --out build/signoff/annex_sdd.drc-sN

Every run passed with 0 markers judged and 88,393 to 89,992 markers in
the rules that stock blocks break too.

=============================  ========  ============  ================  ==============
Run                            Time      New required  Required checked  All checked
=============================  ========  ============  ================  ==============
Release record run (seed 0)    43.2 min  116           116               143
Seed 3                         48.2 min  63            179               224
Seed 23                        69.9 min  42            221               283
Seed 9                         70.5 min  31            252               336
=============================  ========  ============  ================  ==============

Over the four runs 336 of the 714 windows were checked, none with a
marker judged, and 252 of the 353 windows that hold top-level cells or
wires below M6, against the target of 340. On this GDS 353 windows hold
top-level cells or wires below M6, four more than at release 1.2. The
windows by class are listed below.

==============  =======  =======  ==============  =======  ===============  =======
Class           Windows  Checked  Cells or wires  Checked  Grid vias only   Checked
==============  =======  =======  ==============  =======  ===============  =======
Keep-out        4        0        3               0        0                0
East pins       15       10       15              10       0                0
West pins       17       17       17              17       0                0
Row channel     34       30       34              30       0                0
Column channel  80       72       80              72       0                0
SRAM region     100      65       100             65       0                0
Tile footprint  464      142      104             58       360              84
All             714      336      353             252      360              84
==============  =======  =======  ==============  =======  ===============  =======

Seeds 16, 13 and 4, the next three picks, were started on the same GDS
and stopped after about 12 min, with 4 to 6 of their 143 windows done,
to leave the cores to the release run. They are not counted. Each top
seed took 48 to 70 min on a machine shared with the release run, so the
picks that would have reached 338 of the 353 (21 more seeds) did not
fit. Even all 25 drawn seeds reach only 338: no seed from 0 to 24 draws
the 15 required windows below.

==============  =====================================================================
Class           Windows that no drawn seed reaches
==============  =====================================================================
Keep-out        (41, 15)
SRAM region     (36, 1), (36, 2)
Tile footprint  (3, 16), (4, 0), (5, 0), (5, 16), (6, 0), (6, 9), (8, 0), (8, 3),
                (8, 11), (8, 13), (29, 0), (30, 0)
==============  =====================================================================

The 101 required windows left unchecked are listed by
``scripts/drc_windows.py`` with the command below, run from the
project's root on the release build. Most lie at the die's edges, over
the SRAMs and at the tiles' edges, where the draw, which favours the
windows with the most signal wires, seldom goes::

    python3 scripts/drc_windows.py --def build/annex_sdd/results/asap7/annex_sdd/base/6_final.def \
      --lef <technology, cell, SRAM and tile LEFs> --gds build/annex_sdd/results/asap7/annex_sdd/base/6_final.gds \
      --draws DRAWS/top --target 340 build/signoff/annex_sdd build/signoff/annex_sdd.drc-s3 \
      build/signoff/annex_sdd.drc-s23 build/signoff/annex_sdd.drc-s9

12. DRC windows of release 1.3, second round
--------------------------------------------

The machine of section 11 was shut down, and its build and run folders
went with it. The layouts were built again from the files of commit
3cae40e, whose layout inputs are those of 006f992, and the top's GDS came
out with the same bytes (SHA-256 c40eb5bd...). A second ``make signoff``
there gave SIGNOFF PASS with 27 and 30 checks, its record run drawing
seed 0 again. Seeds 0, 3, 9, 23 and 25 to 219 were drawn on that GDS,
199 draws at about 110 s each to the clips on one core, 6 or 8 side by
side. The draws of seeds 0, 3, 23 and 9 give the window counts of their
runs in section 11 exactly (143, 224, 283 and 336 windows, 252 of them
required), so a draw is the sample that its run checks.
``scripts/drc_windows.py`` picked seeds 43 and 37 from the first 40
draws, then 80, 91, 145, 95, 149, 55 and 190 to pass the target of 340,
then 86, 35, 106, 77, 87 and 122 to reach every required window. Seeds
3, 23 and 9 were run again, so that every window counted has a report in
this build. Each run was::

    signoff run signoff/annex_sdd.toml --only drc --seed N -j J --out build/signoff/annex_sdd.drc-sN

with J = 2 (27 to 32 min) or 1 (54 to 56 min), several side by side, and
each passed with 0 markers judged and 86,019 to 92,418 markers in the
rules that stock blocks break too. The windows of the 19 reports, in the
order they were counted (the command of section 11, with the draws and
these folders)::

    PASS build/signoff/annex_sdd: 143 windows (reports), 143 not checked before, 143 of 714 in all
    PASS build/signoff/annex_sdd.drc-s43: 143 windows (reports), 89 not checked before, 232 of 714 in all
    PASS build/signoff/annex_sdd.drc-s37: 143 windows (reports), 57 not checked before, 289 of 714 in all
    PASS build/signoff/annex_sdd.drc-s80: 143 windows (reports), 49 not checked before, 338 of 714 in all
    PASS build/signoff/annex_sdd.drc-s91: 143 windows (reports), 39 not checked before, 377 of 714 in all
    PASS build/signoff/annex_sdd.drc-s145: 143 windows (reports), 32 not checked before, 409 of 714 in all
    PASS build/signoff/annex_sdd.drc-s95: 143 windows (reports), 32 not checked before, 441 of 714 in all
    PASS build/signoff/annex_sdd.drc-s149: 143 windows (reports), 24 not checked before, 465 of 714 in all
    PASS build/signoff/annex_sdd.drc-s55: 143 windows (reports), 23 not checked before, 488 of 714 in all
    PASS build/signoff/annex_sdd.drc-s190: 143 windows (reports), 19 not checked before, 507 of 714 in all
    PASS build/signoff/annex_sdd.drc-s3: 143 windows (reports), 17 not checked before, 524 of 714 in all
    PASS build/signoff/annex_sdd.drc-s23: 143 windows (reports), 17 not checked before, 541 of 714 in all
    PASS build/signoff/annex_sdd.drc-s9: 143 windows (reports), 17 not checked before, 558 of 714 in all
    PASS build/signoff/annex_sdd.drc-s86: 143 windows (reports), 12 not checked before, 570 of 714 in all
    PASS build/signoff/annex_sdd.drc-s35: 143 windows (reports), 11 not checked before, 581 of 714 in all
    PASS build/signoff/annex_sdd.drc-s106: 143 windows (reports), 10 not checked before, 591 of 714 in all
    PASS build/signoff/annex_sdd.drc-s77: 143 windows (reports), 11 not checked before, 602 of 714 in all
    PASS build/signoff/annex_sdd.drc-s87: 143 windows (reports), 10 not checked before, 612 of 714 in all
    PASS build/signoff/annex_sdd.drc-s122: 143 windows (reports), 8 not checked before, 620 of 714 in all
    windows checked: 620 of 714 (42 x 17 of 9.900 x 9.784 um)

    class             windows  checked  cells or wires  checked  grid vias only  checked
    keep-out                4        3               3        3               0        0
    east-pins              15       15              15       15               0        0
    west-pins              17       17              17       17               0        0
    row-channel            34       34              34       34               0        0
    column-channel         80       80              80       80               0        0
    sram                  100      100             100      100               0        0
    tile                  464      371             104      104             360      267
    all                   714      620             353      353             360      267

So all 353 windows that hold top-level cells or wires below M6 were
checked on the release GDS, against the target of 340, and 620 of the
714, none with a marker judged. Of the 94 windows that no run checked,
93 lie over tiles and hold nothing of the top but the grid's vias from M6
down to the tiles' straps (listed below), and one is the window of the
keep-out that holds nothing of the top. Each of the 94 is drawn by at
least one seed of the 199.

    required windows not checked, with grid vias only: 93
      tile            (2,1) (2,2) (2,3) (3,12) (3,13) (3,15) (4,2) (4,3) (4,5) (4,7) (4,12) (4,13)
                      (4,14) (5,1) (5,11) (6,11) (6,12) (6,13) (6,14) (6,15) (7,1) (7,3) (7,10) (7,11)
                      (7,13) (7,15) (10,15) (11,3) (11,5) (11,13) (11,15) (12,6) (12,12) (12,14) (13,2) (13,3)
                      (13,4) (14,1) (14,3) (15,2) (15,3) (16,2) (19,3) (19,5) (20,14) (21,14) (21,15) (22,14)
                      (23,10) (24,14) (25,6) (25,14) (28,1) (28,2) (28,7) (29,1) (29,2) (29,3) (29,4) (29,5)
                      (29,6) (29,7) (29,10) (29,11) (29,15) (30,1) (30,4) (30,7) (30,11) (31,1) (31,2) (31,3)
                      (31,11) (31,12) (31,13) (31,14) (31,15) (32,4) (32,6) (32,11) (32,14) (33,3) (33,6) (33,7)
                      (33,12) (33,14) (33,15) (34,4) (34,7) (34,10) (34,11) (34,13) (34,15)
    
