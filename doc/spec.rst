Clevedon-CDE specification
==========================

Clevedon-CDE is the pilot-aided chromatic-dispersion (CD) and differential-group-delay
(DGD) estimator of a dual-channel coherent DSP. The DSP holds two of them, one per channel,
and runs them at link start-up to set up the dispersion compensator. A run captures one
frame of X and Y spectra from the receive FFT, strips the known QPSK pilots, forms lag
products between bins L apart, sweeps 512 CD hypotheses and then 64 DGD hypotheses over
them, and reports the best hypothesis of each sweep with both neighbours.

The block is one flat hard macro on ASAP7, timed at the SS corner (0.63 V, 100 C) in two speed
grades on one layout, 1.0 GHz and 1.1 GHz, with about 50,000 standard cells and seven SRAM
macros. Its ports, ring registers and records are given in *Clevedon-CDE interface*. Every
result is bit-exact against the reference model in ``model/``. This specification describes
release 2.4, metal revision 2 of release 2.2's layout (see `Release 2.4: metal revision 2`_), and
the releases before it where they differ. Release 2.1 gives the records of release 2.0 with a
sweep pipeline of ten cycles, which later releases keep, and release 2.0 closed the 1.1 GHz
grade with a pipeline of twelve.

Numbers
-------

All data are two's complement integers. Every narrowing rounds to nearest with ties to
even, written RNE(x / 2^n), and saturates where the range can overflow:

* q = floor(x / 2^n) and r = x - q * 2^n.
* RNE(x / 2^n) is q + 1 when r > 2^(n-1), or when r = 2^(n-1) and q is odd, else q.
* sat_w(x) clips x to -2^(w-1) .. 2^(w-1)-1.

Data path
---------

Capture
~~~~~~~

Beat a of a frame holds bins 4a to 4a+3. Bin 4a+j of X is stored in word a of ``u_cap_x``
at bits 32j+31:32j, with I in bits 32j+15:32j and Q in bits 32j+31:32j+16. Y goes to
``u_cap_y`` in the same way. The rules for which beats are stored are in the interface.

Input registers for ``spec_valid``, ``spec_sof`` and ``spec_data`` sit directly behind the
pins. Like every port register they are on the free-running clock. The 256-bit write-data
staging register is the only register behind the capture clock gate, which is enabled
while capture is armed. Every write is decided while capture is armed, so no write is
pending once it disarms. The valid, frame-start, write-enable and
address registers stay on the free clock, so the memory sees a write enable of 0 whenever
capture is idle.

Pilot strip
~~~~~~~~~~~

After capture the strip unit reads bins 0 to 1023 in order, one bin a cycle. It reads one
word of each capture memory every four cycles and one pilot word every sixteen.

Let X_k = (x_I, x_Q) and p the bin's 2-bit X code from the pilot memory. The pilot is
removed by multiplying with conj(j^p), which is a sign change and a swap:

===== ===================
p     result (I, Q)
===== ===================
0     (x_I, x_Q)
1     (x_Q, -x_I)
2     (-x_I, -x_Q)
3     (-x_Q, x_I)
===== ===================

Negation saturates, so -(-32768) is 32767. Each component is then narrowed to 10 bits,
sat_10(RNE(v / 2^6)). Y is treated the same with its Y code. Call the results x_k and y_k.

Lag products
~~~~~~~~~~~~

The lag is L = 2(n+1) for the 3-bit code n, so every code is legal and L is 2 to 16. A
16-entry delay line gives bin k when bin k+L arrives. For k = 0 .. 1023-L:

* S_k = x_k conj(x_(k+L)) + y_k conj(y_(k+L)), with (a + jb) conj(c + jd) = (ac + bd) + j(bc - ad).
  Each component of S_k has 22 bits and is narrowed to sat_16(RNE(v / 2^5)).
* C_k = x_k conj(y_(k+L)). Each component has 21 bits and is narrowed to sat_16(RNE(v / 2^4)).

For k = 1024-L .. 1023 there is no partner, and S_k and C_k are 0.

Bin k is written to bank k mod 4 (``u_bank0`` to ``u_bank3``) at address k div 4 as the
64-bit word {C_Q, C_I, S_Q, S_I}, S_I in bits 15:0.

S carries the group-delay slope, which the CD sweep searches. C carries the same slope plus
the differential delay between the polarizations, which the DGD sweep searches.

Term select and constant products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass reads address a (0 to 255) of all four banks in one cycle, which gives bins 4a to
4a+3. The term T_k is S_k in the CD sweep and C_k in the DGD sweep. For each of the four
bins, for each component t of T_k and for each of the constants

===== ======= ==================
i     c_i     angle
===== ======= ==================
0     128     cos 0
1     118     cos 22.5 degrees
2     91      cos 45 degrees
3     49      cos 67.5 degrees
===== ======= ==================

the unit forms P(t, i) = RNE(t * c_i / 2^7), a 17-bit value. P(t, 4) is 0. The 32 values
(544 bits) are held in the broadcast register B0 and repeated once per group of four lanes
in B1, from which the lanes select.

The unit forms 118t, 91t and 49t as 128t - 10t, 96t - 5t and 48t + t, after it has formed 3t
and 5t, and adds the rounding half step to each in the same add, which B0 registers. B0 keeps
61 bits a component, since the products by 118 and 91 carry the term's sign and the product by
49 fits in 15 bits.

Lanes
~~~~~

There are LANES lanes. In pass p, lane l tests hypothesis h = p * LANES + l. The sweep's
slope for hypothesis h, a fraction of a turn per bin in 20 bits, modulo 2^20, is

* CD sweep: s_h = s_cd_start + h * s_cd_step,
* DGD sweep: s_h = s_cd_best + s_dgd_start + h * s_dgd_step,

where s_cd_best is the slope of the CD sweep's best hypothesis in the same run. The DGD
sweep is centred on the CD winner because C carries the dispersion slope as well.

Bin k gets the phase index m = RNE(k * s_h / 2^16) mod 16, that is the angle
theta = m * 22.5 degrees. With q = m div 4 and r = m mod 4, the lane forms the products of
each component t with cos theta and sin theta from the broadcast values:

===== ====================== ======================
q     t cos theta            t sin theta
===== ====================== ======================
0     P(t, r)                P(t, 4-r)
1     -P(t, 4-r)             P(t, r)
2     -P(t, r)               -P(t, 4-r)
3     P(t, 4-r)              -P(t, r)
===== ====================== ======================

For each bin it forms T e^(-j theta), that is Re = I cos + Q sin and Im = Q cos - I sin, in
17 bits, since cos + sin never exceeds 1.42. It sums the four bins of the address (19 bits)
and accumulates I and Q in 28 bits over the 256 addresses of the pass. The accumulator is a
single-cycle add with clear: the first term of a pass loads it. The sum cannot overflow,
since 256 * 4 * 1.42 * 32768 is below 2^27.

No product and no bin is negated on its own. Re is the sum of its two products in quarters 0
and 2 and their difference in quarters 1 and 3, Im the other way round, and quarters 1 and 2
negate both. The lane selects the products and inverts the one to be subtracted, then adds each
bin's two products with a carry in for the subtraction. The next cycle adds the bins in pairs,
inverting the bins of quarters 1 and 2 and taking their two carries in. Every broadcast product
is a 16-bit value widened to 17 bits, so the lane keeps 16 bits of each.

Each lane counts the phase of bin 4a from its own slope, with the pass tokens three cycles
ahead of B1. It adds the offsets of the four bins in the next cycle and rounds them in the
one after, beside B1, so the phase index takes no cycle of the sweep pipeline. The slope of
the first pass is loaded in two steps while no term is in flight. The lane's slope register
first takes LANE times the step, and ``slope_next`` then adds it to the sweep's base. Each pass
start adds LANES times the step, a register of the sequencer, to ``slope_next``.

