annex_sdd-11: M8 phase and M7 over the SRAMs
============================================

1. Cause
--------

The sign-off of annex_sdd-10, stopped before its DRC deck had finished,
passed VDD and failed VSS by a small margin, again at an SRAM::

    FAIL  ir           1 of 2 items passed, 1662 s
            fail drop/VSS: 2.1874 % (at most 2), 15.3 mV at u_deinterleaver.g_bank[1].g_column[3].u_sram.u_macro (395.68, 61.296)

The flow's own analysis showed the same pattern, VSS at the SRAMs about
twice VDD. The M8 straps of each net stand 20 um apart, VSS at 4.54 +
20k um and VDD 10 um above, and an SRAM is 33.6 um high. Each SRAM of
bank 1 (44.736 to 78.336 um) lay under two VDD straps and one VSS strap,
so its VSS current went up through half the vias of its VDD current.

2. Fix
------

The power grid script now chooses the phase of the M8 straps from the
SRAMs' places: two straps of each net cross an SRAM when the first
strap above its bottom edge lies within 33.6 - 30 = 3.6 um of it, and
the script takes the middle of the phases that do so for both banks,
which puts the first M8 strap at y 8.20 um in place of 4.54 um.
M7 straps of each net every 2.7 um were added over the SRAMs in their
own grid, joining the core's M6 to M8 there. The pitch of M8 and M9
stays at the DSP's 20 um.

3. Result
---------

The drop analysis of the flow's final report, fed at every M9 strap and
with the flow's activity, on the layout with each change:

============================  ============  ==============  ==============
Worst drop                    annex_sdd-10  M7 over SRAMs   and M8 phase
============================  ============  ==============  ==============
VDD                           11.6 mV       6.4 mV          7.7 mV
VSS                           14.4 mV       12.6 mV         8.4 mV
Setup WNS, flow extraction    +10.02 ps     +0.07 ps        +16.86 ps
============================  ============  ==============  ==============

In the last two layouts the worst drops of both nets lie at the SRAMs.
The near miss of setup in the middle column did not come back in the
last layout. The sign-off figures of that layout are in
runs/annex_sdd-signoff.rst.
