Clock tree: own buffers for the SRAM clock pins
===============================================

The first sign-off of the timing and layout groups failed only the clock slew at the typical
corner: 72 ps against the limit of 60 ps, on 233 of 11,780 clock pins. The slow pins were the
registers of eight leaf nets of the tree, about 30 registers each, in the strip channel, the upper
band and the ring node. Each of these nets was the one on which the flow had hung an SRAM clock pin
after the tree was built. That pin loads 25 fF, as much as all the registers of a leaf together, so
the slew on those nets rose from about 45 ps to 90 to 102 ps at SS.

Each SRAM clock pin (seven memories, eight pins with the pilot memory's two) now gets a buffer of
its own. The buffer has the size of the nearest leaf buffer of its clock, is fed from the same net
as that leaf buffer and is placed beside the macro pin, so the memory is clocked at the depth and
about the latency of its neighbouring registers and no leaf carries the extra load.

================================================== ============ ==============
Figure                                             Shared leaf  Own buffer
================================================== ============ ==============
Clock slew at TT, sign-off (ps)                    72.0         35.9
Clock pins over 60 ps at TT                        233          0
Worst clock slew at SS, flow extraction (ps)       102          48.7
Clock skew, sign-off (ps)                          (not read)   15.7
Port registers' largest offset from the mean (ps)  (not read)   7.1
Setup WNS at SS, sign-off (ps)                     +39.3        +31.8
Hold WNS at FF, sign-off (ps)                      +9.9         +9.8
================================================== ============ ==============

Report line of the failing run::

    fail slew/func/TT: 71.99 ps (at most 60), u_ring.records[80]$_DFFE_PP_/CLK; 233 of 11780 pins over

The RTL changed between the two runs (synthesis was rerun), so the setup slack of the two columns
comes from different netlists and is not a result of the change.
