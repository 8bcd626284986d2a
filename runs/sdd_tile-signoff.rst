sdd_tile-signoff: whole sign-off of sdd_tile-7
==============================================

1. Run
------

The routed tile of sdd_tile-7 (``6_final.def`` and ``6_final.gds``) was
signed off with every check, from the project's root::

    signoff run signoff/sdd_tile.toml -j 6

The run took 26 min 30 s of wall time on a machine shared with other
jobs. Its verdict was SIGNOFF FAIL, with every layout, timing and
logic check passed and four checks failed. Each of the four now has a
row in ``signoff/pending``.

2. Report
---------

The summary lines of the report follow, with notes cut short::

    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  equiv        5 of 5 items passed, 108 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 286 s
    PASS  corners      11 of 11 items passed, 287 s
    PASS  slack        30 of 30 items passed, 287 s
    PASS  crossings    2 of 2 items passed, 336 s
    PASS  routing      6 of 6 items passed, 778 s
    PASS  bench        4 of 4 items passed, 779 s
    PASS  rtl          6 of 6 items passed, 849 s
            note: not a full proof: 12 of 8172 compare points rest on 20000 random cycles
    PASS  power        3 of 3 items passed, 958 s
    FAIL  coverage     2 of 3 items passed, 1010 s
            fail branches: 82.609 % (at least 90), 19 of 23 covered; not rtl/sdd_extrinsic.sv:97 (cond_else),
              rtl/sdd_lrp_extract.sv:75 (else), rtl/sdd_tile_output.sv:52 (elsif), rtl/sdd_tile_output.sv:55 (if)
    FAIL  gatesim      0 of 2 items passed, 1083 s
            fail synth/test=workload: fails from seed3, ones: %Error: sdd_deinterleaver.sv:69: Assertion failed
              in annex_sdd_tb.dut.u_deinterleaver.plus_one_follows: 'assert' failed.
            fail final/test=workload: fails from seed3, ones: (the same assertion)
    PASS  exceptions   3 of 3 items passed, 1274 s
    PASS  clocks       10 of 10 items passed, 1275 s
    PASS  constrained  19 of 19 items passed, 1275 s
    PASS  sdc          20 of 20 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 1394 s
            note: the deck ran on 36 of the die's 64 windows; --seed draws others
            note: 10755 markers lie in 9 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed, 1582 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sdd_tile: run once with --record, and commit it
    SIGNOFF FAIL sdd_tile (not signed off): 23 passed; failed: coverage, mutants, gatesim, record;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The worst items of the timing checks were these::

    setup/func/SS          0.044623 ns, u_select_stage.q[163]$_DFF_P_/QN to u_extrinsic_stage.q[30]$_DFF_P_/D
    hold/func/FF           0.01 ns, u_select_stage.q[119]$_DFF_P_/QN to u_decode_stage.q[81]$_DFF_P_/SI
    hold/func/SS           0.015966 ns, cw_llr[3] to u_input.u_register.q[3]$_DFF_P_/D
    port_skew/func/SS/clk  0.0037512 ns (at most 0.04705); 0 of 831 port registers over
    slew/func/TT           27.065 ps (at most 60), u_decode_stage.q[48]$_DFF_P_/CLK

3. Figures
----------

The table gives the main figures of the report.

=============================  ==================
Figure                         sdd_tile-7
=============================  ==================
Setup WNS, SS                  +44.6 ps
Hold WNS, FF                   +10.0 ps
Hold WNS, SS                   +16.0 ps
Clock latency, mean at SS      177.0 ps
Clock latency, mean at FF      101.4 ps
Clock skew                     8.2 ps
Port register skew, SS         3.8 ps
Clock pin slew, TT             27.1 ps
Placed cells                   21,848
Cell area                      2898.0 um2
Utilization                    52.6 %
Wire length                    113,846 um
Router violations              0
DRC markers judged             0
Static drop, VDD / VSS         0.13 % / 0.14 %
Power, workload at TT          3.05 mW
=============================  ==================

4. Failing items
----------------

Each failing item stands in ``signoff/pending`` with its figure. None of
them is in the layout.

- ``coverage:branches`` and ``mutants:all`` belong to the testbench. The
  tile is run only by the workload, which reaches no bypass, no
  uncorrectable codeword and no slot without a competitor, and whose
  codewords always hold a magnitude of 0 for the least-reliable search.
- ``gatesim`` fails before the tile is reached. From seed 3 and from all
  ones the top's assertion ``plus_one_follows`` fires at time 0, while
  the top's core reset still holds its random start value. The same runs from
  seeds 1 and 2 pass on both netlists, with all eight tiles as gates.
- ``record`` needs a whole run with ``--record``, which writes the tile's
  row into ``runs/signoff.csv``.

5. Not checked
--------------

The DRC deck ran on 36 of the 64 windows of the die. The kit has no
antenna rules, and its LVS traces metal to the cells' pins without
extracting devices. Timing flat across the macro was not run here, so
the hold margin of 10 ps at FF has still to cover the 4 to 6 ps that
flat timing can lose against the block alone.

The whole run was not repeated with the pending rows in place. A run of
the record check alone took its row as open, and the verdict expected
from a whole run is SIGNOFF OPEN.

6. Runs on the bench of commit 4f4c888
--------------------------------------

The same layout (sdd_tile-7) was run whole twice more at commit 4f4c888,
with the twelve-run bench list and the tile case list of that commit.
The first, with ``--record``, wrote the tile's row of
``runs/signoff.csv`` and failed only on the record check, because the
pending row ``sdd_tile:record`` then had nothing under it. With that row
removed, the second run (27 min on 6 jobs) gave::

    PASS  bench        15 of 15 items passed, 1184 s
    PASS  coverage     3 of 3 items passed, 1333 s
    PASS  gatesim      24 of 24 items passed, 1442 s
    PASS  mutants      2 of 2 items passed, 1645 s
            note: survivor 13 (all): rtl/sdd_clock_gate.sv:12: ... clk inverted at pin CLK of
              u_lrp_search.g_late.g_extract[0].u_found.u_clock_gate.u_icg
            note: survivor 105 (control): rtl/sdd_lrp_search.sv:41: '|cycle[EARLY_LRPS-2:0]' stuck at 1
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sdd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures of section 3 are unchanged. The bench-fed figures of this
run are listed below.

=============================  ==================
Figure                         sdd_tile-7, 4f4c888
=============================  ==================
Lines covered                  98.3 %
Branches covered               95.7 %
Mutants caught, all            29 of 30 (96.7 %)
Mutants caught, control        19 of 20 (95.0 %)
Gate-level runs                24 of 24
Power, workload at TT          3.05 mW
=============================  ==================

The mutant check passes its bars, but the two survivors stand as
weaknesses of the bench (section 7).

7. Survivors
------------

Survivor 13 clocks the found register of the first extraction stage on
the falling edge of ``clk``. Survivor 105 holds the load of the register
of taken positions high in every cycle of the early search. Neither
changed a result of the twelve bench runs.
