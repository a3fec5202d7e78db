Clevedon-CDE integration notes
==============================

Clevedon-CDE is a flat hard macro on ASAP7 that estimates chromatic dispersion and differential
group delay from one frame of the receive FFT's spectra. The DSP holds two instances, one per
channel, each with its north edge against its channel's FFT. This page gives what you need to
place them, feed them, clock them and time them at the top. The function, ports and registers are
in *Clevedon-CDE specification* and *Clevedon-CDE interface*.

Measured figures name the layout that they come from, here the layout of release 2.2, and are
renewed for each layout that is handed off. Releases 2.3 and 2.4 are metal revisions 1 and 2 of
that layout, and `Release 2.3: metal revision 1`_ and `Release 2.4: metal revision 2`_ give what
they change. Where a figure below does not name a release, it is release 2.2's and holds for
releases 2.3 and 2.4, whose cells and clock tree are the same. Release 2.2, like releases 2.0 and 2.1, comes in two speed
grades, 1.0 GHz and 1.1 GHz, which are the same GDS signed off with each grade's constraints. It
fits release 1.2's slot unchanged: its abstract equals release 1.1's byte for byte and release 1.2's
(``views/release_1_2/cde.lef``) but for the header line, so the outline, every pin (name, layer
and shape), the obstructions and the power pins are the same, and ``make abstract`` checks it. It
keeps release 1.2's function and reads 0x0004 in REVISION (see `Equal peaks and the revision`_).
It holds 874 spare cells for a later change in the metal layers alone (see `Spare cells`_).

If your top level holds release 2.1, release 2.2 drops into the same place in either grade. The
abstract, the pins and the power pins are the same, and the clock insertion delays are within
2.5 ps of release 2.1's and within 4 ps of release 2.0's (see `Clocks`_), so your floorplan, grid
and tree balancing stand. What changes is the GDS, the netlist and the timing models, which you
must take and time again, and REVISION, which reads 0x0004. The function and the sweep cycle
counts are release 2.1's. The power falls by 0.41 mW at 1.0 GHz and 0.45 mW at 1.1 GHz.

A top level that holds release 2.0 takes, besides, release 2.1's sweeps of 2 (CD) and 4 (DGD)
cycles fewer.

Abstract
--------

The block is 238.68 x 120.15 um, with its origin at the lower left corner. Its rows and taps
stay 1.08 um inside the outline (the core margin). The abstract blocks M1 to M7 over the whole outline,
so your signals cross the block on M8 and M9 only. On M8 it blocks the block's ten straps, and on
M9 it holds the power pins and nothing else, so your grid can run over the block on both. The block
needs no halo: you can place standard cells against every edge, and the FFT abuts the north edge
as planned. Note that the outermost M8 and M9 straps come within 0.18 um of the east edge, so a
grid of yours on those layers must keep its spacing from the outline there.

Signal pins lie on the north and west edges only, and each sits against the outline.

============ ======= ================ ================================================================
Edge         Layer   Pin shape (um)   Pins, in order
============ ======= ================ ================================================================
north        M5      0.024 x 0.084    ``spec_valid``, ``spec_sof``, ``spec_data[0]`` to
                                      ``spec_data[255]``, west to east, pin centres from x = 19.980
                                      to 118.668 um at a pitch of 0.384 um
north        M5      0.024 x 0.084    ``res_ready``, ``res_valid``, ``res_data[0]`` to
                                      ``res_data[63]``, west to east, from x = 205.980 to 230.940 um
                                      at 0.384 um
west         M4, M6  0.084 x 0.024,   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
                     0.070 x 0.032    ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data[0]`` to
                                      ``[15]``, ``ring_out_valid``, ``ring_out_sop``,
                                      ``ring_out_data[0]`` to ``[15]``, ``scan_en``, then
                                      ``scan_in[n]`` and ``scan_out[n]`` for n = 0 to 8, top down,
                                      from y = 118.092 to 90.060 um, about 0.48 um apart, alternately
                                      on M4 and M6 starting with M4
============ ======= ================ ================================================================

The north order is the neighbours' order: bins 0 to 3, X before Y, I before Q, LSB first, west to
east. The south and east edges have no signal pins.

The block's grid ends in two layers that the abstract gives shape by shape:

