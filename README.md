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
in [doc/interface.rst](doc/interface.rst), and what the DSP team needs to
place it in [doc/integration.rst](doc/integration.rst).

![annex_sdd layout](doc/pictures/annex_sdd.png)

**Status: release 1.2, signed off.** Both levels give SIGNOFF PASS from
one `make signoff` on a clean checkout of commit 1f85cab: `sdd_tile` with
27 checks and `annex_sdd` with 30, each with `--record`, and again from
`make signoff-release` with `--release` (28 and 31 checks, the record check
included). The top's own cells draw 15.17 mW at TT, against the goal of
17.0 mW and 24.14 mW at release 1.1. All 17 own checks pass on that build,
and each fails on its fault case (20 cases of 17 targets). Nothing stands
in `signoff/pending`. The RTL is frozen at commit f8b4c7b and the tile is as at release 1.0. Every figure below
comes from that run (layouts sdd_tile-7 and annex_sdd-17) unless its row
names another.

## Targets and results

The table below sets each target of the specification against the figure
measured in the release 1.2 run (section Release 1.2) and the check that
made it. The layouts are sdd_tile-7 and annex_sdd-17, rebuilt from a clean
checkout of the release commit.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput | 272 Gb/s coded at least | 272.05 Gb/s | bench `test=workload` |
| Decode latency, same in bypass | 28 cycles at most | 22 cycles in every run | bench, goals |
| Core clock, setup at SS with 5% OCV | 941 ps | tile +44.6 ps, top +22.0 ps (feedthrough window; registers +159.0 ps), flat +21.9 ps | sign-off, `flat-timing` |
| Hold at SS and FF | met | tile +10.0 ps (FF), top +10.9 ps (FF), flat +32.0 ps (SS) and +10.0 ps (FF) | sign-off, `flat-timing` |
| Clock insertion, clk pin to any flop | 595 ps at most | 379.2 ps (SS), 231.7 ps (FF) | `clock-tree` |
| Clock skew, flat | 100 ps at most | 25.2 ps (SS), 15.1 ps (FF) | `clock-tree` |
| Tile utilization | 52% | 52.6% | sign-off, `tile-channels` |
| Channels between tiles | 10 um at most | 9.72 um | `tile-channels` |
| Outline | 415.8 x 166.32 um (2.5 : 1), tile 76.68 x 76.68 um | as targeted, pin order file unchanged | sign-off goals, `handoff-manifest` |
| SLVT share of all cells | 25% at most | 0.78% of 193,365 cells | `slvt-share` |
| APB feedthrough per copy | 0.8 ns at most (design target 0.3 ns) | 166.3 ps forward, 128.8 ps response, pclk_s 82.0 ps (SS), at the worse edge | `apb-feedthrough` |
| Lead of pclk_s over the forward APB outputs, worse edge of each | 30 to 100 ps | 60.4 to 86.2 ps (SS), 33.5 to 49.3 ps (FF) | `apb-feedthrough` |
| Eight stacked copies at 100 MHz | read within 5.5 ns, hold met | read at 2.09 ns (SS), write hold +255.7 ps (FF) | `apb-stack` |
| Static IR drop, both levels added | 3% per rail at most | VDD 1.32% (tile 0.13% + top 1.18%), VSS 1.43% (0.14% + 1.29%) | sign-off, `ir-sum` |
| Liberty models against the routed macro | within 10 ps at SS, TT, FF | 2.0 ps at each corner | `liberty-vs-layout` |
| Hand-off constraints against the sign-off, plain OpenSTA | port slacks within 2 ps at SS and FF, each mode | 1.07 ps largest over 3,029 to 3,036 port paths | `handoff-sdc` |
| Monitor keep-out, 15 x 15 um north-east | no cell, no routing below M6 | none in the layout or the abstract; monitor placed and routed on M4 | `keepout`, `keepout-route` |
| DRC | no marker | 0 judged in every window run: tile 64 of 64 windows, top 470 of 714 (293 of the 349 with top-level cells or wires below M6) | sign-off and seeded DRC runs |
| Coverage, lines and branches | 90% | tile 98.3% and 95.7%, top 98.8% and 97.7% | sign-off |
| Mutants, all and control | 85% and 70% | tile 29/30 and 19/20, top 30/30 and 19/20 | sign-off |
| Power of the top's own cells, workload at TT | 17.0 mW at most (goal `top_own_power_mw`) | 15.17 mW (24.14 mW at release 1.1) | sign-off goals, `power-classes` |
| Power, workload at TT | none set | 118.2 mW, of which 103.0 mW in the tiles and SRAMs | sign-off |
| Tile cells | about 24,000 | 21,848 (32 test patterns) | sign-off, `make cell-census` |
| Top cells of its own | about 14,000 | 18,581 (bus repeaters, port buffers, hold cells; doc/specification.rst, section 15.1) | sign-off, `make cell-census` |