A CD sweep has ceil(512 / LANES) passes and a DGD sweep ceil(64 / LANES). Hypotheses of the
last pass at or beyond 512 (CD) or 64 (DGD) are computed and discarded.

Peak search
~~~~~~~~~~~

In the cycle after the last update of a pass every lane copies its accumulator into its hold
register. The hold registers form a shift chain into the peak unit, lane 0 first, so the peak
unit receives the hypotheses in order. For each hypothesis it forms

    mag = max(abs(A_I), abs(A_Q)) + RNE(min(abs(A_I), abs(A_Q)) / 2)

as a 28-bit unsigned value. It keeps the first strictly greatest magnitude over the sweep,
its index and its slope s_h, and the magnitudes of the hypotheses on either side, which are
0 past either end of the sweep.

The register ``equal`` gives the best record's EQUAL. It clears whenever a hypothesis is taken
as the new best. It sets when a hypothesis within the sweep that is not taken, and is not the
one just after a taken one (``right_pending`` low), has a magnitude equal to the best's.
Index 0 is always taken and the best is the first strictly greatest, so every hypothesis equal
to the final best comes after it, and ``equal`` is exact at the sweep's end. The discarded
hypotheses (512 in the CD sweep, 64 to 71 in the DGD sweep) never set it. A best equal only to
its right neighbour is a single peak midway between two hypotheses, which the neighbours record
shows as RIGHT = MAG, so it does not set EQUAL.

Records
~~~~~~~

At the end of each sweep the result unit forms the sweep's best record and neighbours
record (*Clevedon-CDE interface*, result records) and writes them to the result queue. The
four records of a run are also held for the ring, and the ring's copy of them carries EQUAL as
the port does.

The queue has four entries, written in pairs on the gated clock. The record on the port sits
in the head register and the one behind it in a register beside the head, so the next
record is prepared a cycle ahead. ``res_ready`` has less than half a cycle, so every register
that it loads is given its next value for a record taken and for a record kept, and
``res_ready`` selects between the two through one 2:1 select. These registers are on the free
clock:

================ ================================================================================
Register         Contents
================ ================================================================================
``filled``       records queued, the one on the port included
``read_pointer`` entry of the record on the port
``head_valid``   a record is on the port (``res_valid`` outside reset)
``head_data``    the record on the port (``res_data``)
``next_data``    the record behind it, valid while ``filled`` is 2 or more
================ ================================================================================

On a take the record behind the head moves into it, and ``next_data`` takes the entry after
it or the first new record of a sweep. A consumer that keeps ``res_ready`` high therefore takes
one record a cycle. A sweep's records join behind the queued ones, and reach the port in the
cycle after the sweep ends when the queue was empty. With the reservation rule of `Run
sequence`_ the queue never overflows, and under that rule ``res_valid``, ``res_data``,
``queue_room`` and the held records are the same on every cycle as with the head register
alone of release 1.2.

EQUAL and the ring register REVISION are new in release 1.2, and a block of release 1.1 reads
0 in both. Firmware therefore reads REVISION first to know whether EQUAL means anything. Release
2.1 gives the same records as release 2.0 in fewer cycles a sweep (see `Run sequence`_), and
releases 2.2 to 2.4 the same as release 2.1. REVISION tells them apart, and from release 2.2 it
has a base field and a metal field (see `Release 2.2`_):

====================================== ============= ============= ============= ============= ============= ============= ====================
Where                                  Release 2.4   Release 2.3   Release 2.2   Release 2.1   Release 2.0   Release 1.2   Release 1.1
====================================== ============= ============= ============= ============= ============= ============= ====================
best record, bit 28 (``res_data[28]``) EQUAL         EQUAL         EQUAL         EQUAL         EQUAL         EQUAL         0
ring RECORD 0x21 and 0x29, bit 12      EQUAL of the  EQUAL of the  EQUAL of the  EQUAL of the  EQUAL of the  EQUAL of the  0
                                       CD and DGD    CD and DGD    CD and DGD    CD and DGD    CD and DGD    CD and DGD
                                       best records  best records  best records  best records  best records  best records
ring 0x14 REVISION                     0x0024 (base  0x0014 (base  0x0004 (base  0x0003        0x0002        0x0001        0, as every
                                       4, metal 2)   4, metal 1)   4, metal 0)                                             unlisted address
ring 0x01 PARAM                        LANES         LANES         LANES         LANES         LANES         LANES         LANES
====================================== ============= ============= ============= ============= ============= ============= ====================

Pipeline
~~~~~~~~

The sweep pipeline from the bank address register to the accumulator update is ten cycles,
two under the limit of twelve. Every stage is registered.

====== ========================================================================
Edge   Stage
====== ========================================================================
0      bank address register launches
1      the SRAM captures the address, data valid about 240 ps later
2      term select, the selected bank data registered
3      first adders of the constant products (3t and 5t)
4      each product in one add with the rounding half step, into B0
5      B1, one copy per group of four lanes, and the lanes' phase indexes
6      lane select, the subtracted product inverted
7      sum or difference of each bin's products, with a carry in
8      bins added in pairs, those of quarters 1 and 2 inverted with a carry in
9      sum of the four bins
10     accumulator update
====== ========================================================================

The phase indexes are rounded beside B1 from the lanes' own counters, which run three
cycles ahead (see `Lanes`_). The hold registers load from the accumulators at edge 11, one
cycle after a pass's last update.

Passes follow each other without a gap: the first address of pass p+1 is read in the cycle
after the last address of pass p.

Sizing
~~~~~~

LANES is 9. The hand-off sheet plans 8 lanes and accepts 6 to 10, chosen at trial synthesis
to come nearest 50,000 cells. At the SS corner the block synthesized to 47,633 cells at 8
lanes and 51,675 at 9, so 9 was chosen. In release 2.0 a lane held about 3,000 cells and
873 flops.

The specification plans a ceiling of 100,000 cells, twice the estimate, because synthesis
settings alone can move the count by half. Sign-off's size check allows 150,000 from it. The
estimate of about 50,000 is held by the measured count after synthesis. Release 2.0
synthesized to 51,460 cells with 15,002 registers, release 2.1 to 49,557 cells with 13,332
registers, and release 2.2 synthesizes to 49,352 cells with 13,332 registers. The metal revisions
keep release 2.2's cells, with 874 spares added in the layout.

========================= =========== ===========================================
Figure                    LANES = 9   Derivation
========================= =========== ===========================================
lane groups               3           ceil(9 / 4), the last of one lane
CD passes                 57          ceil(512 / 9), 1 hypothesis discarded
DGD passes                8           ceil(64 / 9), 8 hypotheses discarded
CD sweep                  14,708      57 * 256 + 116 cycles at most
DGD sweep                 2,164       8 * 256 + 116 cycles at most
broadcast registers       2,176       B0 and three B1 copies of 544 bits
========================= =========== ===========================================

Control
-------

Run sequence
~~~~~~~~~~~~

The core sequencer (``cde_seq``) accepts a start on a ``clk`` edge where its synchronised
request is high, both of its state machines are idle and the quiet count has run out. The
count starts on the first edge after the synchronised core reset releases and runs for 64
cycles, so that a request whose acknowledge the ring saw before a core reset has time to
fall. On the accepting edge the sequencer copies the configuration into its shadows, raises
busy and arms capture, and lowers the final level of the previous start.

The sequencer then runs, for each run of the start: capture, strip, the CD sweep, the DGD
sweep and the records. While the start has a further run, capture of the
next frame is armed as soon as the strip has read the capture memories, so the next frame
arrives during the sweeps. After the last run capture stays disarmed until the next start. The strip
of the next frame waits until the last DGD pass has read the banks. A strip that ends while the
sequencer still waits for the previous done handshake (below) is held as ready until the sequencer
comes back for it, so the next run sweeps however late that handshake finishes.

A sweep waits until the result queue has two free entries, counting those reserved by a
sweep whose records have not yet been written, and reserves two entries when it starts.

