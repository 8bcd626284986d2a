.. ----------------------------------------------------------------------
.. specification.rst    Annex-SDD function, floorplan and budgets
.. ----------------------------------------------------------------------

=======================
Annex-SDD Specification
=======================

1 Design
========

Annex-SDD decodes the inner extended Hamming (128,120) code of one 200G lane with a
soft-output Chase decoder. In every core cycle it takes 256 log-likelihood ratios
(LLRs), which are two codewords, at its west edge. At its east edge it gives 240 decoded
data bits with a 2-bit reliability for each 10-bit RS symbol, after a three-branch
convolutional deinterleaver. The DSP places eight copies, one per lane, stacked north to
south, with the equalizers to the west and the RS decoders to the east. Each copy is
programmed over APB on its own clock.

The decoder follows the Chase algorithm soft-decision appliqué of Flexible High-Speed
CODEC, Final Report Task 6, section 3.0. One hard-decision decoder is applied to a set
of test patterns built from the least reliable bits, and the most likely candidate is
selected, as in the Select Most Likely circuits of section 4.3 of that report. Annex-SDD
adds a soft output from the metric distance between the selected candidate and its
competitors.

The main figures of the macro are listed below.

==============  ================================================================================
Item            Value
==============  ================================================================================
Code            Extended Hamming (128,120), 32 test patterns
Input           Two codewords per cycle as 4-bit sign-magnitude LLRs, with valid and block mark
Output          24 RS symbols per cycle, each 10 data bits and a 2-bit reliability, with valid
                and block mark
Core clock      1.0625 GHz (941 ps) at SS, 0.63 V, 100 C
APB clock       100 MHz, asynchronous to the core
Throughput      272.05 Gb/s coded, against 226.7 Gb/s for the lane (section 4.4)
Decode latency  22 cycles against a limit of 28, the same in bypass (section 4.3)
Outline         415.8 x 166.32 um, fixed at RTL freeze
                (section 11.1)
Cells           About 206,000 estimated, eight tiles of about 24,000 and about 14,000 of the
                top. The trial synthesis of the tile gave 20,767 cells (section 3).
==============  ================================================================================

The macro is built in two levels. Eight instances of one hardened tile each decode one
codeword in every fourth cycle. The top contains the feeder, the collector, the
deinterleaver with its ten SRAMs, the APB register block with the counters, and the APB
feedthrough. The names below are fixed, because the sign-off limits and the constraints
use them.

=========  ================================================================================
Item       Name
=========  ================================================================================
Top level  ``annex_sdd``
Tile       ``sdd_tile``, eight instances ``g_tile[t].u_tile`` for tile t = 0 to 7
Package    ``sdd_pkg``, with ``TEST_PATTERNS``, ``TILE_LATENCY`` and ``DECODE_LATENCY``
Clocks     ``clk`` (core) and ``pclk`` (APB), as ports and constraint clocks
Modes      ``func`` and ``shift``
SRAM       ``fakeregfile_128x64`` (1R1W, 128 x 64 bits, 8.36 x 33.6 um) behind
           ``sdd_sram_128x64``
Wrappers   ``sdd_clock_gate`` (ICG), ``sdd_sync`` (two flops), ``sdd_reset_sync``
=========  ================================================================================

The ports, the register map and the APB protocol are specified in the Annex-SDD
interface document. The figures in this document are derived from the requirements and
the PDK, except where a run is named with them.

2 Code
======

2.1 Bits and LLRs
-----------------

A codeword has 128 positions, j = 0 to 127, and LLR i of a codeword belongs to position
i. Each LLR is 4-bit sign-magnitude. Bit 3 is the sign and gives the hard decision h[j],
where 1 means a negative LLR and is decided as bit 1. Bits 2:0 are the magnitude m[j], 0
to 7. A negative zero (sign 1, magnitude 0) is decided as 1 with magnitude 0.

2.2 Parity-check matrix
-----------------------

Column j of the 8 x 128 parity-check matrix is the vector {1, j[6:0]}. Row 0 is all ones
and checks the overall parity, and row 1 + b holds bit b of j. Position 0 is therefore
the overall parity bit, and positions 1, 2, 4, 8, 16, 32 and 64 are the Hamming parity
bits. For the hard decisions h, the syndrome s is the XOR of j over every position with
h[j] = 1 (7 bits), and the overall parity p is the XOR of all h[j]. A codeword has s = 0
and p = 0.

2.3 Data bits and RS symbols
----------------------------

The other 120 positions carry data. Data bit i (0 to 119) is at position P(i), the i-th
position in ascending order of 1 to 127 without the seven Hamming parity positions. So
P(0) = 3, P(1) = 5, P(2) = 6, P(3) = 7, P(4) = 9 and P(119) = 127. RS symbol t (0 to 11)
of a codeword holds data bits 10t to 10t + 9, and data bit 10t + b is bit b of the
symbol. The positions of each symbol are listed below.

======  ==================  ======  ==========
Symbol  Positions           Symbol  Positions
======  ==================  ======  ==========
0       3, 5 to 7, 9 to 14  6       68 to 77
1       15, 17 to 25        7       78 to 87
2       26 to 31, 33 to 36  8       88 to 97
3       37 to 46            9       98 to 107
4       47 to 56            10      108 to 117
5       57 to 63, 65 to 67  11      118 to 127
======  ==================  ======  ==========

3 Decoding
==========

This section defines the result for one codeword. The number of test patterns,
``TEST_PATTERNS``, is 32, and L (``LRP_COUNT``) is its base-2 logarithm, 5. The count was
chosen at the first synthesis of the tile as the one whose size comes nearest the
estimate of 24,000 cells a tile. The same RTL was synthesized at each count the
requirements accept, with an 80 ps setup margin, and gave the figures below (run
sdd_tile-5).

========  ======  ==========  ==================
Patterns  Cells   Area (um2)  Slack at synthesis
========  ======  ==========  ==================
8         9,810   1,322.0     +88 ps
16        12,461  1,646.7     +104 ps
32        20,767  2,573.6     +80 ps
========  ======  ==========  ==================

The count changes area and power, but neither throughput nor latency, and the rules
below hold for each of them.

3.1 Least-reliable positions and test patterns
----------------------------------------------

The least-reliable positions r_0 to r_(L-1) are the L smallest pairs (m[j], j) in
lexicographic order. Equal magnitudes are therefore taken lowest position first, and r_0
is the least reliable. Test pattern k (0 to ``TEST_PATTERNS`` - 1) flips the set T_k,
which holds r_i for every bit i that is set in k. Pattern 0 flips nothing.

3.2 Candidates and metrics
--------------------------

For pattern k, the syndrome s_k is s XOR every position in T_k, and the parity p_k is p
XOR the parity of the size of T_k. The candidate follows from these as listed below.

===  =====  ================================================  ====================
p_k  s_k    Candidate                                         Flip set F_k
===  =====  ================================================  ====================
1    Any    Valid, one error at position e_k = s_k (e_k = 0   T_k with e_k toggled
            is the overall parity bit)
0    0      Valid, no error position                          T_k
0    Not 0  Invalid, a detected double error                  None
===  =====  ================================================  ====================

The candidate word is c_k = h XOR F_k. Its metric M_k is the sum of m[j] over the
positions in F_k, held in 7 bits, and an invalid candidate takes the metric 127. F_k
holds at most L + 1 positions of magnitude 7 or less, so a valid metric never exceeds
6 x 7 = 42, and 127 only ever marks an invalid candidate. Half of the patterns change p,
so at least half of the candidates are valid for every input.

3.3 Selection and the failure limit
-----------------------------------

The best candidate k* is the valid candidate with the smallest metric, and the lowest k
wins a tie. M* is its metric, and the decision is d = c_k*.

The codeword is uncorrectable when M* is greater than LIMIT. It then leaves with the
hard decisions h at the data positions, every reliability 0, uncorrectable = 1 and
corrected = 0. Otherwise the data bits are d at the data positions and
uncorrectable = 0. Corrected is 1 when F_k* is not empty, that is when d differs from h
at any of the 128 positions, parity positions included.

