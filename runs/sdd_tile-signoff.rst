sdd_tile-signoff: whole sign-off of sdd_tile-7 at releases 1.0 and 1.1
======================================================================

1. Run
------

A clean clone of commit 221a5d4 was built from its own checkout by
``make signoff`` (build folder empty, 7 jobs for the sign-off). The
tile was synthesized, placed and routed again, and gave the same DEF as
sdd_tile-7, so the layout keeps that name. Its whole sign-off ran with
``--record``::

    signoff run signoff/sdd_tile.toml -j 7 --record

The sign-off took about 25 min of wall time on a machine shared with
other jobs, and its verdict was SIGNOFF PASS. The record check is not
applicable in a run that writes the record; the rows of the tile in
``runs/signoff.csv`` came out unchanged. The same layout was then run
with ``--release`` (section 4).

2. Report
---------

The summary lines of the report follow, with notes cut short::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  equiv        5 of 5 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   13 of 13 items passed, 197 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  slack        30 of 30 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 223 s
    PASS  crossings    2 of 2 items passed, 326 s
    PASS  routing      6 of 6 items passed, 361 s
    PASS  exceptions   3 of 3 items passed, 660 s
    PASS  constrained  19 of 19 items passed, 660 s
    PASS  clocks       10 of 10 items passed, 660 s
    PASS  sdc          20 of 20 items passed, 662 s
    PASS  rtl          6 of 6 items passed, 758 s
    PASS  coverage     3 of 3 items passed, 836 s
    PASS  bench        15 of 15 items passed, 1134 s
    PASS  gatesim      24 of 24 items passed, 1232 s
    PASS  power        3 of 3 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1338 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1342 s
    PASS  mutants      2 of 2 items passed, 1508 s
            note: survivor 13 (all): rtl/sdd_clock_gate.sv:12: ... clk inverted at pin CLK of
              u_lrp_search.g_late.g_extract[0].u_found.u_clock_gate.u_icg
            note: survivor 105 (control): rtl/sdd_lrp_search.sv:41: '|cycle[EARLY_LRPS-2:0]' stuck at 1
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

3. Figures
----------

The table gives the main figures of the report. They equal those of the
earlier whole runs of sdd_tile-7.

=============================  ==================
Figure                         sdd_tile-7, 221a5d4
=============================  ==================
Setup WNS, SS                  +44.6 ps
Hold WNS, FF                   +10.0 ps
Clock latency, mean at SS      177.0 ps
Clock skew                     8.2 ps
Placed cells                   21,848
Cell area                      2898.0 um2
Utilization                    52.6 %
Wire length                    113,846 um
Router violations              0
DRC markers judged             0
Static drop, VDD / VSS         0.133 % / 0.139 %
Power, workload at TT          3.05 mW
Lines covered                  98.3 %
Branches covered               95.7 %
Mutants caught, all            29 of 30 (96.7 %)
Mutants caught, control        19 of 20 (95.0 %)
Gate-level runs                24 of 24
=============================  ==================

4. Release run
--------------

The same build was then judged with the release bars, in a folder of its
own, so that the record run's reports stay where the own checks read
them::

    signoff run signoff/sdd_tile.toml -j 4 --release --out build/signoff/sdd_tile.release

It took 39 min beside the top's runs. Every check passed again with the
same figures, and the record check compared them with the rows that the
first run wrote::

    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

5. DRC windows
--------------

The deck runs on 36 of the die's 64 windows of 9.585 um, drawn toward
the windows with the most wires, and ``--seed`` draws others. The DRC
check alone was run with further seeds, each into a folder of its own,
on a build of the same DEF whose GDS differs from the release build's
only in the time stamps that the flow writes into the tile's GDS::

    signoff run signoff/sdd_tile.toml --only drc --seed N -j 4 --out build/signoff/sdd_tile.drc-sN

scripts/drc_windows.py reads the clips that each run folder holds and
maps each to its window. Every run passed with no marker judged.