At the end of each run the sequencer waits until the previous done handshake with the ring
has finished, loads the run's four records into the registers held for the ring, and raises
the done request. With the last run of the start it also raises the final level. Busy falls
32 cycles after the last run's done request rises.

A sweep's overhead is its cycle count less 256 per pass, counted from its first bank address
to its second record entering the queue. The specification's limit is 116 cycles for each
sweep, so that a CD sweep at eight lanes takes at most 64 * 256 + 116 = 16,500 cycles.
Neither event is seen at the ports, so the testbench counts each sweep from outside it, for
a run whose frame's beat 255 comes after the previous run's last record has been offered, so
that its strip waits for no earlier sweep. The CD sweep runs from 1,024 cycles after the
``clk`` edge that samples the frame's beat 255 (the strip's reads) to the first edge on
which its neighbours record is offered on ``res_valid``, and the DGD sweep from 256 cycles
per CD pass after that to the first edge on which the DGD neighbours record is offered, with
``res_ready`` high. Less 256 cycles a pass, these give 42 cycles for the CD sweep and 69 for
the DGD sweep on the workload (14,634 cycles for 57 passes and 2,117 for 8), against the
limit of 116 at nine lanes. The DGD figure also carries the CD sweep's latency behind its
last bank read. Release 2.0, with its twelve-cycle pipeline, measured 44 and 73 cycles
(14,636 and 2,121).

Crossings
~~~~~~~~~

======================================== =============================================================
Crossing                                 Scheme
======================================== =============================================================
start request, ring to core              level into a 3-stage synchroniser. The core's busy level is the
                                         acknowledge, and stays high through every run of the start.
                                         The request falls a ring cycle before a ring reset acts on any
                                         other ring register (release 2.4)
configuration, ring to core              held registers, copied into core shadows on the edge that
                                         accepts the synchronised request. Writes are refused while the
                                         request is pending or busy is high. A ring reset changes them
                                         only a ring cycle after the request has fallen, longer than the
                                         synchroniser's delay, so the core copies the written values or
                                         does not accept (release 2.4; in releases 2.2 and 2.3 the reset
                                         changes both on one edge)
done request, core to ring               four-phase request and acknowledge, each through a 2-stage
                                         (ring) and 3-stage (core) synchroniser. The ring copies the
                                         records on the synchronised rising request
final level, core to ring                2-stage synchroniser, read while busy is high
busy, core to ring                       2-stage synchroniser without reset, valid in the first ring cycle
                                         after a ring reset
records, core to ring                    held registers without reset, stable from the request until the
                                         acknowledge returns
pilot memory                             written on ``ring_clk``, read on ``clk``, never in the same run,
                                         since pilot writes are refused while busy or pending
``rst_n``, ``ring_rst_n``                3-stage (core) and 2-stage (ring) synchronisers, released
                                         synchronously, used as synchronous resets
======================================== =============================================================

Resets
~~~~~~

Each reset is synchronised in its own domain and released synchronously, and every flop that
needs a reset takes it synchronously, since the kit's scan flops have no asynchronous reset.
The core synchroniser has three stages and the ring's two. The ring's start request also
takes the ring's synchronised reset, so it falls a ring cycle ahead of the other ring
registers (release 2.4). What a reset of one domain alone does is given in the interface.
The registers held for the ring, the busy and final synchronisers in the ring, the core's
final level and the data-path registers have no reset. Neither has the peak search's
``equal``, since hypothesis 0 of every sweep clears it. The final level is cleared when the
core accepts the next start.

Test
----

The block has full scan with the kit's SDFH scan flops, which have only a QN output, so the
chains invert between some stages. Chains 0 to 7 hold the ``clk`` flops, are balanced, and
are stitched after global placement, each in its own band of the die. Within a band the flops
are stitched gate by gate and each gate's flops by location, so that few shift paths cross from
one branch of the clock tree to another. Chain 8 holds the ``ring_clk`` flops. No chain ends on
the first stage of a synchroniser. The spare flops are on no chain until a metal change uses
one, which is then spliced into the chain of its clock beside its nearest member (see `Metal
changes`_). Chains 0 to 7 hold 1,605 or 1,606 flops and chain 8 holds 487 in release 2.2 and 488
from release 2.3. In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. The SRAMs are not tested by scan.

Every flop shifts in shift mode, because each register clock gate takes ``scan_en`` as its
test enable. The SRAM clock gates take a test enable tied low, since the macros are not
scanned, and are timed as ordinary gates in both modes.

Clock gates
-----------

Every clock gate is the kit's latch-based ICG cell behind ``cde_clock_gate``. A gate that
drives registers is an ICGx1, and the root of a branch of the tree placed at its registers'
centroid. A gate that drives an SRAM clock pin (about 25 fF) is an ICGx8DC, which gives that
pin about the delay and edge rate of a leaf buffer (49 ps and 50 ps at SS). It stands beside
the pin and is a sink of the clock tree, which balances its input with the registers' clock
pins, so the macro is clocked one gate delay after the registers.

Every gate is a power measure only. Each gated unit keeps its own hold logic and each macro
ignores an edge without chip enable, so a gate held open changes no output. A register gate's
enable covers every edge on which one of its registers changes, the edges that clear its own
registered strobes included, and every edge of a core reset, since the resets are synchronous.
The port registers and every register that ``res_ready`` reaches (``filled``,
``read_pointer``, ``head_valid``, ``head_data`` and ``next_data`` of the result queue) stay on
the free clock. A run below is one frame captured, stripped and swept (CD, then DGD).

=================================== ================================ ========= =====================================
Gate                                Enable                           Test      Edges passed
=================================== ================================ ========= =====================================
``u_bcast.g_group[g].u_clock_gate`` ``lane_enable``, or core reset   scan_en   256 a pass and 16 more a sweep, all
                                                                               three groups together
``u_capture.u_stage_gate``          capture armed                    scan_en   from the edge after the arm strobe to
                                                                               the one that stages the last beat
``u_cap_x``, ``u_cap_y``            write or read                    0         512 a run (256 writes, 256 reads),
                                                                               and one more for each beat stored
                                                                               before a frame restarts
``u_pilot.u_read_clock_gate``       read enable (``clk`` side)       0         64 a run, during the strip
``u_bank0`` to ``u_bank3``          write or read                    0         16,896 a run each: 256 writes and
                                                                               256 reads a pass for 65 passes
``u_strip.u_clock_gate``            start, reading, bank write or    scan_en   1,033 edges a run in one burst, from
                                    done, or core reset                        the start strobe to the edge that
                                                                               clears ``done``
``u_peak.u_clock_gate``             sweep start, pass end, hold      scan_en   1 at each sweep start, 14 a pass from
                                    shift, last magnitude stage or             the pass end, 15 for the sweep's last
                                    ``done``, or core reset                    pass: 800 a CD and 114 a DGD sweep
``u_result.u_clock_gate``           sweep end, reservation or        scan_en   5 single edges a run (2 reservations,
                                    records hold, or core reset                2 sweep ends, 1 records hold)
``u_lane_gen[k].u_lane``            pass end (``last_edge[10]``) or  scan_en   the pass end and the nine shifts
``.u_hold_gate``                    hold shift (``hold_shift``)                after it, 10 a pass (570 a CD and
                                                                               80 a DGD sweep), every lane at once
=================================== ================================ ========= =====================================

Every register gate also passes every edge of a core reset, except the capture staging gate and
the nine hold gates, whose registers have no reset. A hold gate passes a reset edge only when a
load or shift was due on it. The macro gates are named by their wrapper (``u_cap_x.u_clock_gate``
and so on). On the workload (three runs, 61,372 cycles), the gates pass the edges below, counted
on the RTL by the clock check of the testbench in the four-state simulator. The counts include
the 148 edges of the first core reset for the gates that pass a core reset, and 4 start-up edges
for the capture staging, hold and SRAM gates, while the registers behind their enables are still
unknown.

