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

**Status: not signed off.** Both levels have been taken to GDS and
through whole runs of the sign-off command; neither gives SIGNOFF PASS yet.
The tile's misses stand in `signoff/pending` with their figures; the top's
last whole run was still going at this commit. The RTL is
frozen at commit f8b4c7b. The figures below come from commit 3ad5af8 and
the runs named in each row.

## Targets and results

The table below sets each target of the specification against the last
measured figure and the run that made it. Runs are recorded in `runs/`;
sdd_tile-7 is the routed tile and annex_sdd-9 the routed top (figures of the
own checks come from them), and the bench figures from the sign-off bench at
commit b88a892 (bench) and f8b4c7b (RTL).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 272 Gb/s coded at least | 272.05 Gb/s | bench `test=workload` |
| Decode latency, same in bypass | 28 cycles at most | 22 cycles in every run | bench, all runs |
| Core clock, setup at SS with 5% OCV | 941 ps | tile +44.6 ps (sign-off), flat +17.2 ps | sdd_tile-7, `flat-timing` |
| Hold at SS and FF | met | flat +32.0 ps (SS), +7.8 ps (FF) | `flat-timing` |
| Clock insertion, clk pin to any flop | 595 ps at most | 370.8 ps (SS), 224.3 ps (FF) | `clock-tree` |
| Clock skew, flat | 100 ps at most | 31.4 ps (SS), 19.9 ps (FF) | `clock-tree` |
| Tile utilization | 52% | 52.6% | sdd_tile-7, `tile-channels` |
| Channels between tiles | 10 um at most | 9.72 um | `tile-channels` |
| Outline | 2.5 : 1, long side east-west | 415.8 x 166.32 um | annex_sdd-5 |
| SLVT share of all cells | 25% at most | 0.72% of 209,037 cells | `slvt-share` |
| APB feedthrough per copy | 0.8 ns at most (design target 0.3 ns) | 162.1 ps forward, 114.2 ps response, pclk_s 73.5 ps leading by 35.8 to 90.4 ps | `apb-feedthrough` |
| Eight stacked copies at 100 MHz | read within 5.5 ns, hold met | read at 1.90 ns, write hold +297 ps | `apb-stack` |
| Static IR drop, both levels added | 3% per rail at most | tile 0.13% (VDD), 0.14% (VSS); top 2.19% (VSS) on annex_sdd-10, annex_sdd-11 not judged yet | sdd_tile-7 sign-off, annex_sdd sign-off |
| Liberty models against the routed macro | within 10 ps at SS, TT, FF | within 2.0 ps | `liberty-vs-layout` |
| Tile cells | about 24,000 | 21,848 (32 test patterns) | sdd_tile-7 |
| Top cells of its own | about 14,000 | 35,980 (with feedthrough, bus and hold buffers) | annex_sdd-11 |


## What is closed and what is open

Closed:

- Specification, interface description and plan review table (doc/), with
  the outline and budgets derived; integration notes for the DSP team.
- Reference model and self-checking testbench of twelve runs, passing on
  the RTL in the simulator of the sign-off and in the four-state simulator;
  at the top the sign-off's coverage and mutant checks pass.
- RTL at full size: eight tiles of 32 test patterns (chosen at the first
  synthesis as nearest the 24,000-cell estimate), ten SRAMs, feeder,
  collector, deinterleaver, APB block and feedthrough, crossings, reset
  synchronizers, clock gates and scan ports. RTL freeze is declared at
  commit f8b4c7b; later RTL changes need a reason from a report, a review
  or a failing test.
- Both levels placed, routed and streamed to GDS on the designed
  floorplans, with scan chains (2 a tile, 17 at the top), clock trees to
  the plan and the APB feedthrough built as matched chains.
- The project's own checks (doc/verification.rst): ten of eleven pass on
  the routed layouts of sdd_tile-7 and annex_sdd-9.

Open (each row of `signoff/pending` gives the figure and the cause):

- The tile's sign-off (sdd_tile-7) failed coverage, mutants and gate-level
  simulation with a one-run bench list; with all twelve runs coverage and
  mutants pass (CI), gate-level simulation has not been judged again since
  the RTL checks were made to wait for the reset pin, and the record file
  has no tile row yet.
- The top's sign-off: the whole runs on annex_sdd-9 and annex_sdd-10 failed
  the top's drop limit of 2% at the SRAMs (VSS 3.62%, then 2.19%;
  runs/annex_sdd-10.rst and -11.rst). annex_sdd-11 moves the M8 straps and
  adds M7 over the SRAMs, which halves the flow's own estimate, and its
  whole run had not finished at this commit, so the top's other failing
  items are not yet listed in `signoff/pending`. The n-well item of LVS is
  listed as a fault of the command.
- The own IR sum waits for the top's sign-off report; the own checks were
  last run on annex_sdd-9, before the supply straps of annex_sdd-10 and -11.
- The top holds about 36,000 cells of its own against the estimate of
  14,000: repeaters of the broadcast buses, the feedthrough chains and
  hold buffers.


## Building and checking

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), OpenROAD (pictures), Verilator and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every result and may be a link to a larger disk.

| Command | What it does |
|---|---|
| `.ci/run` | What CI runs: lock, design and bench (with coverage and mutants) at both levels, the tile through placement, its equivalence to the RTL, the early sign-off of both levels, the top through placement, and the floorplan and scan check with its fault case |
| `make function` | Lock, design and bench of both levels |
| `make sdd_tile-place`, `make sdd_tile-route`, `make sdd_tile-views` | The tile through placement, to GDS, and its LEF and Liberty views |
| `make -f tools/annex_sdd.mk annex_sdd-place` | The top through placement on the tile's views |
| `make check-floorplan` | The placed layouts against the floorplan and scan targets |
| `make own-checks` | The project's own sign-off scripts (see doc/verification.rst) |
| `make pictures` | The layout pictures in doc/pictures |

Open items stand in [signoff/pending](signoff/pending), each with its
figure. Each run that decided something has a record in [runs/](runs/),
with the table of runs in [runs/runs.csv](runs/runs.csv).
