.. ----------------------------------------------------------------------
.. verification.rst    Annex-SDD checks beyond the sign-off command
.. ----------------------------------------------------------------------

======================
Annex-SDD Verification
======================

1 Own checks
============

The sign-off command judges each level on its own. The targets that span both levels,
or that it does not measure, are covered by short scripts of the project in
``scripts/``. Each prints one ``PASS`` or ``FAIL`` line for every item it judges and
closes with ``N passed, N failed``, and it exits with 1 when any item failed. A missing
input, a crash or a run without its closing line fails as well. ``make own-checks``
runs them all, and ``make own-checks-faults`` runs the fault case of each, in which the
check is fed a bad input and must fail on the item named below. The commands of the
simulator and the timer that the checks use are set in ``tools/checks.mk``.

1.1 Checks and status
---------------------

The checks, their inputs and the data they were last run on are listed below. They ran
in ``make signoff`` on a clean checkout of the release commit 006f992, on the routed tile
sdd_tile-8 and the routed top annex_sdd-19, and the flat runs take both levels' netlists
and parasitics from the sign-off's export of these layouts in that run's whole runs.

=================  ==============================  =======================  ============================================
Check              Reads                           Target                   Status at release 1.3
=================  ==============================  =======================  ============================================
Scan shift         Netlists written from both      ``scan-shift``           Passed: tile chains of 1337 and 1338 flops,
                   levels' databases                                        top chains of 1519 to 1521 flops and the APB
                                                                            chain of 100
Reset to known     RTL of the macro and its tiles  ``reset-x``              Passed: 2437 ``clk`` cycles with 1974 output
outputs                                                                     beats and 227 ``pclk`` cycles with 35
                                                                            answers, no unknown control output (seed 1)
SLVT share         Final DEF of both levels        ``slvt-share``           Passed: 0.36% of 200,280 cells (tile 0.39%,
                                                                            top 0)
Clock tree         Routed netlists and parasitics  ``clock-tree``           Passed: insertion 389.1 ps (SS) and 237.2 ps
                   of both levels, flat                                     (FF), skew 35.7 ps (SS) and 20.4 ps (FF)
                                                                            over 24,851 clock pins
Flat timing        Routed netlists and parasitics  ``flat-timing``          Passed in both modes: setup +28.0 ps (SS, an
                   of both levels, flat, both                               APB feedthrough), hold +40.4 ps (SS) and
                   modes                                                    +11.9 ps (FF)
Tile utilization   Final DEF of both levels, tile  ``tile-channels``        Passed: tile 53.82%, widest channel 9.72 um
and channels       abstract
APB feedthrough    Top netlist and parasitics,     ``apb-feedthrough``      Passed: slowest forward path 169.9 ps,
                   flat                                                     response OR 137.1 ps and ``pclk_s`` 90.4 ps
                                                                            (SS). ``pclk_s`` leads by 55.4 to 81.6 ps
                                                                            (SS) and 30.4 to 47.3 ps (FF), each at the
                                                                            worse edge
APB stack          Arc tables of the feedthrough   ``apb-stack``            Passed: read of copy 7 at the DSP 2139.1 ps
                   check                                                    after ``pclk`` (SS). Write at copy 7 with
                                                                            setup slack 4010.5 ps (SS) and hold slack
                                                                            227.0 ps (FF)
LEF abutment       Abstract written from the       ``lef-abutment``         Passed: 90 south pins meet their north twins
                   top's database
Keep-out           Final DEF of the top and its    ``keepout``              Passed: no cell, pin, wire or via below M6
                   abstract                                                 inside, abstract open below M6 there and
                                                                            closed on M6 to M9
Keep-out route     Kit LEFs and the abstract, in   ``keepout-route``        Passed: monitor placed legally, routed on M4
                   OpenROAD                                                 with 0 violations (23.95 um)
IR sum             Both levels' sign-off reports   ``ir-sum``               Passed: VDD 1.393% (tile 0.209%, top
                                                                            1.184%), VSS 1.538% (0.249% and 1.290%),
                                                                            limit 3%
Timing views       Macro views written from the    ``liberty-vs-layout``    Passed: 5988 arcs at each corner, largest
                   routed top, flat port timing                             difference 1.1 ps (SS), 0.7 ps (TT) and
                                                                            0.5 ps (FF)