=================================== ============ ===========
Gate                                Edges        Share
=================================== ============ ===========
lane groups, each                   50,164       81.7%
capture staging                     30,108       49.1%
``u_cap_x``, ``u_cap_y``, each      1,540        2.5%
``u_pilot`` read                    196          0.3%
``u_bank0`` to ``u_bank3``, each    50,692       82.6%
``u_strip``                         3,247        5.3%
``u_peak``                          2,890        4.7%
``u_result``                        163          0.3%
hold gates, each                    1,954        3.2%
=================================== ============ ===========

Release 2.0's twelve-cycle pipeline gave each lane group 50,176 edges and the capture staging
30,112 on the same run, and the other gates the counts above.

The lane groups share one enable, so a group without a hypothesis in the last pass is clocked
through it as well. The lane clocks pulse from the edge before a sweep's first bank address
launches to edge 15 of its last address, four edges after the last hold load. The hold
registers are clocked from ``clk`` through their own gates, not from the lane clocks, so the
readout chain shifts whether or not the lane clocks run. Each cycle from
a sweep's last bank address to its last hold load adds one lane edge to the sweep. On the
workload it also adds one edge to the capture staging of runs 1 and 2, which stays armed
until the testbench sends the next frame after the run's first record.

The strip's reads take 1,024 edges and its pipeline is seven deep, so the read strobe and the
bank write strobes together cover its working edges, and ``done`` adds its clearing edge. One
exception is a new lag code between runs. On a free clock, ``product_keep`` and ``product_bin``
would take it on the next edge. Under the gate they take it at the start edge, eight edges
before a bank write first uses them, and their values in between reach no macro write. The
peak search shifts the hold chain for nine edges and its magnitude stages are four deep, so
``hold_shift`` and the last stage's valid cover the pass, and ``done`` its clearing edge.
``equal`` changes only on an edge with the last stage's valid, so release 1.2 leaves the peak
search's enable and edges as they are. A hold register changes only on the pass end, when it
loads from the accumulator, and on the nine edges of ``hold_shift`` after it, so its gate's
enable is exactly these two strobes.

Clocks and timing budgets
-------------------------

====================== ========== ============ =============================================
Clock                  Mode       Period       Notes
====================== ========== ============ =============================================
``clk``                func       1.0 ns       1.0 GHz grade, SS, 0.63 V, 100 C, with 5% OCV
``clk``                func       0.909 ns     1.1 GHz grade, the same corner and OCV
``clk``                shift      10 ns        scan shift
``ring_clk``           both       10 ns        asynchronous to ``clk``
====================== ========== ============ =============================================

One layout serves both grades, so it is closed at 909 ps and signed off at both periods. The
functional constraints take the ``clk`` period from the grade (``CLK_PERIOD`` in ps, set by
each sign-off configuration and by the flow), and every bound given below as one core period
is derived from it.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, and hold is met at the
FF corner too. The SRAM views are typical only, so arcs through them carry a 10% derate.

============================== ============================= =============================
Path                           Budget at 1.0 GHz             Budget at 1.1 GHz
============================== ============================= =============================
flop to flop                   about 800 ps of logic and     about 710 ps
                               wire after clock to Q,
                               setup, uncertainty and the
                               5% derate
SRAM read to flop              about 650 ps after 218 ps     about 560 ps
                               clock to Q and 10% derate
``spec_*`` pin to input flop   1000 - 450 - 30 = 520 ps      909 - 450 - 30 = 429 ps
output flop to ``res_*`` pin   1000 - 500 - 30 = 470 ps,     909 - 500 - 30 = 379 ps,
                               less clock to Q               less clock to Q
``res_ready`` to flops         470 ps                        379 ps
ring ports                     40% of 10 ns in and out       the same
============================== ============================= =============================

The neighbours' port delays are the same in both grades, so the block takes the whole 91 ps
by which the 1.1 GHz period is shorter on its port paths.

Port budgets count from the mean clock arrival at the registers. Every port register is on
the free clock, so they share one balanced branch of the tree.

The crossings of `Crossings`_ are bounded by maximum delays of one core period of the mode
(1,000 or 909 ps in the functional mode, 10 ns in shift) and cut for hold. The asynchronous
resets enter their synchronisers only, under the same bound.

Floorplan
---------

The block is a rectangle of 238.68 x 120.15 um (28,677 um2), long edge north, with a core of
236.52 x 117.99 um (4,380 sites by 437 rows) and a margin of 1.08 um. Data flow west to east, and every
macro faces a logic channel of about 20 um with its pins, which leaves room for the hold
buffers that the macro pins need.

================== ================================================================
x in the core (um) Contents
================== ================================================================
0 to 17            ``u_cap_x``, MY (pins east), on the south and west core edges
17 to 39           pilot strip and lag products, between the capture memories' pins
39 to 56           ``u_cap_y``, R0 (pins west)
56 to 73           ``u_bank0`` above ``u_bank2``, MY (pins east)
73 to 93           term select and constant products, between the bank pins
93 to 110          ``u_bank1`` above ``u_bank3``, R0 (pins west)
112 to 221         B0, then the three lane groups as bit-slice columns, lane 8 in the
                   west and lane 0 in the east, each group's B1 at its centre
221 to 236.5       peak search and result queue, under the result pins
================== ================================================================

The band above the macros (y 85 to 118 um) holds the ring node, the reset synchronisers
and ``u_pilot`` (R0) at its west end, and the spectra input registers under their pins.
The upper banks stand 0.96 um (20 M4 tracks) above the lower ones, so that the lowest read
pin of an upper bank can be reached. The ring node and the peak and result units are held
in exclusive regions, since without them the placer drew both towards the middle.

Bit-slice placement puts bit n of every broadcast and lane register at one height, and
gives each slice rows in proportion to its flops. The registers are placed at computed
sites and fixed before global placement, and stay within 1 um of them to the routed
database.

The north pins run west to east as ``spec_valid``, ``spec_sof``, ``spec_data[0]`` to
``spec_data[255]``, ``res_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[63]``, on
M5 at a pitch of 0.384 um (eight tracks), the spectra group from x = 20 um and the result
group from x = 206 um. The 59 west pins sit on M4 and M6 in the upper 30 um of the west
edge. Signals route on M2 to M7, and M8 and M9 carry only power.

The outline follows from the area at 53% starting utilization, counted as the standard cells
after the scan swap, the taps and the macros over the core area. At RTL freeze, the nine-lane
netlist filled the trial core of 230.04 x 115.02 um to 55.9%, that is 14,791 um2. At 53% this
needs 27,908 um2, so a core of 236.52 x 117.99 um at a ratio of 2:1, rounded to whole sites
and rows. The floorplan then reads 53.0%.

Power
-----

The grid has M1 and M2 follow-pins, M5 and M6 straps at a 5.4 um pitch, 0.544 um M7 straps
at 10.8 um, 2 um M8 straps at 25 um, and three 2 um M9 straps of each rail under each bump
column, 5 um apart. The M9 straps are the block's power pins. The block is fed from the chip's
bumps, VDD and VSS each on a 50 um pitch and 25 um apart, and the M9 straps lie on that grid
(centred at x = 12.5 + 50k um for VDD and 37.5 + 50k um for VSS), so the block must be placed on
it, with bump rows at y = 25 and 75 um. The static drop is checked with feed points on the M9 straps under each
16 um pad. The limit is 3% per rail for the block, and the chip's own drop above M9 comes on
top.

Macro power is the hand-off sheet's estimate, since the abstracts carry none: 4 mW for each
256x128, 2.5 mW for each 256x64 and 1 mW for the 64x64, 19 mW in all. Sign-off adds it to what
the SRAMs' typical-only Liberty gives on the workload's activity. Both parts are estimates, so
the power and the static drop below are estimates too.

