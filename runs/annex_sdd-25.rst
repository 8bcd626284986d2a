annex_sdd-25: handshakes kept through an APB reset
==================================================

1. Cause
--------

After an APB reset the configuration sender and the counter responder went back
to IDLE with their acknowledge synchronizers cleared, and raised a new request
without having seen the core's acknowledge low. The core's acknowledge and its
request synchronizer have no reset, so with ``clk`` stopped and the acknowledge
of the last transfer frozen high, that old acknowledge completed the new request:

- A BETA write at S, ``clk`` stopped 14 to 40 ns after S, an APB reset, ``clk``
  running again at F + 20: CONFIG_PENDING fell, but every later codeword was
  decoded in bypass with the old stamp. The new bench part of run ``apb_reset``
  read 35 to 145 wrong beats at each of these stop times on a1d0657 (1,241
  errors, seed 7).
- A CORRECTED read, ``clk`` stopped 18 to 30 ns after S, an APB reset, a CLEAR:
  the CLEAR completed at F + 7 while ``clk`` was stopped and cleared nothing.

In the same code, ``constraints/annex_sdd_ports.sdc`` made the path from
``presetn`` to its synchronizer a false path, since the false path from
``apb_feedthrough`` to ``pclk`` also matched it and outranks ``set_max_delay``.

2. Changes
----------

The first change reset the APB side of both handshakes only while the core was
also in reset (CORE_READY seen 0). A review of the changed plan
(doc/design_review.rst, HS-01 to HS-06) showed that this reset could drop a
request that the core, leaving its own reset, still took: with ``clk`` stopped
there the core kept the old stamp with CONFIG_PENDING 0. The final RTL gives the
APB side's state, request, held clear bits and acknowledge synchronizers no
reset at all, so no request is dropped before its acknowledge. The core
acknowledges a request that it sees in its reset, the configuration receiver
without a load and the counters with the error bit, and the counter side no
longer aborts a request when CORE_READY falls. A counter handshake in flight at
an APB reset runs to its end without an answer on APB.

The first constraint fix named the feedthrough's inputs with ``-through`` ports.
The timer applied it, but the sign-off's audit found no path under it and failed
``exceptions`` (trial run of the first layout). ``presetn`` now stands on a
virtual clock of its own, ``apb_reset``, which no other exception names.

3. Layouts
----------

Each layout below was built from a clean build folder in about 3 min on 4
threads, and the trial sign-off runs read only parasitics, slack and the SDC
checks.

=========================================  ============  ==============  =================================
Layout                                     Setup SS, ps  Hold FF, ps     Result
=========================================  ============  ==============  =================================
First RTL, ``-through`` false path         +18.2         +10.8           ``exceptions`` failed (no path)
First RTL, ``presetn`` on ``apb_reset``    +25.6         +17.8           ``exceptions`` failed (no reason
                                                                         right above two lines)
Final RTL and constraints (annex_sdd-25)   +23.8         +14.6           all trial checks passed
=========================================  ============  ==============  =================================

The top's placement moves with every change of its netlist, so the feedthrough
trim lands on different chains and the setup at SS moves by several ps between
these layouts. On annex_sdd-25 the ``presetn`` paths are bounded as the
integration notes give: 276 ps of slack to the clears of the synchronizer and
175 ps to ``presetn_s``, against 300 ps, with ideal clocks.

4. Result
---------

The build of 152a450 (before the spare cluster change) gave SIGNOFF PASS at
both levels (27 and 30 checks), top own power 16.52 mW, and 17 of the 18
own checks: ``spare-reach`` failed, u_feeder.bus_a_llr[257] 78.6 um from a
cluster, since 11 lattice cells whose registers lay over tiles in global
placement got none. Commit 69c6dd9 looks for a free point within three
pitches: 91 clusters, farthest register 13.7 um. Its layout gave SIGNOFF
PASS for the tile and, for the top, 29 checks passed and the goal
``top_own_power_mw`` failed at 17.009 mW against 17.0 mW; hold at FF is
+9.5 ps (u_feeder.tile_load[7] to tile_load[5], a scan path), setup at SS
+23.5 ps. On that build only ``spare-reach``, ``cell-census-check`` and
``power-classes-check`` were run among the own checks.

5. Not checked
--------------

The torn load of HS-01 is reached by the bench (the core loads 100 ps after the
hold is rewritten, on the superseded RTL) but cannot be shown by a bench without
delays. No run starts ``clk`` after the APB release, as HS-02 needs.
