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