The Liberty views charge 1.345 pJ for each transition at an SRAM clock pin, whether the macro is
enabled or not, which is 2.69 mW for a free-running pin at 1 GHz. Release 1.0 clocked every
macro at every edge and was measured at 73.6 mW on the workload (commit 5d88175), against the
65 mW that the grid was planned for. With the SRAM clock gates of `Clock gates`_, a macro is
charged only for the edges that access it: 2.5% of the workload's edges for a capture memory,
82.6% for a bank and 0.3% for the pilot memory's read side. This saves 9.8 mW, and the unit
gates of the strip, the peak search and the result queue save 4.6 mW more in their flops and
their branches of the tree. Sign-off measured 59.3 mW at TT on the workload for release 1.1,
29.2 mW of it in the SRAMs:

==================== ========= ============= ================= =========
Instance             Macro     Liberty (mW)  Sheet (mW)        Sum (mW)
==================== ========= ============= ================= =========
``u_cap_x``          256x128   0.20          4.0               4.20
``u_cap_y``          256x128   0.20          4.0               4.20
``u_bank0`` to ``3`` 256x64    2.36 each     2.5 each          19.47
``u_pilot``          64x64     0.41          1.0               1.41
total                                                          29.24
==================== ========= ============= ================= =========

The pilot memory's write side runs on ``ring_clk`` at 100 MHz and is not gated. The drop at
59.3 mW is 1.51% on VDD and 1.75% on VSS, worst at ``u_bank3``.

Release 2.0 adds 1,949 registers and a larger clock tree for the 1.1 GHz grade. On its layout
sign-off measured 63.06 mW at 1.0 GHz, against the limit of 65 mW, which binds, and 68.69 mW at
1.1 GHz, against 71.5 mW. At 1.1 GHz the hand-off sheet's SRAM figures scale with the clock (4.4,
2.75 and 1.1 mW), since the read energy per access is taken as unchanged. The drop is 1.63% on
VDD and 1.81% on VSS at 1.0 GHz, and 1.78% and 1.97% at 1.1 GHz.

Release 2.1's goals are 60.0 mW at 1.0 GHz, near release 1.2's 59.28 mW, and 66.0 mW at 1.1 GHz,
with at most 9,800 um2 of cells. It takes back two of release 2.0's pipeline stages and gates the
lanes' hold registers (`Release 2.1`_). Sign-off measured 59.01 mW at 1.0 GHz and 64.28 mW at
1.1 GHz, with 9,627.6 um2 of cells. The flops take 15.83 mW at 1.0 GHz (19.37 in release 2.0) and
the clock tree 4.08 mW (4.83). The drop is 1.51% on VDD and 1.75% on VSS at 1.0 GHz, and 1.64%
and 1.91% at 1.1 GHz.

RTL freeze
----------

The RTL is frozen at commit 4548790, and the outline of `Floorplan`_ was sized from it. A later
change to the RTL needs a reason from a report, a review or a failing test, given in its commit
message and in ``runs/``.

One change followed the freeze, to checks that synthesis does not read: the sweep-pipeline
assertions wait for the reset to hold on three edges, because a random start state made them
fire before it had acted (recorded in ``runs/reset_assertions.rst``). The synthesized netlist is
unchanged.

The second change is the power recovery of release 1.1, whose reason is sign-off's power report
of release 1.0: 73.6 mW on the workload against the 65 mW that the grid was planned for, with
each SRAM's clock pin charged at every edge and the strip, the peak search and the result queue
clocked through long idle stretches. It adds the SRAM and unit clock gates of `Clock gates`_
and changes nothing else, as the bench's unchanged results and cycle counts show (recorded in
``runs/power_recovery.rst``).

Release 1.2 added EQUAL and REVISION as a functional ECO on release 1.1's routed database,
with its change held as patches outside ``rtl/`` (commit 1a9a9e4). Release 2.0 takes those
patches into ``rtl/``, the model and the case generator, and its third change, for the 1.1 GHz
grade, is described in `Release 2.0`_. Release 2.1 takes back two of those pipeline registers,
as `Release 2.1`_ describes. Release 2.2 moves REVISION into a wrapper of its own with a base and
a metal field, because a constant that synthesis folds into the read multiplexer cannot be
changed in the metal layers (`Release 2.2`_).

Release 2.0
-----------

Release 2.0 closes the block at 909 ps in release 1.2's slot: the same outline, pins and pin
order, macros and their placement, power grid and lanes, with release 1.2's function. One layout
is signed off at both grades, with ``signoff/cde_1100.toml`` (the 1.1 GHz limits) and
``signoff/cde.toml`` (the 1.0 GHz limits). Both include ``signoff/cde_block.toml``, which names
the one RTL, netlist and layout. The 1.1 GHz grade has a design file of its own
(``design_1100.json``), since sign-off runs the bench at the first clock's period of the design
file, and the power workload must run at the grade's period. ``make grades`` holds it equal to
``design.json`` but for that period.

The source change merges release 1.2. EQUAL and REVISION are part of ``rtl/``, REVISION reads
2, and the ECO's cases are ordinary cases (``ties`` and ``lastbins`` carry their release 1.2
records, and ``peaks`` and ``alias`` are new). The ECO's scripts and configuration left the
repository, release 1.2 stays buildable from its commit, and its abstract stays in
``views/release_1_2/cde.lef`` as the reference of the slot, which ``make abstract`` holds the new
abstract to.

Measured before any RTL change, the merged design met 909 ps through the flow's timing repair,
with 19 ps of setup slack at sign-off, while the endpoints within 91 ps of failing fell in the
classes that the plan named: the lanes' phase index, Re/Im and products, ``hold`` and
``slope_next``, the broadcast's B0, the strip's narrowing and ``res_ready`` into the head
register (``runs/speed_grade.rst``). The RTL changes follow those classes, each with its timing
report in ``runs/speed_grade.rst``:

================================ =================================================== ========
Change                           Where                                               Flops
================================ =================================================== ========
phase index a cycle ahead        each lane's phase counter runs three edges ahead       +222
                                 of B1, so its rounding takes no pipeline cycle
``hold`` and ``slope_next``      ``hold`` loads from the accumulator register a         +29
                                 cycle after the pass's last update, and
                                 ``slope_next`` adds a stride register of LANES
                                 times the step
B0                               the constant products' add split at the rounding       +428
                                 point (53 bits a component, against B0's 61)
Re and Im                        each bin's sum of products registered (136 bits a    +1,206
                                 lane) before the quarter negation
result queue                     the record behind the head prepared a cycle ahead,     +64
                                 ``res_ready`` through one 2:1 select
================================ =================================================== ========

The new registers add 1,949 flops (15,002 in all), the sweep pipeline is twelve cycles, and the
bench's sweep overheads are 44 and 73 cycles. The layout keeps release 1.1's floorplan, pins
and grid. The SRAM clock gates are sinks of the clock tree while it is built, the scan chains are
stitched gate by gate within each band, and global routing holds back 10% of M6, where the
ring's nets cross the pilot memory.

Sign-off passed at both grades on one layout: setup slack +21.7 ps at SS and hold slack +9.8 ps
at FF at 1.1 GHz, and +112.7 ps and +9.8 ps at 1.0 GHz, with the figures of ``runs/signoff.csv``.

Release 2.1
-----------

Release 2.1 gives the records of release 2.0 with a ten-cycle sweep pipeline. It takes back two
of release 2.0's RTL changes, the split add of B0 and the registered Re/Im, and keeps the other
three. In the speed-grade runs of release 2.0 the registered Re/Im cost 2.25 mW, and an
eleven-cycle variant that kept the split B0 and folded the quarter negation into the pair adders
gave 17.2 ps of setup slack at the final stage and 60.89 mW, so the twelfth cycle bought no
measurable slack (``runs/speed_grade.rst``). Release 2.1 folds the negation in the same way and
also forms each constant product in one add again:

=============== ==============================================================================
Change          Where
=============== ==============================================================================
B0              118t, 91t and 49t formed with the rounding half step in one add, registered
                in B0 at edge 4 and copied into B1 at edge 5
Re and Im       products selected and the subtracted one inverted at edge 6, each bin's pair
                added with a carry in at edge 7, pairs of bins added at edge 8 with the bins of
                quarters 1 and 2 inverted and their carries taken in, all four summed at edge 9
