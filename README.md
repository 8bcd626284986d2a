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

**Status: release 1.3 (commit 006f992) is the signed-off release. The
head carries the work toward release 1.4 and the handshakes between the
APB and core domains of the section below, and is not released.** The
development build of e1d8e12 (layouts sdd_tile-10 and annex_sdd-26),
whose views release/ holds, gives SIGNOFF PASS for `sdd_tile` (27
checks) and for `annex_sdd` (30 checks, with `--record`), and all 18 own
checks pass (`make own-checks`), with every bad input of `make
own-checks-faults` rejected. The top's own power is 16.58 mW against its
goal of 17.0 mW. Still open for 1.4: the readings under the crosstalk
bound (`make crosstalk` fails, not an own check), the glitch analysis,
the 35 ps lead of `pclk_s` at FF (34.9 ps), a DRC window campaign and a
clean-checkout release run. The tile's RTL is that of the freeze at
f8b4c7b; the top's APB responder, configuration sender and receiver and
counters carry the handshakes below. Nothing stands in `signoff/pending`.

## APB reset and the core handshakes

No request between the APB and core domains is dropped before its
acknowledge. The APB side's handshake registers and acknowledge
synchronizers have no reset, a handshake in flight at an APB reset runs
to its end without an answer on APB, and the core acknowledges a request
in its own reset (the configuration without a load, a counter access
with the error bit). The specification, sections 7.2, 7.3 and 8.2, the
interface, sections 6 to 8, and the integration notes, section 5, give
the behaviour, and doc/design_review.rst (HS-01 to HS-06) keeps its
review. `presetn` stands on a virtual clock of its own, `apb_reset`, so
that its 300 ps bound to the APB reset synchronizer and to `presetn_s`
holds: at SS on annex_sdd-26 the sign-off's timing gives 251.5 ps of
slack to the synchronizer's clears and 127.6 ps to `presetn_s`.
The bench's runs `apb_reset`, `core_reset`, `double_reset` and
`registers` hold the cases of these handshakes: `clk` stopped through
resets, CLEAR after a reset, restart after a short reset, and
CONFIG_PENDING at S + 7 and S + 8.

The top's broadcast lines are repaired for setup on global routes to
250 ps, and a power recovery on those lines alone follows the repair,
with every other cell held, no buffer under `BUFx6f` or inverter under
`INVx3`, and the 250 ps kept (doc/specification.rst, section 16.3;
runs/annex_sdd-26.rst gives the trials that chose it).

| Figure, build of e1d8e12 (sdd_tile-10, annex_sdd-26) | Value |
|---|---|
| Sign-off, tile / top | SIGNOFF PASS, 27 / SIGNOFF PASS, 30 |
| Setup at SS / hold at FF, top | +23.5 / +13.5 ps |
| Top's own power at TT | 16.58 mW |
| Spare reach, top | 13.7 um |
| Top cells of its own | 20,081 |
| Mutants, top all / control | 30/30, 19/20 |
| Own checks / their faults | 18 of 18 / all rejected |
| Crosstalk bound, top setup SS / hold FF / hold SS | -6.4 / -22.7 / -4.4 ps |

Under the crosstalk bound the worst setup at the top is a forward
feedthrough and the worst hold a scan path out of the feeder into the
collector.

`.ci/run` on a clean clone of 62e96c9, with an empty HOME, passed 12 of
12 steps in 654 s; the commits after it change documents and records
alone.

## Targets and results