The best metric never exceeds 14. With p = 1, pattern 0 is valid with F_0 = {e_0}, so
M* is at most 7. With p = 0, pattern 1, which flips r_0 alone, has p_1 = 1 and is valid
with F_1 = {r_0} with e_1 toggled, so M* is at most 7 + 7. A LIMIT of 14 or more
therefore flags no codeword, and the default LIMIT is 10 (section 7.1).

3.4 Extrinsic values and symbol reliability
-------------------------------------------

A competitor of position j is a valid candidate k with c_k[j] != d[j]. The extrinsic
value ext[j] is the smallest M_k - M* over the competitors of j, clipped to 15. A
position without a competitor takes BETA. That covers every position outside all flip
sets and every position inside all of them.

The reliability of symbol t, r_t, is the smallest ext[P(i)] over its ten data bits. It
is quantized by the three 4-bit thresholds to
q_t = (r_t >= T1) + (r_t >= T2) + (r_t >= T3), which is 0 to 3. The thresholds may be in
any order, because each comparison counts on its own.

3.5 Bypass
----------

In bypass the data bits are the hard decisions h at the data positions. The reliability
of symbol t is quantized as in section 3.4 from mn_t, the smallest magnitude m over the
ten data bits of the symbol, zero-extended to 4 bits. Corrected and uncorrectable are
both 0, so bypass counts nothing.

A bypassed codeword takes the same path and latency as a decoded one, and only the
tile's output multiplexer differs. The reference report asks the same of its coded and
uncoded modes (Flexible High-Speed CODEC, Final Report Task 6, section 3.0 item (e)) and
checks it by comparing the delay in both modes (Appendix B, section 5.3.7, Throughput
Delay). Bypass is taken for each codeword from its configuration stamp (section 7.1).

4 Data flow and latency
=======================

4.1 Beats and round robin
-------------------------

A valid beat carries two codewords. Slot 0 is the earlier one in stream order and slot 1
the later. An idle beat has ``in_valid`` low, and its LLRs and start bit are ignored.
There is no backpressure.