Tile GDS           GDS of both levels              ``tile-gds``             Passed: 8 tiles, each equal to the tile's
                                                                            own GDS (830 taps, 292,545 placements, every
                                                                            drawn layer)
Hand-off views     build/handoff and the           ``handoff-manifest``     Passed: 21 views, each of the size and
                   committed manifest                                       SHA-256 in release/MANIFEST, and six
                                                                            constraint files that read no other file
Hand-off           Hand-off views and the kit's    ``handoff-sdc``          Passed: 3,035 to 3,036 port paths in each
constraints        Liberty, in OpenSTA, against                             mode at SS and FF, largest difference 0.99
                   the sign-off's timing report                             ps
Power by class     The top's final DEF, synthesis  ``power-classes``        Passed: 16.238 mW of the top's own at TT
                   netlist and the sign-off's                               over 78,039 instances, equal to the
                   instance power table                                     sign-off's power_mw less macro_power_mw
Spare reach        Final DEF of both levels        ``spare-reach``          Passed: 25 and 70 clusters of 17 cells,
                                                                            farthest register 14.81 um (tile) and
                                                                            13.98 um (top), farthest SRAM input pin
                                                                            25.02 um
=================  ==============================  =======================  ============================================

The checks take their inputs from the make variables below, whose defaults point at the
builds of the two levels. Any of them can be set on the command line, for example to
time the flow's own netlist and parasitics before the sign-off has run.

======================  =============================================================
Variable                Default
======================  =============================================================
``CHECK_TILE_DB``       ``build/sdd_tile/results/asap7/sdd_tile/base/6_final.odb``
``CHECK_TOP_DB``        ``build/annex_sdd/results/asap7/annex_sdd/base/6_final.odb``
``CHECK_TILE_DEF``      The tile's ``6_final.def`` beside its database
``CHECK_TOP_DEF``       The top's ``6_final.def`` beside its database
``CHECK_TILE_VIEWS``    ``build/sdd_tile/views``
``CHECK_TILE_FINAL_V``  ``build/signoff/sdd_tile/layout/final.v``
``CHECK_TOP_FINAL_V``   ``build/signoff/annex_sdd/layout/final.v``
``CHECK_TILE_SPEFS``    ``build/signoff/sdd_tile/parasitics/CORNER.spef``
``CHECK_TOP_SPEFS``     ``build/signoff/annex_sdd/parasitics/CORNER.spef``
``CHECK_MACRO_VIEWS``   ``build/checks/views``, where the macro's views are written
======================  =============================================================

``CORNER`` in a parasitics file name stands for SS, TT or FF. The sign-off reports are
read from ``build/signoff/sdd_tile`` and ``build/signoff/annex_sdd``.

1.2 Method
----------

**Scan shift.** The chains are traced in the netlist from each ``scan_in`` to its
``scan_out``, through buffers, inverters and the tiles' chains, which gives each chain's
length and polarity. A scan flop has only the inverted output QN, so a chain inverts
once for each flop and once for each inverter on it. The simulation holds ``scan_en`` at
1 and the resets inactive, starts every flop unknown, shifts a random pattern into
every chain for the longest chain's length plus 96 cycles, and requires each
``scan_out`` to give its pattern back after exactly the chain's length, with the
chain's polarity. At the top, every tile instance is simulated from the tile's own
stitched netlist, since the tile's RTL has no chains. The kit's cell models have no
delay, so the simulation's copy of them gives each flop output 20 ps, which keeps a
shifted bit from racing through a flop behind a deeper branch of the clock tree.

**Reset.** The RTL of the macro, tiles included, runs in four states for 2400 ``clk``
cycles. ``in_llr``, ``apb_n_pwdata`` and ``scan_in`` are unknown throughout, and
``apb_n_paddr`` and ``apb_n_pwrite`` are unknown between accesses. The south responses
are tied low, as at the lowest copy. Both resets are asserted from the start, then each
domain is reset once more alone in mid-traffic. From the second edge after the first
edge that sees its reset, every output of a domain that is not data must be known. That
is the edge from which the outputs are driven to 0 in reset (Annex-SDD interface,
section 8.1), so the check is stricter than one that starts after the release.
``out_data`` must be known while ``out_valid`` is 0, and ``apb_n_prdata`` while
``apb_n_pready`` is 0.