* M9 holds the power pins: 15 VDD straps, 2 um wide, centred at x = 7.5, 12.5 and 17.5 um plus
  50k um (k = 0 to 4), from y = 1.071 to 119.580 um, and 14 VSS straps centred at x = 32.5, 37.5
  and 42.5 um plus 50k um, the last column only at 232.5 and 237.5 um, from y = 1.071 to
  119.079 um.
* M8 holds ten 2 um straps across the block, VDD centred at y = 18.58 + 25k um and VSS at
  6.08 + 25k um (k = 0 to 4). They are not pins.

Both instances keep their north edge towards their FFT in two orientations. With the FFT to the
north, place the block in R0 (DEF ``N``). With the FFT to the south, place it in MX (DEF ``FS``),
which keeps the pins in order from west to east. MY and R180 reverse the order of the north pins,
so they match the FFT only if you mirror the FFT as well. The mirrored orientations move the
power pins, and the bumps must move with them (see `Power`_).

Power
-----

The block is fed from the chip's bumps straight into its M9 straps. VDD and VSS bumps each lie on
a 50 um grid, VSS 25 um east of VDD, and the block's three straps of each rail sit under each bump
column. The static drop was measured with these bumps, relative to the block's origin in R0:

===== ============================================ ===================
Rail  Bump columns, x (um)                         Bump rows, y (um)
===== ============================================ ===================
VDD   12.5, 62.5, 112.5, 162.5, 212.5              25, 75
VSS   37.5, 87.5, 137.5, 187.5, 237.5              25, 75
===== ============================================ ===================

The drop figures take each bump as feeding the centre strap of its column at five points under
its 16 um pad, from 7 um below its centre to 7 um above it. Place each instance so that your
bumps fall on these positions. In
MX the rows lie at y = 45.15 and 95.15 um from the placed origin, and in MY the columns lie at
238.68 um less the x above.

With ideal supplies at those points, sign-off measured on the workload at TT:

======== ========= ======== ========================= ===========================
Grade    Power     Limit    Drop VDD                  Drop VSS
======== ========= ======== ========================= ===========================
1.1 GHz  63.83 mW  66.0 mW  1.65% (11.5 mV)           1.91% (13.4 mV)
1.0 GHz  58.60 mW  60.0 mW  1.51% (10.6 mV)           1.75% (12.3 mV)
======== ========= ======== ========================= ===========================

In both grades the worst drop is at the clock buffer ``clkbuf_3_5__f_clk`` at (117.26, 2.97 um)
on VDD and at ``u_bank3`` at (102.44, 21.89 um) on VSS. The SRAMs take 29.2 mW at 1.0 GHz and
31.9 mW at 1.1 GHz, where the hand-off sheet's figures scale with the clock. The specification's
limit is 3% per rail for the whole supply path, and the drops of the levels add. If you feed the
block through your own grid instead of from bumps above its straps, the drop of your grid at the
block's straps must stay within what is left at the grade that you run:

======== ===== ============== ==========================
Grade    Rail  Block's drop   Left for the chip
======== ===== ============== ==========================
1.1 GHz  VDD   1.65%          1.35% (9.5 mV at 0.7 V)
1.1 GHz  VSS   1.91%          1.09% (7.6 mV at 0.7 V)
1.0 GHz  VDD   1.51%          1.49% (10.4 mV at 0.7 V)
1.0 GHz  VSS   1.75%          1.25% (8.8 mV at 0.7 V)
======== ===== ============== ==========================

The SRAMs' power is an estimate (see `Views`_), so these margins are estimates too. Release 1.2
drew 59.3 mW at 1.0 GHz and dropped 1.51% and 1.75%, and release 2.0 drew 63.06 mW and dropped
1.63% and 1.81%. Release 2.1 takes back 1,670 of the registers that release 2.0 added and clocks
the lanes' hold registers only when they load, and drew 59.01 mW. Release 2.2's spares draw
about 1 uW of leakage and nothing else, since their inputs are tied and their flops unclocked.

Clocks
------

``clk`` runs at 1.0 GHz or 1.1 GHz by grade, and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both run at 100 MHz in scan shift. Each has its own tree inside the block, built from the
pin. The tree and its insertion delays are the same in both grades, since they share the layout.