The table below sets each target of the specification against the figure
measured in the release 1.3 run (section Release 1.3) and the check that
made it. The layouts are sdd_tile-8 and annex_sdd-19, rebuilt from a clean
checkout of the release commit.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Throughput | 272 Gb/s coded at least | 272.05 Gb/s | bench `test=workload` |
| Decode latency, same in bypass | 28 cycles at most | 22 cycles in every run | bench, goals |
| Core clock, setup at SS with 5% OCV | 941 ps | tile +35.7 ps, top +28.0 ps (feedthrough window), flat +28.0 ps | sign-off, `flat-timing` |
| Hold at SS and FF | met | tile +13.7 ps (FF), top +12.0 ps (FF), flat +40.4 ps (SS) and +11.9 ps (FF) | sign-off, `flat-timing` |
| Clock insertion, clk pin to any flop | 595 ps at most | 389.1 ps (SS), 237.2 ps (FF) | `clock-tree` |
| Clock skew, flat | 100 ps at most | 35.7 ps (SS), 20.4 ps (FF) | `clock-tree` |
| Tile utilization | 52% | 53.8% with the spare cells | sign-off, `tile-channels` |
| Channels between tiles | 10 um at most | 9.72 um | `tile-channels` |
| Outline | 415.8 x 166.32 um (2.5 : 1), tile 76.68 x 76.68 um | as targeted, pin order file unchanged | sign-off goals, `handoff-manifest` |
| SLVT share of all cells | 25% at most | 0.36% of 200,280 cells | `slvt-share` |
| APB feedthrough per copy | 0.8 ns at most (design target 0.3 ns) | 169.9 ps forward, 137.1 ps response, pclk_s 90.4 ps (SS), at the worse edge | `apb-feedthrough` |
| Lead of pclk_s over the forward APB outputs, worse edge of each | 30 to 100 ps | 55.4 to 81.6 ps (SS), 30.4 to 47.3 ps (FF) | `apb-feedthrough` |
| Eight stacked copies at 100 MHz | read within 5.5 ns, hold met | read at 2.14 ns (SS), write hold +227.0 ps (FF) | `apb-stack` |
| Static IR drop, both levels added | 3% per rail at most | VDD 1.39% (tile 0.21% + top 1.18%), VSS 1.54% (0.25% + 1.29%) | sign-off, `ir-sum` |
| Liberty models against the routed macro | within 10 ps at SS, TT, FF | 1.1 ps (SS), 0.7 ps (TT), 0.5 ps (FF) | `liberty-vs-layout` |
| Hand-off constraints against the sign-off, plain OpenSTA | port slacks within 2 ps at SS and FF, each mode | 0.99 ps largest over 3,035 to 3,036 port paths | `handoff-sdc` |
| Monitor keep-out, 15 x 15 um north-east | no cell, no routing below M6 | none in the layout or the abstract; monitor placed and routed on M4 | `keepout`, `keepout-route` |
| DRC | no marker | 0 judged in every window run: tile 64 of 64 windows, top 620 of 714 (353 of the 353 with top-level cells or wires below M6, target 340) | sign-off and seeded DRC runs |
| Spare cells, reach of a patch net | every register within 16 um of a cluster (own plan) | 14.8 um (tile), 14.0 um (top), SRAM input pins 25.0 um (plan 31 um) | `spare-reach` |
| Trial metal-only ECO on the tile | SIGNOFF PASS with frozen and equiv | SIGNOFF PASS, 28 checks; 0 cells added, 4 nets rerouted | sign-off of signoff/sdd_tile_eco_trial.toml |
| Crosstalk bound, coupling twice for setup at SS and none for hold at FF | every class of the top keeps its margin | top +8.7 ps setup, +3.4 ps hold; flat -14.5 ps on a path inside the tile | `make crosstalk` |
| Coverage, lines and branches | 90% | tile 98.3% and 95.7%, top 98.8% and 97.7% | sign-off |
| Mutants, all and control | 85% and 70% | tile 29/30 and 19/20, top 30/30 and 19/20 | sign-off |
| Power of the top's own cells, workload at TT | 17.0 mW at most (goal `top_own_power_mw`) | 16.24 mW (15.17 mW at release 1.2) | sign-off goals, `power-classes` |
| Power, workload at TT | none set | 120.0 mW, of which 103.8 mW in the tiles and SRAMs | sign-off |
| Tile cells | about 24,000 | 22,558 (32 test patterns, 425 spare cells) | sign-off, `make cell-census` |
| Top cells of its own | about 14,000 | 19,816 (bus repeaters, port buffers, hold and spare cells; doc/specification.rst, section 15.1) | sign-off, `make cell-census` |

## Work toward release 1.4 (development, not released)

Release 1.4 is to close signal integrity at both levels. The plan is the
Annex-SDD specification, section 16, reviewed before its first layout
(doc/design_review.rst, SI-01 to SI-21, four of them serious). The head of
the repository holds this work. It is not released: no clean-checkout
release run was made, the DRC windows were not drawn again, and four
readings under the crosstalk bound still miss (below). The figures of this
section come from `make signoff` in the development build of commit
98faaa6 (layouts sdd_tile-10 and annex_sdd-24) unless a row names another;
release/ holds the views of the build of e1d8e12 (annex_sdd-26), whose
figures stand in the section above.