**Flat timing and clock tree.** Both levels' routed netlists are linked, with the
tile's netlist in all eight instances and its parasitics read into each. A run fails
when more than 1% of the cells drive a net without parasitics. Flat timing reads the
committed constraints of each mode and takes the worst setup and hold slack over all
path groups. Clock insertion is the arrival of the rising ``clk`` edge at every register
and SRAM clock pin, counted from the ``clk`` pin without derate, and skew is the spread
of those arrivals.

**Tile utilization.** The band is 52% +- 4 points. Placement aims at 52%, and repair,
the clock tree and hold repair add cells afterwards, about 5% of the cell area in
sdd_tile-4 (1826.6 um2 placed, 1916.4 um2 routed). The band holds that growth and still
flags an outline that no longer follows the tile's logic. Fill and decap cells are not
counted.

**APB feedthrough and stack.** Each feedthrough is measured from pin to pin without
derate, from a rising and from a falling input, with every input driven by a
BUFx2_ASAP7_75t_R and every output loaded with 4 fF. Each edge is measured on its own,
because the one path that the timer keeps for a pair of pins is chosen by its arrival
with the driver's delay, and can be that of the faster edge from pin to pin. The lead of
``pclk_s`` is taken from the earliest forward edge against the latest clock and from the
latest against the earliest, over both edges of the 53 forward signals of the bus. ``presetn_s`` is held to the forward limit but not to the lead. The stack check
chains seven copies' arcs as the Annex-SDD specification, section 13, derives: each
feedthrough with a derate of 1.05 late and 0.95 early, the copy's own response and its
own input slacks as the functional constraints time them. ``apb_n_psel[0]`` of copy 7
passes ``psel[7]`` to ``psel[1]`` of the copies above it.

**Timing views.** The views are written one corner a session, from the functional
constraints without their driving cells. The routed macro is timed flat with each clock
ideal at its pin, inputs and clocks switching in 20 ps and outputs loaded with 4 fF, and
the views are looked up at the same values. Setup and hold are compared with the
constraints' derates, and clock to output and the feedthrough arcs without, because a
timer derates a view's delay arcs but not its checks. ``rst_n`` and ``presetn`` are left
out, since the constraints bound them with a delay of their own.

**Tile GDS.** The check requires eight tile instances in the top's GDS and holds the
tile cell there to the tile's own GDS, which the tile's sign-off judged: the same tap
count, the same placements and, cell by cell, the same merged shapes on every layer.
Shapes are compared merged, so that the check does not depend on how the GDS writer
splits them. The macro's GDS holds each kit cell once since annex_sdd-12, and the
stream script stops on a kit cell whose shape count differs from the kit's.

**Hand-off views.** The size and SHA-256 of every view in build/handoff are compared
with release/MANIFEST, which ``make release-views`` writes beside the committed text
views. A view that is missing, not listed or of other bytes fails, and so does a line of
the manifest that cannot be read. The views are built to repeat byte for byte: the GDS
has no time stamps and the parasitics no extraction date.

**Keep-out.** ``keepout`` reads the routed DEF with every cell, pin, wire, via and
supply shape of the top, wire widths and end extensions included, and the abstract. It
requires that no cell, pin, wire or via below M6 meets the keep-out, that the DEF's
placement blockage is the keep-out, that the abstract has no obstruction or pin below M6
inside it while it obstructs the rest of the outline on M1 to M5 and OVERLAP, and that
M6 to M9 are obstructed over it. ``keepout-route`` builds a small design in OpenROAD
from the kit's LEFs and the abstract alone: the macro fixed at the origin, a
BUFx2_ASAP7_75t_R fixed in the keep-out for the monitor, and one net to it from a pin on
the east edge of the die, routed on M3 and M4. The placement check, global routing and
detailed routing must pass with no violation, and the net must cross the outline into
the keep-out on M4. The kit's technology LEF holds its OVERLAP layer as a comment, so
the test declares it in a copy (Annex-SDD integration notes, section 1.4).

