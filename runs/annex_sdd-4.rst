annex_sdd-4: wire estimates at the RC of M6 and M7
==================================================

1. Run
------

The inputs of annex_sdd-3 were placed again, with the placement, the
buffering and the repair after placement estimating signal wires by the
resistance and capacitance of M6 and M7 (``set_wire_rc -signal -layers
{M6 M7}`` in hooks before those steps) in place of the platform's mean.
The long nets of the top, the two broadcast buses and the row result
buses above all, will run on M6 and M7. The setting was not taken into
the flow: it also prices the short nets of the regions as if they ran
there.

2. Result
---------

The table sets the two runs side by side. The repaired figures of both
runs are timed by the RC that their repair used.

=============================  ==============  ==============
Figure                         annex_sdd-3     annex_sdd-4
=============================  ==============  ==============
WNS after repair               0 (+71.4 ps)    0 (+208.7 ps)
Broadcast arrival at the pin   650 ps          565 ps
Broadcast stages               13              10
Broadcast slack                +185.5 ps       +269.1 ps
Collector slack                +256.2 ps       +341.8 ps
Standard cells (no taps)       20,770          17,345
Buffers among them             12,639          9,215
Routing estimate, top 1%       1.119           0.971
=============================  ==============  ==============

The broadcast still reaches the far tiles through a chain of BUFx2 and
BUFx3 cells about 25 um apart, so its arrival stays near the tile's 600
ps budget. The buses need their routing layers set, so that the
estimates, the repair and the router agree, and repeaters sized for
M6. That is the next step of the top's timing, with the clock trunk.

3. Not checked
--------------

As annex_sdd-3. The placed figures of this run are timed by the
platform's mean RC, because the detailed placement step reads it again.