=======================  ========  ===========  ================
Run                      Windows   New windows  Checked in all
=======================  ========  ===========  ================
Whole run (no seed)      36        36           36
Seed 1                   36        14           50
Seed 2                   36        4            54
Seed 3                   36        3            57
Seed 4                   36        0            57
Seed 5                   36        2            59
Seed 14                  36        1            60
Seed 20                  36        3            63
Seed 126                 36        1            64
=======================  ========  ===========  ================

After seed 5 the windows left were on the die's edges, where the draw
rarely falls. Seeds 6 to 156 were therefore screened: each run was
started, the windows of its clips were read once they were written, and
the run was stopped before the deck. For 14 of those seeds the clips were
not all written in time under the machine's load, and they were left.
Seeds 14, 20 and 126 drew windows not yet checked and were run whole,
seed 126 for window (5, 0), the sixth of the bottom row. So every one of
the 64 windows was checked at least once, none with a marker judged.

6. Not checked
--------------

The kit has no antenna rules, and its LVS traces metal to the cells' pins
without extracting devices. Flat timing across the macro is judged by the
own check ``flat-timing`` at the top.

7. Survivors
------------

Survivor 13 clocks the found register of the first extraction stage on
the falling edge of ``clk``. Survivor 105 holds the load of the register
of taken positions high in every cycle of the early search. Neither
changed a result of the twelve bench runs.

8. Release 1.1
--------------

Release 1.1 keeps the layout and changes only how the tile's GDS is
written. The flow's merge wrote time stamps into it, so that two builds
of the same layout differed in their bytes. ``make sdd_tile-route`` now
streams the GDS again from the routed DEF with ``scripts/gds_stream.py``,
as the macro's is, with each kit cell once and no time stamps, and keeps
the flow's file as 6_1_merged.gds. The two files were compared layer by
layer with KLayout, merged and flattened: their XOR was empty on all 32
layers, and both hold 192 cells. The DRC windows of sections 4 and 5,
checked on the flow's file, therefore hold for the streamed one.

A clean clone of the release commit 068ff53, with an empty build folder,
ran ``make signoff`` and then ``make signoff-release``. The tile gave the
same DEF, and its streamed GDS had the same bytes as in the development
build (SHA-256 d29cf621...). The record run::

    signoff run signoff/sdd_tile.toml -j 4 --record

took 41 min beside other jobs and gave SIGNOFF PASS with 27 checks,
lvs 7 of 7 and drc 3 of 3 on the streamed GDS, with the figures of
release 1.0: the tile's rows in ``runs/signoff.csv`` came out unchanged::

    PASS  lvs          7 of 7 items passed, 187 s
    PASS  drc          3 of 3 items passed, 2189 s
    PASS  mutants      2 of 2 items passed, 2454 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``make signoff-release`` then judged the same build with the release
bars, in its own folder::

    signoff run signoff/sdd_tile.toml -j 5 --release --out build/signoff/sdd_tile.release

It took 38 min, beside the top's record run, and every check passed
again, the record check comparing the figures with the rows just
written::

    PASS  drc          3 of 3 items passed, 1999 s
    PASS  mutants      2 of 2 items passed, 2252 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's DRC windows were not run with further seeds at this release.


9. Release 1.2
--------------

Release 1.2 changes the top alone. A clean clone of the release commit
1f85cab, with an empty build folder, ran ``make signoff`` and then ``make
signoff-release`` with 7 jobs. The tile gave the same DEF and GDS bytes
as before (SHA-256 d29cf621...) and the same Liberty views. The record
run took about 24 min and gave SIGNOFF PASS with 27 checks and the
figures of release 1.0, so the tile's rows in ``runs/signoff.csv`` came
out unchanged::

    PASS  lvs          7 of 7 items passed, 134 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release run, in its own folder, took about 19 min::

    PASS  drc          3 of 3 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's DRC windows were not run with further seeds at this release.
All 64 were checked on the same layout (sections 4, 5 and 8).

10. Release 1.3
---------------