The start bit is the block mark of the reference report, which uses it to restore
synchronization across blocks of varying delay (Flexible High-Speed CODEC, Final Report
Task 6, section 5.1 item (4), and the decoder's RxBlkMkI and RxBlkMkO in Appendix C). In
Annex-SDD it marks a beat, rides with it through the pipeline and the deinterleaver, and
leaves on ``out_start``. It never moves the round robin or the deinterleaver pointer.

The feeder gives each valid beat to one tile pair. A pair pointer (0 to 3) advances on
valid beats only. A beat for pair p sends slot 0 to tile 2p on bus A and slot 1 to
tile 2p + 1 on bus B, so each tile receives at most one codeword in any four cycles.
Both tiles of a pair finish in the same cycle, and the collector restores stream order
by taking slot 0 from the even row and slot 1 from the odd row.

4.2 Pipeline
------------

Latency is counted in rising ``clk`` edges from edge 0, the edge that samples the beat
at the ports. The registers of the path are listed below.

=======  ================================================================  ======
Edge     Register                                                          Region
=======  ================================================================  ======
0        Input register: ``in_llr``, ``in_start``, and ``in_valid``        West
         qualified by the core reset
1        Dispatch register: bus A and bus B (512 bits each), eight load    West
         strobes, one 24-bit configuration stamp per bus, start into its
         delay line
2        Tile input register, loaded by ``cw_load``                        Tile
2 to 20  Tile pipeline, ``TILE_LATENCY`` = 18                              Tile
21       Collector row register: OR of the four even tiles (row A) and of  East
         the four odd tiles (row B), start from its delay line
22       SRAM write of the 289-bit row, and the output register            East
=======  ================================================================  ======

``TILE_LATENCY`` is one constant of ``sdd_pkg``, counted from the edge that loads the
tile input register to the edge that loads the result register with the same codeword.
The tile and the top's start delay line both use it. A stage added later for wire delay
goes on the path of every tile and on the start line, so that both tiles of every pair
still finish together and no row carries two results in one cycle.

The broadcast from the dispatch register in the west region to the west edge of tile
column 3 (about 265 um) and the collection from the east edge of tile column 0 through
three OR stages to the collector strip (about 260 um) each take one cycle, with
repeaters in the channels. At placement, with ideal clocks, the broadcast had 270.3 ps
of setup slack at SS and the collection 344.7 ps (run annex_sdd-5).

4.3 Latency
-----------

The decode latency is ``DECODE_LATENCY`` = ``TILE_LATENCY`` + 4 = 22 edges, from the
edge that samples a beat to the edge that writes it into the deinterleaver. A codeword
arrives in one beat, so this is also the latency from its last input beat. The limit is
28 cycles, which leaves 6 cycles for repeater stages found at placement. The output
register loads at the same edge as the SRAM write, with that beat's own row, so
``out_valid`` for the beat sampled at edge n rises at edge n + 22. Bypass has the same
latency.

4.4 Throughput
--------------

With a valid beat in every cycle the macro carries 256 coded bits per cycle, so at the
941 ps period the throughput is 256 bits x 1/0.941 ns = 272.05 Gb/s. The lane needs
226.7 Gb/s, which is 83.3% of that, and the other beats are idle. The decoded data rate
at full load is 240 bits per cycle, 255.05 Gb/s. The number of test patterns changes
area and power, but not throughput.

5 Tile
======

5.1 Candidates
--------------

The requirements speak of 16 test-pattern decoders. The tile has ``TEST_PATTERNS``/2 of
them, 16 with 32 patterns, and decoder q serves the pattern pair 2q and 2q + 1, which
differ only in r_0. The two patterns of a pair differ in p_k, and decoder q takes the
one with p_k = 1, whose word h XOR T_k has odd weight. That candidate is always valid,
with one error position e_q.

The other pattern of the pair has p_k = 0 and the syndrome e_q XOR r_0. It is valid only
when e_q = r_0, and its flip set is then F_q itself, so it gives the same word with the
same metric. The best candidate, the decision and every competitor are therefore the
same as with all ``TEST_PATTERNS`` decoders of section 3, and a tie between pairs is
still won by the lower pattern index. An invalid candidate takes the metric 127, which
never wins and is never a competitor, so that metric never reaches the selection. The
tile holds its metrics in 6 bits, enough for the largest valid metric of 42.

5.2 Pipeline
------------

The tile decodes one codeword in exactly ``TILE_LATENCY`` edges. It shares hardware
over the four cycles between loads, but every path is a single-cycle path, with no
multicycle exception. The stages are listed below, with edges counted from the edge
that loads the tile input register (edge 2 of section 4.2).

=======  ========================================  ========================================
Edge     Register loaded                           Work in the cycles before
=======  ========================================  ========================================
0        Input register, ``cw_llr`` and
         ``cw_cfg``
1 to 3   r_0, r_1 and r_2                          One least-reliable extraction a cycle, a
                                                   tournament over the positions not yet
                                                   taken
4        Decode stage: data bits, magnitudes,      Extraction of r_3, syndrome tree, bypass
         stamp, s and p, r_0 to r_3, bypass        reliability of each symbol
         reliabilities
5        r_4                                       Extraction of r_4 from the decode stage
5 to 8   Magnitudes at the error positions, four   Error position of each candidate,
         candidates a cycle, then the select       magnitude lookups, symbol of each event
         stage at edge 8                           slot
9        Candidate metrics                         Sum over each flip set
10       Best candidate, failure flag, symbol      Pairwise compare, lowest index on a tie,
         coverage                                  M* > LIMIT
11       Extrinsic stage: threshold tests of each  Competitors of each slot against M* plus
         event slot, decision flips                T1, T2 and T3
12       Payload: data, reliabilities, corrected   Symbol reliability, decision, bypass and
         and uncorrectable                         failure multiplexers
16       Hold stage
18       Result register ``res_data``
=======  ========================================  ========================================

The payload is complete at edge 12. It waits in one hold stage for the result register,
which keeps the latency at the 18 edges that the top and its start delay line are built
for.

5.3 Extrinsic values
--------------------

Every candidate differs from h only at the L least-reliable positions and at its own
error position. These event positions number at most L + ``TEST_PATTERNS``/2, which is
21 with 32 patterns, and a position outside them has no competitor. The tile keeps one
event slot for each of them, r_0 to r_(L-1) first and then e_0 to e_15, and counts a
repeated position once.

The extrinsic value is only ever compared with T1, T2 and T3, and the clip to 15 never
changes the outcome of a comparison with a 4-bit threshold. Each slot therefore reports,
for each threshold, whether the metric of every competitor reaches M* plus that
threshold, or, without a competitor, whether BETA reaches it. A symbol reaches a
threshold when every slot in it does and, if any of its ten data bits is no event
position, BETA does as well. This gives exactly the rule of section 3.4.

5.4 Loads and results
---------------------

The tile loads ``cw_llr`` and ``cw_cfg`` at the edge where ``cw_load`` is high, and
every setting of that codeword comes from that stamp. The result register ``res_data``
is all zero in every cycle without a result, so the top combines each row of four tiles
with OR gates. Each register group that loads once per codeword is clock gated
(section 10).

6 Top
=====

6.1 Feeder
----------

The feeder registers the beat at edge 0. At edge 1 it loads the two buses with the load
strobes of one pair and with the core's copy of the configuration stamp. The stamp is
sampled at dispatch, so a register write takes effect at a codeword boundary and no
codeword is decoded with a mix of settings.

6.2 Collector
-------------

The collector registers the OR of each row at edge 21. From a valid row it forms the
288-bit output row. Symbol k = 12 x slot + t takes bits [12k +: 10] for its data and
[12k + 10 +: 2] for its reliability. The start bit from the delay line is added, and the
289 bits are written into the deinterleaver at edge 22. The collector also sends the
four count flags of the beat (corrected and uncorrectable for each slot) west to the
counters. An assertion in the collector fails when more than one tile of a row has
``res_data[144]`` (valid) set in one cycle.

6.3 Deinterleaver
-----------------

The deinterleaver is a circular buffer of 256 rows in two banks of five SRAMs. The write
pointer w (8 bits) advances on valid beats only. Bit 7 selects the bank and bits 6:0 the
row. Each 289-bit row is split over the five SRAMs of its bank as listed below.

===========  ==========================  ========================================
SRAM column  Row bits                    SRAM bits used
===========  ==========================  ========================================
0            63:0                        63:0
1            127:64                      63:0
2            191:128                     63:0
3            255:192                     63:0
4            288:256 (start bit at 288)  32:0, with 63:33 written as 0 and masked
===========  ==========================  ========================================

Symbol k of the output belongs to branch b = k mod 3, which delays it by 256 (b = 0),
128 (b = 1) or 0 (b = 2) valid beats. In every cycle all ten SRAMs read row w_next[6:0],
where w_next is the pointer after this cycle's update. Bank w_next[7] then gives branch
0, written 256 valid beats before, and the other bank gives branch 1, written 128 valid
beats before. When the next valid beat reaches edge 22, its output register takes the
branch 0 symbols and the start bit from the first bank, the branch 1 symbols from the
second, and the branch 2 symbols from the beat itself. The beat is written at row w[6:0]
of bank w[7] at the same edge. An idle cycle reads the same row again and writes
nothing, so no SRAM is read and written at one address in one cycle.

A fill counter, saturating at 256, counts the valid beats since the core reset. Branch 0
reads as zero (data 0, reliability 0, start 0) until 256 beats have been written, and
branch 1 until 128. ``out_valid`` follows the write. ``out_start`` of output beat n is
the ``in_start`` of beat n - 256, taken from the start bit stored with branch 0, and it
is 0 during the fill.

7 Configuration and counters
============================

7.1 Configuration stamp
-----------------------

The core holds its own copy of the configuration as a 24-bit stamp of bypass, BETA, T1,
T2, T3 and LIMIT, in the ``cw_cfg`` layout of the Annex-SDD interface, section 5. The
core copy resets to the register defaults, which are bypass 0, BETA 12, T1 3, T2 6,
T3 10 and LIMIT 10 (0x154C78). Every codeword carries the stamp sampled at its dispatch.

7.2 Transfer from the registers
-------------------------------

CTRL, THRESH, BETA and LIMIT hold the APB side's shadow of the stamp. A flag, dirty, is
set by every write to one of them, and its reset value is 1, so the APB reset sets it
too. The shadow reaches the core over a four-phase request and acknowledge handshake
with held data. The steps of each side are listed below. Seen means through a two-flop
synchronizer into the reading clock.

====  ==========================================  ==========================================================
Side  State or condition                          Action
====  ==========================================  ==========================================================
APB   IDLE, out of reset, with dirty or resend    hold <= shadow stamp, dirty <= 0, req <= 1, go to WAIT_ACK
      seen
APB   WAIT_ACK, with ack seen                     req <= 0, go to WAIT_DROP
APB   WAIT_DROP, with ack seen low                Go to IDLE
Core  req seen, ack = 0, not in reset             stamp <= hold (all 24 bits at one edge), ack <= 1,
                                                  resend <= 0
Core  req seen, ack = 0, in reset                 ack <= 1, with no load
Core  req seen low                                ack <= 0
====  ==========================================  ==========================================================

The core's resend register resets to 1 and is cleared only on the core edge that loads a
complete stamp. The APB side keeps sending while it sees the request. A core reset of
any length, even one that comes again during a transfer, therefore ends with the core on
the register values. STATUS.CONFIG_PENDING is 1 while dirty is set, while the state is
not IDLE, or while the resend request is seen.

The core's acknowledge register and its request synchronizer have no reset. A transfer
in flight at a core reset therefore stays in its handshake. The core acknowledges it
without a load while in reset, or loads it once it leaves reset, and a load also clears
the resend request. A transfer that the core had already acknowledged finishes
normally, and the resend follows it.

The APB side's state, request and acknowledge synchronizer have no reset either, and no
transfer starts while the APB logic is in reset. No request is therefore ever dropped
before its acknowledge. A transfer in flight at an APB reset ends as it would without
one, with the stamp it holds, once ``clk`` runs, and the acknowledge that ends it is
never taken for that of a later transfer, however long ``clk`` is stopped or however
slowly it runs, and whether or not a core reset comes with the APB reset. The APB reset
sets dirty, so the defaults follow once the state is IDLE. The request is written from
the state in every cycle, and the unused code of the state waits as WAIT_DROP does, so
that from any start state the handshake reaches IDLE after at most one transfer, which
a core in reset acknowledges without a load.

A write during a transfer does not disturb it. The transfer completes with the older
value, dirty then starts another with the newer one, and the core ends on the last value
written. A write at the edge that starts a transfer leaves dirty set, so it is sent
next. While CONFIG_PENDING reads 1, a codeword may be decoded with the old or the new
stamp, but always with one whole stamp.

7.3 Counters
------------

CORRECTED and UNCORRECTABLE are 32-bit counters in the core domain. They saturate at
0xFFFF_FFFF and are reset by the core reset only. Every deinterleaver write adds the
number of corrected (0 to 2) and of uncorrectable (0 to 2) codewords of its beat. The
flags pass two registers on their way west, so a codeword is counted at the second core
edge after its write. When a clear and an increment fall in the same cycle, the counter
loads that cycle's increment and no event is lost.

A counter read sends a snapshot request over a handshake of the same form as
section 7.2. The core copies both counters into held snapshot registers at the edge
where it acknowledges, and the APB side returns the held value. A write to CLEAR carries
its two bits over the same handshake, and the core clears the selected counters at the
edge where it acknowledges. A CLEAR with both bits 0 runs the handshake and clears
nothing.

The APB side's steps are listed below, with the core's steps as in section 7.2 (the
core takes the snapshot, or applies the clear, where it raises ack). An access is owned
by the handshake that raises a request for it, and only an owned handshake answers on
APB.

====  ==========================================  ==========================================================
Side  State or condition                          Action
====  ==========================================  ==========================================================
APB   Access start at S, CORE_READY seen 0        Answer with PSLVERR at once, in any state
APB   IDLE, access waiting, CORE_READY seen 0     Answer with PSLVERR
APB   IDLE, access waiting, out of reset,         clear <= clear bits of the access, req <= 1, access owned,
      CORE_READY seen 1, ack seen low             go to WAIT_ACK
APB   WAIT_ACK, with ack seen                     req <= 0, go to WAIT_DROP. If owned, answer with the
                                                  snapshot, or with PSLVERR where the error bit is set
APB   WAIT_DROP, with ack seen low                Go to IDLE
Core  req seen, ack = 0, not in reset             Snapshot or clear, ack <= 1
Core  req seen, ack = 0, in reset, or req seen    Error bit set, nothing cleared, ack <= 1
      high without a break since the core was
      in reset
Core  req seen low                                ack <= 0
====  ==========================================  ==========================================================

The core's acknowledge and its request synchronizer have no reset here either. A request
that the core sees in reset, or that is still high when the core leaves reset, is
answered with an error bit, held with the snapshots, and clears nothing. An access that
meets a core reset therefore ends with PSLVERR (Annex-SDD interface, section 7). A new
request is raised only after the acknowledge has been seen low, and none is dropped
before its acknowledge, so an acknowledge left over from an abandoned access never
answers a later one.

As in section 7.2, the state, the request, the held clear bits and the acknowledge
synchronizer have no reset. The APB reset clears the waiting access and the ownership,
so a handshake in flight at an APB reset runs to its end without an answer on APB, and
a CLEAR whose request was raised before the reset is applied by the core. An access that
starts after the reset waits in IDLE until that handshake has ended.

8 Resets
========

Each clock domain has one reset synchronizer, ``sdd_reset_sync``. It has two flops with
an asynchronous clear and D tied to 1, followed by two plain flops. Every other register
with a reset takes a synchronous reset from the last plain flop, and datapath registers
have no reset. A reset pulse of any length, even one shorter than a clock period, is
caught by the asynchronous clear. Assertion and release both reach the logic on clock
edges, so every reset path is timed like any other path. No ASAP7 scan flop has an
asynchronous reset, so the synchronous resets also keep every register scannable.

The cycles below assume that the reset input changes between two edges of its clock. A
release close to an edge may be seen one edge later.

8.1 Core reset
--------------

With ``rst_n`` falling before ``clk`` edge E and rising before edge F, the core goes
through the events listed below. The tile takes its ``rst_n`` from a top register, one
cycle after the top's internal reset.

=====================================================  ==============
Event                                                  Edge
=====================================================  ==============
Last edge that writes a beat and raises ``out_valid``  E + 1
Top logic in reset                                     E + 2 to F + 3
Tile logic in reset                                    E + 3 to F + 4
First beat accepted at the ports                       F + 4
That beat in the tile input register                   F + 6
That beat written, with ``out_valid``                  F + 26
=====================================================  ==============

Beats still in flight at E + 2 are lost, and no beat sampled from E + 2 to F + 3 is
accepted. The tile leaves reset at F + 5, one edge before the first accepted beat
reaches it.

The core reset clears the pipeline valids, the pair pointer (pair 0 takes the next
beat), the deinterleaver pointer and fill counter, and the counters. It returns the
core's copy of the configuration to the defaults and raises the resend request. The SRAM
contents are left as they are, and the fill counter hides them. The APB registers are
not touched. After release the core decodes with the default stamp until the resend of
section 7.2 loads the register values.

8.2 APB reset
-------------

With ``presetn`` falling before ``pclk`` edge E and rising before edge F, the APB logic
is in reset from edge E + 2 to F + 3 and acts normally from F + 4. The APB reset returns
CTRL, THRESH, BETA and LIMIT to their defaults and sets dirty. The defaults are sent to
the core after release, and STATUS shows CONFIG_PENDING until the core holds them. The
counters, the core's copy of the configuration and the data path belong to the core
domain and are not affected, and decoding goes on with the stamp that the core holds.
The two handshakes with the core are left to end as sections 7.2 and 7.3 give, so a
transfer or counter request in flight completes in the core once ``clk`` runs. The feedthroughs are combinational and pass during either
reset.

9 Clocks, modes and constraints
===============================

The two clocks and their periods in each mode are listed below.

========  ======  =====  ==============================
Clock     func    shift  Relation
========  ======  =====  ==============================
``clk``   941 ps  10 ns  Core, asynchronous to ``pclk``
``pclk``  10 ns   10 ns  APB, asynchronous to ``clk``
========  ======  =====  ==============================

Both modes use an uncertainty of 30 ps for setup and 8 ps for hold, and a derate of 5%
early and late on cells and nets. The SRAM has a typical Liberty view only, so it is
timed from that view with a 10% derate, and every figure that rests on it is an
estimate. Setup must be met at SS (0.63 V, 100 C) with the derates, and hold at SS and
at FF (0.77 V, 0 C). The ``scan_en`` input is held at 0 in ``func`` and at 1 in
``shift`` by case analysis.

Input and output budgets count from the mean clock arrival at the port registers, and
are given for each port in the Annex-SDD interface, section 2. ``rst_n`` and ``presetn``
are asynchronous and reach only their reset synchronizers.

The crossings between the two clocks are listed below. Each crossing path is bounded to
one core period (941 ps) of data path delay, without clock latency and without a hold
check. Held data therefore settles at least one core cycle before the synchronized
request or acknowledge can use it.

===================  ============================================  ==================================
Direction            Signals                                       Scheme
===================  ============================================  ==================================
``pclk`` to ``clk``  Configuration request, counter request        ``sdd_sync``
``pclk`` to ``clk``  Configuration hold (24 bits), clear bits (2   Held data, stable while the
                     bits)                                         request is high
``clk`` to ``pclk``  Configuration acknowledge, resend request,    ``sdd_sync``
                     counter acknowledge, core ready
``clk`` to ``pclk``  Counter snapshots (2 x 32 bits) and their     Held data, stable from the
                     error bit                                     acknowledge to the next request
Asynchronous         ``rst_n`` to ``clk``, ``presetn`` to          ``sdd_reset_sync``
                     ``pclk``
===================  ============================================  ==================================

10 Scan and clock gating
========================

Scan is full scan with mux flops, and one ``scan_en`` serves every chain. The flops are
swapped to scan flops after the floorplan and stitched by location after the first
global placement. The chains are listed below.

=====  ==============  ============================================================
Level  Chains          Contents
=====  ==============  ============================================================
Tile   2               Chain c (0 and 1) of the tile registers
Top    16 core chains  Chain 2t + c is chain c of tile t, followed by a share of
                       the top's ``clk`` registers
Top    1 APB chain     Chain 16, the top's ``pclk`` registers
=====  ==============  ============================================================

``scan_in[15:0]`` and ``scan_out[15:0]`` carry the core chains, and bit 16 the APB
chain. The first flop of every synchronizer and the two asynchronous flops of each reset
synchronizer stay out of the chains. ``rst_n`` and ``presetn`` are held high in shift.
The SRAMs are not scanned.

Clock gates are ICG cells behind ``sdd_clock_gate``, with their test enable on
``scan_en``, so every gated register shifts. The tile gates every register group that
loads once per codeword. The top gates its wide load-enabled groups where the saving is
worth a gate.

11 Floorplan
============

11.1 Outline
------------

The outline has an aspect ratio of 2.5 to 1, with the long side east to west. It is
built from whole rows of 0.27 um and whole sites of 0.054 um, and an even number of rows
R with 12.5 R sites gives exactly 2.5 to 1. The figures below are the current derivation
for the 32-pattern tile (runs sdd_tile-5 and annex_sdd-5), and they are fixed with the
RTL freeze at commit f8b4c7b.

The tile is sized first. The project's synthesis script, with all three threshold
voltages, gives 19,732 cells of 2,523 um2 at 32 patterns, and placement and repair add
about 16%, so about 2,920 um2 is expected. At 52% utilization that needs a core of
5,553 um2, which is 1,380 sites by 276 rows (74.52 um square). The core is inset by 1.08 um for pin access, so the tile is 76.68 x 76.68 um
(1,420 sites by 284 rows). The placed and repaired tile holds 2,831.9 um2 of cells,
51.4% of its core (run sdd_tile-5).

The width follows from the regions of section 11.2. The east region needs at least
66.64 um: a collector strip as wide as an SRAM routing gap (4.32 um), five SRAM columns
of 8.36 um with four gaps of 4.32 um, and an output strip of 3.24 um. With the west
region and the tile array the macro needs at least 414.51 um, which at 2.5 to 1 takes
614.1 rows. The least even number of rows is 616, so the outline is 7,700 sites by 616
rows, 415.8 x 166.32 um (69,156 um2), and the east region takes the remaining
67.932 um. In height, two tile rows of 284 rows and a row channel of 36 rows (9.72 um)
take 604 rows, which leaves 6 rows (1.62 um) at the north and at the south edge.

11.2 Regions
------------

The regions are listed below from west to east. Their widths add up to the outline
exactly.

==========  =========  =====  ==============================================================
Region      Width      Sites  Contents
==========  =========  =====  ==============================================================
West        11.988 um  222    LLR input pins and input registers, dispatch registers, reset
                              synchronizers, and the APB block with the counters in the
                              north-west
Tile array  335.88 um  6,220  Four tile columns of 76.68 um and three channels of 9.72 um,
                              with the bus repeaters, the row OR gates and the clock trunk
East        67.932 um  1,258  Collector strip (5.562 um), five SRAM columns with routing
                              gaps of 4.33 um, output strip (3.25 um), and the keep-out in
                              the north-east corner
==========  =========  =====  ==============================================================

The west region is the tightest. Its 2,107 input, dispatch and stamp registers take
about 770 um2 as SDFHx1 scan flops (1.35 x 0.27 um), which is 39% of its
11.988 x 166.32 um strip before the APB block and the counters are added. The routed top
(annex_sdd-13) places them there and routes with no violation.

11.3 Tiles
----------

The even tiles form the north row, placed R0, and the odd tiles the south row, placed
MX. Pair p stands in column p counted from the west, with tile 2p north and tile 2p + 1
south. The columns are planned on the site grid at x = 11.988, 98.388, 184.788 and
271.188 um, and the rows at y = 88.02 um (north) and 1.62 um (south), with the row
channel between 78.3 and 88.02 um. Each tile's pins lie on its own M4 and M5 tracks,
whose 48 nm grids start at the same offset as the top's, so every tile origin is moved
up to the next multiple of 48 nm. The tiles therefore stand at x = 12.000, 98.400,
184.800 and 271.200 um and y = 88.032 and 1.632 um, 12 nm east and north of the plan,
and every pin of a tile meets a track of the top. Channels between tiles stay 9.72 um
wide, against a limit of 10 um.

Each tile has ``clk``, ``rst_n``, ``scan_en`` and its scan pins on the south edge on M5,
between the supply straps, with ``clk`` at the middle. The mirrored south row turns
these pins to the north, so both rows face the channel between them. Tile data inputs
are on the west edge and results on the east edge, on M4. The 537 input pins of
``cw_llr``, ``cw_load`` and ``cw_cfg`` spread over the 74.52 um between the core's edges
take one M4 track in three.

11.4 SRAMs
----------

The ten SRAMs stand in the east region in five columns, bank 0 north of the row channel
(y = 88.02 to 121.62 um) and bank 1 south of it (y = 44.7 to 78.3 um). Bank 0 is placed
MX and bank 1 R0, so that both banks have their clock and address pins next to the
channel, and every SRAM has its pins on its west edge. SRAM column c holds the row bits
of column c in section 6.3 and starts at x = 353.43 + 12.69c um. The pins of column 0
face the collector strip and those of every other column a routing gap. No cell is
placed in the gaps, in a band of one gap's width beside column 0, or in the output strip
beside the SRAMs. Bank 0 ends 29.6 um below the keep-out.

11.5 Pins
---------

The pins are placed by edge as listed below.

=====  ========================================  ======  =========================================
Edge   Ports                                     Layer   Position
=====  ========================================  ======  =========================================
West   ``clk``, ``rst_n``, ``in_llr``,           M4      ``clk`` at the middle of the edge, facing
       ``in_valid``, ``in_start``, ``scan_en``,          the row channel, with the other controls
       ``scan_in``, ``scan_out`` (1,063 pins)            and the scan pins beside it. The LLRs of
                                                         slot 0 face the north tile row and those
                                                         of slot 1 the south row.
East   ``out_data``, ``out_valid``,              M4      ``out_valid`` at the middle, slot 0
       ``out_start`` (290 pins)                          symbols north of it and slot 1 symbols
                                                         south of it, all below the keep-out
North  ``pclk``, ``presetn`` and the ``apb_n``   M5      Five M5 tracks apart, centred on
       ports (90 pins)                                   x = 16 um, inside x = 4 to 28 um
South  ``pclk_s``, ``presetn_s`` and the         M5      Each at the x of its north twin of the
       ``apb_s`` ports (90 pins)                         same name and index
=====  ========================================  ======  =========================================

The 512 LLR pins of a slot are spread over the height of their tile row, one every
0.149 um, about one M4 track in three, in the order of the tile's ``cw_llr`` pins so
that the input and dispatch registers need no crossing. The select shift
(``apb_s_psel`` = {1'b0, ``apb_n_psel[7:1]``}) is a jog inside the copy, and every south
pin faces the north pin of the same name and index, so stacked copies connect by
abutment.

11.6 Layers and keep-out
------------------------

The tiles route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power only, at the
DSP's grid pitch. Bus A runs east over the north row and bus B over the south row on M6,
and each row's result bus runs east over the same row. A keep-out of 15 x 15 um at the
north-east corner holds the lane's voltage and temperature monitor. It contains no cells
and no signal routing below M6.

12 Clock tree
=============

The core clock enters at the middle of the west edge. A balanced trunk runs east in the
channel between the tile rows, with taps to the eight tile clock pins, to the west
registers, and to the east registers and SRAMs. The targets are listed below.

==========================================================  ==============================
Item                                                        Target
==========================================================  ==============================
Insertion delay, ``clk`` pin to any flop or SRAM clock pin  At most 595 ps
Top trunk, ``clk`` pin to a tile clock pin                  About 320 ps
Tile tree, tile clock pin to any flop                       At most 220 ps
Skew over every flop and SRAM clock pin, flat               At most 100 ps
Input and output port registers                             Within 25 ps of their mean
                                                            arrival, at SS and FF
==========================================================  ==============================

The trunk and the tile tree together take about 540 ps, 55 ps inside the limit. The
top's own registers and the SRAMs hang from the same trunk and are balanced to the tile
flops within the 100 ps skew. The input registers sit at the west end of the trunk and
the output registers about 400 um away at its east end, so their branches are balanced
to 25 ps and built with a similar mix of wire and cells, which keeps the balance at FF
as well as at SS.

The APB clock has a small tree of its own for the APB block in the north-west, taken
from the north ``pclk`` pin. ``pclk_s`` is a buffered feedthrough with the timing of
section 13.

13 APB stack budget
===================

Eight copies are stacked north to south and connected by abutment. The DSP drives copy 0
at its north edge with a budget of 4.5 ns in each direction, and ties the south response
inputs of copy 7 to 0. A read of copy 7 is the longest access. ``pclk`` reaches it
through seven ``pclk_s`` feedthroughs, and its response climbs seven OR stages to the
north pins of copy 0, where it must arrive within 10 - 4.5 = 5.5 ns of the ``pclk``
edge.

The limit of 0.8 ns per copy cannot close this, because
7 x 0.8 + 1.0 + 7 x 0.8 = 12.2 ns. Each copy is therefore designed to the tighter
targets below. They are delays at every corner before derate.

========  ====================================  =============  ==============================
Path      From and to                           Limit          Design target
========  ====================================  =============  ==============================
Forward   ``apb_n`` inputs and ``presetn`` to   0.8 ns         At most 0.3 ns
          their ``apb_s`` twins
Return    ``apb_s_prdata``, ``apb_s_pready``,   0.8 ns         At most 0.3 ns
          ``apb_s_pslverr`` to their north
          twins
Clock     ``pclk`` to ``pclk_s``                0.8 ns         At most 0.3 ns, and 0.03 to
                                                               0.1 ns ahead of every forward
                                                               path of the copy
Response  ``pclk`` to ``apb_n_prdata``,         4.5 ns budget  At most 1.0 ns, from a
          ``apb_n_pready``, ``apb_n_pslverr``                  register
          from this copy
========  ====================================  =============  ==============================

**Read of copy 7.** The response reaches copy 0 at 7 x 0.3 + 1.0 + 7 x 0.3 = 5.2 ns
after its ``pclk`` edge. The 5% late derate over the seven copies and the response adds
0.26 ns, so the worst case is 5.46 ns against 5.5 ns, with 0.04 ns to spare.

**Write of copy 7.** Forward signals reach copy 7 later than its own clock by the sum,
over seven copies, of the difference between a data and a clock feedthrough. With derate
the worst copy has a 0.3 ns data path late and a 0.2 ns clock path early,
1.05 x 0.3 - 0.95 x 0.2 = 0.125 ns, and seven copies add 0.875 ns. Copy 7 therefore sees
its inputs up to 4.5 + 0.875 = 5.375 ns after its own clock edge. Its own input paths,
from pin to first register with setup and uncertainty, must fit in 10 - 5.375 = 4.625 ns
rather than the 5.5 ns that its own budget would leave.

**Hold at copy 7.** Each copy meets hold with a minimum input delay of 0 at its own
north pins, and down the stack the forward signals must not gain on ``pclk``. With
derate the worst copy has the smallest advance at the largest delay, a clock path of
0.27 ns late and a data path of 0.30 ns early. That gives
0.95 x 0.30 - 1.05 x 0.27 = +0.0015 ns per copy and +0.0105 ns over seven, so the stack
never takes from a copy's own hold margin. The advance of at least 0.03 ns pays for the
5% derate on both paths. Without it, a ``pclk_s`` trailing the data by 0.1 ns would lose
7 x 0.125 = 0.875 ns of hold at copy 7.

The lead of ``pclk_s`` is the delay of the three delay cells that each forward chain
has in addition to the clock chain, plus the difference in their wires. Each chain's
delay cells take their threshold voltage, LVT or RVT on one footprint, after routing,
from the chain's delays on the routed layout at SS and FF. The trim aims each chain's
least lead at FF at 38 ps or more, 3 ps above a floor of 35 ps, and its greatest lead
at SS at 86 ps or less, which leaves the forward data at least 20 ps of setup slack on
their 125 ps window behind ``pclk_s`` with derate.

The response needs no such advance at the DSP, because a copy's response changes only
after a ``pclk`` edge at that copy, which is never earlier than the edge at copy 0. A
project script chains the extracted feedthrough and port arcs of eight copies at SS and
FF and checks a read and a write of copy 7 against this budget.

14 Power grid and IR drop
=========================

The static IR drop limit is 3% of the supply on each rail, for the whole macro. The drop
in the top's grid and the drop inside a tile add, so the limit is split into 1.0% inside
the tile and 2.0% in the top, which are 7 mV and 14 mV at the nominal 0.7 V. The tile
carries its own grid up to M5, and the top's M8 and M9 straps reach it through M6 and
M7. Each SRAM is taken at 2 mW for the IR analysis, 20 mW for all ten. The IR figures
rest on the workload's activity and, for the SRAMs, on an assumed power, so they are
estimates.

15 Budgets
==========

The budgets below are derived in the sections given. The figures of the tile come from
the runs named there.

===============  ============================================================  =======
Budget           Value                                                         Section
===============  ============================================================  =======
Cells            Estimate of about 24,000 a tile and about 14,000 of the top,  3, 15.1
                 about 206,000 in all. Routed, 22,722 a tile and 20,376 of
                 the top, 202,152 in all.
Tile area        About 2,969 um2 of cells after repair, spares included, in a   11.1
                 core of 5,553 um2 (53.9%), tile 76.68 x 76.68 um
Outline          415.8 x 166.32 um, 7,700 sites by 616 rows                    11.1
Channels         9.72 um, limit 10 um                                          11.3
Broadcast        Dispatch register to the farthest tile input register, about  4.2
                 265 um, in one cycle
Collection       Farthest tile result register to the collector row register,  4.2
                 about 260 um through three OR stages, in one cycle
Decode latency   22 cycles, limit 28                                           4.3
Throughput       272.05 Gb/s, the lane needs 226.7 Gb/s                        4.4
Clock insertion  Trunk about 320 ps, tile tree at most 220 ps, limit 595 ps    12
Clock skew       At most 100 ps flat, port registers within 25 ps of their     12
                 mean
APB stack        Feedthroughs 0.3 ns, ``pclk_s`` 0.03 to 0.1 ns ahead, own     13
                 response 1.0 ns
Static IR drop   Tile 1.0%, top 2.0%, 3% in all, each SRAM at 2 mW             14
SLVT             At most 25% of the cells of the whole macro
Spare cells      Every register within 16 um of a cluster, SRAM input pins     15.2
                 within 31 um
Timing models    Liberty at SS, TT and FF within 10 ps of the routed macro's
                 port timing
===============  ============================================================  =======

15.1 Cell counts
----------------

The cell counts below are generated by scripts/cell_census.py from the synthesized
netlists and the routed layouts of runs sdd_tile-10 (tile) and annex_sdd-26 (top). Fill,
decap and tap cells and the macros are left out of every total.

==========================  ========  =========  =======  =======================
Level                       Estimate  Synthesis  Routed   Routed against estimate
==========================  ========  =========  =======  =======================
Tile                        24,000    19,732     22,722   -5.3%
Top, own cells              14,000    7,617      20,081   +43.4%
Macro, eight tiles and top  206,000   165,473    201,857  -2.0%
==========================  ========  =========  =======  =======================

The cells of each level fall into the classes below.

=============================  ===============  ============  ==============  ===========
Class                          Tile, synthesis  Tile, routed  Top, synthesis  Top, routed
=============================  ===============  ============  ==============  ===========
Logic                          19,707           19,648        7,538           7,533
Broadcast bus repeaters        0                0             0               2,557
Collector bus repeaters        0                0             0               467
SRAM input repeaters           0                0             0               317
Scan repeaters                 0                148           0               235
Other repeaters                0                707           0               151
Port buffers                   0                690           0               1,366
Hold buffers, input registers  0                386           0               2,045
Hold buffers, other            0                535           0               2,524
APB feedthrough chains         0                0             55              369
Clock tree buffers             0                149           0               249
Clock gates                    22               22            4               4
Tie cells                      3                12            20              717
Spare cells                    0                425           0               1,547
Total                          19,732           22,722        7,617           20,081
Fill cells, left out                            11,867                        11,801
Decap cells, left out                           12,830                        39,994
Tap cells, left out                             830                           6,053
Macros, left out               0                0             18              18
=============================  ===============  ============  ==============  ===========

The totals are counted as the sign-off counts them. The synthesis totals equal its
synthesized cell count, and the routed totals its placed cell count. Its logic count,
which leaves buffers and ties aside, is the sum of the logic and clock gate rows (19,729
and 7,455). The spare cells of section 15.2 are a class of their own.

Every cell is classed by the name that the layout flow gives it and by what it drives.
Logic is every cell that keeps its synthesis name, whether resized or swapped for a scan
flop, together with the gates that timing repair restructures. Port, hold and repair
buffers are traced through to the cell that drives their tree and to the pins that the
tree reaches. A repeater that reaches a tile's ``cw_`` inputs belongs to the broadcast,
one driven by a tile's ``res_data`` to the collector buses, one that reaches an SRAM pin
to the SRAM inputs, and one that reaches only scan pins or starts at a scan port to the
scan chains. A hold buffer driven from an input port is at an input register. Clock tree
buffers are the buffers that drive clock nets, from the tree builder and from the trunk
and balance of section 12, and the feedthrough chains are the matched chains of section
13.

**Tile.** At 32 test patterns the synthesized tile has 19,732 cells, 18% below the
estimate. Of the counts that the requirements accept, 32 comes nearest the estimate, and
16 gave about half of it (section 3). The layout adds 2,938 cells, 425 of them spares
and most of the rest port buffers, repeaters and hold buffers, and repair takes 112
cells off the logic, most of them inverters. The routed tile has 2,826 cells (14%) more
than the synthesized one and stays 6% below the estimate.

**Top.** The top synthesizes to 7,530 cells, 46% below the estimate of 14,000. Its logic
is mostly about 3,000 registers and about as many inverters, because the flops in use
have an inverted output only. The deinterleaver keeps its data in the SRAMs, and the
feeder and the collector are mostly wires and OR gates. The routed top has 1.42 times
the estimate, while its logic stays at 6,986 cells, because of the cells that long wires,
hold and the spares need:

- The broadcast repeaters (3,335) serve the 1,024 LLR bits of the two buses with their
  stamp and load lines, and each LLR bit reaches four tiles over up to 265 um in one
  cycle (section 4.2). With the platform's wire values for M4 and M5, about 0.17 fF
  and 20 ohm a micron, an unbuffered line of 330 um (57 fF, 6.4 kohm) would reach an
  edge of about 600 ps at its far end behind a ``BUFx2``, twice the kit's limit of
  320 ps. A repeater every tile pitch cuts it into segments of at most 86.4 um (15 fF,
  1.7 kohm) with edges near 80 ps, and the repair, which buffers for slew and timing
  alone, places about that many in the channels along each line, three on average. About
  70% of a line's capacitance is coupling to its neighbours, so the repeaters are then
  raised to a BUFx4f or an INVx2 for the crosstalk bound (run annex_sdd-19).
- The collector bus repeaters (1,057) carry the tile results to the row OR gates over up
  to 260 um, and the SRAM input repeaters (589) the 289-bit row and the addresses from
  the collector strip to the ten SRAMs, on the same plan. The collector's repeaters are
  raised to a BUFx6f or an INVx3, and its OR gates to their x2 size.
- The hold cells at the input registers (1,907, one or two delay cells to each LLR
  input) are needed because the minimum input delay of 0 counts from the mean clock
  arrival at the port registers and gets no credit for the clock path that the port and
  the register share (run annex_sdd-9). The input registers are 1,026 of the 1,326 port
  registers, so moving their clock earlier moves the mean with them. Most of the other
  hold cells lie between the input and dispatch registers, on scan paths and at the SRAM
  inputs.
- The APB feedthrough takes 370 cells in place of the 55 buffers of synthesis, because
  each signal is rebuilt as a matched chain of two to five cells, with a tap where the
  copy reads it itself (section 13).
- The flow gives every constant pin a tie of its own, most of them at the SRAMs' write
  mask, unused write data and read enable pins, which gives 717 ties in place of 20.
- The 70 spare clusters take 1,190 cells (section 15.2).

Until release 1.1 the router also buffered every net into or over a tile for sharp
edges against crosstalk, about ten repeaters a bus line, and padded hold with four or
five small buffers a bit: 35,918 cells of its own and 24.1 mW at TT (annex_sdd-13).
Neither was asked for by a limit (runs annex_sdd-14 to annex_sdd-17).

The whole macro, at 202,152 cells, is 1.9% below the estimate of about 206,000. The
eight tiles are 10,224 cells smaller than estimated and the top 6,376 cells larger.

15.2 Spare cells
----------------

Both levels carry clusters of spare cells, so that a later fix can be made in the metal
and via layers alone. The fixes that a cluster must be able to make are listed below with
the cells that each needs.

=====================================  ======================================================
Fix                                    Cells
=====================================  ======================================================
Changed term in a register's next      One NAND2, NOR2, AOI22 or OAI22, and an inverter for
state                                  the polarity
Changed reset value                    A NOR2 or NAND2 with an inverter on the reset term
                                       (the registers have synchronous resets), or a tie cell
                                       for a constant
One more status bit with its flop      A flop, an AO22 with an inverter as the 2:1 hold or
                                       load mux, and a NOR2 with an inverter as the set term
Inverted or gated enable               An inverter, a NAND2 or NOR2 with an inverter, or an
                                       XOR2 for a selectable polarity
Repeater on a patch net                A BUFx2
=====================================  ======================================================

A cluster therefore holds the 16 cells below, enough for two of these fixes side by side,
and one more tie cell that holds every spare input low. The kit has no 2:1 mux cell, so
the mux is the AO22 with one of the inverters on its select. Every cell is RVT. The
flops are the scan flops that the design uses, with ``SE``, ``SI`` and ``D`` tied low.

========  =====  =============================================  ===========
Cell      Count  Use                                            Area, um2
========  =====  =============================================  ===========
INVx2     3      Polarity, mux select, patch net driver         0.175
BUFx2     1      Repeater or patch net driver                   0.073
NAND2x1   2      Next-state terms, enable gating                0.175
NOR2x1    2      Next-state terms, reset value, set term        0.175
AOI22x1   1      AND-OR terms                                   0.146
OAI22x1   1      OR-AND terms                                   0.146
AO22x1    1      2:1 mux                                        0.131
XOR2x1    1      Selectable polarity                            0.175
TIEHIx1   1      Constant one                                   0.044
TIELOx1   1      Constant zero                                  0.044
SDFHx1    2      Status bit or pipeline stage                   0.729
TIELOx1   1      Holds the spare inputs low (not a spare)       0.044
Cluster   17                                                    2.056
========  =====  =============================================  ===========

The clusters are inserted by flow/common/spares.tcl right after global placement, before
repair. The core is cut into a regular lattice, and each lattice cell that holds a
register, or an SRAM input pin at the top, gets a cluster at its centre. Where a macro or
a placement blockage covers the centre, the cluster moves to the free point nearest the
cell's registers and pins, looked for within one pitch and then within three. Global
placement can leave registers over a tile, which legalization then moves into the
nearest channel, so such a cell's cluster lands in that channel. The gates and tie cells are marked so that no repair resizes,
buffers or removes them. The flops stay free, because the tree builder stops on a clock
sink that it may not touch. Each takes the clock of its nearest register, ``clk`` or
``pclk``, straight from the port before the tree is built, so that a new status bit needs
no change to the clock tree.

The lattice pitch follows from the wire that a patch adds. A spare x1 gate at SS drives
about 6.4 ps per fF and an x2 inverter or buffer 3.2 ps per fF. On M2, the worst of the
lower layers at 0.185 fF and 46 ohm per um, a patch net of length L adds
6.4 x 0.185 x L + 0.5 x 0.046 x 0.185 x L^2 ps behind an x1 gate. That stays within 20 ps,
the setup floor of the levels, up to L = 16 um. A register is therefore never more than
16 um from a cluster along the routing grid, and a path with 20 ps of slack at SS can
take one patch net without a repeater. The SRAM input pins sit on M4 in routing gaps
where no cell may be placed, so their clusters stand at the ends of the gaps. On M4
(0.189 fF and 20 ohm per um) an x2 spare reaches 31 um in the same 20 ps.

The table gives the clusters of each level as the routed layouts of runs sdd_tile-8 and
annex_sdd-18 hold them, measured by scripts/spare_reach.py (own check ``spare-reach``)
from the centre of each cluster's cells, and their power from the sign-off's instance
power table at TT on the bench's workload.

==========================  ===================  ====================
Figure                      Tile                 Top
==========================  ===================  ====================
Lattice                     5 x 5, 14.9 um       26 x 11, 16.0 x 15.0 um
Clusters                    25                   70
Cells (17 a cluster)        425                  1,190
Farthest register           14.8 um              14.0 um
Farthest SRAM input pin     none                 25.0 um
Area                        51.4 um2, 1.7% of    143.9 um2
                            the cell area
Leakage at TT               0.045 uW, 0.9% of    0.126 uW
                            the tile's
Power at TT                 0.065 mW             0.151 mW
==========================  ===================  ====================

Nearly all of the clusters' power is the clock pins of their flops, which toggle with the
tree. The tile's utilization was 53.8% with the spares at release 1.3, against 52.6% at
release 1.2 (run sdd_tile-8), and is 53.9% since the repairs aim at more slack
(sdd_tile-10), and the eight tiles and the top add 4,590 cells to the macro.

16 Signal integrity
===================

Coupling makes up about two thirds of the top's wire capacitance and half of the tile's,
so crosstalk is planned rather than left to the margins. The macro is held to floors
under a bound on the delay that coupling can add or take, its clock nets are routed on
a rule of their own, and the nets that must hold still are judged by their peak noise.

16.1 Crosstalk bound
--------------------

The bound reads the sign-off's extracted parasitics with every coupling capacitance
grounded and scaled. Every aggressor is taken to switch at the worst moment, so the
timing windows of the aggressors are ignored. The readings are listed below.

=============  ====================================  ====================================
Bound          Launch clock and data path            Capture clock beyond the common point
=============  ====================================  ====================================
Setup, SS      Coupling counted twice (factor 2)     Coupling left out (factor 0)
Hold, FF       Coupling left out (factor 0)          Coupling counted twice (factor 2)
=============  ====================================  ====================================

The part of the clock path that launch and capture share cancels, as in clock
reconvergence pessimism removal. The bound is taken for the tile alone, for the top with
the tiles by their Liberty, and flat with both routed netlists, in the ``func`` and
``shift`` modes. The floors are listed below.

==========================================  ==============================================
Item                                        Floor
==========================================  ==============================================
Setup under the bound at SS                 At least 0 ps at every level and in both modes
Hold under the bound at FF                  At least 0 ps at every level and in both modes
Setup at the sign-off reading               At least +20 ps at the tile, the top and flat
Hold at FF at the sign-off reading          At least +10 ps at each level and flat
Clock skew                                  At most 100 ps at the sign-off reading. The
                                            change under the bound is reported beside it.
==========================================  ==============================================

The bound leaves out the couplings under 0.1 fF that the extraction grounds, coupling
across the tile's boundary, and aggressors faster than their victim, whose switching can
change a delay by more than a factor of 2 or 0 gives.

16.2 Clock routing rule
-----------------------

On release 1.3 the loss of the tile's worst path under a one-factor bound was 57.4 ps of
data path against 2.7 ps of clock. The clock's share came from the unshared inner and
leaf stages behind the clock gates, whose coupling was 36% and 30% of their wire
capacitance, against 37% on the trunk. The skew change of the clock trees under that
bound was +68.7 ps flat. Every level of the trees therefore takes the rule, not only the
root nets that the tree builder rules by itself.

====================  =============================================================
Item                  Rule
====================  =============================================================
Nets                  Every net from the ``clk`` and ``pclk`` ports through buffers,
                      inverters and clock gates to the register and SRAM clock pins,
                      at both levels. The APB feedthrough chains, ``pclk_s``
                      included, keep the default rule.
Spacing               Twice the layer's own on M4 to M7, where the trees run. M1 to
                      M3 keep theirs, because the clock pins are on M1 and their
                      short access wires have no room for more.
Width                 The layer's least, but on the top's scripted trunk, its taps
                      and branch buffers, 47 nets, which run at 0.16 um on M6 and M7
                      with 0.072 um of spacing. The kit's width table allows no double
                      width, and 0.16 um is its next width. The tile column taps keep
                      the least width, since their short nets turn into the tile pins,
                      where the wide wire broke the rectangle rule of M6.
Shield                None. The layout tools have no shielding command.
Order                 Given after the repair behind the tree and before global
                      routing.
====================  =============================================================

The trunk's width is set by the bound, not by the insertion delay, which has about
200 ps of room. With the trunk at the least width, the capture clock of a top-level
path moved by up to 46 ps at FF between its couplings left out and counted twice,
beyond the point where it leaves the launch clock, and the top's hold under the bound
read -34.6 ps. At 0.16 um the trunk's resistance falls to a fifth and that hold reads
-15.4 ps.

The feedthrough chains stay on the default rule because spaced chains left the router
without straight tracks in the west region, and the slowest forward chain grew from 171
to 201 ps at SS. ``pclk_s`` and its data then keep the same rule and layers.

16.3 Data paths
---------------

The tile's paths that lose most under the bound run from the selection stage to the
extrinsic stage through nets of high load on M3 to M5. Their drivers are sized for the
coupling by the repairs, which aim at 50 ps of setup slack in the tile in place of
10 ps. At the top, the broadcast lines run side by side over the tiles, with about 70%
of their wire capacitance to the neighbouring bits, and lost about 220 ps under a
one-factor bound against about 210 ps of slack. Their repeaters take the sizes of the
collector's, and their setup is repaired on the global routes to 250 ps. For the few ends
under that margin the repair can size whole lines up past what the 250 ps needs, so a
power recovery on the broadcast lines alone follows it, with every other cell held, no
buffer under ``BUFx6f`` and no inverter under ``INVx3``, and the 250 ps kept. The SRAM write data come in on long
coupled wires and arrive up to 25 ps earlier when their coupling is left out, so their
hold is repaired on the global routes to 65 ps, and every other end to 22 ps.

16.4 Glitch analysis
--------------------

The nets that must hold still are the resets and the outputs of the reset synchronizers,
scan enable, the configuration stamp, the enables of the clock gates, and every clock
net, which holds still behind a clock gate that is off and between edges of ``pclk``.
Each is judged at SS and FF, in both directions, by the criteria below.

==========================  ================================================================
Item                        Criterion
==========================  ================================================================
Peak noise                  At each receiver, the sum over the net's extracted RC tree of
                            each coupling capacitance's current times the resistance that
                            the receiver shares with it, the holding driver's included. No
                            cap by the net's share of coupling, which is no bound where wire
                            resistance isolates the coupled end.
Holding resistance          The driver's 50% delay slope over load, divided by ln 2, at the
                            largest input slew of the arc that restores the held level, from
                            the kit's Liberty at the corner
Aggressor edge              VDD over the aggressor's 10-90% slew at that corner, taken 2.2
                            times as steep
Limit                       The input level at which the receiving cell's DC transfer has
                            unity gain, from ngspice on the kit's cell netlist at the corner;
                            for a sequential input, the least of these over the kit's cells
Calibration                 Every net whose estimate lies within twice its limit, and nets
                            coupled far from their driver, simulated in ngspice with the
                            kit's models and the net's extracted RC. The estimate may fall
                            below no simulated peak.
Fault case                  A long net coupled at its far end, with its holding driver made
                            the weakest cell, must fail.
==========================  ================================================================

A net that fails is mended at its cause: a stronger holding driver, spacing, or another
layer.


17 Reference
============

Flexible High-Speed CODEC, Final Report Task 6. The sections used are 3.0 (the Chase
algorithm soft-decision appliqué, and item (e), coded and uncoded operation with no
change in throughput delay), 4.3 (the Select Most Likely circuits), 5.1 item (4) (the
block mark), Appendix B section 5.3.7 (Throughput Delay) and Appendix C (the decoder
definitions of RxBlkMkI and RxBlkMkO).
