annex_sdd-signoff: whole sign-off of the routed top
===================================================

1. Run
------

``signoff run signoff/annex_sdd.toml -j 4`` ran on the layout of
annex_sdd-11 (``build/annex_sdd/results/asap7/annex_sdd/base/6_final.def``
and its GDS with the tile's GDS of sdd_tile-7) in 84 min on 4 jobs,
the DRC deck finishing last, at 79 min. Its verdict::

    SIGNOFF FAIL annex_sdd (not signed off): 21 passed; failed: bench, coverage, gatesim, power, ir, lvs, levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

The testbench was being changed while the run went on: every bench run
stopped on a case file that the bench of that moment named and that no
longer existed, so bench, coverage, gatesim, power, ir and goals failed
with no figure::

    fail run/test=workload,seed=1: BENCH FAIL: 0 directed cases read from tests/cases/covered_symbols.hex ...

Power and drop were therefore judged again on the same layout once the
bench ran, with ``--only power,ir`` (11 min)::

    PASS  power        4 of 4 items passed, 374 s
    PASS  ir           2 of 2 items passed, 637 s
    ir drop/VDD pass 1.7217 % (at most 2), 12.1 mV at hold17165 (0.783, 0.81)
    ir drop/VSS pass 1.3927 % (at most 2), 9.75 mV at _10255_ (10.557, 160.92)

2. Figures
----------

The main figures of the run are listed below.

==============================  ===================================================
Figure                          Value
==============================  ===================================================
Setup, worst                    +20.4 ps at SS, apb_n_paddr[9] to apb_s_paddr[9]
                                (the feedthrough window)
Setup, registers                +144.0 ps at SS
Hold, worst                     +9.1 ps at FF, u_feeder.bus_a_llr[105] to
                                bus_a_llr[89] (scan input)
Feedthrough hold window         +24.2 ps at FF, apb_n_psel[1] to apb_s_psel[0]
Clock latency, mean, SS         346.6 ps (top registers)
Clock skew, top registers       21.0 ps
Port registers from the mean    9.1 ps at SS, against 47.05 ps
Clock pin slew, TT              27.0 ps, against 60 ps
Drop, VDD and VSS               1.72% and 1.39%, against 2%
DRC                             0 violations beyond the stock markers (92,405)
Cells, top                      35,980 placed, 4,535 um2
Cells, all levels               165,395
==============================  ===================================================

Crossings (9 of 9), exceptions, constraints, clocks, electrical, slack
in both modes at SS, TT and FF, equivalence, RTL, structure, mutants
(30 of 30) and the macros' views all passed.

3. Open items
-------------

Three failures are listed in signoff/pending:

- ``lvs:wells`` reports all 1104 n-well strips of the eight tiles (138
  row pairs each, centred on the tile's middle column) as reaching no
  tap. The tiles' taps stand in those strips, and the tile's own run
  passes the item, so the top's check does not see taps inside a block's
  GDS.
- ``levels`` needs a passing tile run on the current RTL; the tile's
  report is FAIL and older than five RTL files.
- ``record`` needs a whole run with ``--record``.

The bench-fed checks are to be judged again in the next whole run, once
the testbench has settled.

4. Whole run on the design of commit 4f4c888
--------------------------------------------

The same layout (annex_sdd-11, with the tile of sdd_tile-7) was run
whole again once the testbench had settled at commit 4f4c888, after the
tile's own run had given SIGNOFF PASS, with ``--record`` and
``-j 4``. The rows ``annex_sdd:levels`` and ``annex_sdd:record`` were
taken out of ``signoff/pending`` for it. It took 87 min, the DRC deck
finishing last::

    PASS  bench        16 of 16 items passed, 1759 s
    PASS  coverage     3 of 3 items passed, 1839 s
    PASS  power        4 of 4 items passed, 952 s
    PASS  ir           2 of 2 items passed, 1980 s
    PASS  gatesim      24 of 24 items passed, 2335 s
    PASS  mutants      2 of 2 items passed, 4592 s
            note: survivor 96 (control): rtl/sdd_saturating_counter.sv:28 ...
            note: survivor 106 (control): rtl/sdd_config_sender.sv:65 ...
    OPEN  lvs          6 of 7 items passed, 674 s
            fail wells: 1104 n-wells reach no tap (fill every row) ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5206 s
            note: the deck ran on 143 of the die's 714 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN annex_sdd (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the n-well item of LVS passed. That item stays open as a
fault of the command (``signoff/pending``), and the own check
``tile-gds`` stands in for it. The record check is not applicable in a
run that writes the record. The figures of section 2 were given again
by this run, now with the bench-fed checks judged.

=============================  ==================================
Figure                         annex_sdd-11, design of 4f4c888
=============================  ==================================
Setup, worst                   +20.4 ps at SS (feedthrough window)
Setup, registers               +144.0 ps at SS
Hold, worst                    +9.1 ps at FF
Drop, VDD and VSS              1.72% and 1.39%, against 2%
Power, workload at TT          127.1 mW (each tile at 3.05 mW)
Lines and branches covered     98.8% and 97.7%
Mutants caught                 30 of 30, control 18 of 20
Gate-level runs                24 of 24
=============================  ==================================

The bench of the next commit adds a sweep of short core resets to run
``test=core_reset``, which catches survivor 106. It was judged with
``--only lock,design,bench,coverage,mutants,gatesim`` at both levels,
not in a whole run (doc/verification.rst, section 2).

5. Bench with the reset sweep
-----------------------------

With the sweep of short core resets in ``test=core_reset``, both levels
were run with ``--only lock,design,bench,coverage,mutants,gatesim``
(``-j 8`` at the top, ``-j 5`` at the tile)::

    annex_sdd  bench 16 of 16, gatesim 24 of 24, coverage 98.8% lines and 97.7% branches,
               mutants 30 of 30 and control 19 of 20 (survivor 96)
    sdd_tile   bench 15 of 15, gatesim 24 of 24, coverage 98.3% lines and 95.7% branches,
               mutants 29 of 30 and control 19 of 20 (survivors 13 and 105)

Throughput and latency are unchanged (272.05 Gb/s, 22 cycles). The
workload run, whose activity gives the power figure, is unchanged.
