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
