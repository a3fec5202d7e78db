Port-register skew of the gated clock tree
==========================================

Sign-off's port-register skew on ``clk`` at SS rose from 10.1 ps in release 1.0 to 17.6 ps in
release 1.1, the release that added the SRAM and unit clock gates. Sign-off takes the clock arrival
at every register on a port path, midway between early and late, and reports the largest distance
from the mean arrival of all 12,565 registers on ``clk`` (SRAM clock pins and clock gates are not
counted). The limit is 50 ps. Report lines of the two release sign-offs::

    1.0  port_skew/func/SS/clk  0.010105 ns (at most 0.05), u_strip.word_x[16]$_DFFE_PP_/CLK at 0.2704, mean 0.2805; 0 of 343 port registers over
    1.1  port_skew/func/SS/clk  0.017586 ns (at most 0.05), u_capture.beat_data[104]$_DFF_P_/CLK at 0.3144, mean 0.2968; 0 of 341 port registers over

Measurement
-----------

``make port-skew`` runs ``flow/port_skew.tcl`` in the layout tool on one final database at SS,
with the functional constraints and one SPEF, at 4 threads. It takes the port registers as the
clock tree stage does, and the set equals the one that sign-off lists (343 registers on ``clk`` in
1.0, 341 in 1.1, 50 on ``ring_clk`` in both). The set includes the heads and tails of the scan
chains, so the strip, sequencer and capture-stage registers in it are there for ``scan_in`` and
``scan_out`` alone. For each register the script gives the arrival, its distance from the mean,
the clock gate ahead of it and its depth (buffers and gates from the port), and it prints the tree
cells above the port registers' leaf buffers and the full clock path of the earliest and latest.

It was run on release 1.0's final database from a clean clone of 5d88175 (its DEF equals the one
that release 1.0's sign-off hashed) and on release 1.1's final database (equal byte for byte to the
one of the clean clone of f09cbb3), each with the flow's SS parasitics and with the SS extraction
of that release's own sign-off::

    make port-skew THREADS=4 CLOCK_LAYOUT=<release>/build/flow/final/cde \
        PORT_SKEW_SPEF=<release>/build/signoff/cde/parasitics/SS.spef

With sign-off's extraction the script gives 10.06 ps and 17.61 ps, the sign-off figures to within
0.05 ps (each register within 0.15 ps). With the flow's parasitics it gives 10.77 ps and 17.08 ps.
The figures below use sign-off's extraction. The SRAM clock pins are left out of the mean, as
sign-off does, because the layout tool's version of ``::clock_arrival::sinks`` keeps them (0.01 ps
on the flow's own mean).

Extreme registers
-----------------

Arrivals at SS in ps, from the clock edge at ``clk``. The mean of all registers moved from 280.42
to 296.88 ps. ``u_strip.word_x[16]`` is the head of scan chain 0. In the paths every buffer is
named by the middle of its name (``clkbuf_3_0__f_clk`` is 3_0__f), with its size and the loads
that it drives.

======= ======== ============================ ======= ====== ===================================================
Release Side     Register                     Arrival Offset Clock path
======= ======== ============================ ======= ====== ===================================================
1.0     earliest ``u_strip.word_x[16]``       270.35  -10.06 0, 1_0__f, leaf_0, leaf_1, 3_1_0, 4_4__f (x6f, 7),
                                                             leaf_50 (x6f, 30); no gate
1.0     latest   ``u_capture.beat_data[141]`` 283.28  +2.86  0, 1_0__f, leaf_0, leaf_1, 3_0_0 (x12f, 4),
                                                             4_2__f (x12f, 16), leaf_22 (x8, 27); no gate
1.1     earliest ``u_result.head_data[41]``   286.82  -10.06 0, 1_0__f, leaf_0, 2_0_0 (x6f, 3), 3_6__f (x8, 14),
                                                             leaf_82 (x8, 21); no gate
1.1     latest   ``u_capture.beat_data[104]`` 314.50  +17.61 0, 1_0__f, leaf_0, leaf_1, 3_0__f (x8, 16),
                                                             leaf_13 (x4, 21); no gate
======= ======== ============================ ======= ====== ===================================================

Port registers on ``clk`` by group, offset from the mean (lowest, mean, highest, in ps):

=========================================== ===== ===================== =====================
Group                                       Count 1.0                   1.1
=========================================== ===== ===================== =====================
Capture beat registers (data, valid, sof)   258   -5.8 / -1.0 / +2.9    +8.5 / +12.3 / +17.6
Result queue registers on the result port   70    -8.3 / -2.1 / +2.0    -10.1 / -6.6 / -4.7
Scan chain ends, reset synchroniser         15/13 -10.1 / -5.7 / +1.1   -5.6 / +2.5 / +13.4
=========================================== ===== ===================== =====================

The early side did not move. The whole rise is on the late side, in the capture stage's beat
registers, which stay on the free clock and now hang under two branch buffers of the rebuilt tree:
``clkbuf_3_0__f_clk`` (BUFx8, 196 registers through 13 BUFx4 leaves) and ``clkbuf_3_1__f_clk``
(BUFx6f, 394 registers through 23 leaves).

