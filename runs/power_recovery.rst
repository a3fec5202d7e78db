Power recovery: clock gates for the SRAMs and the idle units
============================================================

Release 1.0 passed sign-off at 73.62 mW on the sustained workload at TT, against a goal of
65 mW. This record breaks that figure down from the sign-off's own power run of the release (a
clean checkout of 5d88175), measures how often each SRAM and each idle unit really needs its
clock during the workload run, and estimates what new clock gates will save. The figures under
"Measured" are added once the gates are in the RTL and a new sign-off has run.

Report lines of the release's sign-off::

    power annotated 100 % (at least 95), of 238616 pins
    power total 73.62 mW on the run +test=workload +case=workload, mode func, corner TT

Power by class
--------------

``make power-breakdown`` runs ``tests/power/breakdown.py`` on the per-instance table of the
release's power run and on its final netlist. The SRAM sheet figure is the ``macro_mw`` of each
instance in the limits, which sign-off adds on top of the macros' Liberty power.

================ ======= ======= ======
Class              Cells      mW  Share
================ ======= ======= ======
SRAM Liberty           7   20.04  27.2%
SRAM sheet             7   19.00  25.8%
Flops              13052   19.23  26.1%
Clock gates            4    0.01   0.0%
Clock tree           426    5.50   7.5%
Other logic        46205    9.85  13.4%
Total                      73.62
================ ======= ======= ======

The classes add up to the report's ``power_mw`` of 73.62 mW to within 0.0001 mW. Flops are
the sequential cells of the kit, which in this netlist are all scan flops (``SDFHx1`` to
``SDFHx3``). The clock tree is found by tracing the netlist from the ``clk`` and ``ring_clk``
ports through every buffer or inverter whose input sits on a clock net, and on through the clock
gates. The trace stops at flop clock pins and SRAM clock pins, and the script fails if a clock
net reaches any other pin (seen on a copy of the netlist with one logic input moved onto a leaf
clock net). It finds 426 buffers, all of them named ``clkbuf_*`` by the tree
builder or ``macro_clock_buffer_*``, so the name patterns and the trace agree. Other logic is
everything else with power, including 7,309 hold and repair buffers and the port buffers.
Physical cells (fill, tap, end caps) have no power and are left out of the counts.

Power by unit
-------------

Synthesis keeps the registers under their RTL names, but it gives the combinational cells
anonymous names (``_056829_``), so 8.60 mW of logic has no hierarchy prefix. The script hands each
such cell to the unit of the nearest register whose data input it feeds, and a cell that feeds no
register to the nearest register that feeds it. The Logic column is therefore an attribution, not
a hierarchy sum. The Macro column is the macro's Liberty power and the Sheet column its sheet
figure.

================== ======= ======= ======= ======= ======= =======
Unit                 Flops   Gates   Logic   Macro   Sheet   Total
================== ======= ======= ======= ======= ======= =======
u_capture             0.48   0.001    0.00    0.00    0.00    0.49
u_cap_x               0.00   0.000    0.00    2.82    4.00    6.82
u_cap_y               0.00   0.000    0.00    2.82    4.00    6.82
u_pilot               0.00   0.000    0.00    3.09    1.00    4.09
u_strip               2.03   0.000    0.10    0.00    0.00    2.14
u_bank0               0.00   0.000    0.00    2.83    2.50    5.33
u_bank1               0.00   0.000    0.00    2.83    2.50    5.33
u_bank2               0.00   0.000    0.00    2.83    2.50    5.33
u_bank3               0.00   0.000    0.00    2.83    2.50    5.33
u_bcast               4.45   0.005    1.31    0.00    0.00    5.76
u_lane_gen[0]         1.16   0.000    1.06    0.00    0.00    2.21
u_lane_gen[1]         1.16   0.000    0.69    0.00    0.00    1.85
u_lane_gen[2]         1.16   0.000    0.69    0.00    0.00    1.85
u_lane_gen[3]         1.16   0.000    0.71    0.00    0.00    1.87
u_lane_gen[4]         1.15   0.000    1.07    0.00    0.00    2.22
u_lane_gen[5]         1.17   0.000    0.71    0.00    0.00    1.88
u_lane_gen[6]         1.16   0.000    0.71    0.00    0.00    1.87
u_lane_gen[7]         1.16   0.000    0.73    0.00    0.00    1.89
u_lane_gen[8]         1.16   0.000    0.79    0.00    0.00    1.95
u_peak                0.47   0.000    0.01    0.00    0.00    0.48
u_result              1.02   0.000    0.00    0.00    0.00    1.02
u_seq                 0.26   0.000    0.01    0.00    0.00    0.27
u_ring                0.06   0.000    0.01    0.00    0.00    0.07
u_rst_sync            0.00   0.000    0.00    0.00    0.00    0.00
clock tree            0.00   0.000    5.50    0.00    0.00    5.50
repair buffers        0.00   0.000    1.23    0.00    0.00    1.23
port buffers          0.00   0.000    0.01    0.00    0.00    0.01
unattributed          0.00   0.000    0.02    0.00    0.00    0.02
================== ======= ======= ======= ======= ======= =======

