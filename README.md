# Annex-SDD

Annex-SDD is the soft-output Chase decoder of the extended Hamming (128,120)
inner code of one 200G lane, hardened on ASAP7 at 1.0625 GHz (941 ps at SS,
0.63 V, 100 C). It takes two codewords of 4-bit LLRs per cycle at its west
edge, decodes each in one of eight hardened tiles (`sdd_tile`, 32 test
patterns each) and gives 240 data bits with a 2-bit reliability for every
10-bit RS symbol per cycle at its east edge, after a three-branch
convolutional deinterleaver held in ten SRAMs in the top (`annex_sdd`).
APB on its own clock programs it and feeds through north to south, so
stacked copies connect by abutment. The function, floorplan and budgets are
in [doc/specification.rst](doc/specification.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst).

![annex_sdd layout](doc/pictures/annex_sdd.png)

**Status: not signed off.** The tile gives SIGNOFF PASS. The top gives
SIGNOFF OPEN: 28 checks pass and the one open item, the n-well item of
LVS, is a fault of the sign-off command, listed in `signoff/pending` with
the own check that stands in for it. The RTL is frozen at commit f8b4c7b.
The figures below come from the whole sign-off runs on the design of
commit 4f4c888 (layouts sdd_tile-7 and annex_sdd-11, rebuilt unchanged from
that commit in a clean clone) and from the own checks on them.

## Targets and results

The table below sets each target of the specification against the last
measured figure and the run that made it. Runs are recorded in `runs/`,
the sign-off runs in runs/sdd_tile-signoff.rst and
runs/annex_sdd-signoff.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 272 Gb/s coded at least | 272.05 Gb/s | bench `test=workload` |
| Decode latency, same in bypass | 28 cycles at most | 22 cycles in every run | bench, all runs |
| Core clock, setup at SS with 5% OCV | 941 ps | tile +44.6 ps, top +20.4 ps (feedthrough window; registers +144.0 ps), flat +20.3 ps | sign-off of sdd_tile-7 and annex_sdd-11, `flat-timing` |
| Hold at SS and FF | met | tile +10.0 ps (FF), top +9.1 ps (FF), flat +32.0 ps (SS) and +9.0 ps (FF) | sign-off, `flat-timing` |
| Clock insertion, clk pin to any flop | 595 ps at most | 374.9 ps (SS), 228.4 ps (FF) | `clock-tree` |
| Clock skew, flat | 100 ps at most | 29.4 ps (SS), 22.0 ps (FF) | `clock-tree` |
| Tile utilization | 52% | 52.6% | sdd_tile-7, `tile-channels` |
| Channels between tiles | 10 um at most | 9.72 um | `tile-channels` |
| Outline | 2.5 : 1, long side east-west | 415.8 x 166.32 um | annex_sdd-11 |
| SLVT share of all cells | 25% at most | 0.71% of 210,764 cells | `slvt-share` |
| APB feedthrough per copy | 0.8 ns at most (design target 0.3 ns) | 161.5 ps forward, 113.9 ps response, pclk_s 75.6 ps leading by 64.5 to 87.6 ps (SS) and 32.0 to 46.3 ps (FF) | `apb-feedthrough` |
| Eight stacked copies at 100 MHz | read within 5.5 ns, hold met | read at 1.94 ns, write hold +279 ps (FF) | `apb-stack` |
| Static IR drop, both levels added | 3% per rail at most | VDD 1.86% (tile 0.13% + top 1.72%), VSS 1.53% (0.14% + 1.39%) | sign-off of both levels, `ir-sum` |
| Liberty models against the routed macro | within 10 ps at SS, TT, FF | within 2.0 ps | `liberty-vs-layout` |
| Coverage, lines and branches | 90% | tile 98.3% and 95.7%, top 98.8% and 97.7% | sign-off |
| Tile cells | about 24,000 | 21,848 (32 test patterns) | sdd_tile-7 |
| Top cells of its own | about 14,000 | 35,980 (with feedthrough, bus and hold buffers) | annex_sdd-11 |