accumulator     updated at edge 10, and ``hold`` loaded at edge 11
lane clocks     pulsing through edge 15 of a sweep's last bank address (``LANE_TAIL`` of 15 in
                ``cde_seq``, 17 in release 2.0)
hold registers  each lane's ``hold`` clocked through its own gate (``u_hold_gate``), 650 edges a
                run, where release 2.0 clocked it on every edge
REVISION        reads 3
=============== ==============================================================================

On the workload the testbench bounds the sweep overheads at 42 and 69 cycles (44 and 73 in
release 2.0), and each lane group's clock passes 16,672 edges a run (16,676 in release 2.0).
The capture staging of runs 1 and 2 passes 14,889 edges (14,891), since it stays armed through
the previous run's sweeps, and release 2.0's other gates pass the edges they passed there.

The reason for each change is in ``runs/power_recovery_2_1.rst``. Each of the two stages was
judged by its own endpoint class and the class it feeds, over two placements of one netlist,
against the spread of the classes that no change touched, and neither moved its classes beyond
that spread, while together they cost 3.51 mW at 1.0 GHz. The hold registers were found in the
power breakdown, clocked on every edge for a few loads a pass, and their gates saved 0.72 mW. The
layout keeps release 2.0's floorplan, pins, grid and slice placement, and its clock tree is sized
towards release 2.0's insertion delays. Sign-off on the one layout measured setup +34.1 ps at
1.1 GHz and +125.1 ps at 1.0 GHz, hold +10.0 ps at FF, 64.28 and 59.01 mW, and 9,627.6 um2.

Release 2.2
-----------

Release 2.2 is the base-layer release for later changes of function in the metal layers alone.
It keeps release 2.1's function at the ports, both grades, the constraints, the outline, pins,
macros, power grid and slice placement, and adds two things to the layout: spare cell groups,
from which a later change builds its logic, and a revision code in tie cells, which a later
change can set without new base layers.

Revision code
~~~~~~~~~~~~~

