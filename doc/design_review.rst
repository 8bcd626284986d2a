.. ----------------------------------------------------------------------
.. design_review.rst    Findings of the Annex-SDD plan review
.. ----------------------------------------------------------------------

=======================
Annex-SDD Design Review
=======================

The plan of Annex-SDD was reviewed against the requirements before design work began.
Each finding was shown with a concrete failing case, and the plan was changed for each.
DR-01 to DR-10 come from the review, and SR-1 to SR-3 from a second reading of the
changed plan. DR-11 was found later, with the change to 32 test patterns, and was fixed
in the same way. Every fix is part of the Annex-SDD specification, whose sections the
table cites, and of the Annex-SDD interface.

A finding is serious where the macro would fail its function or a target, moderate where
the fault shows only in a corner case or escapes a check, and minor where a figure does
not add up. The last column names the bench run, script or sign-off check that covers
the case. Bench runs go by the names that the testbench gives them: ``workload``,
``load``, ``bypass``, ``directed``, ``core_reset``, ``double_reset``, ``apb_reset``,
``registers`` and ``neighbour``. The table records no results, which are kept with the
runs. The findings are listed below.

+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                        | Covered by                         |
+=======+==============================================+==========+============================================+====================================+
| DR-01 | Beat n writes row w while all SRAMs read row | Serious  | The SRAMs read the row that the next valid | Bench run ``load``, with about 83% |
|       | w + 1, so the branches leave with delays of  |          | beat will write, the read is joined with   | valid beats, valid, idle, valid    |
|       | 255, 127 and 0. With valid, idle, valid,     |          | that beat's branch 2, and only valid beats | groups and long gaps, each         |
|       | idle writes also overwrite rows that branch  |          | are written (section 6.3).                 | branch's source beat checked       |
|       | 0 still needs.                               |          |                                            | against the model                  |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-02 | A read of copy 7 takes ``pclk`` through      | Serious  | Design targets inside the 0.8 ns limit:    | APB stack script, a read and a     |
|       | seven feedthroughs (up to 5.6 ns) and the    |          | data feedthroughs at most 0.3 ns,          | write of copy 7 at SS and FF, and  |
|       | response through seven OR stages (up to 5.6  |          | ``pclk_s`` bounded and ahead of the data,  | bench run ``neighbour``            |
|       | ns more), against 10 - 4.5 = 5.5 ns.         |          | own response from a register within 1.0 ns |                                    |
|       |                                              |          | (section 13).                              |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-03 | Half of the test patterns always give a      | Serious  | A codeword is uncorrectable when its best  | Bench run ``directed``, with the   |
|       | valid candidate, so "no valid candidate"     |          | metric exceeds LIMIT, and an invalid       | best metric below, at and above    |
|       | never happens and the uncorrectable counter  |          | candidate takes the metric 127 (section    | LIMIT, and coverage of the flag    |
|       | stays 0.                                     |          | 3.3).                                      | and the counter                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-04 | CTRL is written to bypass, then ``presetn``  | Serious  | The APB reset sets dirty, so the defaults  | Bench run ``apb_reset``            |
|       | pulses in mid-traffic. The registers read    |          | are sent to the core after release, and    |                                    |
|       | the defaults while the core keeps bypass.    |          | STATUS shows CONFIG_PENDING until they     |                                    |
|       |                                              |          | arrive (section 8.2).                      |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-05 | ``rst_n`` released while ``presetn`` is low  | Serious  | The core copy resets to the defaults,      | Bench run ``core_reset``, with     |
|       | drops every beat for as long as the APB      |          | beats are accepted once the core reset     | pulses of zero to three core edges |
|       | stays in reset, and a 1 ns ``rst_n`` pulse   |          | ends, and the core requests the resend     | at several ``pclk`` phases, one of |
|       | is missed by ``pclk`` about 70% of the time, |          | with a level held until a stamp is loaded  | 100 ps, one with ``presetn`` low,  |
|       | so no resend follows.                        |          | (sections 7.2 and 8.1).                    | and a beat in the first cycle      |
|       |                                              |          |                                            | after each release                 |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-06 | With the pointer moving on valid beats only, | Moderate | Write enable gated by valid, a 289-bit row | Bench run ``load``                 |
|       | a stored valid bit is always 1, and idle     |          | of data and start only, and ``out_valid``  |                                    |
|       | rows, if written, overwrite the row read for |          | taken from the write side (section 6.3).   |                                    |
|       | the next valid beat.                         |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-07 | The tile units add up to 17 cycles against   | Moderate | One constant, ``TILE_LATENCY``, for the    | Collector assertions in every      |
|       | 18, start does not pass the tile, and a      |          | tile and the start delay line, and any     | bench run, and ``out_start``       |
|       | repeater stage on the far tiles only makes   |          | added stage on every tile and on the start | checked against the model in bench |
|       | pair 3 finish with the next codeword of pair |          | line (section 4.2).                        | runs ``workload`` and ``load``     |
|       | 0, so a row bus merges two results.          |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-08 | With ``apb_s_psel[i]`` at the x of           | Moderate | Every south pin at the x of the north pin  | LEF abutment script of two copies, |
|       | ``apb_n_psel[i+1]``, the next copy receives  |          | of the same name and index, the shift      | and bench run ``neighbour``        |
|       | the select unshifted.                        |          | being a jog inside the copy (section       |                                    |
|       |                                              |          | 11.5).                                     |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-09 | Input registers at the west end and output   | Moderate | Port registers within 25 ps of their mean  | Sign-off clocks check at every     |
|       | registers at the east end of a 400 um trunk  |          | at SS and FF, on branches with a similar   | corner, and the flat skew script   |
|       | sit up to about 78 ps from their mean under  |          | mix of wire and cells (section 12).        |                                    |
|       | a flat skew of 100 ps, and corner drift adds |          |                                            |                                    |
|       | about 40 ps at FF.                           |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-10 | West 12 + array 342 + east 62 = 416 um       | Minor    | Outline and regions in whole rows and      | CI floorplan script                |
|       | against 415, and 166 um is not a whole       |          | sites that add up exactly, fixed at RTL    |                                    |
|       | number of 0.27 um rows.                      |          | freeze (section 11.1).                     |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| DR-11 | With LIMIT at its default of 24 no codeword  | Serious  | A default LIMIT of 10 (0x0A), with the     | Bench run ``directed``, whose      |
|       | is ever flagged. With p = 1 pattern 0 is     |          | bound of 14 stated beside the rule         | first pass under the defaults      |
|       | valid with a metric of at most 7, and with p |          | (sections 3.3 and 7.1).                    | holds best metrics of 13 and 14    |
|       | = 0 pattern 1 is valid with at most 7 + 7,   |          |                                            |                                    |
|       | so the best metric never exceeds 14 and the  |          |                                            |                                    |
|       | uncorrectable counter stays 0 at reset       |          |                                            |                                    |
|       | settings.                                    |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SR-1  | With ``pclk_s`` only matched to the data     | Serious  | ``pclk_s`` at most 0.3 ns and 0.03 to 0.1  | APB feedthrough script of one      |
|       | within 0.1 ns, it may take 0.4 ns a copy, so |          | ns ahead of every forward signal at every  | copy, and APB stack script         |
|       | a read of copy 7 needs 7 x 0.4 + 1.0 + 7 x   |          | corner (section 13).                       |                                    |
|       | 0.3 = 5.9 ns against 5.5 ns. With 5% derate, |          |                                            |                                    |
|       | a ``pclk_s`` 0.1 ns behind the data loses    |          |                                            |                                    |
|       | 0.875 ns of hold at copy 7.                  |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SR-2  | A second short core reset lands after the    | Serious  | The core clears its resend request only on | Bench run ``double_reset``         |
|       | resend has loaded its stamp but while it is  |          | the edge that loads a complete stamp, and  |                                    |
|       | still acknowledged. The core returns to the  |          | the APB side resends while it sees the     |                                    |
|       | defaults, the old acknowledge clears the new |          | request (section 7.2).                     |                                    |
|       | resend request, and the core keeps the       |          |                                            |                                    |
|       | defaults while the registers read otherwise. |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SR-3  | Reset synchronizers asserted asynchronously  | Moderate | Two plain flops after the asynchronous     | Sign-off timing of the reset       |
|       | drive synchronous reset inputs, so assertion |          | pair of each reset synchronizer, so        | paths, and bench run               |
|       | arrives untimed and flops can take it on     |          | assertion is timed as well as release      | ``core_reset``                     |
|       | different edges or go metastable.            |          | (section 8).                               |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+