Lanes 0 and 4 take about 0.35 mW more logic than the others. The nearest-register rule breaks
ties in netlist order, so logic shared by several lanes (the broadcast fan-out) lands on the
first lane it meets, and the per-lane logic split should not be read closely.

Busy shares
-----------

``make power-shares`` runs the bench on the RTL of the release with the locked workload case
(``+test=workload +case=workload``) and with ``tests/power/cde_power_probe.sv`` compiled beside
it. The probe binds a counter into ``cde`` and into each unit, which counts the ``clk`` cycles on
which the planned enable is high (an unknown value counts as low). ``tests/power/shares.py``
prints the table and fails if the run does not end with ``BENCH PASS`` or if any counter is
missing. The run takes 61,362 ``clk`` cycles, the same count as the release's power run. With
the run cut short by the watchdog (``make power-shares POWER_RUN="+test=workload +case=workload
+watchdog_us=20"``) the target fails as it should::

    power-shares: FAIL (the workload run did not end with BENCH PASS)

========================== ======== ====== =============================================
Instance                    Enabled  Share Enable
========================== ======== ====== =============================================
``u_cap_x``                    1536   2.5% ``mem_write | cap_read``
``u_cap_y``                    1536   2.5% ``mem_write | cap_read``
``u_bank0`` to ``u_bank3``    50688  82.6% ``bank_write[i] | bank_read``
``u_pilot`` (read side)         192   0.3% ``strip_pilot_read``
``u_strip``                    3244   5.3% ``rst``, ``start``, the read and pipeline valids,
                                           ``capture_free``, ``|bank_write``,
                                           ``write_last``, ``done``
``u_peak``                     2887   4.7% ``rst | sweep_start | pass_done | hold_shift |
                                           (|valid_stage) | done``
``u_result``                    160   0.3% ``rst | peak_done | queue_reserve | records_hold``
Lane groups (``u_bcast``)     50155  81.7% ``lane_enable | rst``
Capture stage                 30102  49.1% ``armed``
========================== ======== ====== =============================================

The lane groups and the capture stage are gated already in release 1.0, so their shares are
given for reference and no saving is counted for them.

Expected savings
----------------

Every SRAM clock pin is charged 1.345 pJ per transition, two transitions a cycle, whatever its
chip enable does (``pin(clk)``, and ``pin(rclk)`` and ``pin(wclk)`` of the pilot memory, in the
power run's Liberty files ``power/macro0.lib`` to ``macro2.lib`` of the sign-off folder). That is
2.690 mW per pin at 1 GHz, which matches the 2.6906 mW of internal power that the table gives each
bank and the 2.6903 mW of each capture memory. A gated SRAM clock saves this on every disabled
cycle. The sheet figure does not depend on activity, so the 19.00 mW stays.

For a unit gate, the flops' internal power is taken as clock power. The flops of ``u_result``
(busy 0.3%) spend 1.209 uW each and those of ``u_strip`` (busy 5.3%) 1.212 uW, so a flop whose D
input is steady spends almost all its internal power on the clock pin. The gate also stops the
leaf buffers of the tree below it. Each leaf buffer's power is shared among the units of its sinks
in proportion to their number, and the upper levels of the tree are assumed to keep running.

========================== ====== ======= ======= ======= =======
Change                       Busy   Flops  Leaves   Clock   Saved
========================== ====== ======= ======= ======= =======
``u_cap_x`` clock            2.5%                   2.690   2.623
``u_cap_y`` clock            2.5%                   2.690   2.623
``u_bank0`` clock           82.6%                   2.690   0.468
``u_bank1`` clock           82.6%                   2.690   0.468
``u_bank2`` clock           82.6%                   2.690   0.468
``u_bank3`` clock           82.6%                   2.690   0.468
``u_pilot`` read clock       0.3%                   2.690   2.682
``u_strip`` gate             5.3%   2.005   0.695   2.700   2.558
``u_peak`` gate              4.7%   0.469   0.166   0.635   0.606
``u_result`` gate            0.3%   1.020   0.375   1.394   1.391
Total                                                      14.35
========================== ====== ======= ======= ======= =======

The expected figure is 73.62 - 14.35 = 59.27 mW, which leaves 5.7 mW of margin to the goal. The
SRAM gates give 9.80 mW of it and the unit gates 4.56 mW.

Not counted or not checked:

* The power of the new gates themselves and of their enable logic. The four gates of release 1.0
  spend 6 uW together.
* The eight ``macro_clock_buffer_*`` cells (0.11 mW together), which stop too when a gate sits
  above them.
* The pilot memory's write clock (``ring_clk``, 0.27 mW), which no plan gates.
* Ungated flops outside the plan. The largest group is the 1,052 flops of ``u_bcast`` on the
  main clock (1.72 mW).
* The shares come from the RTL, the release's power from the activity of its final netlist. Both
  runs take 61,362 cycles, but the per-signal activity was not compared.

Measured
--------

The gates went in as planned (commit 80118f2 for the RTL, cc5734b for the clock tree), and the
first layout built from them closed every check of sign-off except the power goal's pending row,
which had nothing left to hold, and the record of the old power figure. The 1.0 column comes from
the release's own sign-off, the 1.1 column from the whole sign-off run ``so_11c`` with
``--record`` on that layout (``runs/signoff_03.rst``), and ``make power-breakdown``'s script on
each run's ``power/instances.tsv``. The clock tree rows come from ``make clock-report`` on each
layout's final database, with the SS and FF parasitics, one corner a session.

=========================================== ======== ======== ========
Figure                                      1.0      1.1      Change
=========================================== ======== ======== ========
Power, total (mW)                           73.62    59.28    -14.34
SRAM Liberty (mW)                           20.04    10.24    -9.80
SRAM sheet (mW)                             19.00    19.00    0
Flops (mW)                                  19.23    16.05    -3.18
Clock gates (mW)                            0.01     0.07     +0.06
Clock tree (mW)                             5.50     4.04     -1.46
Other logic (mW)                            9.85     9.89     +0.04
``u_strip``, flops and logic (mW)           2.14     0.29     -1.85
``u_peak``, flops and logic (mW)            0.48     0.04     -0.44
``u_result``, flops and logic (mW)          1.02     0.09     -0.93
``u_cap_x`` and ``u_cap_y`` (mW)            13.64    8.40     -5.24
``u_bank0`` to ``u_bank3`` (mW)             21.31    19.47    -1.84
``u_pilot`` (mW)                            4.09     1.41     -2.68
Clock power, sign-off (mW)                  5.50     4.10     -1.40
IR drop, VDD (mV, %)                        15.7     10.6     1.51%
IR drop, VSS (mV, %)                        18.2     12.2     1.75%
Setup WNS, SS (ps)                          +31.6    +37.4
Hold WNS, FF (ps)                           +9.4     +9.5
Cells (synthesis)                           51,602   51,726   +124
Clock tree buffers and inverters            426      467      +41
Clock gates                                 4        14       +10
Clock slew, TT (ps)                         46.5     39.0
Port-register skew, ``clk`` SS (ps)         10.1     17.6
=========================================== ======== ======== ========

The drops of 1.0 were 2.24% (VDD) and 2.61% (VSS). Both the SRAM saving (9.80 mW, 9.80 expected)
and the unit gates' (4.64 mW in flops and tree, 4.56 expected) came out as estimated, because
the enables pass exactly the edges that the shares counted. The gates and their enable logic
cost 0.06 mW. The strip, the peak search and the result queue keep about a tenth of their
power, which is what their registers spend on the edges that they work.

Clock tree
~~~~~~~~~~

Each SRAM gate was placed at its macro's clock pin and fed from the input net of the nearest leaf
buffer, the place of the macro's own leaf buffer in 1.0. The unit gates were placed at their
registers' centroid (strip 1,655 registers, result queue 773, peak search 378), and the tree
builder gave each a branch. Insertion delay at SS and FF, midway between early and late, from the
clock port:

=========================================== ============= =============
Figure (ps)                                 1.0 SS / FF   1.1 SS / FF
=========================================== ============= =============
SRAM clock pins on ``clk``, range           285 to 291 /  309 to 315 /
                                            163 to 169    175 to 185
``u_pilot`` write clock (``ring_clk``)      132 / 72      126 / 69
Port registers on ``clk``, mean             280 / 165     304 / 179
Port registers on ``clk``, spread           15 / 14       27 / 22
All ``clk`` registers, mean                 281 / 162     296 / 172
SRAM clock slew, worst (SS / FF)            47 / 25       45 / 23
Worst hold slack at SRAM inputs, FF         +16.5         +19.6
Worst setup slack at SRAM inputs, SS        +457          +395
=========================================== ============= =============

The tree came out about 15 ps deeper at SS, gated and free branches alike. The SRAMs moved with
it and now lie about 15 ps after the mean register at SS (7 ps in 1.0), so hold at their inputs
rose rather than fell. The port registers spread more, and the port-register skew rose from 10.1
to 17.6 ps (worst at ``u_capture.beat_data[104]``) against the limit of 50 ps. The cause of the
wider spread was not looked into.

Mutants on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutants check ran on the gated RTL in the first sign-off of the change (run
``so_11a``), which was started once the first layout had been built. The check reads only the
RTL and the benches, so the layout had no part in it. With the clock check then in use, it
caught 30 of 30 over all modules and 19 of 20 in control. With the clock check that reads only
the gate cells, the SRAM pins and the ports, the whole run ``so_11c`` (``runs/signoff_03.rst``)
gives the same, and these counts by the main bench alone:

======== ========== ================== =================== ============
Draw     Caught     By the main bench  Release bar         Survivors
======== ========== ================== =================== ============
all      30 of 30   29 of 30 (96.7%)   26 of 30 (85%)      5
control  19 of 20   19 of 20 (95.0%)   14 of 20 (70%)      105
======== ========== ================== =================== ============

Mutant 5 inverts bit 4 of ``u_cap_x``'s address at the macro's ``addr_in``. The write and the
read of the capture memory pass through the same pin, so the mutant only moves each word to
another place in the memory and reads it back from there, and no output can differ. The clock
check catches it, because it compares the capture writes with the beats at the pins. This was
argued, not proven. The release run (``runs/release_1_1.rst``) sets it aside by rule, as a
mutant that changes only the order of words, draws another that the main bench catches, and so
counts 30 of 30 over all modules. Mutant 105 holds bit 1 of the reservation sum at 0 (104 in release 1.0), and
``make proof`` proves that it changes no output of the sequencer and result queue. The locked
bench cannot take a better test for either, and neither can change an output.

Attempts
~~~~~~~~

One layout attempt was made, and it closed. What failed on the way:

* The result-queue proof (``make proof``) stopped at elaboration on the new gate, for which its
  front end has no model. It now takes the gate as held open (``tests/mutants/
  cde_clock_gate_open.sv``), and ``tests/mutants/prove_gate_open.sh`` proves that the queue with a
  latch-and-AND model of its gate gives the same outputs as with the gate held open, from a start
  of zeros with every input and the clock free. It fails on an enable without the records hold.
  The same proof closes for the peak search by PDR in about two minutes. For the strip, a
  bounded search finds its outputs different within a few cycles, as expected, since
  ``bank_data`` and ``bank_address`` take a new lag code later under the gate (the specification
  states the exception). With those two outputs shown only on edges that write a bank, PDR did not
  close within 300 s and a bounded search found no difference in 19 frames, so the strip's gate
  rests on the clock check and the bench.
* The first whole sign-off with ``--record`` (run ``so_11b``) failed its mutants check, because the
  clock check named registers inside the units (``cde_tb.dut.u_strip.done`` and others), and the
  check builds the extra bench on a flattened netlist in which only cells keep their names. The
  clock check now derives each window from the gate cells, the SRAM pins and the ports.
* The clock check found the capture memories' rule of 512 edges a run too narrow: a frame that
  restarts adds a write for each beat stored before the restart (612 in run 0 of ``stall``). The
  specification now says so. The RTL did not change.
* The first enable planned for the strip named every pipeline valid. The RTL uses the smallest
  cover with the same edges (start, reading, bank writes, done, core reset), so that no term is
  redundant and a mutant that drops one changes the pulse count.

Not checked: glitches on the gated clocks (the simulations have no delays), shift mode in the
clock check, and the activity of the netlist signal by signal against the RTL's.