The port budgets count from the mean clock arrival at the block's registers, so your registers on
these ports must see the clock at that time. Treat the block's clock pins as sinks with the
insertion delays below when you balance your trees. The figures (layout of release 2.2, ``make
view-timing``) are measured on the final database with the SPEF of each corner, one corner to a
session, from the input of the block's root clock buffer. Early and late include the 5% derates,
and each register's mean lies midway between them.

======== ====== ================================ ============== ==========
Clock    Corner Port registers: early, mean,     All registers, Pin to
                late (ps)                        mean (ps)      root (ps)
======== ====== ================================ ============== ==========
clk      SS     266.7, 293.3, 319.5              295.9          22.3
clk      FF     158.4, 175.9, 194.1              173.6          11.4
ring_clk SS     84.2, 96.7, 107.8                97.7           26.0
ring_clk FF     47.9, 54.6, 60.6                 54.9           13.5
======== ====== ================================ ============== ==========

*Pin to root* is the arrival at the root buffer when the pin is driven by the BUFx2 of the
constraints through 4 fF, so from the clock edge at such a driver the registers' mean arrival
is 318.3 ps at SS and 185.0 ps at FF on ``clk``, and 123.7 and 68.4 ps on ``ring_clk``
(``make insertion``). The
timing models also carry the insertion delay, as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables on both clock pins.

These means are held to release 2.0's (316.2 and 184.2 ps on ``clk``, 123.3 and 67.5 ps on
``ring_clk``), so a top balanced to release 2.0 or 2.1 needs no change (release 2.1 had 315.8
and 182.7 ps, 122.3 and 66.2 ps). Release 2.1 has 1,670 registers fewer than release 2.0 and a
smaller tree (497 buffers and inverters and 23 clock gates, against 578 and 14), which would have
come out up to 14 ps earlier, and release 2.2's tree has 446 buffers and inverters. The flow sizes each clock's root and branch buffers
towards release 2.0's figures, and ``make insertion`` fails when a mean lies more than 4 ps from
them. Release 1.1 and 1.2 had 296.4 ps at SS on ``clk``.

The SRAM clock pins are inside the block and need nothing from you. Each is driven by its clock
gate, which stands beside the pin and is a sink of the tree, so the macro sees the clock 361 to
368 ps after the edge at the driver at SS and 207 to 216 ps at FF (``make clock-report``), about
43 to 50 ps and 22 to 31 ps after the registers' mean.

The budgets assume no skew between your registers and the block's mean. The block's own port
registers lie within 7.2 ps of that mean at SS on ``clk`` (``u_result.run_records[3]``, early)
and within 9.8 ps at FF (``u_capture.stage_data[0]``, late), sign-off's port skew, whose limit is
45.5 ps at 1.1 GHz and 50 ps at 1.0 GHz. Release 2.1 had 9.9 ps, release 2.0 4.8 ps and releases
1.1 and 1.2 17.6 ps. The 30 ps setup and 8 ps hold uncertainties must cover your tree's error
against the mean. On ``ring_clk`` the port registers lie within 5.7 ps of their mean at SS.

Port timing
-----------

The block was closed to these budgets, each counted from the mean clock arrival at its registers.
The neighbours' shares are the same in both grades, so the block's own share is 91 ps shorter at
1.1 GHz:

========================= ========================================== ============= =============
Ports                     Your share (input or output delay)         Block's share Block's share
                                                                     at 1.0 GHz    at 1.1 GHz
========================= ========================================== ============= =============
``spec_*``                450 ps, at least 0 ps                      520 ps        429 ps
``res_ready``             500 ps, at least 0 ps                      470 ps        379 ps
``res_valid``,            500 ps, at least 0 ps                      470 ps, clock 379 ps, clock
``res_data``                                                         to output     to output
                                                                     included      included
``ring_in_*``,            4000 ps (40% of the 10 ns ring period),    5970 ps       5970 ps
``ring_out_*``            at least 0 ps
========================= ========================================== ============= =============

The block's shares are after the 30 ps setup uncertainty. Each input is driven by a
``BUFx2_ASAP7_75t_L`` and every port carries 4 fF, as the block's constraints set them. So that
both sides meet the grade's period, you must:

* clock your registers on these ports at the block's mean arrival, as given in `Clocks`_;
* bring the spectra to the buffer that drives each pin within 450 ps of that edge, and
  ``res_ready`` within 500 ps, at SS with your derates, and change no input before that edge;