**Hand-off constraints.** ``handoff-sdc`` takes every path of the sign-off's timing
report that starts or ends at a port, in each mode at SS and FF, and times it in plain
OpenSTA from the hand-off views alone: the kit's Liberty, the netlist of both levels,
their parasitics and the mode's and corner's constraint file. Each slack must lie
within 2 ps of the sign-off's. A path that the sign-off ends at a tile pin is timed
through that pin into the tile. The kit's register libraries are read as the sign-off
reads them, without the condition on the clock arcs of the clock gates (``make
kit-libs``). ``handoff-manifest`` also requires that no hand-off constraint file
sources, reads, opens or runs another file.

**IR sum.** The drop of each supply net is read from both levels' sign-off reports (the
items ``drop/NET`` of the check ir) and added, since the tile's drop stacks on the
top's.

**Power by class.** ``power-classes`` joins the top's instance power table from the
sign-off (``power/instances.tsv``) with the classes of the cell census and gives the
internal, switching and leakage power of each class. Every cell of the routed DEF must
have exactly one row that parses, no row may name a cell that the DEF lacks, and the
top's own cells must add up to the sign-off's ``power_mw`` less ``macro_power_mw``
within 0.01 mW. ``make power-classes-check`` also holds the table of the integration
notes, section 6.3, to the generated one.

**Spare reach.** ``spare-reach`` reads each level's routed DEF and finds every spare
cluster by its instance names. Each cluster must hold exactly the 17 cells of the
specification, section 15.2, and every register must lie within 16 um of a cluster's
centre along the routing grid. At the top every SRAM input pin must lie within 31 um.

**Crosstalk bound.** ``make crosstalk`` times the routed design with the coupling
capacitance of the sign-off's parasitics scaled (integration notes, section 10). It is
not among the own checks of ``make signoff``, because at this release it fails on a
path inside the tile and on its glitch screen, which lists nets for a noise analysis.
``make crosstalk-fault`` takes every coupling capacitance out of the top's parasitics,
and the factor item and the glitch screen must fail on it.

1.3 Fault cases
---------------

Each check has a fault target, which builds the bad input listed below from the current
data and requires the named item to fail.

===========================  =================================================================  =====================================
Target                       Bad input                                                          Item that must fail
===========================  =================================================================  =====================================
``scan-shift-fault``         Tile netlist with the first scan flop's ``SE`` tied low            ``scan_shift/chainN``
``reset-x-fault``            Deinterleaver RTL whose ``out_valid`` register has no reset        ``reset_x/core``
``slvt-share-fault``         Tile DEF with every RVT cell turned SLVT                           ``slvt_share/macro``
``clock-tree-fault``         Tile parasitics with every capacitance 20 times larger, at SS      ``clock_tree/insertion`` or ``skew``
``flat-timing-fault``        The same parasitics                                                ``flat_timing/setup/func/SS``
``tile-channels-fault``      Top DEF with tile 7 moved 1 um east                                ``tile_channels/channels``
``apb-feedthrough-fault``    Arc table with ``pclk_s`` 0.9 ns behind ``pclk`` at SS             ``apb_feedthrough/clock/limit/SS``
                             Arc table at FF with the falling edge of one forward signal        ``apb_feedthrough/lead/FF``
                             110 ps behind the earliest ``pclk_s``, its rising edge and the
                             arc of both edges in range
``apb-stack-fault``          Arc table with every response OR stage at 0.7 ns at SS             ``apb_stack/read_setup/SS``
``lef-abutment-fault``       Abstract with ``apb_s_paddr[3]`` moved 0.144 um east               ``lef_abutment/aligned``
``keepout-fault``            Abstract as release 1.0 wrote it, every occupied layer obstructed  ``keepout/lef_obstructions``
                             over the whole outline
``keepout-route-fault``      The same abstract                                                  ``keepout_route/placement`` or a
                                                                                                routing item
``ir-sum-fault``             Reports with 0.95% and 2.15% on VSS                                ``ir_sum/VSS``
``liberty-vs-layout-fault``  The slow view offered as the fast one                              ``liberty_vs_layout/.../FF``
``tile-gds-fault``           Tile GDS with its first tap cell removed                           ``tile_gds/taps`` or ``placements``
``handoff-manifest-fault``   The built views with one byte of the netlist changed               ``handoff_manifest/annex_sdd.v``
                             The built views with a line that sources the sign-off tool's       ``handoff_manifest/annex_sdd_func_SS.sdc/standalone``
                             procedures added to the functional constraints at SS, in a
                             manifest that records them