## Release 1.2

Release 1.2 is commit 1f85cab. It keeps the RTL and the tile of the
earlier releases and lays out the top again to cut the power of its own
cells, which at release 1.1 drew as much as all eight tiles. The table of
the sign-off's power report, split by class with the own check
`power-classes`, showed where it went, and each class was taken at its
cause (runs annex_sdd-14 to annex_sdd-17):

- The router's repairs had buffered every net into or over a tile for
  sharp edges against crosstalk, which no limit asks for: about ten
  repeaters on each bus line. With these cures off at the top, the lines
  are buffered for slew and timing alone, about one repeater a tile
  pitch, as their RC asks.
- Hold at the input registers took four or five small buffers a bit,
  because the platform bars the kit's delay cells. The hold repairs now
  take delay cells, one or two a bit, and no longer pad the ends that
  already meet their margin.
- The registers and the clock tree were checked: the registers that
  clock every cycle behind the four clock gates are the ones that load on
  every valid beat, and at most 0.3 mW more could come from gating the
  rest (run annex_sdd-17). No RTL change was made.

The top's own power at TT on the same workload, by class:

| Class | Cells, 1.1 | mW, 1.1 | Cells, 1.2 | mW, 1.2 |
|---|---|---|---|---|
| Broadcast bus repeaters | 11,280 | 10.03 | 2,989 | 4.62 |
| Collector bus repeaters | 3,475 | 1.71 | 1,245 | 0.89 |
| SRAM input repeaters | 3,138 | 2.13 | 525 | 0.67 |
| Scan and other repeaters | 1,780 | 0.50 | 624 | 0.32 |
| Port buffers | 1,326 | 0.65 | 1,364 | 0.69 |
| Hold cells, input registers | 4,485 | 2.00 | 1,668 | 0.35 |
| Hold cells, other | 1,595 | 0.44 | 1,360 | 0.20 |
| APB feedthrough chains | 365 | 0.00 | 371 | 0.00 |
| Registers | 3,023 | 4.22 | 3,023 | 4.26 |
| Clock tree buffers and gates | 197 | 1.99 | 212 | 2.03 |
| Logic and ties | 5,254 | 0.48 | 5,200 | 1.16 |
| All own cells | 35,918 | 24.14 | 18,581 | 15.17 |

Logic rose by 0.68 mW because its drivers now carry the first segment of
each long line. Every other figure is at least as good as at release
1.1: setup +22.0 ps at the top (+21.8) and +21.9 ps flat, hold +10.93 ps
at FF at the top (+10.91) and +10.0 ps flat, the static drop 1.43% at
most (1.83%), and the lead of `pclk_s` inside 30 to 100 ps at both
corners. The tiles now stand on the track grid by script, at
x = 12.000 um and the other positions that the layout has always had,
and the specification gives them (section 11.3). The clock insertion
delay target moved from 343.6 to 352.8 ps for `clk` and from 171.9 to
224.0 ps for `pclk` at SS (doc/integration.rst, section 2.1).