* take ``res_valid`` and ``res_data`` from the pins into your registers in at most 500 ps, your
  setup and uncertainty included;
* drive each input as a BUFx2 through 4 fF would, or count the difference into your share. A
  slower driver takes from the block's setup margin and a faster one from its hold margin, of
  which the ring inputs keep 19.5 ps at FF (``make view-timing``).

The constraints of each grade and mode are written by ``make views`` (see `Views`_). At the pins
the models give these figures, counted from the clock edge at the driver of ``clk`` (layout of
release 2.2, ``make view-timing``). The models hold the block's arcs, which are the same in both
grades. An input's setup figure is how long before that edge the data must reach its driver, so a
negative one allows data after the edge. Its hold figure is how long after the edge the data
must stay.

=============== ========== ========== ========== ==========
Ports           SS setup   SS hold    FF setup   FF hold
=============== ========== ========== ========== ==========
``spec_*``      -83.9      214.8      -66.0      139.0
``res_ready``   7.9        224.5      3.0        132.1
``ring_in_*``   343.1      63.5       178.9      41.0
=============== ========== ========== ========== ==========

=============== =========== ============ =========== ============
Ports           SS latest   SS earliest  FF latest   FF earliest
=============== =========== ============ =========== ============
``res_*``       599.2       401.6        343.4       227.0
``ring_out_*``  334.9       207.5        181.4       112.9
=============== =========== ============ =========== ============

At 1.1 GHz the block keeps 52.8 ps of setup slack from ``res_ready`` at SS within its 379 ps, and
98.1 ps on the result outputs within theirs (``make view-timing``, the models within 0.5 ps of
the layout), against 57.9 and 125.3 ps in release 2.1. Against release 2.1 the result outputs
leave up to 30 ps later at SS, the ring inputs need 92 ps less setup and the ring outputs leave
164 ps earlier at their latest, all within their shares, and the ``res_ready`` setup figure is
2.6 ps larger. These moves come from the new placement, not from a change of the logic at the
ports.

The hold figures are large because the block's registers are clocked some 318 ps after its
pin. A register of yours that is clocked at the edge at the pin instead of at the block's mean
arrival fails hold into the block by up to 233 ps at SS (``res_ready``, with the 8 ps
uncertainty).

Time the models with your usual 5% derate on cell delays. The models' setup and hold checks carry
the block's derates already, and a delay derate does not touch them, while their clock-to-output
arcs carry none. Without your derate the result outputs came out 28 ps too early at their latest
and 20 ps too late at their earliest at SS on the layout of release 1.0. Load every port as the
block's constraints do: a model's pin capacitance covers only the block's own wire and first cell
(3.9 fF at ``clk``).

Resets, ring and scan
---------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is asynchronous at the pin and
synchronised inside, in three stages on ``clk`` and two on ``ring_clk``. Hold each low for at
least four cycles of its own clock with that clock running. Neither reset depends on the other,
so you can release them in any order. What each one does alone is given in
*Clevedon-CDE interface*, section Resets. In short:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - What it does alone
     - First transfer after release
   * - ``rst_n``
     - aborts the run and any start, empties the result queue and disarms capture. The ring, its
       records and the pilot memory keep their contents. A start is ignored for 64 ``clk``
       cycles, counted from the fourth rising edge of ``clk`` after ``rst_n`` rises, so a
       pending start is accepted on the 68th rising edge at the earliest.
     - the beat on the fourth rising ``clk`` edge after ``rst_n`` rises
   * - ``ring_rst_n``
     - returns the ring registers to their defaults, clears the ring's copy of the records and
       drops any transaction in flight. A running start goes on. A pending start is withdrawn
       unless the core took it first, and then runs with the configuration written for it.
     - the flit on the third rising ``ring_clk`` edge after release

At power-up, release both resets and write the configuration, the pilot memory and a start over
the ring. A start written within 64 ``clk`` cycles of the core's release stays pending until they
have passed, and is then accepted.

The block is one node of the DSP's register ring. Connect ``ring_out_*`` of the node before it to
its ``ring_in_*``, and its ``ring_out_*`` to the next node. A flit sampled on ``ring_in`` at a
rising edge of ``ring_clk`` is launched on ``ring_out`` at the next rising edge. A header's HOPS field counts the nodes still to pass, so an instance's
address on the ring is the number of nodes between the node that sends the request and it. You
can find each instance by reading register ``ID`` (0xCDE1) at each hop count.