``handoff-sdc-fault``        Functional constraints at SS with the reference arrival of         ``port_slacks/func/SS/setup`` or
                             ``clk`` 5 ps late                                                  ``hold``
``power-classes-fault``      The instance power table with the row of one buffer left out       ``power_classes/missing``
                             The same table with one buffer's row cut to five fields            ``power_classes/table``
``spare-reach-fault``        Tile DEF with one spare flop taken out of its cluster              ``spare_reach/clusters``
===========================  =================================================================  =====================================

Each fault case was seen to fail as required at release 1.3 (``make own-checks-faults``
after ``make signoff``, 18 of 18 targets and their 21 cases in 366 s), in a build whose
layouts have the bytes of the release build of commit 006f992 and on whose data every
check passes. With the heavy tile parasitics, for example, the flat insertion at SS grew
from 389.1 to 962.5 ps against its limit of 595 ps, and the worst setup slack from +28.0
to -3318.1 ps.

2 Surviving mutants
===================

The sign-off's mutant check passes at both levels. The bench of commit 4f4c888 left the
mutants listed below alive. Each was studied against the RTL, and the bench was extended
where a legal input sequence could show the change. Tile mutants 13 and 105 are proved
unobservable by the formal checks of section 2.1.

=========  ===========================================  ==================================================
Mutant     Change                                       Finding
=========  ===========================================  ==================================================
Tile 13    The clock of the clock gate of the last      Not observable, proved without a depth bound by
           extraction stage's found register            ``make formal-mutants`` in a half-cycle model, in
           inverted (``sdd_clock_gate.sv``, line 12)    the environment of section 2.1: ``res_data`` and
                                                        ``scan_out`` equal the original's in every half
                                                        cycle. The register loads the same value half a
                                                        cycle early, and no register that reads it loads
                                                        in that half cycle. With loads three cycles apart,
                                                        which the top does not give, ``res_data`` differs
                                                        in cycle 18 (``make formal-mutants-fault``).
Tile 105   ``|cycle[EARLY_LRPS-2:0]`` stuck at 1 in     Equivalent, proved without a depth bound by ``make
           the load of the taken positions              formal-mutants`` in the same model, with the clock
           (``sdd_lrp_search.sv``, line 41)             gates as latches: ``res_data`` and ``scan_out``
                                                        equal the original's in every half cycle. The
                                                        taken positions differ only while stage bits 0 to
                                                        3 are clear, and their readers load only while
                                                        one of those bits is set. With the same term
                                                        stuck at 0 the taken positions differ in a
                                                        search cycle, cycle 1 (``make
                                                        formal-mutants-fault``).
Top 96     ``increment != 2'd0`` inverted in the        Not reachable. The change acts only when the
           saturation of the CORRECTED counter          count's upper 31 bits are all ones, which takes at
           (``sdd_saturating_counter.sv``, line 28)     least 2,147,483,647 edges (2.02 s of traffic). The
                                                        bench's runs stop after 40 us, and the bench does
                                                        not write registers inside the design.
Top 106    Next value of the configuration sender's     Caught after the bench was extended. A sweep of 44
           request inverted (``sdd_config_sender.sv``,  short core resets over the ``pclk`` phase in run
           line 65)                                     ``test=core_reset`` reads STATUS after each, and
                                                        CONFIG_PENDING stays 0 after about a third of them
                                                        on the mutant. The catch depends on the phase of
                                                        the request, so it rests on the seed. With the
                                                        sweep the top's control draw gives 19 of 20.
=========  ===========================================  ==================================================

2.1 Formal checks of tile mutants 13 and 105
--------------------------------------------

Each check compares the original tile with a mutated copy in one flattened model. The
mutated copy of ``sdd_lrp_search.sv`` is written at run time by ``formal/mutate.py``, and
the other RTL files are read as they are. The clock gate cell is modelled by its latch,
open while CLK is low, and an AND gate (``formal/icg_model.v``). The model takes one step
every half period of ``clk``, so the inverted gate of mutant 13 loads its register on the
falling edge. Every register and latch of the mutated tile starts from the value of its
twin in the original, and ``stage_valid`` starts cleared, which is the state that a reset
edge leaves. Bits that the RTL leaves undefined (part selects out of range) are free in
every step. ``res_data`` and ``scan_out`` of the two tiles are compared in every step.

The mutations are applied as listed below.

