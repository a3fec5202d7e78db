Release 2.1: power recovery of the speed grade
==============================================

Release 2.1 must bring the workload power down to 60.0 mW at 1.0 GHz and 66.0 mW at 1.1 GHz,
and sign-off's cell area to 9,800 um2, on release 2.0's slot, with the same function at the
ports, both grades and the same constraints. This record starts from release 2.0's power and
endpoint classes, then keeps every attempt that followed, failed ones too.

Starting point
--------------

Release 2.0's power at 1.0 GHz (whole run ``release_2_0_b_1000``), split by ``make
power-breakdown``, which now counts hold buffers apart from the other repair buffers:

============================ ======== ============================================== ========
Kind                         mW       Unit                                           mW
============================ ======== ============================================== ========
SRAM, Liberty                10.23    Banks (4)                                      19.48
SRAM, sheet figures          19.00    Capture memories (2)                           8.40
Flops (15,002)               19.37    Pilot memory                                   1.41
Clock tree (578 cells)       4.83     Broadcast                                      6.63
Clock gates (14)             0.06     Lanes (9)                                      19.34
Logic                        8.00     Capture, strip, peak, result, ring, sequencer  1.36
Repair buffers               1.27     Clock tree                                     4.83
Hold buffers                 0.30     Repair and hold buffers                        1.57
Total                        63.06    Total                                          63.06
============================ ======== ============================================== ========