A clean clone of 1f85cab, with an empty build folder, ran `make
signoff` in 88 min (exit 0) and then `make signoff-release` in 53 min,
once each. The top's layout came out byte for byte as annex_sdd-17 of the
development build, and the tile's as sdd_tile-7. The verdicts are listed
below, and their records are in
[runs/sdd_tile-signoff.rst](runs/sdd_tile-signoff.rst) and
[runs/annex_sdd-signoff.rst](runs/annex_sdd-signoff.rst).

| Level | `make signoff` (`--record`) | `make signoff-release` (`--release`) |
|---|---|---|
| sdd_tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| annex_sdd | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

All 17 own checks passed in `make signoff`, and `make own-checks-faults`
in the same build rejected every fault case, 20 cases of 17 targets, in
615 s. Every
hand-off view equalled release/MANIFEST byte for byte (21 of 21), and
the sign-off's rebuilt check passed 12 of 12. `.ci/run` on a clean clone
of a488f99, with an empty HOME, passed its 12 steps in 1026 s, and on a
clean clone of e15fd8e in 979 s. The commits after 1f85cab change only
documents, records and the layout picture, and add the formal checks of
two tile mutants (`formal/`, outside the build, the sign-off and CI).

## Release 1.1

Release 1.1 is commit 068ff53. It keeps the RTL and the layouts of
release 1.0 and corrects the hand-off views, so that the DSP can use them
as delivered:

- The LEF abstract leaves the monitor keep-out open below M6 and gives
  the macro's footprint on the OVERLAP layer; the own checks `keepout` and
  `keepout-route` hold the layout and the abstract to it, and place and
  route a monitor there in OpenROAD.
- The constraints come as one SDC for each mode and corner, with the
  reference clock arrivals as numbers. They read in plain OpenSTA with the
  hand-off views and the kit, and `handoff-sdc` gives the sign-off's port
  slacks from them within 1.08 ps.
- The clock latency report, the SDCs and the integration notes give the
  one insertion delay target for the DSP's clock tree: the mean clock
  arrival over the macro's own registers (`clk` 343.6 ps at SS).
- `apb-feedthrough` takes the lead at the worse edge of every forward
  signal. The least lead at FF stays 34.9 ps, so the layout stays.
- The tile's GDS is streamed like the macro's, and both GDS files are in
  the manifest.

A clean clone of 068ff53, with an empty build folder, ran `make signoff`
in 156 min and `make signoff-release` in 99.5 min, once each, on a
machine shared with other jobs. `make signoff-release` was started while
the top's record run was still under way: its first run, the tile's,
needs only the tile's record, which stood by then, and the top's release
run began after the top's record run had ended. The verdicts are
listed below, and their records are in
[runs/sdd_tile-signoff.rst](runs/sdd_tile-signoff.rst) and
[runs/annex_sdd-signoff.rst](runs/annex_sdd-signoff.rst), sections 8 and
7.

| Level | `make signoff` (`--record`) | `make signoff-release` (`--release`) |
|---|---|---|
| sdd_tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| annex_sdd | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

All 16 own checks passed in `make signoff`, and `make own-checks-faults`
in the same build rejected every fault case, 18 cases of 16 targets, in
940 s. `.ci/run` on another clean clone of 068ff53, with an empty HOME,
passed its 12 steps in 2168 s, run at low priority beside the release
run. Every hand-off view of the
build equalled release/MANIFEST byte for byte (21 of 21), both GDS files
included, and the sign-off's rebuilt check passed 12 of 12. The macro's
GDS, netlist, Liberty and SPEF have the same bytes as at release 1.0.
The commits after 068ff53 change only records, documents, comments and
`scripts/drc_windows.py`, which no build or CI step runs.

## Release 1.0

The section below is kept as the record of release 1.0.


Release 1.0 is commit 221a5d4. A clean clone of it, with an empty build
folder, ran `make signoff` in 97 min (exit 0) on a machine shared with
other jobs: both levels to GDS, the tile's whole sign-off with `--record`,
the top's parasitics and the hand-off views, the top's whole sign-off with
`--record`, and the 13 own checks. Each level was then run with
`--release` in the same build, with the commands of `make signoff-release`
(the tile's beside the top's record run). The verdicts and their records are in
[runs/sdd_tile-signoff.rst](runs/sdd_tile-signoff.rst) and
[runs/annex_sdd-signoff.rst](runs/annex_sdd-signoff.rst).