Signal integrity
================

The signal integrity plan of release 1.4 (Annex-SDD specification, section 16) was
reviewed in the same way before its first layout, by one reviewer who had the
requirements and the plan. The reviewer recomputed its figures with the kit's LEF, the
flow's deck and ngspice on the kit's cell netlists. The findings are listed below.

+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                        | Covered by                         |
+=======+==============================================+==========+============================================+====================================+
| SI-01 | The bound timed launch and capture clocks at | Serious  | The setup bound takes the launch clock and | ``make crosstalk`` at every level, |
|       | one factor. Under the setup bound the        |          | the data path at factor 2 and the capture  | mode and corner                    |
|       | capture clock is slowed too and gives back   |          | clock beyond the common point at factor 0. |                                    |
|       | its own delay change, and under the hold     |          | The hold bound takes the reverse (section  |                                    |
|       | bound it is sped up. The trees change by     |          | 16.1).                                     |                                    |
|       | 70.1 ps from factor 1 to 2, so a path whose  |          |                                            |                                    |
|       | clocks split near the root is credited with  |          |                                            |                                    |
|       | up to twice its unshared branch's change.    |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-02 | A cap of the estimate at VDD times the       | Serious  | No cap. The peak at each receiver is the   | ``make glitch-calibrate``, and     |
|       | coupling share of the whole net is no bound  |          | sum over the net's RC tree of the shared   | ``make glitch-fault`` on a net of  |
|       | where wire resistance isolates the coupled   |          | resistance, the holding driver's included, | that shape                         |
|       | end. A 100 um M2 net held by a BUFx2 and     |          | times each coupling current (section       |                                    |
|       | coupled over its last 30 um reads 215 mV     |          | 16.4).                                     |                                    |
|       | under the cap and 336 mV in simulation at    |          |                                            |                                    |
|       | SS, against a noise margin of 275 mV.        |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-03 | The nets that must hold still left out the   | Serious  | Every clock net joins the glitch analysis, | ``make glitch``                    |
|       | clock nets, which sit still behind a clock   |          | judged at the register clock pins in both  |                                    |
|       | gate that is off and between the edges of    |          | directions (section 16.4).                 |                                    |
|       | ``pclk``, while core clock aggressors        |          |                                            |                                    |
|       | switch. A glitch there clocks registers.     |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-04 | Double width is not a legal width. The kit's | Serious  | The clock rule doubles spacing only. The   | Sign-off DRC of both levels        |
|       | width table allows 0.024 and 0.12 um on M4   |          | insertion delay has 206 ps of room, so no  |                                    |
|       | and M5 and 0.032 and 0.16 um on M6 and M7,   |          | trunk needs a wider wire (section 16.2).   |                                    |
|       | and short wires of 0.048 and 0.064 um gave   |          |                                            |                                    |
|       | M4.W.3 and M6.W.3 markers in the flow's      |          |                                            |                                    |
|       | deck.                                        |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-05 | A holding resistance taken from the Liberty  | Moderate | The resistance is the 50% delay slope over | ``make glitch-calibrate``          |
|       | slopes (2.59 to 3.28 kOhm for a BUFx2 at SS) |          | load divided by ln 2, at the largest slew  |                                    |
|       | lies under the large-signal figure that      |          | of the arc that restores the held level.   |                                    |
|       | ngspice gives at 0.30 V (3.72 kOhm), so the  |          | The aggressor's edge is taken 2.2 times as |                                    |
|       | estimate is no bound.                        |          | steep as VDD over its 10-90% slew (section |                                    |
|       |                                              |          | 16.4).                                     |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-06 | Only the active direction was judged, but an | Moderate | Both directions are judged on every net. A | ``make glitch``                    |
|       | enable held high that dips drops a clock     |          | receiver's limit is the unity-gain point   |                                    |
|       | pulse, and scan enable that dips breaks a    |          | of its input stage in ngspice, and the     |                                    |
|       | shift. A sequential input has no unity-gain  |          | least of these over the kit's cells is     |                                    |
|       | point of its own.                            |          | taken for a sequential input (section      |                                    |
|       |                                              |          | 16.4).                                     |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-07 | No miss among ten simulated nets still       | Moderate | Every net whose estimate lies within twice | ``make glitch-calibrate``          |
|       | allows about a quarter of the nets to be     |          | its limit is simulated, together with nets |                                    |
|       | missed at 95% confidence, and the worst-     |          | whose coupling lies far from the driver    |                                    |
|       | estimated nets are not those where the       |          | (section 16.4).                            |                                    |
|       | estimate is weakest.                         |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-08 | The router can drop a net's rule where it is | Moderate | The spacing of the routed clock wires is   | Run records of the layouts         |
|       | congested and still write the rule into the  |          | measured on the DEF of each level (section |                                    |
|       | DEF, so the rule on a net proves nothing of  |          | 16.2).                                     |                                    |
|       | its wires.                                   |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-09 | Under the setup bound the flat skew reads    | Moderate | The limit holds at the sign-off reading.   | ``flat-timing`` and ``make         |
|       | 35.7 + 68.7 = 104.4 ps, over the 100 ps      |          | The skew change under the bound is         | crosstalk``                        |
|       | limit, and the plan did not say at which     |          | reported with the bound (section 16.1).    |                                    |
|       | reading the limit holds.                     |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-10 | The floor of +10 ps of hold at FF was read   | Moderate | None needed. The +10 ps floor is the sign- | ``make crosstalk``                 |
|       | as applying under the bound, where the SRAM  |          | off reading and the floor under the bound  |                                    |
|       | inputs read +3.4 ps.                         |          | is 0 ps (section 16.1). SRAM input hold    |                                    |
|       |                                              |          | under the bound is repaired in the top's   |                                    |
|       |                                              |          | flow.                                      |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-11 | The rule changes the clock latencies after   | Moderate | The balance reads estimated parasitics,    | Sign-off clock checks and ``clock- |
|       | the branches are balanced, and a top         |          | which do not see the rule, so its order    | tree``                             |
|       | balanced to stale tile views missed hold.    |          | does not matter. The tile's views are      |                                    |
|       |                                              |          | written from its routed layout, one corner |                                    |
|       |                                              |          | a session, before the top is built.        |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-12 | Double spacing at the tile's clock pin needs | Moderate | The pins stay as they are. The tile's      | Router's violation count and sign- |
|       | a free track on each side of it.             |          | clock pin has no other pin on the          | off DRC at the top                 |
|       |                                              |          | neighbouring tracks.                       |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-13 | Spacing ``pclk_s`` alone and not its data    | Moderate | The forward feedthrough chains take the    | ``apb-feedthrough``                |
|       | moves their offset by about 37 ps against a  |          | same rule and layers as ``pclk_s``         |                                    |
|       | window of 60 ps.                             |          | (section 16.2).                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-14 | Couplings under 0.1 fF are grounded by the   | Moderate | None. The extraction is the sign-off's     | —                                  |
|       | extraction, so runs to one neighbour shorter |          | own. The gap is listed in the scope of the |                                    |
|       | than about 2 um on M2 leave both the bound   |          | bound (section 16.1).                      |                                    |
|       | and the glitch estimate.                     |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-15 | Factors of 2 and 0 bound the delay change    | Moderate | None in this release. The bound keeps 2    | —                                  |
|       | only where the aggressor is no faster than   |          | and 0 and lists the gap (section 16.1).    |                                    |
|       | the victim. A fast aggressor can take it to  |          |                                            |                                    |
|       | 3 or -1.                                     |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-16 | The clock pins are on M1 inside the cells,   | Moderate | The rule doubles spacing on M4 to M7 only, | Router's violation count           |
|       | and a double-spaced access wire on M2 takes  |          | where the clock trees run (section 16.2).  |                                    |
|       | three of the six free tracks of a row.       |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-17 | Rules on clock nets have stopped repair      | Moderate | The rule is given after the repair behind  | The layout runs                    |
|       | after the tree (ODB-0445) and the global     |          | the tree.                                  |                                    |
|       | router (GRT-0183) on this machine.           |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-18 | The cost as clock wire times pitch counts    | Minor    | The cost is given as blocked track length  | Run records of the layouts         |
|       | the track that the wire already takes, not   |          | per layer against the layer's free tracks  |                                    |
|       | the two that double spacing blocks.          |          | (section 16.2).                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-19 | The share of clock wire on leaf nets was     | Minor    | The split into root, inner and leaf nets   | ``make crosstalk-loss``            |
|       | given for the tile only and counted every    |          | is given for each level (section 16.2).    |                                    |
|       | net below the root.                          |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-20 | Sharing a net's delay change among layers by | Minor    | The layer split is stated with its rule,   | ``make crosstalk-loss``            |
|       | wire length gives too little to an M2 stub   |          | and the rule is read only as a guide to    |                                    |
|       | at the far end, whose coupling sees all the  |          | the fix.                                   |                                    |
|       | resistance upstream.                         |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| SI-21 | A fault case with the weakest holding driver | Minor    | The fault case uses a long net coupled at  | ``make glitch-fault``              |
|       | on a short net can pass.                     |          | its far end.                               |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+