Scan has nine chains. Each clk chain runs through one band of the block, and within its band
the flops behind each clock gate are stitched together, so that a shift step changes gate only
where the band does. The stitching record of the layout of release 2.1 gives:

======= ======== ============ ===========================
Chain   Clock    Flops        Output against input
======= ======== ============ ===========================
0       clk      1,605        inverted
1       clk      1,606        same
2       clk      1,605        inverted
3       clk      1,606        same
4       clk      1,606        same
5       clk      1,605        inverted
6       clk      1,606        same
7       clk      1,606        same
8       ring_clk 487; 488 in  inverted; same in 2.3
                 release 2.3
======= ======== ============ ===========================

The scan flops have only a QN output, so a chain of an odd number of flops inverts. To shift, hold
``scan_en`` at 1 and run both clocks at 100 MHz. Present each ``scan_in`` bit before the
rising edge and read ``scan_out`` after it: the first bit that you shift in appears at
``scan_out`` after as many edges as the chain has flops, 1,606 for the longest. Every register
clock gate is open while ``scan_en`` is 1. The SRAM clock gates follow their chip enables. The scan ports are timed with 40% of the 10 ns period on your side,
against the chain's own clock. The SRAMs are not in the chains. Hold ``scan_en`` at 0 in
functional mode.

Equal peaks and the revision
----------------------------

Read register REVISION (0x14) of each instance once after the ring reset, as you read ID. From
release 2.2 it has two fields, BASE in bits 3:0 and METAL in bits 7:4, and bits 15:8 read 0:

=========== ======== ================================================================
Release     Reads    Fields
=========== ======== ================================================================
2.4         0x0024   BASE 4, METAL 2: metal revision 2 of release 2.2
2.3         0x0014   BASE 4, METAL 1: metal revision 1 of release 2.2
2.2         0x0004   BASE 4, METAL 0
2.1         0x0003   one number in bits 3:0
2.0         0x0002
1.2         0x0001
1.1         0x0000   as every unlisted address
=========== ======== ================================================================

Compare the whole register with the releases that your firmware supports. Releases 1.2 to 2.2
have the same function at the ports. Release 2.3 differs from them only in when ABORT is set, and
release 2.4 from release 2.3 only in what a ring reset does to a pending start. The sweeps of
releases 2.1 to 2.4 are 2 (CD) and 4 (DGD) cycles shorter than release 2.0's. A block of release 1.1 gives 0 in the EQUAL bit of every best
record, so the bit means nothing on it. PARAM (0x01) reads the lane count alone in every
release. REVISION does not tell the speed grades apart, which share one design. A metal revision
comes with its own notes, which say what it changes.

EQUAL is bit 28 of each best record. On the result port it is ``res_data[28]`` of the first and
third record of a run (CD best, DGD best). Over the ring it is bit 12 of RECORD words 0x21 (CD)
and 0x29 (DGD). EQUAL 1 means that some hypothesis of the sweep other than the best and its
right neighbour had exactly the best's magnitude, so the sweep has no single peak and INDEX is
only the first of them. A flat frame (no light, or a muted FFT) gives it, and so does
a CD step that aliases (s_cd_step = 2^12 makes hypotheses h and h+256 equal). Such a sweep
should not be taken as an estimate. A best equal only to its right neighbour gives EQUAL 0 and
RIGHT = MAG in the neighbours record, which is a single peak midway between the two
hypotheses. The exact rule is in *Clevedon-CDE specification*, section Peak search.

Spare cells
-----------

Release 2.2 holds spare cells for a later change in the metal layers alone, which leaves your
floorplan, grid and the block's abstract as they are. The spares are ordinary LVT cells named
``spare_<group>_<cell>``, with every input tied low by their group's own TIELO and every output
open. They are not in the RTL, and the spare flops have their clock, data and scan pins tied,
so they are in no scan chain and no clock tree. The revision code's sixteen ties
(``u_ring.u_revision.g_bit[n].u_high`` and ``.u_low``) stand beside the ring node's read
multiplexer in the north-west corner.

