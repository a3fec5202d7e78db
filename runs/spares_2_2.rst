Release 2.2: spare cells and a metal-programmable revision
=========================================================

Release 2.2 puts spare cell groups and a revision code in tie cells into release 2.1's slot, so
that a later change of function can go in on M1 to M7 and their vias alone. The function at the
ports, both grades, the constraints, the floorplan, pins, macros, grid, slice rule and tree
settings stay as in release 2.1, and so do both locked limits files. This record keeps the runs
in the order they were made.

Revision code first
-------------------

``rtl/cde_revision.sv`` gives REVISION's eight bits, BASE 4 and METAL 0, and the ring's read
multiplexer takes them as ``revision_code``. Synthesis defines ``CDE_TIE_CELLS``, under which
each bit is a TIEHIx1 and a TIELOx1 with ``dont_touch`` on both cells and both nets. The netlist
of commit 7c996e7 holds the 16 ties, and the read multiplexer's gates take the tie nets as inputs.

The first layout of that netlist (run ``r22_revision_only``, ``make final`` at 7c996e7) lost one
pair. The tree stage's repair removed ``u_ring.u_revision.g_bit[4].u_low``, since a neighbouring
tie of the same value could serve its load, and hung the load on bit 6's low net::

    [INFO RSZ-9910] Removed 1 tie cells whose loads a neighbour serves

REVISION still read 0x0004 on that netlist, but bit 4, the metal revision's first bit, had no
pair of its own left to move within. Synthesis's ``dont_touch`` does not reach the layout, so the
floorplan script now marks the 16 ties and their nets ``dont_touch`` and stops unless it finds
all eight pairs, and it fixes them in two rows beside the read multiplexer (core x 3.4 um,
y 100.7 um, inside the ring node's region). From then on every layout kept all 16 ties, and the
scan stitch, which removes a tie cell that nothing reads, leaves ``dont_touch`` nets alone.

That layout's flow figures were setup +14.6 ps at SS and 909 ps (strip class the worst), hold
+10.3 ps at FF and 9,611.4 um2 of cells, against +32.4 ps on release 2.1's final stage. No
change of the netlist explains 18 ps: release 2.1's record measured up to 10 ps between two
placements of one netlist and 8.6 ps on the strip's unchanged class over six runs. The layout
was not signed off, since the spares would change the placement again.

Spares on a placed layout
-------------------------

The spare stage (``flow/spares.tcl``) runs between global placement and the scan stitch. It
makes the 48 grid groups and the ten control groups by the specification's table, ties every
input to its group's TIELO, marks gates, ties and tie nets ``dont_touch``, leaves the flops free
and places each group in two rows at the nearest free sites, FIRM. Groups inside the ring
node's or the east units' region join that region's group (review finding W1). The scan stitch,
the floorplan check and the scan shift check leave out ``spare_*`` flops by name and count them
against the 68 planned (W2).

On the stitched layout, before any routing:

* ``make check`` passed, with the nine chains at release 2.1's lengths (1,605 and 1,606 on
  ``clk``, 487 on ``ring_clk``); between bands 105 to 298 flops changed chains, since the bands
  follow placement.
* ``make equiv`` proved the stitched netlist equivalent to the RTL with the 874 spares in it.
* Sign-off's logic checks (size, structure, equiv, crossings, rtl) and its gate-level bench (24
  of 24 items) passed on the stitched netlist, and ``signoff run signoff/cde_1100.toml --early``
  passed on its DEF. Sign-off raised nothing on the unloaded gates or the unclocked flops, so
  the spares kept the form of the specification.

The first form put every group in one row. Two grid groups then landed on the east banks and
were moved so far that the farthest cell lay 32.8 um from any group, over the spare check's
30 um. In two rows the groups fit beside the broadcast column and the reach is 25.0 um.

Release layout
--------------

The flow at commit d9de874 (run ``r22_spares``, 3.5 minutes at 8 threads; the spare branch's
build at aa95c36 gave the same final DEF byte for byte) ended with 0 overflow at the first global
route, 0 router violations, setup +20.1 ps at SS and 909 ps, hold +10.2 ps at FF and 9,668.6 um2
of cells. Its worst class at the final stage is the lanes' slope and phase (30 endpoints within
91 ps, worst +20.1 ps), then the strip (+28.2 ps), where the grid groups in the slice columns
take room that lane logic used in release 2.1. The same classes read 16.6 and 14.6 ps on the
layout without spares.

``make checks`` passed every own check on it::

    scan_shift: PASS (9 of 9 chains shift correctly)
    x_after_reset: PASS (no output unknown after both resets)
    slvt_ratio: PASS (SLVT 11.5% of 58477 cells, limit 35%)
    slice_sites: PASS (7478 of 7478 registers within 1 um of their sites)
    abstract: PASS (385 pins and the outline equal to views/release_1_2/cde.lef)
    insertion: PASS (4 of 4 means within 4 ps of release 2.0's)
    spares: PASS (874 spare cells in 58 groups, reach 25.0 um, limit 30 um)

The spare check's lines on the control units and their capacity (own groups and grid groups
within 25 um)::

    ok   control groups in their units: 10 of 10 groups
    ok   reach within 30 um: 25.0 um (_057989_, nearest group grid62)
    capacity peak    3 grid groups (grid70, grid72, grid73): sdfh 7 xor 11 xnor 11 nand 12 nor 12 ao22 5 oa21 5 ao32 2 ao211 2 inv 7 buf4 5
    capacity strip   6 grid groups (grid00, grid01, grid10, grid11, grid22, grid23): sdfh 10 xor 14 xnor 14 nand 18 nor 18 ao22 8 oa21 8 ao32 2 ao211 2 inv 10 buf4 8

