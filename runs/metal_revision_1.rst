Metal revision 1: the layout of the change
==========================================

Metal revision 1 (release 2.3) builds the ring node's register C (``last_copied``) and seven gates
from spare cells of release 2.2, moves ABORT's OR4 input from N to N and E, and moves REVISION bit
4 to its TIEHI, on a copy of release 2.2's final database with its fill. ``eco/rev1.tsv`` names
each spare by master, unit and nearest cell, and the stage finds it.

Cells, clock and splice
-----------------------

The stage took every cell from the ring node's control groups, each the nearest free one of its
master to the flop, and the flop the nearest free SDFHx1 to ABORT's register
(``make metal-dry METAL_CHANGE=rev1``)::

    metal change: flop is spare_ring0_sdfh0 (SDFHx1_ASAP7_75t_L), 11.77 um from u_ring.error_abort$_DFFE_PP_
    metal change: evidence is spare_ring1_inv0 (INVx1_ASAP7_75t_L), 21.28 um from flop

===================== ===================== ========== ==================
Label                 Spare                 Master     From the flop (um)
===================== ===================== ========== ==================
flop                  ``spare_ring0_sdfh0`` SDFHx1     11.77 from ABORT
final_reset (G)       ``spare_ring0_nor0``  NOR2x1     1.92
copied (C)            ``spare_ring0_inv0``  INVx1      4.97
acknowledge (A)       ``spare_ring0_inv1``  INVx1      5.13
next                  ``spare_ring0_ao32``  AO32x1     3.81
no_evidence (not U)   ``spare_ring0_ao22``  AO22x1     2.97
evidence (U)          ``spare_ring1_inv0``  INVx1      21.28
noted_copied (N and E) ``spare_ring0_oa21`` OA21x2     3.40
===================== ===================== ========== ==================

``ring0`` holds two INVx1, so the third comes from ``ring1``, as the specification expects. The
flop's clock is ``clknet_leaf_3_ring_clk``, the leaf of the nearest ``ring_clk`` register
(``u_ring.cfg_dgd_start[2]``, 0.49 um away; its buffer stands 18.55 um away), and no leaf behind a
clock gate was passed over. The flop is spliced into chain 8 after that same register and before
``u_ring.cfg_cd_step[2]``: its SI takes ``_000907_``, the successor's SI takes the flop's QN, and
SE takes ``net397`` of the ``scan_en`` tree. Chain 8 now has 488 flops and no longer inverts. The
stage writes ``chains.tsv`` and ``spares_used.tsv`` beside the layout.

Touched nets
------------