| Level | `--record` | `--release` |
|---|---|---|
| sdd_tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| annex_sdd | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The hand-off (`make handoff`) holds the macro's GDS and LEF, the netlist
of the top with the tile, Liberty at SS, TT and FF, SPEF of both levels at
each corner, the SDC of each mode, the pin order file and the clock
latency report. The text views are committed in [release/](release/),
which the sign-off holds equal to the rebuilt ones; the GDS, netlist and
SPEF are built, and [release/MANIFEST](release/MANIFEST) gives the size
and SHA-256 of every view, which the own check `handoff-manifest`
compares byte for byte (16 of 16 in the release build). The GDS carries
no time stamps. How to place the macro, its clocks, budgets, resets,
power and scan are in [doc/integration.rst](doc/integration.rst).

## What is closed and what is open

Closed:

- Specification, interface description, plan review, integration
  datasheet and verification notes (doc/), with the outline, budgets and
  measured cell counts derived.
- Reference model and self-checking testbench of twelve runs, passing on
  the RTL and on both netlists of each level; its case files are written
  by tests/cases/make_cases.py.
- RTL at full size: eight tiles of 32 test patterns, ten SRAMs, feeder,
  collector, deinterleaver, APB block and feedthrough, crossings, reset
  synchronizers, clock gates and scan ports.
- Both levels routed and streamed to GDS on the designed floorplans, with
  17 scan chains at the top and 2 a tile, the clock trees to the plan and
  the APB feedthrough as matched chains. Both GDS files draw each kit
  cell once and carry no time stamps (runs/annex_sdd-12.rst,
  runs/annex_sdd-13.rst).
- Sign-off: SIGNOFF PASS at both levels, with and without `--release`.
- Own checks: 17 of 17 pass on the release build, and each failed on its
  fault case (`make own-checks-faults` in the release build).
- Power of the top's own cells: 15.17 mW at TT against the goal of
  17.0 mW, split by class (`power-classes`, doc/integration.rst,
  section 6.3), with 18,581 own cells in place of 35,918.
- Hand-off views, committed text views and manifest, as above: an
  abstract with the keep-out open below M6, stand-alone constraints, one
  clock insertion target.

Open, and weaknesses (doc/integration.rst, section 9, gives each with
its figure):

- Thin margins: hold at FF is +10.9 ps at the top (SRAM write data),
  +10.0 ps in the tile and +10.0 ps flat; the lead of `pclk_s` at FF, at
  the worse edge, is 3.5 ps above its 30 ps minimum; setup at SS is
  +22.0 ps on the APB forward window, which moves with the routes of the
  `pclk` input wire (runs/annex_sdd-15.rst).
- The bus, collector and SRAM input repeaters are placed by the router's
  repair under the slew limit, not by a script of the project's own. Their
  count and spacing match the plan that specification section 15.1 derives
  from the wire's RC, but their layer and size are the router's choice.
- Crosstalk is not analysed. The router's noise cures are off at the top
  since release 1.2, the long lines are buffered for slew and timing
  alone, and the sign-off does not time crosstalk.
- DRC ran on sampled windows at the top. Release 1.2 has a new GDS of
  the top, so the seeded runs of release 1.1 no longer count for it:
  470 of its 714 windows were checked over the release run and eight
  seeded runs on the same GDS, all with no marker, and 293 of the 349
  windows that hold top-level cells or wires below M6
  (runs/annex_sdd-signoff.rst, section 9). The coverage of release 1.1,
  328 of 347 on its GDS, is not reached again. Every one of the tile's 64 windows was
  checked.
- The monitor can only be placed in the keep-out by a placer that reads
  the abstract's OVERLAP footprint. The kit's technology LEF holds that
  layer as a comment, so the DSP's technology LEF must declare it;
  `keepout-route` declares it in a copy. Its route uses M3 and M4 and
  connects no supply to the monitor.
