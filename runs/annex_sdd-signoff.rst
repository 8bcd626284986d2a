annex_sdd-signoff: whole sign-off of annex_sdd-13 at release 1.0
================================================================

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
toward the windows with the most wires. The DRC check alone was run with
four further seeds on the GDS of annex_sdd-13 (the same bytes as the
release build), each into a folder of its own::

    signoff run signoff/annex_sdd.toml --only drc --seed N -j 3 --out build/signoff/annex_sdd.drc-sN

scripts/drc_windows.py mapped the clips of each run folder to their
windows. Every run passed with no marker judged.

=======================  ========  ===========  ================
Run                      Windows   New windows  Checked in all
=======================  ========  ===========  ================
Whole run (no seed)      143       143          143
Seed 1                   143       70           213
Seed 2                   143       59           272
Seed 3                   143       41           313
Seed 4                   143       31           344
=======================  ========  ===========  ================

So 344 of the 714 windows were checked in all, 48%, every one without a
marker judged. The seeded runs took 42 to 57 min each on 3 or 4 jobs.
The same two first seeds had also been run on annex_sdd-12, before the
feedthrough's delay cells changed, with no marker; those runs are not
counted here.

6. Not checked
--------------

The kit has no antenna rules, and its LVS traces metal to the cells'
pins without extracting devices, and the tiles only to their pins. The
SRAM has a typical view only, so its paths are estimates, and its power
is what its Liberty and the sign-off's macro setting state. The drop is
judged with the macro's 63 M9 pin shapes of each supply as ideal
sources, not with the DSP's bumps. The own checks that span both levels
are in doc/verification.rst.
