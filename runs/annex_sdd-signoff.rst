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
toward the windows with the most wires; ``--seed`` draws others. The
draw depends only on the GDS and the seed, and the GDS of annex_sdd-13 has
had the same bytes at both releases (SHA-256 8d841a97...). So the windows
of the release 1.0 runs, the whole run and seeds 1 to 4, which the deck
checked with no marker, were found again by starting each of those runs
on the same GDS and reading its clips before its deck ran, and stopping
it. Seed 2, drawn twice, gave the same 143 windows both times, and the
new windows of each draw repeat the release 1.0 record: 143, 70, 59, 41
and 31, 344 in all. Nine further seeds were then run whole on this GDS,
three at a time on 3 jobs each::

    signoff run signoff/annex_sdd.toml --only drc --seed N -j 3 --out build/signoff/annex_sdd.drc-sN

The seeds were chosen by drawing candidates first, in the same way, and
running those that drew the most windows with top-level cells or wires
not yet checked. Each run took 52 to 63 min and passed, with no marker
judged. ``scripts/drc_windows.py`` mapped every clip to its window and
classed the windows from the routed DEF. A window belongs to the narrowest
region that covers at least a quarter of it, in the order keep-out, east
pin region, west pin region, row channel, column channel, SRAM region and
tile footprint. A window is required when it holds a top-level cell or a
top-level wire or via below M6. Over the tiles, most windows hold no
top-level shape below M6 but the vias of the power grid down to the
tiles' M5 straps, and they are counted apart.

=======================  ========  ===========  ================
Run                      Windows   New windows  Checked in all
=======================  ========  ===========  ================
Release 1.0 runs         143 each  344          344
Seed 5                   143       33           377
Seed 13                  143       27           404
Seed 15                  143       26           430
Seed 34                  143       26           456
Seed 35                  143       24           480
Seed 47                  143       20           500
Seed 21                  143       12           512
Seed 38                  143       19           531
Seed 45                  143       14           545
=======================  ========  ===========  ================

The 143 windows of the release 1.1 record run, counted with them, add
none to the 344. The windows checked by class are listed below.

==============  =======  =======  ==============  =======  ===============  =======
Class           Windows  Checked  Cells or wires  Checked  Grid vias only   Checked
==============  =======  =======  ==============  =======  ===============  =======
Keep-out        4        3        3               2        0                0
East pins       15       15       15              15       0                0
West pins       17       17       17              17       0                0
Row channel     34       34       34              34       0                0
Column channel  80       80       80              80       0                0
SRAM region     100      91       100             91       0                0
Tile footprint  464      305      98              80       366              225
All             714      545      347             319      366              225
==============  =======  =======  ==============  =======  ===============  =======

So 545 of the 714 windows (76%) were checked in all, none with a marker
judged. Of the 347 windows that hold top-level cells or wires below M6,
319 were checked. The 28 left are (41, 15) at the keep-out's edge, nine
in the SRAM region, (36, 1), (37, 0), (37, 1), (37, 3), (37, 14), (37, 15),
(37, 16), (38, 11) and (38, 14), and 18 over the tiles, (2, 0), (2, 9),
(3, 16), (4, 0), (5, 0), (6, 0), (6, 9), (8, 0), (8, 3), (8, 6), (8, 11),
(8, 13), (13, 16), (20, 9), (24, 9), (28, 0), (29, 16) and (32, 9). Of the
366 tile windows with grid vias only, 141 were not checked, and one
window, at the keep-out, holds no top-level shape below M6. The runs
stopped after nine of the twelve further seeds that were planned, since
each took about an hour on this shared machine and the release had to
land. The deck draws few windows away from the wires, so the windows
left are mostly those with few shapes.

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