The dry run touched 21 nets, the bound for ``nets_rerouted``: 8 new nets (the flop's QN and the
seven gate outputs) and 13 that changed pins (``_000907_``, ``_013196_``, ``_013200_``,
``_013300_``, ``_014423_``, ``_053858_``, ``clknet_leaf_3_ring_clk``, ``net2349``, ``net397``,
``spare_ring0_low``, ``spare_ring1_low`` and bit 4's two tie nets). The routed DEF differs from the
release's in exactly these 21 nets, and its components, pins and special nets are equal.

Routing
-------

The first routed run stopped after detailed routing::

    metal change: FAIL (the router moved the wiring of 2 nets that were not touched: _016997_ net2352)

Every touched net had lost its wires, so the reset net ``net2349`` (46 loads) and the ``scan_en``
branch ``net397`` (37 loads), which each gain one load, were routed anew. Their new wires met
neighbours in the first pass (10 violations: M2 spacing, M6 shorts), and the router moved
``net2352``'s M5/M6 stack by 0.14 um off ``net397``'s new M6 wire, and a 0.07 um jog of
``_016997_`` beside a new via of ``net2349``. The router moves wires that are already there to
make way, and no setting keeps them.

The stage now routes anew only the touched nets that lost a pin (bit 4's TIELO net, the two spare
TIELO nets, ``_000907_`` and ``_014423_``). A net that only gained pins keeps its wires and gets a
branch, and the new nets are routed from nothing. The layout tool's wiring check then stops the
stage on an open, dead end or ring.

====================================== ====================== ======================
                                       First run              Second run
====================================== ====================== ======================
Touched nets routed anew               21                     5, and 8 new nets
Violations after passes 0, 1, 2        10, 1, 0               4, 1, 0
Untouched nets moved                   2                      0
Nets with new wiring                   23 (stage stopped)     21, all touched
Opens, dead ends, rings                not run                0
====================================== ====================== ======================

Detailed routing ended with 0 violations (``drc.rpt`` is empty) and ``check_antennas`` found
none. ``clknet_leaf_3_ring_clk`` keeps 243 of its 244 wire segments, so the other 17 registers on
that leaf keep their clock arrival.

Timing
------

The stage's timing with both modes' paths (``scan_en`` free) equals release 2.2's at both corners::

    timing slow setup_wns 20.1 setup_tns 0.0 hold_wns 28.8 hold_tns 0.0
    timing fast setup_wns 177.4 setup_tns 0.0 hold_wns 10.2 hold_tns 0.0

The new cells in functional mode (``scan_en`` low), worst slack through each in ps:

================= ============ ============ ============ ============
Cell              Setup SS     Hold SS      Setup FF     Hold FF
================= ============ ============ ============ ============
nor0 (G)          9724.5       104.2        9833.8       47.1
inv0 (C)          9731.4       103.2        9848.1       47.4
inv1 (A)          9757.9       123.6        9861.4       55.0
ao32 (next)       9724.5       103.2        9833.8       47.1
ao22 (not U)      9605.2       193.6        9786.0       91.8
ring1_inv0 (U)    9605.2       193.6        9786.0       91.8
oa21 (N and E)    9605.2       131.5        9786.0       60.5
flop, to D        9724.5       103.2        9833.8       47.1
flop, from CLK    9731.4       43.0         9848.1       16.1
================= ============ ============ ============ ============

The worst hold through the gates is the synchroniser ``u_final_sync.stage[1]`` through G and the
AO32 into the flop's D, +47.2 ps at FF. In shift mode the splice holds by +82.0 ps (SS) and
+41.0 ps (FF) into the flop's SI from ``cfg_dgd_start[2]``, and by +43.0 ps (SS) and +16.1 ps (FF)
from the flop to ``cfg_cd_step[2]``'s SI, whose leaf is 9 ps later. No hold buffer is needed.

Checks
------

``make metal-checks METAL_CHANGE=rev1`` ran the three checks on the revision:

=============== =====================================================================================
Check           Result
=============== =====================================================================================
Scan shift      PASS, 9 of 9 chains; chain 8 has 488 flops on ``ring_clk``, not inverting, 0 of 1606
                bits wrong
Floorplan       all checks passed; 68 spare flops, 1 of 1 used on chains, lengths 1605 to 1606 and
                488, 13,333 scan flops each on one chain
Spares          PASS; 8 used spares as recorded, 1,729 other inputs on their ties, no other output
                driven, ring capacity left: 5 flops, 9 NOR2, 3 AO22, 3 OA21, 1 AO32, 3 INV
=============== =====================================================================================

On release 2.2 the three print as before (scan shift PASS with chain 8 at 487, inverting). ``make
checks-bad`` sees each fail on the revision with a wrong record: the scan shift check with the
release's chain record, the floorplan check with no record of used spares, and the spare check
with the flop's D recorded on its tie.

A partial sign-off, with the trial's configuration pointed at ``build/rev1`` and ``nets_rerouted``
at most 21 in a copy outside the repository, ran on 4 cores::

    signoff run build/rev1/cde_rev1_scratch.toml --only routing,equiv,structure,crossings,frozen,goals,slack,lvs,drc -j 4

=============== ==================================================================================
Check           Result
=============== ==================================================================================
frozen          PASS, 4 of 4: base layers, placement, pins and outline as release 2.2's final DEF
equiv           PASS, 6 of 6, against the synthesis of the patched copy (``build/rev1/synth``)
lvs             PASS, 7 of 7 (metal and vias traced to the cells' pins)
routing         PASS, 5 of 5, no open or short
drc             PASS, 0 violations; 39,442 markers in the 15 unjudged stock rules, against 39,437
                on release 2.2, and 408 of them in the windows over the ring node's spares
slack           PASS, 36 of 36; setup +118.7 ps at SS and hold +9.8 ps at FF, as release 2.2; the
                splice's hold into ``cfg_cd_step[2]``'s SI +14.7 ps at FF in shift mode
structure       PASS, 6 of 6
crossings       PASS, 8 of 8
goals           ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` 0 and
                ``nets_rerouted`` 21 passed; the goals whose figures come from checks left out
                (power, area, bench cycles) had no figure, so the run ended SIGNOFF FAIL
=============== ==================================================================================

Not run
-------

The whole sign-off of the revision, its REVISION bench on the netlist, gate-level simulation of
the new ABORT rule, the rtl check, and the power and drop checks were not run. The DRC deck ran on
63 of the die's 312 windows, so not every touched net was under it. The five extra stock markers
were not traced to a net.

Later runs
----------

The whole sign-off of the revision was run afterwards on the same layout, rebuilt in the main build
with the same DEF and netlist bytes: ``rev1_1100_a`` and ``rev1_1000_a`` ended SIGNOFF PASS with the
REVISION bench, the ABORT bench, gate-level simulation, rtl, power and drop included, and
``make rev1-checks``' parts ran on it (``runs/release_2_3.rst``).