The sequencer, ring node and result queue reach the grid groups that the specification's table
counted. The peak search reaches one grid group more and the strip two more.

Sign-off
--------

Both whole runs were made on that layout, built by ``make final views handoff`` at commit
d9de874: ``signoff run signoff/cde_1100.toml --record`` (run ``release_2_2_a``, at commit ce3981b,
which adds the new timing models) and ``signoff run signoff/cde.toml --record`` (run
``release_2_2_a_1000``, at commit ccd7802, whose REVISION bench takes the metal revision as a
plusarg and expects 0x0004 by default). Each took about 27 minutes at ``-j 12``::

    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=49352 ... cell_area_um2=9668.6 ... power_mw=63.83 period_ns=0.909 setup_slack_ns=0.027739 hold_slack_ns=0.009767 ...
    SIGNOFF PASS cde_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=49352 ... cell_area_um2=9668.6 ... power_mw=58.598 period_ns=1 setup_slack_ns=0.11874 hold_slack_ns=0.009767 ...
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against release 2.1 (whole runs ``release_2_1_a`` and ``release_2_1_a_1000``):

=============================== ========================== ==========================
Figure                          Release 2.1                Release 2.2
=============================== ========================== ==========================
Setup WNS / TNS at SS, 1.1 GHz  +34.1 ps / 0               +27.7 ps / 0
Setup WNS / TNS at SS, 1.0 GHz  +125.1 ps / 0              +118.7 ps / 0
Hold at FF, both modes          +10.0 ps                   +9.8 ps
Cells after synthesis           49,557                     49,352
Cells in the layout             57,677                     58,477
Spares                          none                       874: 68 SDFHx1, 88 XOR2x2,
                                                           88 XNOR2x2, 126 NAND2x1,
                                                           126 NOR2x1, 58 AO22x1,
                                                           58 OA21x2, 10 AO32x1,
                                                           10 AO211x2, 68 INVx1,
                                                           58 BUFx4, 58 TIELOx1,
                                                           58 TIEHIx1
Revision code                   folded into the read mux   16 ties, fixed
Cell area (sign-off)            9,627.6 um2                9,668.6 um2, of which spares
                                                           106.1 and revision ties 0.7
Power at 1.1 GHz (TT, workload) 64.28 mW                   63.83 mW
Power at 1.0 GHz (TT, workload) 59.01 mW                   58.60 mW
Spares' leakage (TT)                                       1.05 uW, no internal or
                                                           switching power
Drop VDD / VSS at 1.1 GHz       1.64% / 1.91%              1.65% / 1.91%
Drop VDD / VSS at 1.0 GHz       1.51% / 1.75%              1.51% / 1.75%
Mean ``clk`` arrival SS / FF    315.8 / 182.7 ps           318.3 / 185.0 ps
Mean ``ring_clk`` arrival       122.3 / 66.2 ps            123.7 / 68.4 ps
Port-register skew at SS        9.9 ps                     9.8 ps
Clock slew at TT                35.1 ps                    37.4 ps
First global route overflow     0                          0
DRC (router, sign-off)          0, 0                       0, 0
SLVT share                      12.4%                      11.5%
Sweep overheads                 42 / 69 cycles             42 / 69 cycles
Picture                         release 2.1's              ``doc/layout.png``
=============================== ========================== ==========================

The mean arrivals are those of ``make insertion`` (release 2.0: 316.2 / 184.2 and 123.3 / 67.5
ps, limit 4 ps). The spares cost 106.8 um2 with the ties, and the rest of the layout came out
65.8 um2 smaller than release 2.1's, with 205 cells fewer after synthesis. Power fell by 0.45 and
0.41 mW. The spares draw only leakage, since every input is tied and no flop is clocked, so the
fall comes from the rest of the layout: its clock tree has 446 buffers and inverters against
release 2.1's 497 (``make clock-report``), and one netlist's power moved by 0.18 mW between two
layouts in release 2.1's runs. The power breakdown by kind was not run on this layout. Setup lost 6.4 ps at both grades against release 2.1's layout, within the noise of
placement that release 2.1's record measured, and the hold margin at FF stayed at the flow's
10 ps margin less 0.2 ps.

Coverage (lines 99.7%, branches 98.5%), mutants (30 of 30 and 18 of 20, by the main bench alone
29 of 30 and 17 of 20, survivors 104 and 111) and every recorded bench figure are release 2.1's.
No mutant of either run fell in the revision wrapper or on the REVISION read. The main bench
never reads 0x14 (the REVISION line runs 0 times in its 12 runs), so a mutant of the wrapper
would be caught only by the REVISION bench, an extra bench that does not count at a release.

Not done
--------

* The spares were checked by the spare check, the equivalence checks and sign-off, and were not
  used in a change. The metal trial (``runs/metal_trial_1.rst``) moves a revision tie only.
* The spare check's unit bounds are the bounding box of the unit's named cells, and its reach is
  measured to the centre of each group, not to its nearest cell.
* The sequencer's cells spread over 190 um, so its two control groups at the centroids of its
  halves are 67 um apart, and many sequencer cells are closer to grid groups than to them.
* Each group's TIEHI drives nothing, and only ``dont_touch`` keeps it and its net.
