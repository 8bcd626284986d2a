annex_sdd-1: floorplan bring-up on a stand-in tile
==================================================

1. Run
------

The top was taken through floorplan and placement before the tile had an
abstract. A stand-in abstract of 77.976 x 77.22 um with the tile's ports
(registers at every port, supplies on M5) stood for ``sdd_tile`` and was
not kept. The constraints were development constraints (both clocks,
the specification's port delays, an 800 ps bound on each feedthrough and
``scan_en`` held at 0), because the project's top-level SDC did not exist
yet. The outline was 421.200 x
168.480 um (7800 sites by 624 rows), built around the stand-in tile. The
faults below were met on a development netlist, written while the top's
RTL had no body yet. The figures of section 3 come from the top's RTL,
synthesized with the stand-in tile's Liberty view.

2. Faults and fixes
-------------------

Three faults stopped or spoiled the first passes.

The macro placer, called after the scripted macro placement, put a soft
placement blockage of 10 um around every fixed macro (the platform's
halo). That covered the 9.72 um channels between the tiles and the west
region::

    [INFO MPL-0076] Created 20 soft blockages around macros.
    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed macros by their halos, up to 10.0 um

The halo is now 0 (``MACRO_PLACE_HALO``), since the channels are meant
for the bus repeaters and the row OR gates. The rows still keep 1.08 um
from the macros in x and 0.54 um in y.

Detailed placement failed on end caps that the tap step had put into the
routing gaps between the SRAM columns, where hard blockages stand::

    [WARNING DPL-9532] 2500 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_167_10_Right_2876.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The tap step does not cut rows at blockages. The floorplan scripts now
cut the rows at every hard blockage before the taps are placed.

The routing blockage of the monitor keep-out cut the M1 and M2 rails of
the row that touched it, and left an end cap without supply::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 1 cell and 0 block pins.

The keep-out now grows to whole sites and rows (15.012 x 15.12 um here),
and the rows that reach it, or end at its south edge, stop at its west
side.

3. Result
---------

With the fixes, the top placed cleanly. The table gives the
figures at the slow corner with placement parasitics and ideal clocks,
after detailed placement and after the timing repair that follows it.

=============================  ==============  ==============
Figure                         Placed          Repaired
=============================  ==============  ==============
WNS                            -241.9 ps       0 (+64.6 ps)
TNS                            -1820.5 ps      0
Broadcast, worst               +44.3 ps        +64.6 ps
Collector, worst               +195.1 ps       +200.0 ps
Standard cells (no taps)       23,088          21,355
Buffers among them             14,882          8,749
Global placement overflow      0.0979          0.0979
=============================  ==============  ==============

The worst path before repair ran from ``scan_in[9]`` through the stand-in
tile, whose scan output follows its scan input, and is no path of the
real tile. Figures that rest on the stand-in tile and on the typical-only
SRAM model are estimates.

4. Not checked
--------------

Hold, clock tree, routing and IR drop were not run. The tile's fast view
was the slow one.
