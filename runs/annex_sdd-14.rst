annex_sdd-14: noise cures off, delay cells for hold
=====================================================

1. Cause
--------

At release 1.1 the top's own cells drew 24.14 mW of the macro's
127.07 mW at TT (annex_sdd-13, table of the power report split by
``scripts/power_classes.py``). The broadcast repeaters alone drew
10.03 mW, the collector and SRAM input repeaters 3.84 mW and the hold
buffers of the input registers 2.00 mW. The global route log of
annex_sdd-13 shows where the repeaters came from::

    [INFO RSZ-0037] Found 7558 long wires.
    [INFO RSZ-9972] Found 7468 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 9265 buffers in 7147 nets.

The router's repair buffers, by default, every net into or over a
hardened block for sharp edges against switching neighbours. That took
9,265 buffers on the tile buses, the collector and the SRAM inputs after
global routing, up to eleven on one bus bit, where the slew limit needs
one or two. No limit of the specification asks for these cures, and the
sign-off does not time crosstalk. The bus bit traced below had 160 to
270 ps of setup slack at SS with its eleven cells.

The hold repair behind the tree found 1,196 ends short, almost all input
registers at 53 ps at FF, and put 4,500 buffers on them, four or five
``BUFx2`` on each bit, since the platform bars the kit's delay cells
(``*xp*``). The need is real: the reference register that the port
budgets count from is timed early and the input register late, which
with 5% OCV on 210 ps of tree, 8 ps of hold uncertainty and 7 ps of hold
time asks for about 49 ps of data delay at FF, and the port path gives
18 ps. Moving the input registers' clock earlier does not help, because
the budget's reference is the mean over the port registers, of which the
input registers are 1,026 of 1,326.

2. Change
---------

- ``tools/hooks/annex_sdd.tcl`` turns the noise cures off in the top's
  database at its floorplan (``tools/README.rst``, section 5).
- ``flow/annex_sdd/clock_balance.tcl`` repairs setup first and then hold
  with the ``HB1xp67`` to ``HB4xp67`` delay cells freed for that step
  alone. Freed for the whole flow, they were taken as slew repeaters
  (``load_slew`` on an APB feedthrough net), so they stay barred
  elsewhere.
- ``flow/annex_sdd/feedthrough.tcl`` follows inverter pairs as well as
  buffers on the feedthrough nets, since the repair now rebuffers them
  with ``INVx4`` and ``INVx5`` pairs, and gives an inverted load of the
  copy's own logic an inverter behind the tap.

3. Result
---------

The run was taken to detailed routing. The router left three
violations at one SRAM pin, a short of ``_03264_`` with ``VSS`` on M4
at (366.17, 114.67) um, and the final report's extraction stopped on it
(RCX-0577), so this run has no power or sign-off figure. The counts of
its routed layout, against annex_sdd-13, were:

=============================  ============  ============
Top cells                      annex_sdd-13  annex_sdd-14
=============================  ============  ============
Broadcast bus repeaters        11,280        3,009
Collector bus repeaters        3,475         1,252
SRAM input repeaters           3,138         508
Hold buffers, input registers  4,485         2,104
Hold buffers, other            1,595         1,463
All own cells                  35,918        19,088
=============================  ============  ============

Each bus bit now has one to three repeaters in the channels along its
path, about one a tile pitch, as the wire's RC asks (specification,
section 15.1).
The hold repair after global routing padded 1,300 ends that met hold
"narrowly" (RSZ-9495) with buffers, although only 18 fell under the
flow's 6 ps margin. annex_sdd-15 takes that on.