======================== ======= ======= ===================================================
Groups                   Count   Cells   Where
======================== ======= ======= ===================================================
grid (``grid00`` to      48      13      8 columns by 6 rows over the core, each moved to the
``grid75``)                              nearest free sites off the macros and slice sites
control                  10      25      two in each of the sequencer, ring node, result
                                         queue, peak search and strip, at the centroids of
                                         the two halves of the unit's placed cells
======================== ======= ======= ===================================================

A grid group holds a scan flop, an XOR2, an XNOR2, two NAND2, two NOR2, an AO22, an OA21, an
INV, a BUFx4 and its two ties. A control group holds two scan flops, four XOR2, four XNOR2,
three NAND2, three NOR2, an AO22, an OA21, an AO32, an AO211, two INV, a BUFx4 and its two ties.
That is 874 spares, 106.1 um2 of the block's cell area. No cell of the block is farther than
25.0 um of Manhattan wire from the centre of a group. Each control unit can take a change of the size below from its own groups
and the grid groups within 25 um of them, as ``make spares`` counts them on the routed layout:

=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Unit            Flops  XOR2  XNOR2 NAND2 NOR2  AO22  OA21  AO32  AO211 INV   BUF
=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
sequencer       8      12    12    14    14    6     6     2     2     8     6
ring node       6      10    10    10    10    4     4     2     2     6     4
result queue    8      12    12    14    14    6     6     2     2     8     6
peak search     7      11    11    12    12    5     5     2     2     7     5
strip           10     14    14    18    18    8     8     2     2     10    8
=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

A metal revision changes M1 to M7 and their vias only. It gives you a new GDS, netlist,
parasitics and timing models, and REVISION counts METAL up. The abstract, the pins and the
power pins stay as they are.

Release 2.3: metal revision 1
-----------------------------

Release 2.3 is metal revision 1 of release 2.2: the same base layers, cells and fill, with M1 to
M7 and their vias changed on 21 nets. It sets ERROR.ABORT in a case where release 2.2 left it
clear, so that a start whose last records did not reach the ring always ends with ABORT (see
*Clevedon-CDE interface*, section Run completion and the ring's records), and REVISION reads
0x0014. Eight spares of the ring node's control groups carry the change: a scan flop, a NOR2,
three INV, an AO32, an AO22 and an OA21, named in the table below.

If your top level holds release 2.2, release 2.3 drops into the same place in either grade:

========================== ===================================================================
Item                       Release 2.3 against release 2.2
========================== ===================================================================
GDS                        new in M1 to M7 and V1 to V7 only; every cell, the fill and M8 and
                           M9 as in release 2.2
netlist, parasitics        new: 8 spares connected, 21 nets changed
timing models              new (``views/rev1/``), within 1.8 of release 2.2's table values;
                           no port path goes through the change
abstract, pins, power pins the same (``views/rev1/cde.lef`` equals release 1.2's but for its
                           header, ``make rev-abstract``)
clock insertion delays     the same tree; ``make rev-insertion`` holds them to release 2.0's
REVISION                   0x0014 (BASE 4, METAL 1)
ABORT                      also set when a core reset cancels the last run's done request
                           before the ring samples it, or a ring reset clears the ring's copy
                           of the last run's records before busy falls
ring scan chain (8)        488 flops, output equal to input (487 and inverted in release 2.2)
========================== ===================================================================

The used spares are ``spare_ring0_sdfh0`` (the register, clocked from ``clknet_leaf_3_ring_clk``
and spliced into chain 8 after ``u_ring.cfg_dgd_start[2]``), ``spare_ring0_nor0``,
``spare_ring0_inv0``, ``spare_ring0_inv1``, ``spare_ring0_ao32``, ``spare_ring0_ao22``,
``spare_ring0_oa21`` and ``spare_ring1_inv0``. Every other spare keeps its ties and open output.
The control units can take, from their own groups and the grid groups within 25 um, as ``make
metal-checks`` counts them on the revision's layout:

=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Unit            Flops  XOR2  XNOR2 NAND2 NOR2  AO22  OA21  AO32  AO211 INV   BUF
=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
sequencer       8      12    12    14    14    6     6     2     2     8     6
ring node       5      10    10    10    9     3     3     1     2     3     4
result queue    8      12    12    14    14    6     6     2     2     8     6
peak search     7      11    11    12    12    5     5     2     2     7     5
strip           10     14    14    18    18    8     8     2     2     10    8
=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Release 2.4: metal revision 2
-----------------------------

Release 2.4 is metal revision 2 of release 2.2, made on release 2.3's layout: the same base
layers, cells and fill, with M1 to M7 and their vias changed on 8 more nets. It keeps release
2.3's ABORT rule. A ring reset that meets a start still PENDING now withdraws it, or the core took
it first and runs it with the configuration written for it. In releases 2.2 and 2.3 a ring reset
in the three ``clk`` cycles before the core leaves its 64-cycle pause after a core reset could
start a run with the configuration registers' defaults (*Clevedon-CDE interface*, section
Requests that meet). REVISION reads 0x0024. One spare carries the change,
``spare_ring1_ao22``, whose inputs take PENDING's QN and the ring's synchronised reset and whose
output drives the inverter that sends the request to the core.

