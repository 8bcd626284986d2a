.. ----------------------------------------------------------------------
.. interface.rst    Annex-SDD ports, registers and APB protocol
.. ----------------------------------------------------------------------

===================
Annex-SDD Interface
===================

1 Interfaces
============

``annex_sdd`` has four interfaces. LLRs enter on the west edge and decoded symbols leave
on the east edge, both on ``clk``. The APB slave and its feedthrough use the north and
south edges on ``pclk``, and scan uses the west edge. The decoding rules, the
deinterleaver and the reset sequences are defined in the Annex-SDD specification. This
document gives what can be seen of them at the ports and registers, for the macro and
for its tile.

No port accepts a transfer while the logic behind it is in reset.

2 Top ports
===========

The ports of ``annex_sdd`` are listed below.

=================  ===  =====  =====  ===========  ================================================
Port               Dir  Width  Edge   Clock        Function
=================  ===  =====  =====  ===========  ================================================
``clk``            in   1      West                Core clock
``rst_n``          in   1      West   Async        Core reset, active low, asserted asynchronously
``in_llr``         in   1024   West   ``clk``      Two codewords of LLRs (section 3)
``in_valid``       in   1      West   ``clk``      Beat valid
``in_start``       in   1      West   ``clk``      Block mark, read only with ``in_valid``
``out_data``       out  288    East   ``clk``      24 RS symbols (section 4)
``out_valid``      out  1      East   ``clk``      Output beat valid
``out_start``      out  1      East   ``clk``      Block mark of the branch 0 symbols
``pclk``           in   1      North               APB clock
``presetn``        in   1      North  Async        APB reset, active low, asserted asynchronously
``apb_n_psel``     in   8      North  ``pclk``     One-hot select, bit 0 for this copy
``apb_n_penable``  in   1      North  ``pclk``     Access phase
``apb_n_pwrite``   in   1      North  ``pclk``     Write when 1
``apb_n_paddr``    in   12     North  ``pclk``     Byte address
``apb_n_pwdata``   in   32     North  ``pclk``     Write data
``apb_n_prdata``   out  32     North  ``pclk``     ``apb_s_prdata`` OR this copy's read data
``apb_n_pready``   out  1      North  ``pclk``     ``apb_s_pready`` OR this copy's ready
``apb_n_pslverr``  out  1      North  ``pclk``     ``apb_s_pslverr`` OR this copy's error
``pclk_s``         out  1      South  Feedthrough  ``pclk``
``presetn_s``      out  1      South  Feedthrough  ``presetn``
``apb_s_psel``     out  8      South  Feedthrough  {1'b0, ``apb_n_psel[7:1]``}
``apb_s_penable``  out  1      South  Feedthrough  ``apb_n_penable``
``apb_s_pwrite``   out  1      South  Feedthrough  ``apb_n_pwrite``
``apb_s_paddr``    out  12     South  Feedthrough  ``apb_n_paddr``
``apb_s_pwdata``   out  32     South  Feedthrough  ``apb_n_pwdata``
``apb_s_prdata``   in   32     South  Feedthrough  From the copy below, 0 when it does not answer
``apb_s_pready``   in   1      South  Feedthrough  From the copy below
``apb_s_pslverr``  in   1      South  Feedthrough  From the copy below
``scan_en``        in   1      West   Static       Scan enable and clock-gate test enable
``scan_in``        in   17     West   Shift only   Bits 15:0 core chains on ``clk``, bit 16 the APB
                                                   chain on ``pclk``
``scan_out``       out  17     West   Shift only   As ``scan_in``, tied to 0 in the RTL and
                                                   connected when the chains are stitched
=================  ===  =====  =====  ===========  ================================================

Each input is driven by a BUFx2_ASAP7_75t_R and each output drives 4 fF. The budgets
below count from the mean clock arrival at the port registers and apply in ``func``. The
limits are binding, and the design targets are the tighter figures that make eight
stacked copies close (Annex-SDD specification, section 13). A north APB port that also
feeds through keeps its 4.5 ns budget to this copy's registers, and its feedthrough path
is budgeted on its own, so that neither hides the other.

==========  ==================================  =======  =======  ==============================
Path        Ports                               Minimum  Maximum  Design target
==========  ==================================  =======  =======  ==============================
LLR input   ``in_llr``, ``in_valid``,           0        330 ps
            ``in_start``, input delay to
            ``clk``
Output      ``out_data``, ``out_valid``,        0        375 ps
            ``out_start``, output delay to
            ``clk``
APB input   ``apb_n`` inputs, input delay to    0        4.5 ns   Pin to first register with
            ``pclk``                                              setup within 4.625 ns
APB output  ``apb_n`` outputs, output delay to  0        4.5 ns   Own response within 1.0 ns of
            ``pclk``                                              ``pclk``
Forward     ``apb_n`` inputs and ``presetn``             0.8 ns   0.3 ns
            to their ``apb_s`` twins
Return      ``apb_s`` inputs to their                    0.8 ns   0.3 ns
            ``apb_n`` twins
Clock       ``pclk`` to ``pclk_s``                       0.8 ns   0.3 ns, and 0.03 to 0.1 ns
                                                                  ahead of every forward path
==========  ==================================  =======  =======  ==============================

3 Input beat
============

A beat is sampled at every rising ``clk`` edge. With ``in_valid`` high it carries two
complete codewords, slot 0 the earlier one in stream order and slot 1 the later. With
``in_valid`` low the beat is idle, and ``in_llr`` and ``in_start`` are ignored. There is
no backpressure, and every valid beat sampled while the core is out of reset is
accepted. The fields of a beat are listed below.

==================================================  ==========================
Field                                               Bits
==================================================  ==========================
LLR i (0 to 127) of slot s (0 or 1)                 ``in_llr[512s + 4i +: 4]``
Sign of that LLR (1 is negative, decided as bit 1)  ``in_llr[512s + 4i + 3]``
Magnitude of that LLR (0 to 7)                      ``in_llr[512s + 4i +: 3]``
Beat valid                                          ``in_valid``
Block mark                                          ``in_start``
==================================================  ==========================

LLR i is codeword position i of the Annex-SDD specification, section 2. ``in_start``
marks the beat and has no effect on decoding.

4 Output beat
=============

``out_valid`` is high for one cycle for each accepted beat, 22 ``clk`` edges after the
edge that sampled it. With ``out_valid`` low, ``out_data`` and ``out_start`` are 0. The
fields of an output beat are listed below for symbol k = 12s + t (0 to 23), which is RS
symbol t of slot s.

================================  ===========================
Field                             Bits
================================  ===========================
Data bit b (0 to 9) of symbol k   ``out_data[12k + b]``
Reliability of symbol k (0 to 3)  ``out_data[12k + 10 +: 2]``
Beat valid                        ``out_valid``
Block mark                        ``out_start``
================================  ===========================

Data bit b of symbol t is data bit 10t + b of its codeword, decoded under the Annex-SDD
specification, section 3. The output is deinterleaved. With accepted beats numbered from
0 after the core reset, symbol k of output beat n comes from the beat listed below.

===========  ======  ===========  =============================
Symbol k     Branch  Source beat  Before the source beat exists
===========  ======  ===========  =============================
k mod 3 = 0  0       n - 256      Data 0, reliability 0
k mod 3 = 1  1       n - 128      Data 0, reliability 0
k mod 3 = 2  2       n            Never
===========  ======  ===========  =============================

``out_start`` of output beat n is the ``in_start`` of beat n - 256, and 0 for n below
256. A beat decoded in bypass has the same latency and position in the output as any
other.

5 Tile ports
============

``sdd_tile`` has the ports below, all synchronous to ``clk``. Edges are given in the
tile's own frame, before the south row is mirrored. The budgets count from the mean
clock arrival at the tile's registers, with minimum delays of 20 ps for inputs and 0 for
outputs. They leave the top most of the period for the broadcast and the row OR buses.

============  ===  =====  =====  =============  ==================================================
Port          Dir  Width  Edge   Budget         Function
============  ===  =====  =====  =============  ==================================================
``clk``       in   1      South                 Core clock, at the middle of the edge
``rst_n``     in   1      South  600 ps input   Synchronous reset from a top register, active low
``cw_llr``    in   512    West   600 ps input   LLR i at ``[4i +: 4]``, in the format of section 3
``cw_load``   in   1      West   600 ps input   Load strobe, high at most once in any four cycles
``cw_cfg``    in   24     West   600 ps input   Configuration stamp
``res_data``  out  147    East   650 ps output  Result register
``scan_en``   in   1      South  600 ps input   Clock-gate test enable, 0 in ``func``
``scan_in``   in   2      South  600 ps input   Scan chain inputs
``scan_out``  out  2      South  650 ps output  Scan chain outputs, tied to 0 in the RTL
============  ===  =====  =====  =============  ==================================================

The tile loads ``cw_llr`` and ``cw_cfg`` at the edge where ``cw_load`` is high, and
loads ``res_data`` with that codeword's result exactly ``TILE_LATENCY`` = 18 edges
later. ``res_data`` is a register output with no logic after it, and it is all zero in
every cycle without a result. A load less than four cycles after the previous one is
outside the tile's specification. The fields of the configuration stamp ``cw_cfg`` are
listed below.

=====  ======  =======
Bits   Field   Default
=====  ======  =======
0      Bypass  0
4:1    BETA    12
8:5    T1      3
12:9   T2      6
16:13  T3      10
23:17  LIMIT   10
=====  ======  =======

The default stamp is 0x154C78. The fields of ``res_data`` are listed below, and follow
the rules of the Annex-SDD specification, section 3.

=======  ==============================================
Bits     Field
=======  ==============================================
119:0    Data bit i at bit i
143:120  Reliability of symbol t at ``[120 + 2t +: 2]``
144      Valid
145      Corrected
146      Uncorrectable
=======  ==============================================

6 Registers
===========

The registers are 32 bits wide at the byte offsets below, decoded on
``apb_n_paddr[11:2]``, so ``apb_n_paddr[1:0]`` is ignored. Fields and reset values are
listed below.

======  =============  ======  =====  =======================  ====================
Offset  Register       Access  Bits   Field                    Reset
======  =============  ======  =====  =======================  ====================
0x000   ID             RO      31:16  Identifier               0x5DD0
                               15:8   Revision                 0x01
                               7:0    ``TEST_PATTERNS``        0x20 (32)
0x004   CTRL           RW      0      BYPASS                   0
0x008   THRESH         RW      3:0    T1                       3
                               7:4    T2                       6
                               11:8   T3                       10
0x00C   BETA           RW      3:0    BETA                     12
0x010   STATUS         RO      0      CORE_READY               Follows the core
                               1      CONFIG_PENDING           1 after an APB reset
0x014   CORRECTED      RO      31:0   Corrected codewords      0 after a core reset
0x018   UNCORRECTABLE  RO      31:0   Uncorrectable codewords  0 after a core reset
0x01C   CLEAR          WO      0      Clear CORRECTED          Reads 0
                               1      Clear UNCORRECTABLE      Reads 0
0x020   LIMIT          RW      6:0    LIMIT                    10
======  =============  ======  =====  =======================  ====================

The whole-word reset values are 0x5DD0_0120 for ID, 0x0000_0000 for CTRL, 0x0000_0A63
for THRESH, 0x0000_000C for BETA and 0x0000_000A for LIMIT. The best metric of a
codeword never exceeds 14, so a LIMIT of 14 or more flags no codeword as uncorrectable
(Annex-SDD specification, section 3.3).

Unused bits read 0 and writes to them are ignored. A write to a read-only register is
ignored and completes without error. CLEAR reads 0, and writing 1 to one of its bits
clears that counter. An offset not in the table is refused with PSLVERR (section 7).

CTRL, THRESH, BETA and LIMIT are reset by the APB reset and reach the core as the stamp
of the Annex-SDD specification, section 7.2. CONFIG_PENDING is 1 from a write to CTRL,
THRESH, BETA or LIMIT, from an APB reset or from a core reset, until the core holds the
register values and the transfer's handshake has ended. With both clocks at their
nominal periods, the core out of reset and no transfer pending, a STATUS read after a
write at S returns CONFIG_PENDING = 1 if it starts at S + 7 or earlier and 0 if it
starts at S + 8 or later, since the core's acknowledge changes at the third or fourth
core edge after the ``pclk`` edge that moved the request, far from the next one. The counters saturate at 0xFFFF_FFFF and are cleared only by the
core reset and by CLEAR. Bypassed codewords are not counted.

CORE_READY and the core's part of CONFIG_PENDING come from the core domain through
two-flop synchronizers on ``pclk``. A STATUS read whose start edge S (section 7) is the
fourth ``pclk`` edge after the core edge that changes the source, or later, returns the
new value. A read whose S is the second such edge or earlier returns the old value, and
one at the third edge may return either. The sources change at the core edges below,
with ``rst_n`` falling before core edge E and rising before core edge F as in section
8.1. The last column gives the same bound in time from the change of ``rst_n``.

===================  ====================================  =========  ================
Change               Source                                Core edge  Read from
===================  ====================================  =========  ================
CORE_READY to 0      Internal core reset asserted          E + 1      42 ns after fall
CORE_READY to 1      Internal core reset released          F + 3      44 ns after rise
CONFIG_PENDING to 1  Resend request set by the core reset  E + 2      43 ns after fall
===================  ====================================  =========  ================

The resend request stays set until the core has loaded a stamp again, so CONFIG_PENDING
shows every core reset, however short. CORE_READY may miss one. The internal reset lasts
F - E + 2 core cycles, and a reset that is shorter than one ``pclk`` period may never
show in CORE_READY.

7 APB protocol
==============

Each copy is an AMBA 3 APB slave, without PPROT and PSTRB. It answers only when
``apb_n_psel[0]`` is 1. Its own read data, ready and error outputs are registers, and
all three are 0 except in the completing cycle of its own access. The north outputs are
therefore a plain OR of the south inputs and the copy's own response. The south response
inputs of the lowest copy must be tied to 0.

An access starts at the ``pclk`` edge S that sees ``apb_n_psel[0]`` = 1 while the copy
is idle and not completing an access. In a normal transfer S is the edge that ends the
setup phase. The copy takes ``apb_n_pwrite``, ``apb_n_paddr`` and ``apb_n_pwdata`` at S
and does not use ``apb_n_penable``. The access completes at the edge that samples
``apb_n_pready`` = 1, and its wait states are the cycles from S + 1 to that edge. The
outcome of every kind of access is listed below, with both clocks running at their
nominal periods and no APB reset during the access. The outcomes of this section hold
with both clocks at their nominal periods, and with ``clk`` stopped as below. Other
periods are outside this specification.

+----------------------------------+--------------------------------+-------------+---------+-----------------+
| Access                           | Condition                      | Completes   | PSLVERR | Read data       |
|                                  |                                | at          |         |                 |
+==================================+================================+=============+=========+=================+
| Read of ID, CTRL, THRESH, BETA,  |                                | S + 1       | 0       | Register value, |
| STATUS, LIMIT or CLEAR           |                                |             |         | 0 for CLEAR     |
+----------------------------------+--------------------------------+-------------+---------+-----------------+
| Write of CTRL, THRESH, BETA or   |                                | S + 1       | 0       | 0               |
| LIMIT                            |                                |             |         |                 |
+----------------------------------+--------------------------------+-------------+---------+-----------------+
| Write of ID, STATUS, CORRECTED   | Ignored                        | S + 1       | 0       | 0               |
| or UNCORRECTABLE                 |                                |             |         |                 |
+----------------------------------+--------------------------------+-------------+---------+-----------------+
| Read or write of an offset not   | Ignored                        | S + 1       | 1       | 0               |
| in the register map              |                                |             |         |                 |
+----------------------------------+--------------------------------+-------------+---------+-----------------+
| Read of CORRECTED or             | A STATUS read starting at S    | S + 1       | 1       | 0               |
| UNCORRECTABLE, or write of       | would return CORE_READY = 0    |             |         |                 |
| CLEAR, with any data, 0          +--------------------------------+-------------+---------+-----------------+
| included                         | Setup phase in the cycle after | S + 6       | 0       | Snapshot        |
|                                  | the completing edge of another |             |         |                 |
|                                  | counter read or CLEAR that the |             |         |                 |
|                                  | core answered, with or without |             |         |                 |
|                                  | its error bit                  |             |         |                 |
|                                  +--------------------------------+-------------+---------+-----------------+
|                                  | Any other start                | S + 5       | 0       | Snapshot        |
|                                  +--------------------------------+-------------+---------+-----------------+
|                                  | The core logic is in reset at  | S + 6 at    | 1, or 0 | 0, or a         |
|                                  | a core edge between ``pclk``   | the latest  |         | snapshot taken  |
|                                  | edge S - 4 and the completion  |             |         | at a core edge  |
|                                  |                                |             |         | out of reset    |
|                                  +--------------------------------+-------------+---------+-----------------+
|                                  | Starts while the request of a  | S + 10 at   | 0       | Snapshot        |
|                                  | counter read or CLEAR that an  | the latest  |         |                 |
|                                  | APB reset dropped is still in  |             |         |                 |
|                                  | its handshake (section 8.2)    |             |         |                 |
+----------------------------------+--------------------------------+-------------+---------+-----------------+

A counter read or CLEAR can take one ``pclk`` cycle more where a synchronizer resolves
late, so S + 7 bounds every such access but the last kind of the table. One that starts
while ``clk`` is stopped with the core out of reset, or whose request the core has not
answered when ``clk`` stops, waits, and completes once the clock runs again.

The core takes the snapshot of both counters, or applies the clear, at the core edge
that raises its acknowledge. That is the third core edge after ``pclk`` edge S + 1, or
the fourth where the request synchronizer resolves late, so it always falls between
``pclk`` edges S + 1 and S + 2. For an access set up right after another that the core
answered, every ``pclk`` edge here is one edge later. A codeword is counted at
the second core edge after its ``out_valid`` edge. A snapshot therefore includes every
codeword whose ``out_valid`` edge comes before ``pclk`` edge S + 1 and none whose edge
comes after ``pclk`` edge S + 2, and a CLEAR removes the first and keeps the second.

PSLVERR is set, with read data 0, for every access to an offset not in the register
map, and for a counter read or CLEAR that the core does not answer or answers with its
error bit. That is the case when CORE_READY reads 0 at S, when the core answers the
request in reset, and when the request is still pending as the core leaves a reset.
Such a CLEAR has no effect.

While ``presetn`` holds the APB logic in reset, the copy does not answer and the
feedthroughs still pass. An access whose setup phase fell in reset starts at the first
edge out of reset (section 8.1).

8 Resets and conflicts
======================

8.1 Resets
----------

The table below gives the ports during and after a reset of their own domain alone. E
and F are edges of that domain's clock, with the reset input falling before E and rising
before F, as in the Annex-SDD specification, section 8.

+-------------+----------------------------------------------+------------------------------------------+
| Port        | While its logic is in reset                  | First transfer accepted                  |
+=============+==============================================+==========================================+
| ``in_*``    | Beats sampled from E + 2 to F + 3 are        | The beat sampled at F + 4                |
|             | dropped, with no output and no count         |                                          |
+-------------+----------------------------------------------+------------------------------------------+
| ``out_*``   | ``out_valid``, ``out_data`` and              | The output of the beat sampled at F + 4, |
|             | ``out_start`` are 0 from E + 2               | at F + 26                                |
+-------------+----------------------------------------------+------------------------------------------+
| ``apb_n_*`` | This copy does not answer from E + 2, and    | An access whose setup phase ends at      |
|             | the feedthroughs pass                        | F + 4, or one already waiting, starts at |
|             |                                              | S = F + 4 and completes as section 7     |
|             |                                              | gives, at F + 5 for a plain register     |
+-------------+----------------------------------------------+------------------------------------------+

A domain is defined from the first edge at which its reset has reached its logic with
its clock running (E + 2). Until the APB logic is, the core may decode with any stamp,
and until the core logic is, STATUS.CORE_READY may read either value.

8.2 Conflicts
-------------

Where two requests can meet on one address or resource, the outcome is as listed below.

+--------------------------------+------------------------------------------------------------------------+
| Case                           | Outcome                                                                |
+================================+========================================================================+
| Write to CTRL, THRESH, BETA or | The write completes with no wait state. The pending transfer completes |
| LIMIT while a transfer or      | with the older stamp and another then sends the newer, so the core     |
| resend is pending              | ends on the last value written. While CONFIG_PENDING reads 1, a        |
|                                | codeword is decoded with the old or the new stamp, always whole. With  |
|                                | no reset in between, every beat sampled after a STATUS read returns    |
|                                | CONFIG_PENDING = 0 uses the register values.                           |
+--------------------------------+------------------------------------------------------------------------+
| Back-to-back writes of one     | Each completes with no wait state and the register holds the last      |
| register                       | value. The core ends on it and may skip the values between.            |
+--------------------------------+------------------------------------------------------------------------+
| CLEAR in the cycle of a        | The counter loads that cycle's increment, so no event is lost. A       |
| counter increment              | counter whose CLEAR bit is 0 is unaffected.                            |
+--------------------------------+------------------------------------------------------------------------+
| Counter read while codewords   | Each read takes its own snapshot of both counters at one core edge,    |
| are being counted              | and section 7 gives which codewords it includes. Two reads in a row    |
|                                | may therefore count different sets of codewords.                       |
+--------------------------------+------------------------------------------------------------------------+
| Counter read or CLEAR that     | The access ends with PSLVERR and data 0, or completes with a snapshot  |
| meets a core reset             | taken while the core was out of reset. The counters are 0 after the    |
|                                | reset either way, and the first counter read after CORE_READY returns  |
|                                | to 1 counts from the reset.                                            |
+--------------------------------+------------------------------------------------------------------------+
| Access in the first cycle      | As in the table above. The registers read their defaults, and          |
| after an APB reset             | CONFIG_PENDING reads 1 until the core holds them.                      |
+--------------------------------+------------------------------------------------------------------------+
| Counter read or CLEAR in       | The APB reset drops the access, but a request that was raised for it   |
| flight at an APB reset         | before the reset runs to its end in the core, without an answer on     |
|                                | APB, so such a CLEAR is applied. A master that still holds the select  |
|                                | after the release starts the access again at F + 4, as section 8.1     |
|                                | gives, and it completes as the table of section 7 gives. A CLEAR can   |
|                                | therefore be applied twice, and the codewords counted between the two  |
|                                | are lost. The counters are not reset.                                  |
+--------------------------------+------------------------------------------------------------------------+
| Access in the first cycle      | Plain registers answer normally. Counter reads and CLEAR end with      |
| after a core reset             | PSLVERR until CORE_READY reads 1.                                      |
+--------------------------------+------------------------------------------------------------------------+
| Reads while the core is in     | Plain registers answer normally, and STATUS follows the core reset as  |
| reset                          | section 6 gives. CONFIG_PENDING = 0 from a read that starts before the |
|                                | bound of section 6 does not show that the core holds the register      |
|                                | values. Counter reads and CLEAR end with PSLVERR.                      |
+--------------------------------+------------------------------------------------------------------------+
| Register write while the core  | Accepted with no wait state by the APB registers, and sent to the core |
| is in reset                    | after its release.                                                     |
+--------------------------------+------------------------------------------------------------------------+
| Decoding while the APB logic   | Decoding goes on with the core's stamp, and the counters count. A      |
| is in reset                    | transfer in flight at the reset still loads its stamp. After the       |
|                                | release the core receives the defaults, which take effect at a         |
|                                | codeword boundary.                                                     |
+--------------------------------+------------------------------------------------------------------------+
| Beat in the first cycle after  | The beat sampled at F + 4 is accepted and goes to pair 0. Its output   |
| a core reset                   | at F + 26 carries its branch 2 symbols, its branch 0 and 1 symbols are |
|                                | 0, and ``out_start`` is 0 until the deinterleaver has filled. The      |
|                                | first codewords may use the default stamp until CONFIG_PENDING reads   |
|                                | 0.                                                                     |
+--------------------------------+------------------------------------------------------------------------+
| Two copies answering one       | Never with a one-hot select, because each copy answers only its own    |
| access                         | select bit. A select with more than one bit set is outside this        |
|                                | specification.                                                         |
+--------------------------------+------------------------------------------------------------------------+
| Two tile results on one row in | Never, because both tiles of a pair finish together and a tile is      |
| one cycle                      | loaded at most once in four cycles. An assertion in the collector      |
|                                | checks it.                                                             |
+--------------------------------+------------------------------------------------------------------------+
| SRAM read and write at one     | Never, because every read addresses the row that the next valid beat   |
| address in one cycle           | will write.                                                            |
+--------------------------------+------------------------------------------------------------------------+