The lanes' flops alone take 12.95 mW. Every flop on a running clock costs about 1.3 uW whether
its data moves or not (the capture unit's idle ones 0.9 uW, the hold registers 1.30 uW), so the
flops that a stage adds cost power through the clock pin even where they save logic.

Endpoints within 91 ps of failing at 909 ps, at the final stage, in the classes of ``make
slack-classes`` (release 2.0's layout, density 0.62): phase 27 (+16.8 ps), Re/Im and products 191
(+33.0), accumulator 147 (+28.4), B0 13 (+52.0), strip 51 (+20.4), result head 48 (+63.9), result
queue other 67 (+19.7). No endpoint fails.

How a stage was judged
----------------------

Each variant was laid out twice from one netlist: with the flow's placement density of 0.62 (a)
and with 0.64 (b), each in its own build folder, 8 threads. The classes of the two placements,
and of the classes that no change touches (strip and result queue), show the layout noise. A
stage counts only where its own class, or the class it feeds, moves by more than that noise.
Sign-off setup at 1.1 GHz comes from ``--only timing`` runs on placement a, and power from the
power check at 1.0 GHz and 1.1 GHz.

============================= ========= ========= ========= ========= ========= =========
Class (count / worst ps)      2.0, a    2.0, b    -D, a     -D, b     -D -C, a  -D -C, b
============================= ========= ========= ========= ========= ========= =========
phase and slope               27 / 16.8 29 / 16.9 40 / 16.8 31 / 27.9 26 / 23.4 34 / 24.3
Re/Im and products            191 /     240 /     202 /     147 /     278 /     290 /
                              33.0      25.0      21.6      44.9      28.9      22.2
accumulator                   147 /     151 /     178 /     172 /     153 /     176 /
                              28.4      26.3      37.3      45.9      26.9      26.8
B0                            13 / 52.0 1 / 87.9  46 / 41.4 40 / 48.7 42 / 29.6 36 / 46.7
strip (unchanged)             51 / 20.4 12 / 19.2 86 / 21.2 94 / 27.8 35 / 19.3 90 / 24.1
result queue other            67 / 19.7 64 / 29.7 67 / 26.1 66 / 26.8 64 / 17.0 64 / 19.8
(unchanged)
============================= ========= ========= ========= ========= ========= =========

The unchanged classes move by up to 10 ps between the two placements of one netlist (result
queue 19.7 to 29.7 ps on release 2.0), and by 8.6 ps over all six runs on the strip.

D: Re/Im back in one stage
--------------------------

The eleven-cycle form of release 2.0's recorded variant: each bin's Re and Im are the sum or
difference of two 16-bit products, selected and inverted at one edge and added with a carry in at
the next, and the pair adds take in the quarter negation of both bins with their two carries. No
product and no bin is negated on its own, and the 136-bit Re/Im cut of each lane is gone (run
``-D``, commit on a side branch, not kept).

The Re/Im class ended at 21.6 and 44.9 ps against 33.0 and 25.0 ps with D, and the accumulator,
which it feeds, at 37.3 and 45.9 ps against 28.4 and 26.3 ps. Both moves lie within the noise, so
D bought no slack that the runs show. Sign-off at 1.1 GHz read +22.8 ps (at least 15 ps needed),
power 60.70 mW at 1.0 GHz and 66.14 mW at 1.1 GHz (63.06 and 68.69 with D). Flops 13,760, flow
cell area 9,812 um2 (10,139). D was taken out (commit 8cad42f, together with C).

C: B0 in one add
----------------

On the layout without D, B0 back in one add at the rounding point: the B0 class ended at 29.6
and 46.7 ps against 41.4 and 48.7 ps with C, and the lane select that it feeds (counted with
Re/Im) at 28.9 and 22.2 ps against 21.6 and 44.9 ps. The B0 difference of the a placements, 11.8
ps, is about the noise of the unchanged classes, and the b placements differ by 2 ps. Sign-off at
1.1 GHz read +26.4 ps, power 59.55 mW at 1.0 GHz and 64.88 mW at 1.1 GHz, flops 13,332, cell area
9,598 um2. C was taken out. The sweep pipeline is ten cycles again (overheads 42 and 69 cycles,
44 and 73 in release 2.0), and REVISION reads 3.

Both reverts together saved 3.51 mW at 1.0 GHz: flops 2.85 mW, clock tree 0.74 mW, logic and
repair 0.06 mW more. The plan's estimates were 59.77 to 60.07 mW; the layout measured 59.55 mW.

Insertion delay
---------------

With about 1,670 registers fewer, the tree of the first layout without C and D came out at 312.1
ps at SS and 180.2 ps at FF on ``clk`` (release 2.0 316.2 and 184.2 ps), and at 131.3 and 73.0 ps
on ``ring_clk`` (123.3 and 67.5 ps): the ring's tree, whose RTL and fence never changed, had
chosen a BUFx8 root over eight branches where release 2.0 had a BUFx6f over four. The layout
without D alone read 302.2 ps on ``clk``. The tree builder thus lands up to 14 ps from the slot's
insertion delay, and ``make insertion`` (own check, limit 4 ps) failed 3 of 4 figures.

The tree stage now sizes each clock's root buffer and the buffers under it, or puts delay buffers
ahead of the root, until the estimate of the registers' mean arrival at both corners is nearest
the target (commit b7b17f7). The target is release 2.0's figure plus what routing and extraction
take off the estimate after the tree, measured on three layouts: 14.8 to 16.7 ps at SS and 8.8 to
10.9 ps at FF on ``clk``, 5.8 to 6.8 and 3.2 to 3.8 ps on ``ring_clk``. On the netlist above it
swapped the ``clk`` root and branches to BUFx16f and the ``ring_clk`` root to BUFx6f, and the
final layout read 315.9 and 183.6 ps, and 124.7 and 69.0 ps (all within 1.5 ps). The first
version tuned only at SS and left ``clk`` at FF 4.2 ps early, so both corners are now weighed.

Power beyond the reverts
------------------------

The breakdown of the layout without C and D (59.73 mW with the tuned tree) left 0.21 mW of hold
buffers, 1.31 mW of repair buffers, 4.10 mW of clock tree and 16.53 mW of flops. Of the flops on
the free clock, the 504 hold registers of the lanes cost 1.30 uW each (0.66 mW) and load only at a
pass end and during the nine shift edges that follow it. Each lane's hold register now has its own
clock gate, enabled on those edges, and keeps its enable (commit a33c84e). Power fell to 59.01 mW
at 1.0 GHz (flops 15.83 mW, clock tree 4.08 mW with 44 more buffers under the nine gates), a gain
of 0.72 mW, and the flow's cell area to 9,627.6 um2.

The other items of the plan's list were read and not changed. The hold buffers take 0.21 mW. The
flow's threshold swaps cost leakage only, and the whole block leaks 0.13 mW at TT outside the
SRAMs. The broadcast's front stages, on the free clock, are busy 82.6% of the workload, so a gate
would save about 0.2 mW for a gate on the B0 timing path. The tree itself fell with the
registers.

The port-register skew was read only on the final layout. On that layout the strip's gated branch
lands early, and ``u_strip.word_x[112]`` is 9.9 ps before the registers' mean at SS (release 2.0:
4.8 ps, limit 45.5 ps). The tree stage's own estimate had put the worst port register 9.0 ps late
in the capture stage, so a correction at that stage would chase the estimate, not the routed
arrival, and none was tried.

Release layout
--------------

The layout built at commit a33c84e (RTL without C and D, with the hold gates, tree tuned to the
slot's insertion delay) was signed off by the whole runs ``signoff run signoff/cde_1100.toml
--record`` (run ``release_2_1_a``) and ``signoff run signoff/cde.toml --record`` (run
``release_2_1_a_1000``), after ``make views handoff``. Both ended::

    SIGNOFF PASS cde_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

with these lines among them (1.1 GHz run)::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        8 of 8 items passed
    figures: ... cell_area_um2=9627.6 ... power_mw=64.281 period_ns=0.909 setup_slack_ns=0.034055
    hold_slack_ns=0.009974 ...

and ``make checks`` passed on the layout (scan shift 9 of 9 chains, reset, SLVT 12.4%, slice sites
7,478 of 7,478, abstract equal to release 1.2's, insertion 4 of 4 within 4 ps).

Before and after
----------------

"Before" is release 2.0 (whole runs ``release_2_0_b`` and ``release_2_0_b_1000``, layout of
07fdc10); "after" is release 2.1 (whole runs ``release_2_1_a`` and ``release_2_1_a_1000``, layout
of a33c84e). Classes are the flow's at the final stage and 909 ps (``make slack-classes``),
insertion delays ``make clock-report``, power by kind ``make power-breakdown`` of the 1.0 GHz run.

================================================ ======================== ========================
Figure                                           Release 2.0              Release 2.1
================================================ ======================== ========================
Setup WNS / TNS at SS, 1.1 GHz (sign-off)        +21.7 / 0 ps             +34.1 / 0 ps
Setup WNS / TNS at SS, 1.0 GHz (sign-off)        +112.7 / 0 ps            +125.1 / 0 ps
Hold at FF (sign-off, both modes)                +9.8 ps                  +10.0 ps
Endpoints within 91 ps at 909 ps (flow, final)   546                      392
  phase, slope and ``slope_next``                27 (+16.8)               26 (+45.4)
  Re/Im and products                             191 (+33.0)              117 (+42.6)
  accumulator                                    147 (+28.4)              122 (+48.8)
  B0 and broadcast                               14 (+52.0)               12 (+45.8)
  strip                                          51 (+20.4)               18 (+59.9)
  result head and queue                          115 (+19.7)              97 (+34.3)
Flops                                            15,002                   13,332
Cells after synthesis / in the layout            51,460 / 60,565          49,557 / 57,677
Cell area (sign-off)                             10,235.7 um2             9,627.6 um2
SLVT share                                       11.2%                    12.4%
Power at 1.1 GHz / 1.0 GHz                       68.69 / 63.06 mW         64.28 / 59.01 mW
  SRAM Liberty / sheet figures                   10.23 / 19.00 mW         10.24 / 19.00 mW
  flops                                          19.37 mW                 15.83 mW
  clock tree / clock gates                       4.83 / 0.06 mW (578, 14) 4.08 / 0.07 mW (497, 23)
  logic / repair buffers / hold buffers          8.00 / 1.27 / 0.30 mW    8.25 / 1.34 / 0.21 mW
Drop VDD / VSS at 1.1 GHz                        1.78% / 1.97%            1.64% / 1.91%
Drop VDD / VSS at 1.0 GHz                        1.63% / 1.81%            1.51% / 1.75%
Mean ``clk`` arrival at SS / FF                  316.2 / 184.2 ps         315.8 / 182.7 ps
Mean ``ring_clk`` arrival at SS / FF             123.3 / 67.5 ps          122.3 / 66.2 ps
Port-register skew on ``clk`` at SS (sign-off)   4.8 ps                   9.9 ps
Clock slew at TT (sign-off)                      37.6 ps                  35.1 ps
First global route overflow                      0                        0
DRC (router / sign-off deck)                     0 / pass                 0 / pass
================================================ ======================== ========================

The 1.0 GHz grade draws 59.01 mW against its 60.0 mW goal (0.99 mW left), and the 1.1 GHz grade
64.28 mW against 66.0 mW. Sign-off's cell area equals the flow's final report on this layout, so
the 96.7 um2 that it read above the flow's figure on release 2.0 is not seen here. Setup at 1.1
GHz ended 12 ps above release 2.0's, which is within the layout noise of this record and says
nothing about the removed stages. The layout is the picture at the top of the README
(``doc/layout.png``), with the nine hold gates in the lane columns.

Not done or not met: the port-register skew is twice release 2.0's, though far inside its limit
(above). Only the sign-off runs named here were made; the other variants were judged on the flow's
own timing and ``--only`` sign-off runs.