- **Where the bound's loss comes from.** `make crosstalk` now times the tile
  alone too, and its bound takes the capture clock at the other factor
  beyond the point where launch and capture part, as the review asked
  (SI-01). `make crosstalk-loss` splits the loss of the 100 worst paths of
  each level into launch clock, capture clock and data, by net class, clock
  tree level and routing layer. On release 1.3 the tile's worst path lost
  60.2 ps, 57.4 ps of it in its data path and 2.7 ps in its clock
  (doc/integration.rst, section 10.2).
- **Clock routing rule.** Every clock net of both levels, 172 in the tile
  and 248 at the top, is routed at double spacing on M4 to M7, and 47 of the
  top's, its scripted trunk (1.3 mm), at 0.16 um on M6 and M7, the next
  width that the kit allows. The four nets of the `pclk_s` chain keep the
  default rule of the feedthrough chains. No global routing log holds the
  router's message for a rule it dropped, and the routed DEF carries the
  rule on every one of these nets. The tile column taps stay at the least width, since
  there the wide wire broke the rectangle rule of M6 at router seeds 1 and
  3. The rule costs the figures below.

| Cost of the clock rule | Release 1.3 | Development build |
|---|---|---|
| Clock wire on M4 to M7, tile | 3.1 mm (0.25 mm on the tree's rule) | 2.6 mm, all on the rule, blocking 5.2 mm of neighbouring track (2.1% of M4 and M5 over the tile) |
| Clock wire on M4 to M7, top | 4.5 mm (2.2 mm on the tree's rule) | 5.4 mm, all on the rule, 1.3 mm of it at 0.16 um; the rest blocks 8.2 mm of neighbouring track |
| Global route usage, tile / top | 31.4% / 25.7% | 31.8% / 28.3% |
| Global route overflow, tile / top (gcell edges) | 0 / 1,337 | 1 / 2,144, both routed with no violation |
| Wire length, tile / top | 115.9 mm / 627.1 mm | 116.0 mm / 653.0 mm |
| Clock power at TT, tile / top | 0.539 / 2.072 mW | 0.521 / 2.254 mW |
| Cell area | | none added by the rule |

- **Placement.** The top's placement now leaves buffering to the repair
  after it (`GPL_KEEP_OVERFLOW` 0). With the placer's own buffering, half
  of its seeds and a small change of the tile's views swung the placement
  apart (740 to 1,212 mm of wire against 595 mm), and the first layout
  with the clock rule did (runs/annex_sdd-20.rst).
- **Default router seed.** The short at the SRAM read data pin came from
  pin access: the SRAM view leaves V4 open over the west ends of its M4
  rails, 24 nm east of the pins, and the router dropped vias there whose
  M4 ran onto a rail. V4 is blocked over that strip, the seed setting is
  gone, and the top routes with no violation at the default seed and at
  seeds 1 and 3 (runs/annex_sdd-23.rst, runs/annex_sdd-24.rst).
- **Data paths.** The tile's repairs aim at 50 ps of setup slack, which sizes
  the long nets between the selection and extrinsic stages for their
  coupling (sdd_tile-10). The top's broadcast repeaters take the
  collector's sizes and their setup is repaired on global routes to
  250 ps; the SRAM input hold is repaired to 65 ps and other ends to 22 ps
  (annex_sdd-23).
- **Feedthrough lead.** Every forward chain's delay cells take LVT or RVT
  after routing, from the chain's delays at SS and FF on the routed layout,
  aiming 3 ps inside the floors (doc/specification.rst, section 13). The
  least lead at FF rose from 30.4 to 32.7 ps, short of its 35 ps floor.
- **Trial ECO.** The patch applies to the new tile unchanged (same net and
  spare cluster), and `make sdd_tile-eco-trial-signoff` gave SIGNOFF PASS
  with 28 checks, frozen and equiv among them.
- **Glitch analysis.** The peak-noise analysis of the specification,
  section 16.4, was not finished and was not run. `make crosstalk` still
  screens the nets by their share of coupling, which lists 349 of 505 nets
  over 0.30 (runs/crosstalk-glitch.txt), and no net is judged by its noise.

Every figure against release 1.3:

| Figure | Release 1.3 | Development build | Why it moved |
|---|---|---|---|
| Setup at SS, tile / top / flat | +35.7 / +28.0 / +28.0 ps | +73.5 / +20.0 / +20.0 ps | tile: repairs aim at 50 ps; top, 8.0 ps worse: the feedthrough trim lifts the least lead at FF by setting the greatest at SS to 90.8 ps, which takes slack from the forward window (annex_sdd-24) |
| Hold at FF, tile / top / flat | +13.7 / +12.0 / +11.9 ps | +13.2 / +12.0 / +13.2 ps | other ends repaired to 22 ps on global routes at the top |
| Top's own power at TT | 16.24 mW | 16.77 mW | 0.53 mW more: broadcast repeaters at the collector's sizes and repaired to 250 ps, hold cells to 22 ps |
| Static drop, VDD / VSS, both levels | 1.39% / 1.54% | 1.50% / 1.42% | the top's power |
| Clock insertion, flat, SS | 389.1 ps | 412.1 ps | 23.0 ps more: the spaced clock nets at the top took longer routes (clock wire on M6 2.2 to 2.8 mm), and the trunk reaches the tile pins 38 ps later; limit 595 ps |
| Flat skew, SS | 35.7 ps | 47.4 ps | 11.7 ps more: the register branches are balanced on estimates, which do not see the rule, and the tile flops now arrive last; limit 100 ps |
| pclk_s lead, least at SS / FF | 55.4 / 30.4 ps | 62.6 / 32.7 ps | the trim; the FF floor of 35 ps is not reached |
| pclk_s lead, greatest at SS / FF | 81.6 / 47.3 ps | 90.8 / 45.5 ps | the trim; 95 ps at most |
| Liberty against the routed macro | 1.1 ps | 1.6 ps | limit 10 ps |
| Tile cells / top cells | 22,558 / 19,816 | 22,722 / 20,376 | tile: repairs to 50 ps; top: broadcast repair and hold cells |
| Tile utilization | 53.8% | 53.9% | |
| Registers to their nearest spare cluster, tile / top | 14.8 / 14.0 um | 14.8 / 13.8 um | limit 16 um; SRAM input pins 25.0 um |
| Throughput, latency | 272.05 Gb/s, 22 | 272.05 Gb/s, 22 | RTL unchanged |
| Outline, pins, pin order, floorplan, spare plan | | unchanged, pin order file byte-equal | |

Under the crosstalk bound (doc/integration.rst, section 10.1), in ps:

| Level | Setup at SS, bound | Hold at FF, bound | Hold at SS, bound |
|---|---|---|---|
| Tile | +34.8 (release 1.3: -29.7) | +1.9 (+1.7) | -9.8 (+6.8) |
| Top | -19.7 (-16.0) | -15.4 (-32.4) | -2.5 (-7.5) |
| Flat | -19.7 (-29.7) | -16.1 (-45.0) | -2.1 (-42.3) |

`make signoff` in that build gave SIGNOFF PASS for `sdd_tile` (27 checks)
and, for `annex_sdd`, 29 checks passed and `rebuilt` failed, since release/
still held the views of release 1.3. `make handoff` and `make
release-views` then wrote this build's views into release/, and the top's
whole sign-off again, with `--record`, gave SIGNOFF PASS (30 checks). All
18 own checks passed in that build (`make own-checks`), and `make
own-checks-faults` then passed in the same build, every fault case of the 18 targets
rejected, in 336 s. `make crosstalk` fails, as above, and is
not an own check.

`.ci/run` on a clean clone of 635f09f, with an empty HOME, passed 12 of 12
steps in 615 s; the commits after it up to a1d0657 changed the
README alone.

Not done for release 1.4: the peak-noise glitch analysis, the crosstalk
floors at the top and the SS hold floor in the tile, the 35 ps lead at
FF, the DRC window campaign on this GDS (the sign-off's own sample of 143
windows at the top and 36 in the tile passed, each with no marker
judged), and a clean-checkout release run with `make signoff-release`.

## Release 1.3

Release 1.3 is commit 006f992. It keeps the RTL (frozen at f8b4c7b) and
the function, and adds what a chip team checks on every hard macro before
tape-out: spare cells at both levels with a trial metal-only change, a
crosstalk bound, and DRC over more of the top.

- **Spare cells.** Every tile holds 25 clusters and the top 70, of 17
  cells each: three inverters, a buffer, two NAND2 and two NOR2, an AOI22,
  an OAI22, an AO22 as 2:1 mux, an XOR2, a tie-high and a tie-low, two scan
  flops, and the tie cell that holds the spare inputs low. The mix and the
  lattice follow from the fixes that a metal-only change must make and from
  the wire that a patch adds: every register is within 16 um of a cluster,
  where a patch net costs at most 20 ps at SS behind an x1 spare
  (doc/specification.rst, section 15.2). They are inserted by
  flow/common/spares.tcl after global placement, kept from the repairs,
  and counted as a class of the cell census and of the power split.

| Level | Clusters | Cells | Farthest register | Area | Power at TT |
|---|---|---|---|---|---|
| Tile, each | 25 | 425 | 14.8 um | 51.4 um2 (1.7%) | 0.065 mW |
| Top | 70 | 1,190 | 14.0 um (SRAM pins 25.0 um) | 143.9 um2 | 0.151 mW |

  The outline, pins, pin order (file byte-equal), floorplan and clock plan
  are those of release 1.2. The repair settings are too, with three
  additions that a floor or the crosstalk bound asked for: the tile takes
  the top's hold repair on global routes at 18 ps, since the spares took
  its hold at FF from +10.0 to +8.6 ps (sdd_tile-8); the top repairs the
  SRAM inputs to 45 ps of hold and then slew (annex_sdd-19); and the top
  is routed with router seed 2, since the default seed left a short at an
  SRAM pin.

- **Trial metal-only ECO.** eco/metal_eco.tcl rewires placed cells from a
  patch of pin and net rows on a routed database and reroutes only the
  touched nets, as a flow variant of its own. `make sdd_tile-eco-trial`
  put two spare inverters in series into one net of the release tile: 0
  cells added or moved, 4 nets rerouted on M2 to M4, 2.4 s for the stage.
  Its own configuration, signoff/sdd_tile_eco_trial.toml, freezes the base
  layers, pins, pin order, outline, V4 and M5, and the whole sign-off gave
  SIGNOFF PASS with 28 checks, frozen and equiv among them
  ([runs/sdd_tile-eco-trial.rst](runs/sdd_tile-eco-trial.rst)). The trial
  is not released, and `make signoff` does not build it.
- **Crosstalk bound.** `make crosstalk` times the top alone and flat, both
  modes, with every coupling capacitance counted twice for setup at SS and
  not at all for hold at FF (doc/integration.rst, section 10). On the first
  layout with spares four classes lost their margin, and each was mended at
  its cause (annex_sdd-19): the broadcast and collector repeaters one or two
  sizes up, the first cell of each feedthrough chain at its pin, and the SRAM
  inputs repaired to 45 ps of hold. Every class of the top now keeps its
  margin (+8.7 ps setup, +3.4 ps hold), for 0.81 mW. A path inside the tile
  reads -14.5 ps flat under the bound and is not mended. The glitch screen
  lists 389 of 587 nets that must hold still with over 0.30 of their
  capacitance in coupling (runs/crosstalk-glitch.txt); no noise analysis was
  run on them.
- **DRC over the top.** The sign-off checks a sample of 10 um windows, 143
  of the top's 714 and 36 of the tile's 64 a run, and `--seed` draws
  others. Seeds were chosen by drawing first: scripts/drc_draw.py starts
  the sign-off's DRC for a seed, keeps which windows its clips cover and
  stops it before the deck, and scripts/drc_windows.py picks the seeds
  that add the most windows not yet checked. The tile was checked on all
  64 windows (release run and seeds 10, 14, 16, 9 and 126). For the top,
  seeds 0, 3, 9, 23 and 25 to 219 were drawn on the release GDS, 199
  draws, and the picks were run whole: the top was checked on 353 of
  its 353 windows with top-level cells or wires below M6 and on 620
  of 714, in 19 runs on the same GDS, each with no marker judged
  (runs/annex_sdd-signoff.rst, sections 11 and 12, list the runs and the
  windows left).

Every figure against release 1.2, from the release runs of both:

| Figure | Release 1.2 | Release 1.3 | Why it moved |
|---|---|---|---|
| Setup at SS, tile / top / flat | +44.6 / +22.0 / +21.9 ps | +35.7 / +28.0 / +28.0 ps | tile: cells moved for the spares and hold cells (sdd_tile-8); top: feedthrough chains start at the pins |
| Hold at FF, tile / top / flat | +10.0 / +10.9 / +10.0 ps | +13.7 / +12.0 / +11.9 ps | repair on global routes at 18 ps in the tile; SRAM inputs to 45 ps |
| Top's own power at TT | 15.17 mW | 16.24 mW | +0.15 mW spare flops' clock pins, the rest larger bus repeaters |
| Static drop, VDD / VSS, both levels | 1.32% / 1.43% | 1.39% / 1.54% | tile drop 0.13% to 0.25% with its power and cells |
| Clock insertion, flat, SS | 379.2 ps | 389.1 ps | |
| Flat skew, SS | 25.2 ps | 35.7 ps | limit 100 ps |
| Insertion target, clk / pclk, SS | 352.8 / 224.0 ps | 350.6 / 161.4 ps | pclk tree 63 ps shorter (doc/integration.rst, section 2.1) |
| pclk_s lead, SS / FF, least | 60.4 / 33.5 ps | 55.4 / 30.4 ps | first feedthrough cells at the pins slow pclk_s against the data |
| Stack read of copy 7, SS | 2.09 ns | 2.14 ns | limit 5.5 ns |
| Liberty against the routed macro | 2.0 ps | 1.1 ps | |
| Tile cells / top cells | 21,848 / 18,581 | 22,558 / 19,816 | spares, hold cells, larger repeaters |
| Tile utilization | 52.6% | 53.8% | spares |
| Throughput, latency | 272.05 Gb/s, 22 | 272.05 Gb/s, 22 | RTL unchanged |
| Outline, pins, pin order | | unchanged, pin order file byte-equal | |

The lead of `pclk_s` at FF is the thinnest margin, 0.4 ps above its 30 ps
floor. The floors of the release hold: setup +20 ps, hold +10 ps at FF,
own power 17.0 mW, drop 3%, insertion 595 ps, skew 100 ps, lead 30 to
100 ps, Liberty within 10 ps.

A clean clone of 006f992, with an empty build folder, ran `make signoff`
in 96 min (exit 0) and then `make signoff-release` in 78 min, once each,
with 7 jobs. The tile and the top came out byte for byte as sdd_tile-8
and annex_sdd-19 of the development build, DEF and GDS. Their records are
in [runs/sdd_tile-signoff.rst](runs/sdd_tile-signoff.rst) and
[runs/annex_sdd-signoff.rst](runs/annex_sdd-signoff.rst).

| Level | `make signoff` (`--record`) | `make signoff-release` (`--release`) |
|---|---|---|
| sdd_tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| annex_sdd | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

All 18 own checks passed in `make signoff`, the new `spare-reach` among
them, and `make own-checks-faults` in the same build did not finish before that machine was shut down. Its build went with it; the layouts were built again from the files of commit 3cae40e, whose layout inputs are those of 006f992, to the same bytes (GDS SHA-256 c40eb5bd... and b76a05c2...), and a second `make signoff` in that build gave SIGNOFF PASS with 27 and 30 checks and all 18 own checks in 76 min. `make own-checks-faults` then passed there, each of the 21 fault cases of the 18 targets rejected, in 366 s. Every
hand-off view equalled release/MANIFEST byte for byte (21 of 21), and the
sign-off's rebuilt check passed 12 of 12. `.ci/run` on a clean clone of 3cae40e, with an empty HOME, passed 12 of 12 steps in 1519 s; the commits after it change documents, records and the DRC scripts, which CI does not run.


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
- Sign-off: SIGNOFF PASS at both levels, with and without `--release`, at
  release 1.3, and SIGNOFF PASS at both levels in the development build of
  the release 1.4 work (e1d8e12).
- Own checks: 18 of 18 pass on the release 1.3 build and on the
  development build of e1d8e12, and each failed on its fault case.
- Power of the top's own cells: 16.58 mW at TT in the development build
  of e1d8e12 (16.24 mW at release 1.3) against the goal of 17.0 mW, split by class
  (`power-classes`, doc/integration.rst, section 6.3).
- Spare cells at both levels, with every register within 16 um of a
  cluster (`spare-reach`), and a metal-only ECO stage (eco/) whose trial
  on the tile gives SIGNOFF PASS with frozen and equiv.
- Crosstalk bound at three levels, with the capture clock on the other
  side and a loss split of the worst paths (doc/integration.rst, section
  10). The tile meets it for setup at SS and hold at FF. Clock nets of both
  levels run at double spacing, the top's trunk at 0.16 um.
- The top routes clean at the router's default seed and at seeds 1 and 3,
  since V4 is blocked over the SRAM rails' ends, and its placement no longer
  swings apart with the seed.
- DRC on all 64 windows of the tile, and on 353 of the top's 353
  windows with top-level cells or wires below M6 (target 340) and
  620 of its 714, every run with no marker judged, on the GDS of release
  1.3. The development build's GDS passed the sign-off's own sample only.
- Hand-off views, committed text views and manifest, as above: an
  abstract with the keep-out open below M6, stand-alone constraints, one
  clock insertion target.

Open, and weaknesses (doc/integration.rst, section 9, gives each with
its figure):

- DRC at the top stays a sample: 94 of its 714 windows were checked by
  no run: 93 over tiles that hold only the grid's vias of the top, and
  one in the keep-out that holds nothing of the top
  (runs/annex_sdd-signoff.rst, section 12, lists them). The seeded runs
  of both levels were made in a build laid out again from the same files
  to the same GDS bytes, since the folders of the earlier runs went with
  the machine that made them.
- Thin margins in the development build of e1d8e12: the lead of `pclk_s`
  at FF is 34.9 ps, under the 35 ps that release 1.4 asks and 4.9 ps
  above its 30 ps limit; setup at SS at the top is +23.5 ps; hold at FF
  is +13.5 ps at the top and +13.2 ps in the tile.
- Under the crosstalk bound the development build of e1d8e12 misses at
  the top and flat: setup at SS -6.4 ps on a forward feedthrough
  (`apb_n_pwdata[17]` to `apb_s_pwdata[17]`); hold at FF -22.7 ps and
  at SS -4.4 ps, the worst on a scan path from the feeder into the
  collector; in the tile, hold at SS -9.8 ps. The peak-noise glitch
  analysis was not finished; the coupling share screen lists 349 of 505
  nets on the layouts of 98faaa6 (runs/crosstalk-glitch.txt), and no net
  is judged by its noise. `make crosstalk` therefore fails and is not
  an own check of `make signoff`.
- The spare flops are on no scan chain, and the SRAM input pins are
  reached from clusters at the ends of the routing gaps (25 um), by the
  x2 spares only. The trial ECO is not released, and `make signoff` does
  not build it.
- The bus, collector and SRAM input repeaters are placed by the router's
  repair under the slew limit, not by a script of the project's own. Their
  count and spacing match the plan that specification section 15.1 derives
  from the wire's RC. Their size is set by the project's script for the
  crosstalk bound (flow/annex_sdd/bus_repeaters.tcl), their layer by the
  router.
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
- The top holds 19,816 cells of its own against the estimate of 14,000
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
| `make crosstalk`, `make crosstalk-fault` | The crosstalk bound of the tile, the top and flat, with the glitch screen (doc/integration.rst, section 10), and its fault cases |
| `make crosstalk-loss` | The loss of the 100 worst paths of each level under the bound, split into launch clock, capture clock and data, by class, clock tree level and layer |
| `make sdd_tile-eco-trial`, `make sdd_tile-eco-trial-signoff` | The trial metal-only ECO on the routed tile as the flow variant `eco_trial`, and its whole sign-off with `--record` |
| `python3 scripts/drc_draw.py signoff/LEVEL.toml --seeds A-B -P N --out DIR` | The DRC windows that each seed draws, without running the deck; `scripts/drc_windows.py --draws DIR --target N` picks seeds from them |
| `make cases-check` | The testbench's case files against their generator |
| `make check-floorplan` | The placed layouts against the floorplan and scan targets |
| `make -f tools/annex_sdd.mk annex_sdd-picture` | The layout picture above |

Open items stand in [signoff/pending](signoff/pending), each with its
figure; the list is empty at this release. Each run that decided something
has a record in [runs/](runs/), with the table of runs in
[runs/runs.csv](runs/runs.csv) and the sign-off's figures in
[runs/signoff.csv](runs/signoff.csv).