REVISION (0x14) reads ``{8'h00, METAL, BASE}``. BASE is 4 in release 2.2, and METAL is 0 and
counts up with each metal-only revision of the same base, so release 2.2 reads 0x0004 and its
first metal revision would read 0x0014. The eight bits come from ``cde_revision``
(``u_ring.u_revision``), a wrapper in a file of its own like the clock-gate and synchroniser
wrappers. Its RTL gives the constant. Synthesis builds each bit from a TIEHIx1 and a TIELOx1,
``g_bit[n].u_high`` and ``g_bit[n].u_low``, with the bit's net on the tie of its value and the
other tie's output left unread. The cells and their nets are ``dont_touch`` in synthesis and in
the layout, so the ring's read multiplexer takes the bits as signals and no repair removes or
buffers them. The floorplan script places the sixteen ties in two rows of four pairs beside the ring node's
read multiplexer, at about x 4 um and y 101 um of the core inside the ring node's region, bits 4
to 7 in the lower row. A metal revision moves a bit's load from one tie of
its pair to the other.

Spare groups
~~~~~~~~~~~~

A spare is an ordinary LVT cell of the kit whose inputs are tied to its group's own tie cells
and whose output is left open. Spares are created in the layout after global placement and
before the scan stitch's detailed placement, and never in the RTL, where they would have no
observable output and synthesis would remove them. Each is named ``spare_<group>_<cell>``, so
that ``spare_*`` finds all of them and ``spare_peak*`` the peak search's own.

There are two kinds of group:

============ ============ ========== ============= ====================================================
Cell         Master       Grid group Control group Use
============ ============ ========== ============= ====================================================
scan flop    SDFHx1       1          2             a new register, put into a chain by metal
XOR2         XOR2x2       1          4             compares
XNOR2        XNOR2x2      1          4             compares
NAND2        NAND2x1      2          3             terms and trees
NOR2         NOR2x1       2          3             terms and trees
AO22         AO22x1       1          1             next-state selects
OA21         OA21x2       1          1             next-state selects
AO32         AO32x1                  1             next-state terms
AO211        AO211x2                 1             next-state terms with a late input
INV          INVx1        1          2             polarity
BUF          BUFx4        1          1             a long new net
TIELO        TIELOx1      1          1             the group's input ties
TIEHI        TIEHIx1      1          1             the group's input ties
Cells                     13         25
Area (um2)                1.50       3.40
============ ============ ========== ============= ====================================================

The counts come from release 1.2's functional ECO, which needed 71 cells (``runs/eco_equal.rst``):
a new flop on the peak search's gated clock, 28 compares with an OR tree, OR terms into five
kinds of next state, and AO32 and AO211 next-state terms, one with ``res_ready`` at its late
input. A grid group carries a small change anywhere, and a control group the compares, terms
and registers of a change of control. The strongest cell is a BUFx4, for a new net across a unit.

*Grid groups.* 48 groups on a grid of 8 columns by 6 rows over the core, a pitch of 29.6 x
19.7 um, named ``grid<column><row>`` (column 0 in the west, row 0 in the south). Each group
starts at its grid point and moves to the nearest free sites off the macros, their halos and
the slice sites. A cell midway between four grid points is 14.8 + 9.8 = 24.6 um of Manhattan
wire from the nearest.

*Control groups.* Two groups in each of the five control units: the sequencer (``seq0``,
``seq1``), the ring node (``ring0``, ``ring1``), the result queue (``result0``, ``result1``), the
peak search (``peak0``, ``peak1``) and the strip (``strip0``, ``strip1``). The unit's placed
cells are split into two halves along the longer side of their bounding box, and each group
goes to the centroid of its half, moved to the nearest free sites.

A group whose sites lie inside the ring node's region or the peak search and result queue's
region joins that region, since the next detailed placement would otherwise push it out. That
holds every control group of those three units and the grid groups of the west and east columns
that fall inside the regions.

Each group stands in two rows of about equal width, with its two ties in the middle of the
lower row. Within a group every gate input is tied to the group's TIELO, and every output is
open. The
gates and ties are ``dont_touch``. The flops are not, because a ``dont_touch`` flop stops the
tree builder. Their clock pin, D, SI and SE are tied to the group's TIELO, so they are no sinks
of the clock tree, belong to no scan chain and draw no clock power. The scan stitch, the scan
shift check and the floorplan check leave out ``spare_*`` cells by name and count them against
the 68 planned spare flops, and the nine chains keep release 2.1's lengths.

In all, the spares are 874 cells (624 in grid groups and 250 in control groups) and the
revision code 16 ties, about 107 um2 (72.1 um2, 34.0 um2 and 0.7 um2), against the 172 um2
that release 2.1 left under the cell area goal of 9,800 um2. If the area goal is at risk, grid
groups over the data path go first, and the control groups stay.

The spare check (``make spares``) reads the routed layout and holds it to this section: the
count of every kind in every group and unit, every spare input on its own group's ties, every
output open, every control group inside its unit (the bounding box of the unit's named cells,
and the unit's region where it has one), and the reach, the Manhattan distance from the farthest
placed standard cell to the centre of its nearest group, which must not exceed 30 um.

Capacity of the control units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change in a control unit can take the unit's own two control groups and the grid groups
within 25 um of them. The table counts both, by kind. The grid groups within reach were counted
from the planned grid points and the places that the rule above gives the control groups in the
placement of commit 7c996e7, which has the revision code and no spares. The spare check prints
the counts of the routed layout, which the integration notes carry.

=============== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====
Unit            Grid    Flops  XOR2   XNOR2  NAND2  NOR2   AO22   OA21   AO32   AO211  INV   BUF
                groups
=============== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====
sequencer       4       8      12     12     14     14     6      6      2      2      8     6
ring node       2       6      10     10     10     10     4      4      2      2      6     4
result queue    4       8      12     12     14     14     6      6      2      2      8     6
peak search     2       6      10     10     10     10     4      4      2      2      6     4
strip           4       8      12     12     14     14     6      6      2      2      8     6
=============== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====

Release 1.2's peak-search change (46 cells, 28 of them XOR) is larger than the peak search's own
reach of 20 XOR-type cells. The peak search and the result queue share the east region, and
the result queue's first group stands within about 10 um of the peak search's second one, so
such a change takes three or four of the east region's control groups (24 or 32 XOR-type cells)
with their grid groups.

Metal changes
~~~~~~~~~~~~~

A change after the base masks touches M1 to M7 and the vias between them (V1 to V7) outside
the cells, and nothing else: no cell is added, removed, resized or moved, the cells' own layers
and the M8 and M9 grid stay, and fill stays where it is. Every change follows these rules:

- A new gate is a spare of the nearest group with that kind free, whose inputs are moved from
  the group's tie to the change's nets.
- A spare flop gets its clock from the nearest leaf net of its unit's clock (the net behind the
  unit's clock gate or tree buffer that clocks the unit's registers nearest to it), its SE from
  ``scan_en`` and its SI and output spliced into the chain beside its nearest chain member, as
  release 1.2's ECO did, so that every register stays scanned.
- A REVISION bit changes by moving its load from one tie of its pair to the other. Every metal
  change counts METAL up by one.
- Every metal change, a metal revision included, carries a patch in ``eco/`` to the RTL and to
  the model, from which its equivalence reference is synthesized. A metal revision alone patches
  ``cde_revision``'s METAL constant, and the model, which does not give REVISION, needs no patch.
  The netlist of the change is then proved equal to the patched reference, and sign-off's frozen
  check holds its base layers, placement, pins and outline to the release's final layout, fill
  included.

Release 2.3: metal revision 1
-----------------------------

Release 2.3 is metal revision 1 of release 2.2. It changes M1 to M7 and V1 to V7 of release 2.2's
final layout and nothing below them, under the rules of `Metal changes`_, and it changes one rule
of the ring node: when ABORT is set. REVISION reads 0x0014 (BASE 4, METAL 1). The two speed grades,
the constraints, the outline, the pins, the abstract and every other register and port keep
release 2.2's definitions.

Why
~~~

In release 2.2 a core reset in the few cycles between the last run's done request and the ring's
synchronised sample of it cancels the request, so the ring never copies that run's records and
keeps the previous ones. The final level survives the core reset, the ring notes its rise, and
ABORT stays clear. Firmware that reads RECORD after BUSY falls with ERROR clear then takes the
records of an earlier run, or of a previous start, as this start's, although this run's records
have left on the result port.

The ABORT rule
~~~~~~~~~~~~~~

ABORT is set when BUSY falls and the ring does not hold the records of the start's last run: as in
release 2.2 when the ring has not noted the final level, and now also when it noted the final level
but copied no records while that level was high. No register, field or port is added.

The ring node takes, on ``ring_clk``, the synchronised request R (``request_sync``), the
synchronised final level F (``final_sync``), the synchronised busy level B (``busy_sync``), its own
acknowledge A (``done_acknowledge``, which rises on the edge that copies) and the final note N
(``final_noted``, as in release 2.2). The ring copies on the edge that ends a cycle with R high and
A low. Metal revision 1 adds one register and one term:

- ``last_copied`` (C), "the last run's records were copied": on each ``ring_clk`` edge
  C <= not reset and F and (A or (C and B)). It is set while the acknowledge and the final level are
  both high, and cleared while B or F is low and by the ring reset, the set winning over the clear.
  C lags the copy by one cycle.
- the copy evidence E = C or (F and (A or R)). A and R give the evidence of the cycle itself: the
  acknowledge of a copy made on the cycle's first edge, and the rising request that copies on its
  last edge. A core reset can cut the acknowledge to one ring cycle, so E never rests on C alone.
- ABORT's set term: busy falls (B low, B high a cycle before) and not (N and E). Release 2.2's term
  was busy falls and not N. The set still wins over the W1C clear.

The register clears while F is low as well as while B is low, so that a start that begins before
C was cleared (the next start's accept lowers the final level) cannot carry C into its own end.

*The synchronisers' orders.* The core raises done_request and the final level on the same ``clk``
edge, and drops busy 32 cycles later or at a core reset, which clears done_request and busy on one
edge and keeps the final level. R, F and B pass two-stage synchronisers of their own, so R and F
rise on the same ring edge or a cycle apart in either order, and B falls on or after the edge on
which R rises (before it only through the two synchronisers resolving a cycle apart in opposite
directions, or after a ring reset, below). Let R rise on edge e, so that the copy is made on edge
e+1 and A is high from e+1. ABORT is judged on the edge that ends the cycle in which B is first
seen low.

========================== ============================================= =======================
B first low after edge     E in that cycle                               Outcome
========================== ============================================= =======================
e+2 or later               C (set on e+2 from A and F), or A and F       copied, ABORT clear
e+1                        A and F (C not yet set)                       copied, ABORT clear
e (with R)                 R and F (the copy is made on the judging      copied, ABORT clear
                           edge)
before e                   none: the copy has not started                ABORT set, the copy
                                                                         follows
no rise of R               none                                          no copy, ABORT set
========================== ============================================= =======================

If F rises a cycle after R, A and F still meet from e+1, and C is set on e+2. Only if F rises after
R and B falls on edge e is N still low in the judging cycle, so that release 2.2's term sets ABORT
while the copy is made on the judging edge, as in release 2.2. If F rises a cycle before R, N and F
are high for the whole window. Every order therefore sets ABORT where no copy had been made when
busy was judged, and leaves it clear where the copy had been made with the final level high; the
only ABORT with a copy comes where the copy is made after the judging cycle or with F still low, so
that a false ABORT (a restart) can occur, and a missing one cannot.

Cases
~~~~~

Each case below names the ring's outcome in metal revision 1 and in release 2.2. "Copied" means
that COPIES moved and RECORD holds the start's last run.

========================================== ============================== ==========================
Case                                       Metal revision 1               Release 2.2
========================================== ============================== ==========================
start ends without a reset                 copied, ABORT clear            same
core reset in a run before the last run    ABORT set (final not noted)    same
core reset after the last request, before  no copy, ABORT set, RECORD     no copy, ABORT clear
the ring's first sample of it              keeps the previous records
core reset during the sample, request      copied, ABORT clear (A and F,  same
seen on one edge only                      or R and F)
core reset just after the sample           copied, ABORT clear            same
core reset in the rest of the 32-cycle     copied, ABORT clear (C, or A   same
tail, after the copy                       and F)
start of several runs, core reset around   as the three cases above, for  as release 2.2's column
the last run's request                     the last run alone; copies of
                                           earlier runs are made with F
                                           low and never set C
ring reset held across the last request,   copied after the reset, ABORT  same
busy first seen low in the fourth ring     clear
cycle after the reset or later
ring reset that ends while the last        ABORT set, and the copy        ABORT clear, copied
request is still pending, with busy first  follows one or two cycles
seen low in the first or second ring cycle later (COPIES moves with
after the synchronised reset ends          ABORT set)
as above, busy first seen low in the third copied on the judging edge,    same
cycle                                      ABORT clear (R and F)
ring reset after the last copy, released   ABORT set, RECORDS_VALID clear ABORT clear, RECORDS_VALID
before busy falls, request already low     (the reset cleared the copy)   clear
ring reset held across the fall of busy    ABORT clear (the flags are     same
                                           reset and the fall is not
                                           seen), RECORDS_VALID clear
                                           unless the request is still
                                           high
========================================== ============================== ==========================

The locked bench's end-of-start core resets (a reset a few cycles after the last record, with the
request before or after it) accept either outcome and judge it from COPIES, so each of its
outcomes is one of the first rows. Its ring-reset cases reset the ring inside run 0 of a start of
two runs, and across the ends of runs 1 and 2 of a start of three, where the last request comes
after the reset and is copied with F high: ERROR stays clear, as the bench expects. No locked case
expects ERROR clear where the rule sets ABORT, so the rule is not narrowed to the core reset.

The change's cells
~~~~~~~~~~~~~~~~~~

The patched RTL's synthesis gives the register a DFFHQN and six gates of ABORT's and C's cones
(an AO331, an OA33 and AO32s that the spares do not have). The metal change builds the same
function from the ring node's control groups (``spare_ring0_*`` and ``spare_ring1_*``), taking each
kind from the nearest group that has it free:

======= ========== ===== =========================================================================
Kind    Master     Count Function
======= ========== ===== =========================================================================
flop    SDFHx1     1     C; QN gives not C
NOR2    NOR2x1     1     G = not (not F or reset) = F and not reset
INV     INVx1      3     C from QN; A from the acknowledge's QN; U from not U
AO32    AO32x1     1     C's next state: G and B and C, or G and A
AO22    AO22x1     1     not U = not A and not R, or not F
OA21    OA21x2     1     N and E = (C or U) and N, with U = F and (A or R)
======= ========== ===== =========================================================================

Eight cells against the ring node's capacity of 6 flops, 10 NAND2, 10 NOR2, 4 AO22, 4 OA21, 2
AO32, 2 AO211 and 6 INV (`Capacity of the control units`_); one control group holds all but the
third INV. The flop's D takes the AO32, its clock the nearest leaf net of ``ring_clk``, SE the
``scan_en`` net of its chain neighbour. ABORT's register keeps its cells: its set term is an OR4
whose input N (``final_noted``) is moved to the OA21's output, so that the OR4 gives not (busy falls
and not (N and E)), or reset.

