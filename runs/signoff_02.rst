Sign-off on the fixed outline with the outline goals
=====================================================

The limits now hold the outline fixed at RTL freeze, as two goals: a die area of 28,677 to
28,678 um2 and a die aspect ratio (width over height) of 1.9 to 2.1. The specification's cell
ceiling of 100,000 stands as planned, so no item is pending.

The layout was rebuilt with the fence-member and routing-capacity change of the run record on
global-route overflow, and ``make final check views handoff`` wrote the layout, the views and the
committed abstract and models. The whole run ``signoff run signoff/cde.toml -j 10 --record`` on
that tree (committed as 8beb83d) took 17 minutes and ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

Goals, from the report::

    goals die_area_um2/max | 28677 (at most 28678)
    goals die_aspect_ratio/min | 1.9865 (at least 1.9)
    goals cd_sweep_overhead_cycles | 41 (at most 116)
    goals dgd_sweep_overhead_cycles | 67 (at most 116)

================================ ===================== =====================
Figure                           Commit 4b2e346        Commit 8beb83d
================================ ===================== =====================
Setup slack, SS (ps)             +36.6                 +31.6
Hold slack, FF (ps)              +9.7                  +9.4
Port-register skew, clk, SS (ps) 11.7                  10.1
Clock slew, TT (ps)              36.4                  46.5
Static drop VDD / VSS (%)        2.23 / 2.61           2.24 / 2.61
Power, TT, workload (mW)         73.7                  73.6
Wire length (um)                 542,170               523,305
Cell area (um2)                  9,611.0               9,611.8
Rebuilt views compared           none                  abstract, two models
Outline goals                    not in the limits     pass
================================ ===================== =====================

Power and static drop are estimates, because the SRAMs' power rests on their typical-only
Liberty and the hand-off sheet's figure per instance.

The mutants in this run are those of the bench before the lane clock check, 29 of 30 over all
modules and 19 of 20 in control. With the check, a run of ``--only design,bench,coverage,mutants``
caught 30 of 30 and 19 of 20 (``runs/mutants_11_104.rst``). The slack, drop and power figures
moved with the layout change, and the clock slew rose on the B1 registers of group 1, where the
fences now hold more cells. Not run here: the equivalence tool's own check of the stitched netlist
(``make equiv``, which CI runs), and a second seed of the DRC deck's windows.