## What is closed and what is open

Closed:

- Specification, interface description and plan review table (doc/), with
  the outline and budgets derived; integration notes for the DSP team.
- Reference model and self-checking testbench of twelve runs, passing on
  the RTL and on both netlists of each level in the simulator of the
  sign-off; its case files are written by tests/cases/make_cases.py.
- RTL at full size: eight tiles of 32 test patterns (chosen at the first
  synthesis as nearest the 24,000-cell estimate), ten SRAMs, feeder,
  collector, deinterleaver, APB block and feedthrough, crossings, reset
  synchronizers, clock gates and scan ports. RTL freeze is declared at
  commit f8b4c7b; later RTL changes need a reason from a report, a review
  or a failing test.
- Both levels placed, routed and streamed to GDS on the designed
  floorplans, with scan chains (2 a tile, 17 at the top), clock trees to
  the plan and the APB feedthrough built as matched chains.
- The tile's sign-off: SIGNOFF PASS, 27 checks, on sdd_tile-7.
- The top's sign-off: 28 checks pass on annex_sdd-11 (timing in both modes
  at SS, TT and FF, drop, DRC on the sampled windows, crossings, gate-level
  simulation, coverage, mutants, levels and goals).
- The project's own checks (doc/verification.rst): all twelve pass on
  sdd_tile-7 and annex_sdd-11 with the reports of the whole runs, and each
  was seen to fail on its fault case.
- The hand-off views (`make handoff`) were written from these layouts.
- The layout picture above is of annex_sdd-11.

Open (each row of `signoff/pending` gives the figure and the cause):

- The top's n-well item of LVS counts the 1104 n-well strips inside the
  eight tiles as untapped, while it traces the tiles only to their pins
  and so sees none of their taps. It is listed as a fault of the command.
  The own check `tile-gds` stands in: every tile in the top's GDS equals
  the tile's own GDS, whose wells pass in the tile's sign-off.
- The top holds about 36,000 cells of its own against the estimate of
  14,000: repeaters of the broadcast buses, the feedthrough chains and
  hold buffers.
- Weaknesses: hold at FF is +9.1 ps at the top and +9.0 ps flat; the lead
  of `pclk_s` at FF is 2.0 ps inside its 30 ps minimum; three mutants
  survive the bench (doc/verification.rst, section 2); the DRC deck ran on
  a sample of windows (36 of 64 in the tile, 143 of 714 at the top); the
  drop is judged with the M9 pins of the macro as ideal supplies.
- The bench change that catches mutant 106 (commit 7ced4bc) was judged
  with the sign-off's lock, design, bench, coverage, mutant and gate-level
  checks at both levels, not in a whole run.


## Building and checking

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), OpenROAD (pictures), Verilator and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every result and may be a link to a larger disk.

| Command | What it does |
|---|---|
| `.ci/run` | What CI runs: lock, design and bench (with coverage and mutants) at both levels, the case files against their generator with a fault case, the tile through placement, its equivalence to the RTL, the early sign-off of both levels, the top through placement, and the floorplan and scan check with its fault case |
| `make function` | Lock, design and bench of both levels |
| `make sdd_tile-place`, `make sdd_tile-route`, `make sdd_tile-views` | The tile through placement, to GDS, and its LEF and Liberty views |
| `make -f tools/annex_sdd.mk annex_sdd-place` | The top through placement on the tile's views |
| `make annex_sdd-layout` | The tile to GDS with its views, then the top to GDS |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off of each level and the own checks |
| `make handoff` | The hand-off views of the macro in build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order and clock latency report |
| `make cases-check` | The testbench's case files against their generator |
| `make check-floorplan` | The placed layouts against the floorplan and scan targets |
| `make own-checks` | The project's own sign-off scripts (see doc/verification.rst) |
| `make pictures` | The layout pictures in doc/pictures |

Open items stand in [signoff/pending](signoff/pending), each with its
figure. Each run that decided something has a record in [runs/](runs/),
with the table of runs in [runs/runs.csv](runs/runs.csv).