- Shift mode in plain OpenSTA needs the kit's register libraries without
  the condition on the clock gates' clock arcs, as the sign-off reads
  them (`make kit-libs`). With the kit's files as they are, 1,045 of the
  3,001 port paths of shift mode found no path.
- The routed DEF carries the keep-out's placement blockage but not its
  routing obstructions, which stand only in the router's database.
- Three mutants survive the bench (tile 13 and 105, top 96;
  doc/verification.rst, section 2). Tile 13 and 105 are proved
  unobservable, without a depth bound, by `make formal-mutants` (each
  with a fault case, runs/formal-mutants.rst), in functional mode from
  the state after reset and under the top's load spacing, which rests on
  the bench's assertion. Top 96 needs 2^31 events and is not reached.
- The drop is judged with the macro's M9 pins as ideal supplies; one set
  of RC rules serves every corner, so the three SPEFs of a level are
  equal; the SRAM has a typical view only, and the sign-off adds its
  2 mW setting to the 5.86 mW of that view.
- The M8 pins step by 6.32 um from copy to copy in a stack, since the
  outline's height is not a multiple of their 20 um pitch.
- The top holds 18,581 cells of its own against the estimate of 14,000
  (doc/specification.rst, section 15.1). The broadcast lines still
  toggle along their whole length on every beat, although each beat is
  for one tile column; quieting them is an RTL change of the feeder that
  was not made (runs/annex_sdd-17.rst).

## Building and checking

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), KLayout, OpenROAD (pictures and
the keep-out test), OpenSTA, Verilator and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` holds every result and may be a link to a larger disk.

| Command | What it does |
|---|---|
| `.ci/run` | What CI runs, in three groups side by side: lock, design and bench (with coverage and mutants) of each level, and in turn the case files against their generator with a fault case, the tile through placement, its equivalence to the RTL, the early sign-off of both levels, the top through placement, and the floorplan and scan check with its fault case |
| `make function` | Lock, design and bench of both levels |
| `make sdd_tile-place`, `make sdd_tile-route`, `make sdd_tile-views` | The tile through placement, to GDS, and its LEF and Liberty views |
| `make -f tools/annex_sdd.mk annex_sdd-place` | The top through placement on the tile's views |
| `make annex_sdd-layout` | The tile to GDS with its views, then the top to GDS |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off of each level with `--record`, the hand-off views and the own checks |
| `make signoff-release` | Each level's sign-off again with `--release`, after `make signoff` |
| `make handoff` | The hand-off views in build/handoff: GDS of the macro and of the tile, LEF, Liberty at SS, TT and FF, netlist of both levels, SPEF of both levels at each corner, SDC of each mode at each corner, pin order and clock latency report |
| `make release-views` | Copies the text views into release/ and writes release/MANIFEST |
| `make own-checks`, `make own-checks-faults` | The project's own checks (doc/verification.rst), and the fault case of each |
| `make formal-mutants`, `make formal-mutants-fault` | The proofs that tile mutants 13 and 105 cannot be seen at the tile's outputs, and a fault case of each |
| `make kit-libs` | Run-time copies of the kit's register libraries as the sign-off reads them, for timing shift mode in OpenSTA |
| `make cell-census`, `make cell-census-check` | The cell counts by class, and the specification's table against them |
| `make power-classes-check` | The top's own power by class from the sign-off's instance table, against the table of the integration notes |
| `make cases-check` | The testbench's case files against their generator |
| `make check-floorplan` | The placed layouts against the floorplan and scan targets |
| `make -f tools/annex_sdd.mk annex_sdd-picture` | The layout picture above |

Open items stand in [signoff/pending](signoff/pending), each with its
figure; the list is empty at this release. Each run that decided something
has a record in [runs/](runs/), with the table of runs in
[runs/runs.csv](runs/runs.csv) and the sign-off's figures in
[runs/signoff.csv](runs/signoff.csv).