Cause
-----

After the tree is built, the clock tree stage hangs each SRAM clock gate on the input net of the
nearest leaf buffer, as release 1.0 did with the SRAMs' own buffers. The gate is an ICGx8DC,
whose ``CLK`` pin loads 5.56 fF, where release 1.0's buffer (BUFx6f) loaded 1.16 fF and a BUFx4
leaf loads 0.53 fF. The tree builder never sees these loads. Three gates (``u_cap_x``,
``u_cap_y``, the pilot memory's read side) landed on ``clknet_3_0__f_clk`` and two (``u_bank0``,
``u_bank1``) on ``clknet_3_1__f_clk``, the two branches over the capture stage. From the script's
late clock path of ``u_capture.beat_data[104]`` (fanout, load in fF, slew, delay, time, in ps)::

     6   35.22   47.42   48.54  187.73 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
    16   40.40   74.57   85.46  273.18 ^ clkbuf_3_0__f_clk/Y (BUFx8_ASAP7_75t_L)
    21   12.58   47.08   66.46  339.64 ^ clkbuf_leaf_13_clk/Y (BUFx4_ASAP7_75t_L)

The branch that clocks the latest beat register of release 1.0 (``clkbuf_4_2__f_clk``) is a
BUFx12f with 31.2 fF and 42.3 ps of slew. To size the gates' share, the script was run again with
``CLOCK_DETACH`` naming the seven gates' ``CLK`` pins, which takes them off their nets in memory
(the database is not written, and the wire to each pin keeps its capacitance). The same what-if on
release 1.0 detached its seven SRAM buffers on ``clk``. With only the three gates of
``clknet_3_0__f_clk`` detached, the skew is 11.6 ps and the latest register is
``u_capture.beat_data[117]`` under the other branch, which still carries the two bank gates::

    25   44.05   99.45   76.78  264.51 ^ clkbuf_3_1__f_clk/Y (BUFx6f_ASAP7_75t_L)
    17    9.10   38.25   68.91  333.42 ^ clkbuf_leaf_36_clk/Y (BUFx4_ASAP7_75t_L)

======================================== ================= =================
Figure, SS (ps)                          1.0, as built /   1.1, as built /
                                         SRAM loads off    SRAM loads off
======================================== ================= =================
Port-register skew                       10.06 / 9.78      17.61 / 9.10
Latest port register, offset             +2.86 / +2.26     +17.61 / +6.60
Earliest port register, offset           -10.06 / -9.78    -10.06 / -9.10
Capture beat registers, highest offset   +2.9 / -0.6       +17.6 / +1.9
Mean of all registers                    280.42 / 280.13   296.88 / 295.92
======================================== ================= =================

Without the gates' pin loads, the registers under ``clkbuf_3_0__f_clk`` arrive 16.5 to 17.7 ps
earlier and those under ``clkbuf_3_1__f_clk`` 15.0 to 15.2 ps earlier, and the port-register skew
of release 1.1 falls to 9.1 ps, below release 1.0's. The other changes of release 1.1 (the unit
gates, a tree one level shallower above the free registers, the strip's chain ends moved behind
the strip gate) do not widen the spread by themselves. The SRAM clock gates' input load on the
branches that feed the capture stage is therefore the cause. The same load puts the SRAM clock
pins 13 to 19 ps after the mean (309 to 315 ps against 296 ps in the clock report of the power
recovery record). The flow's own clock tree log of release 1.1 showed the rise before routing::

    port skew clk      slow  mean  315.1 ps,  341 port registers, worst  +20.7 ps at u_capture.beat_data[106]$_DFF_P_/CLK

Release 1.0's log gives +6.8 ps in the same line.

Verdict
-------

This is not a fault against sign-off. The figure stays within 50 ps with 32.4 ps to spare, the
clock slew at the register pins meets its limit (39.0 of 60 ps at TT) and the function is
untouched. It is a weakness of the clock tree stage, which balances the tree without loads that it
adds afterwards, and so leaves the two branch nets over the capture stage at 74.6 and 99.5 ps of
slew at SS against the tree builder's target of 50 ps. The frozen layout of release 1.1 was not
changed. Letting the tree builder see the SRAM gates, or feeding each gate through a buffer of leaf
size, is the remedy to try in the next layout. Neither was tried here.

No row was added to ``runs/runs.csv``, because no layout was built and none of its stage figures
changed.

Not checked:

* FF and TT. Sign-off names the same register there in release 1.1 (15.2 ps at FF, 16.0 ps at TT),
  but the what-if ran at SS alone.
* The what-if keeps the detached pins' wire and rebalances nothing, so it bounds the pins' share and
  is no layout. A tree rebuilt with the gates as sinks was not built or timed.
* Why the tree builder chose BUFx8 and BUFx6f branches with BUFx4 leaves over the capture stage in
  release 1.1, where release 1.0 has BUFx12f branches and BUFx8 leaves.
* Setup and hold at the SRAM inputs under the what-if. ``ring_clk`` was measured (3.8 ps in 1.0,
  3.3 ps in 1.1) but not analysed.