==========  ======================================================  =====================
Check       Change made in the copy                                 Target
==========  ======================================================  =====================
Mutant 13   ``.clk (~clk)`` on the found register of the late       ``formal-tile13``
            extraction loop (line 113). The stage register passes
            its clock only to its clock gate, and the clock gate
            only to CLK of the cell, so this inverts exactly the
            pin that the sign-off inverts.
Mutant 105  ``(|cycle[EARLY_LRPS-2:0])`` replaced by ``1'b1`` in    ``formal-tile105``
            the load of the taken positions (line 41)
Fault 13    As mutant 13, with loads three cycles apart             ``formal-tile13-fault``
Fault 105   The same term replaced by ``1'b0``                      ``formal-tile105-fault``
==========  ======================================================  =====================

The inputs are free within the environment that the top gives the tile, as listed
below. The model holds no assumption. The load spacing is built into the harness as a
filter on a free load request, which passes exactly the sequences that keep the rule.

==========================================  ==================================================
Environment                                 Source
==========================================  ==================================================
One clock. Every tile input changes on the  The top drives ``cw_llr``, ``cw_cfg`` and
rising edge of ``clk`` only                 ``cw_load`` from its feeder's registers and
                                            ``rst_n`` from the tile reset register of
                                            ``sdd_core_reset``
Outside the core reset, no load follows     Assertion ``load_spacing`` of ``sdd_feeder``,
another within three cycles. Any load is    checked by the bench in every run and not proved
allowed in a cycle of core reset
The tile reset is the core reset one cycle  ``sdd_core_reset``. The core reset is free
later
``scan_en`` at 0, ``scan_in`` unused        Functional mode, in which the tile's constraints
                                            hold ``scan_en`` at 0
==========================================  ==================================================

Lemmas are asserted beside the outputs, so they are proved as well, and their logic gives
the proof the facts that it needs. For both mutants, stage bits 0 to 2 each imply the
matching bit of the load history, and two stage bits closer than the load spacing are
set together only when one of them is bit 0 and the tile reset is asserted. For mutant
13, the two late found registers differ only in the low half of a cycle in which stage
bit 4 is set. For mutant 105, the two taken registers differ only while stage bits 0 to
3 are clear.

``formal/prove.py`` runs ABC on the bit-level model twice for each check, once with the
lemmas alone and once with the outputs and the lemmas. ABC folds the two steps of a cycle
into one (phase abstraction) and merges the registers and nodes that induction shows
equal (signal correspondence). Where no state is left, a combinational check decides the
property output. Where state is left, induction of at most eight cycles with its base
case must prove it. Failing that, a second correspondence with a conflict limit of 30,000
runs beside a search of 40 cycles for a counterexample, and the first definite answer
ends the other. An undecided run, a time-out (30 min for one ABC session) or a crash
fails. When the lemmas fail, the output run is stopped and counts as undecided.

The last runs of both targets gave the results below, on the RTL of commit a488f99. A
time runs from the start of the target to the run's verdict, model builds included.
``make formal-mutants`` took 23.3 min and ``make formal-mutants-fault`` 26.2 min.

========================  ========  ==========================================  ========
Target                    Run       Result                                      Time
========================  ========  ==========================================  ========
``formal-tile13``         Lemmas    Proved, no state left after signal          3.5 min
                                    correspondence
\                         Outputs   Proved, no state left after signal          6.2 min
                                    correspondence
``formal-tile105``        Lemmas    Proved by induction of at most 8 cycles on  4.5 min
                                    the 1035 latches left
\                         Outputs   Proved, no state left after the second      17.2 min
                                    correspondence
``formal-tile13-fault``   Lemmas    Proved, no state left                       3.1 min
\                         Outputs   Counterexample, ``res_data`` differs in     23.4 min
                                    cycle 18
``formal-tile105-fault``  Lemmas    Counterexample, taken positions differ in   2.9 min
                                    search cycle 1
\                         Outputs   Stopped when the lemmas failed              2.9 min
========================  ========  ==========================================  ========

Because the lemmas of fault 13 hold, its counterexample is a difference at the outputs.

The checks do not cover shift mode (``scan_en`` at 1), the cycles before the first reset,
or the netlist. The load spacing rests on the bench's assertion, and the clock gate on the
latch model above, not on the kit's cell model.
