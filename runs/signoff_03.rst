Sign-off of the gated layout with the power goal
================================================

The limits now hold a goal of at most 65 mW on the sustained workload, with the workload and the
power run's mode locked. Release 1.1's clock gates (SRAM gates in each wrapper, unit gates on the
strip, the peak search and the result queue) were built into the layout by ``make final check
views handoff`` at commit cc5734b. The whole run ``signoff run signoff/cde.toml -j 10 --record``
(run ``so_11c``) on the tree that follows took 14 minutes and ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 812 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

Goals and rebuilt views, from the report::

    goals power_mw | 59.278 (at most 65)
    goals die_area_um2/max | 28677 (at most 28678)
    goals die_aspect_ratio/min | 1.9865 (at least 1.9)
    goals cd_sweep_overhead_cycles | 41 (at most 116)
    goals dgd_sweep_overhead_cycles | 67 (at most 116)
    rebuilt views/cde_fast.lib | 0 entries differ from build/flow/views/cde_fast.lib

================================ ===================== =====================
Figure                           Release 1.0 (8beb83d) Release 1.1 (cc5734b)
================================ ===================== =====================
Setup slack, SS (ps)             +31.6                 +37.4
Hold slack, FF (ps)              +9.4                  +9.5
Port-register skew, clk, SS (ps) 10.1                  17.6
Clock slew, TT (ps)              46.5                  39.0
Static drop VDD / VSS (%)        2.24 / 2.61           1.51 / 1.75
Power, TT, workload (mW)         73.6                  59.3
Clock power (mW)                 5.5                   4.1
Cells after synthesis            51,602                51,726
Wire length (um)                 523,305               527,082
Cell area (um2)                  9,611.8               9,745.2
Mutants, all / control           30 of 30 / 19 of 20   30 of 30 / 19 of 20
By the main bench alone          96.7% / 95.0%         96.7% / 95.0%
================================ ===================== =====================

Power and static drop are estimates, because the SRAMs' power rests on their typical-only
Liberty and the hand-off sheet's figure per instance.

Two runs came before this one. The first (``so_11a``, on the same layout) failed only the goals
check, on the pending row of the power goal that no longer had anything to hold, and the record,
on the power figure of release 1.0. The second (``so_11b``, with ``--record``) failed the mutants
check, because the clock check then named registers inside the units, which the flattened mutant
netlist does not have (``runs/power_recovery.rst``). Their other figures equal these.

Not run here: the equivalence tool's own check of the stitched netlist (``make equiv``, which CI
runs), and a second seed of the DRC deck's windows.