APB reset and the core handshakes
=================================

The change that keeps both handshakes with the core through an APB reset (Annex-SDD
specification, sections 7.2, 7.3 and 8.2) was reviewed in the same way, by one reviewer
who had the requirements, the specification and the interface. The reviewer worked the
cases through untimed models of both handshakes, in which every order of ``pclk``
edges, ``clk`` edges and reset changes occurs, and through timed runs at the nominal
periods. HS-01 to HS-06 were found in the first version of the change, which reset the
APB side of the handshakes whenever the APB reset met CORE_READY seen 0. That reset was
removed, and the model of the fixed plan showed none of them. The findings are listed
below.

+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity | Fix                                        | Covered by                         |
+=======+==============================================+==========+============================================+====================================+
| HS-01 | A short core reset inside an APB reset. The  | Serious  | No reset of the APB side's handshake, so a | Bench run ``double_reset``, a core |
|       | handshake reset drops the request while the  |          | request is never dropped before its        | reset inside an APB reset with     |
|       | core's synchronizer still holds it, the core |          | acknowledge, and the core acknowledges a   | ``clk`` stopped at the core's      |
|       | loads the old hold at its first edge out of  |          | request in its reset without a load        | release. The torn load is reached  |
|       | reset, and ``clk`` stops. The sender passes  |          | (section 7.2).                             | but not shown, since the bench has |
|       | WAIT_DROP, and the defaults' transfer is     |          |                                            | no delays.                         |
|       | ended by the stale acknowledge, so the core  |          |                                            |                                    |
|       | keeps the old stamp with CONFIG_PENDING 0.   |          |                                            |                                    |
|       | With ``clk`` running again just after a      |          |                                            |                                    |
|       | transfer starts, the core loads a hold that  |          |                                            |                                    |
|       | is being rewritten.                          |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| HS-02 | A random start in WAIT_ACK with a random     | Serious  | As HS-01. The core in reset acknowledges   | No run, since the bench starts     |
|       | hold and CORE_READY seen 1 from a random     |          | the request without a load, so a random    | both clocks at time 0. The         |
|       | synchronizer, with ``clk`` started after the |          | hold is never taken.                       | review's power-up model of the     |
|       | APB release. The handshake reset never acts, |          |                                            | fixed plan.                        |
|       | and the core loads the random hold at its    |          |                                            |                                    |
|       | release and decodes with it for 72 cycles.   |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| HS-03 | An access whose S sees CORE_READY 0 while    | Moderate | The table of section 7.3 gives the answer  | No directed run. The review's      |
|       | the handshake is still in WAIT_DROP. Read as |          | at the access start, in any state of the   | timed model of the fixed plan met  |
|       | a step of IDLE, the PSLVERR answer comes at  |          | handshake, as the responder gives it.      | every row of the table.            |
|       | S + 3, against S + 1 in the interface's      |          |                                            |                                    |
|       | table.                                       |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| HS-04 | A CLEAR is dropped with PSLVERR when         | Moderate | No abort on CORE_READY seen 0 in WAIT_ACK. | Bench run ``core_reset``, a CLEAR  |
|       | CORE_READY falls, the core just out of a     |          | The core answers a request in its reset    | whose request meets a short core   |
|       | short reset takes it as new, and ``clk``     |          | with the error bit, and SETTLE is no       | reset, with ``clk`` stopped one to |
|       | stops. A second CLEAR is then answered by    |          | longer needed (section 7.3).               | three core edges after it          |
|       | that acknowledge while ``clk`` is stopped,   |          |                                            |                                    |
|       | and the core never sees it.                  |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| HS-05 | Section 8.2 said that a request in flight    | Minor    | It completes once ``clk`` runs.            | Bench run ``apb_reset``, ``clk``   |
|       | completes in the core while ``clk`` is       |          |                                            | stopped through an APB reset       |
|       | stopped, which no request can.               |          |                                            |                                    |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
| HS-06 | The fourth code of the configuration state   | Minor    | The unused code waits as WAIT_DROP does    | No run reaches the unused code.    |
|       | was not specified, and a start in it would   |          | (section 7.2).                             | The review's model of the fixed    |
|       | hold CONFIG_PENDING at 1.                    |          |                                            | plan.                              |
+-------+----------------------------------------------+----------+--------------------------------------------+------------------------------------+