*Nets.* The change reads seven nets of release 2.2 (not F, reset, B, not A, not R, N, and the
``ring_clk`` leaf), the ``scan_en`` net, and the ring chain's net at the splice; it moves bit 4 of
the revision code from its TIELO to its TIEHI (two nets) and takes the used spares' inputs off
their groups' TIELO nets (one net a group used); and it makes eight new nets (the flop's QN, C, A,
G, C's next state, not U, U, N and E). Its ``nets_rerouted`` bound is fixed from the change list in
``eco/`` before the first layout run, and recorded with its count in the run record.

*Scan.* The flop is spliced into the ring chain beside its nearest chain member: its SI takes that
member's QN, and the member's successor takes the new flop's QN. SDFHx1 has only QN, so the splice
adds one inversion. The ring chain (chain 8) grows from 487 to 488 flops, an even count, so its
output is no longer the inverse of its input: a pattern shifted in comes out as shifted in, 488
cycles later. The metal change writes the revision's own chain record and a record of the spares
that its change list used, and the scan shift check, the floorplan check's chain rule and the spare
check read those records.
The used flop keeps its ``spare_`` name, since no cell is added or renamed.

*Source.* ``rtl/`` stays release 2.2's, so that the build reproduces release 2.2's layout. The
patch ``eco/rev1.patch`` changes ``cde_ring.sv`` and the revision wrapper's METAL constant in a copy
under the build folder, with a design file of its own; the revision's sign-off configurations,
benches and equivalence reference read that copy. The model holds no ring register and needs no
patch.

Release 2.4: metal revision 2
-----------------------------

Release 2.4 is metal revision 2 of release 2.2, made on release 2.3's final layout under the rules
of `Metal changes`_. It keeps metal revision 1's change and changes one more rule of the ring node:
when the start request to the core falls at a ring reset. REVISION reads 0x0024 (BASE 4, METAL 2).
The two speed grades, the constraints, the outline, the pins, the abstract and every other
register and port keep release 2.3's definitions.

Why
~~~

The core copies the configuration registers into its shadows on the edge that accepts a start,
and it accepts on its synchronised request alone. In releases 2.2 and 2.3 a ring reset returns
the configuration registers to their defaults and clears PENDING on the same ring edge, and the
core still sees the request for up to three more ``clk`` cycles. An idle core accepts a few cycles
after PENDING rises, long before a ring reset can act. After a core reset, however, the accept edge
is set by the 64-cycle quiet window, and a ring reset whose edge falls in the three cycles before
it starts a run with the defaults (lag code 3, every start and step 0). The run's records are
copied and ABORT stays clear, so nothing marks them.

The request rule
~~~~~~~~~~~~~~~~

The request to the core is PENDING gated with the ring's synchronised reset, ``pending & !rst``,
so it falls as the reset asserts, a ring cycle before any ring register takes its default.
PENDING itself, the STATUS bit and every register keep their rules. The gate takes the reset
synchroniser's output, never its first stage, which feeds the second stage alone.

*The argument over the clocks.* Let ``rst`` rise on ring edge E. The request falls just after E,
and the configuration takes its defaults on E+1, one ring period (10 ns) later. The fall reaches
the core's first synchroniser stage within one core period T (the crossing's maximum delay), is
sampled on the next ``clk`` edge, or on the one after if that stage goes metastable, and reaches
the synchroniser's output two edges later. The last edge on which the core can accept is
therefore no later than E + 5T, which is 5.0 ns at 1.0 GHz and 4.5 ns at 1.1 GHz after E, and
the configuration holds its written values until after E+1. The margin, at least 5 ns, covers
the difference between the two clocks' insertion delays (about 0.2 ns). A ring reset that meets a
pending start therefore withdraws it, or the core took it first and runs it with the
configuration written for it.

A ``ring_rst_n`` pulse that the first stage samples raises ``rst`` for at least one ring cycle, so
the order holds for every ring reset that resets the registers. Both inputs of the gate change on
ring edges, and PENDING is held low while ``rst`` is high, so the request can rise only with
PENDING. The one glitch comes when a START is accepted on the edge on which ``rst`` rises: PENDING
is set for one cycle, and the request can show a pulse of a gate delay. If the core samples it, it
accepts within 5T with the configuration just written, which is the outcome of a start that the
core took first.

========================================== ============================== ==========================
Ring reset while a start is PENDING        Metal revision 2               Releases 2.2 and 2.3
========================================== ============================== ==========================
the core accepts before its synchronised   runs with the configuration    same
request falls                              written for it
the core would accept within three         withdrawn: no run, STATUS      runs with the defaults,
``clk`` cycles after the ring edge that    idle                           records copied, ABORT clear
resets the configuration
the core is still in its quiet window      withdrawn                      same
when the request falls
========================================== ============================== ==========================

The change's cells
~~~~~~~~~~~~~~~~~~

The patched RTL's synthesis folds the gate into the core's first request stage. The metal change
builds it from one spare of the ring node's control groups. In release 2.3 an inverter beside
pending's register turns its QN into the request and drives the long net to the core's first
request stage, and the same net feeds pending's next-state AO32. The change gives that inverter
an AO22 (AO22x1) in place of pending's QN, its inputs in pairs on pending's QN and on the reset
synchroniser's QN, which is ``rst`` itself, so that it forms ``!pending | rst`` and the inverter
drives ``pending & !rst``. The long net keeps its wires. Pending's next-state AO32 takes the same
net in a term that already holds ``!rst``, so its function stays. ``spare_ring0_ao22`` carries
metal revision 1, so the change takes ``spare_ring1_ao22``, 16.2 um from the inverter.

*Nets.* The change reads two nets of release 2.3 (pending's QN and the reset synchroniser's QN),
makes one new net (the AO22's output to the inverter), takes the inverter off pending's QN, takes
four inputs off the ring1 group's TIELO net, and moves bit 4 of the revision code back to its
TIELO and bit 5 to its TIEHI (four nets), which touches eight nets. Its ``nets_rerouted`` bound is
8. No flop is used, so the chains keep metal revision 1's lengths (chain 8 at 488 flops).

*Source.* ``eco/rev2.patch`` holds both metal revisions' changes and applies to release 2.2's
``rtl/``, so that the revision's copy, design files and equivalence reference are made as for
metal revision 1. The model holds no ring register or reset and needs no patch.