Release 1.3 adds the spare clusters to the tile and its hold repair on
global routes (sdd_tile-8). A clean clone of the release commit 006f992,
with an empty build folder, ran ``make signoff`` and then ``make
signoff-release`` with 7 jobs. The tile gave the DEF and GDS of
sdd_tile-8 in the development build byte for byte (GDS SHA-256
b76a05c2...). The record run took about 22 min and gave SIGNOFF PASS
with 27 checks::

    PASS  slack        30 of 30 items passed, 134 s
    PASS  equiv        5 of 5 items passed, 143 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's rows of ``runs/signoff.csv`` changed as below.

=================  ============  ============
Figure             Release 1.2   Release 1.3
=================  ============  ============
cell_area_um2      2898.04       2964.38
power_mw           3.04607       3.14831
setup_slack_ns     0.044623      0.035705
hold_slack_ns      0.01          0.013723
wire_length_um     113,846       115,937
=================  ============  ============

The release run, in its own folder, passed every check again, the
record check comparing 17 figures with the rows just written::

    PASS  drc          3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

11. DRC windows of release 1.3
------------------------------

The tile's GDS is new at release 1.3, so the windows of earlier releases
no longer count. Seeds were chosen by drawing first with
scripts/drc_draw.py, which starts the sign-off's DRC for a seed, records
the windows that its clips cover once all are written and stops it
before the deck. Seeds 0 to 18 and 41 to 206 were drawn on the same GDS,
185 draws, and scripts/drc_windows.py picked the seeds that added the
most windows. Only seed 126 of the 185 drew window (5, 0). The chosen
seeds were run whole, at 3 jobs each, in a copy of the development build
whose files are linked to the same bytes::

    signoff run signoff/sdd_tile.toml --only drc --seed N -j 3 --out build/signoff/sdd_tile.drc-sN

Every run passed with 0 markers judged and 10,820 to 11,562 markers in
the 9 rules that stock blocks break too.

==============================  ========  ===========  ================
Run                             Time      New windows  Checked in all
==============================  ========  ===========  ================
Release record run (seed 0)     18.3 min  36           36
Seed 10                         18.7 min  15           51
Seed 14                         16.0 min  8            59
Seed 16                         15.4 min  3            62
Seed 9                          32.1 min  1            63
Seed 126                        22.6 min  1            64
==============================  ========  ===========  ================

So all 64 windows of the tile's release GDS were checked, none with a
marker judged. The release run drew seed 0 again and added none.

The machine that made these runs was shut down, and their folders went
with its build. The layouts were built again from the files of commit
3cae40e, whose layout inputs are those of 006f992, and the tile's GDS came
out with the same bytes (SHA-256 b76a05c2...). A second ``make signoff``
and the five seeds above were run again there, the seeds side by side at
2 jobs each, in 11.6 to 12.1 min. ``scripts/drc_windows.py`` on the six
reports gave the same windows as before::

    python3 scripts/drc_windows.py --gds build/sdd_tile/results/asap7/sdd_tile/base/6_final.gds \
      --width 76.68 --height 76.68 build/signoff/sdd_tile build/signoff/sdd_tile.drc-s{10,14,16,9,126}

    PASS build/signoff/sdd_tile: 36 windows (reports), 36 not checked before, 36 of 64 in all
    PASS build/signoff/sdd_tile.drc-s10: 36 windows (reports), 15 not checked before, 51 of 64 in all
    PASS build/signoff/sdd_tile.drc-s14: 36 windows (reports), 8 not checked before, 59 of 64 in all
    PASS build/signoff/sdd_tile.drc-s16: 36 windows (reports), 3 not checked before, 62 of 64 in all
    PASS build/signoff/sdd_tile.drc-s9: 36 windows (reports), 1 not checked before, 63 of 64 in all
    PASS build/signoff/sdd_tile.drc-s126: 36 windows (reports), 1 not checked before, 64 of 64 in all
    windows checked: 64 of 64 (8 x 8 of 9.585 x 9.585 um)

Each run passed with 0 markers judged and 10,820 to 11,562 markers in
the rules that stock blocks break too.