If your top level holds release 2.2 or 2.3, release 2.4 drops into the same place in either
grade:

========================== ===================================================================
Item                       Release 2.4 against release 2.3
========================== ===================================================================
GDS                        new in M1 to M7 and V1 to V7 only; every cell, the fill and M8 and
                           M9 as in releases 2.2 and 2.3
netlist, parasitics        new: 1 more spare connected, 8 nets changed
timing models              new (``views/rev2/``), written by the same scripts; no port path
                           goes through the change
abstract, pins, power pins the same (``views/rev2/cde.lef`` equals release 1.2's but for its
                           header, ``make rev-abstract``)
clock insertion delays     the same tree; ``make rev-insertion`` holds them to release 2.0's
REVISION                   0x0024 (BASE 4, METAL 2)
ring reset and start       a pending start is withdrawn, or runs with the written configuration
scan chains                as in release 2.3 (chain 8 at 488 flops, output equal to input)
========================== ===================================================================

Release 2.4 uses nine spares of the ring node's groups, release 2.3's eight and
``spare_ring1_ao22``. The ring node can still take, with the grid groups in reach, 5 flops, 10
XOR2, 10 XNOR2, 10 NAND2, 9 NOR2, 2 AO22, 3 OA21, 1 AO32, 2 AO211, 3 INV and 4 BUF, and the other
units as in the table of release 2.3.

Views
-----

``make views`` writes every view to ``build/flow/views/`` from the final layout, and ``make
handoff`` copies the abstract and the timing models into ``views/``, where sign-off checks that
they equal the ones just built. Release 1.2's abstract stays in ``views/release_1_2/cde.lef`` as
the reference of the slot.

======================= ==================== ===================================================
View                    File                 Contents
======================= ==================== ===================================================
Layout                  ``cde.gds``          the routed block merged with the cells' layouts.
                                             The SRAMs are empty cells with their pins, since the
                                             kit has no layout for them
Abstract                ``cde.lef``          outline, pins and obstructions, also in ``views/``
Netlist                 ``cde.v``            the final netlist without fill and taps
Parasitics              ``cde_slow.spef``,   extracted wires for SS and FF
                        ``cde_fast.spef``
Timing models           ``cde_slow.lib``,    one cell at SS (0.63 V, 100 C) and at FF (0.77 V,
                        ``cde_fast.lib``     0 C), functional mode with ``scan_en`` held at 0,
                                             also in ``views/``
Constraints             ``cde_func.sdc``,    the block's constraints in each mode as sign-off
                        ``cde_shift.sdc``,   reads them, written at SS: ``cde_*`` for the
                        ``cde_1100_*.sdc``   1.0 GHz grade and ``cde_1100_*`` for the 1.1 GHz grade
======================= ==================== ===================================================

Each timing model is written in a session with only its own corner and with constraints that
leave out the port drivers, which would otherwise count into every arc. Two builds from one
database give the same abstract and models byte for byte. ``make view-timing`` times both models
in a wrapper beside the layout and writes the tables of this page.

Some figures rest on estimates:

* The SRAMs have typical views only. Their timing is derated by 10% either way in both models,
  and their power comes from those views and the hand-off sheet's figures (4 mW for each
  256x128, 2.5 mW for each 256x64 and 1 mW for the 64x64), so the power and the static drop are
  estimates.
* The kit has one set of RC rules, so both SPEF files hold the same extraction, and the fast
  model is not timed with minimum wire RC.
