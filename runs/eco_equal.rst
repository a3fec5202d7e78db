ECO of release 1.2: equal-peak flag and REVISION register
==========================================================

The ECO adds EQUAL (best record bit 28) and the read-only ring register REVISION (0x14, reads 1)
to release 1.1's routed database before fill (``build/flow/eco/cde.odb``, the database that the
release's fill stage starts from). ``make eco-final eco-views`` runs the four stages of
``flow/eco1_*.tcl``, each saving its database under ``build/eco/flow``: ``logic`` (the new
cells, their places, the clock and the scan splice), ``route`` (the touched nets), ``repair``
(hold padding) and ``final`` (fill, netlist, parasitics). The patched RTL comes from
``eco/rtl.patch`` (``make eco-src``), and its synthesis with the release's settings
(``make eco-synth``) is the reference of the equivalence checks only.

Plan
----

The plan was drawn from release 1.1's final netlist before any layout work. Synthesis of
release 1.1 had kept the flops of bit 28 in the run records, the held records and the ring's
record copy, whose next state loads 0 but which have no reset, so the held records and the ring
copy pass bit 28 on already, and the ring's read multiplexer already returns ``records[0][28]``
and ``records[2][28]`` at RECORD 0x21 and 0x29 bit 12. The ECO therefore needs one new flop and
changes five kinds of next state:

===================================== ======================================================= =====
Where                                 Logic                                                   Cells
===================================== ======================================================= =====
``u_peak.equal`` (new flop)           28 XOR, OR tree, in-range and right-pending terms,      46
                                      cleared by ``take`` (found as the select of every
                                      ``best_*`` load), on the peak search's gated clock
``u_result.entry_data`` bit 28, x4    old next state OR (``peak_done`` and write pointer = k  10
                                      and EQUAL), since the best record loaded 0 there
``u_result.run_records`` bit 28, x2   old next state OR (load and EQUAL)                      5
``u_result.head_data[28]``            old next state OR EQUAL when the best record loads:     4
                                      head empty, or the last record leaves on ``res_ready``
                                      (AO211, ``res_ready`` at its last input)
``u_ring.ring_out_data[0]``           old next state OR the payload of a read of 0x14         6
===================================== ======================================================= =====

That is 71 cells (70 gates and the flop) and 169 nets whose pins change, the goals of
``signoff/cde_eco1.toml`` being at most twice each (142 cells, 338 nets), with no cell moved or
removed. Each OR into an old next state is exact because the old logic gives 0 in exactly the
cases where the new term can be 1, which ``equiv`` and the equivalence tool's own proof confirm.

Layout
------

``flow/eco1_logic.tcl`` finds every register by its RTL name and ``take`` by structure (the AO32
that feeds each ``best_*`` register has ``take`` on B2 behind buffers; the script stops if
``best_slope``, ``best_index`` and ``best_magnitude`` do not share it). The reset and done inputs
are taken from a buffered copy beside the new gate (the copy with the most loads within 20 um),
so that no flop's own output gains a load. Each new cell starts at the mean place of its drivers
and loads and the legalizer, with every start cell locked, moves only the new cells (13 of them
more than one row, the farthest, ``eco1_result_entry_0``, by 10.8 um, since the entries' column
is full). ``equal`` takes the leaf clock net of the nearest peak-search register and the scan
enable of its chain neighbour. The stage log::

    eco: take is _051486_
    eco: _012975_ taken from net1641 (9 loads, 2.5 um from u_result.write_pointer[0])
    eco: _000442_ taken from net404 (8 loads, 10.2 um from u_result.filled[0])
    eco: _000958_ taken from net2176 (33 loads, 3.6 um from u_ring.access_address[4])
    eco: equal clocked by clknet_leaf_13__013630_, beside u_peak.done$_DFF_P_
    eco: nearest clk chain 4 passes 1.7 um away
    eco: equal spliced into chain 5 after u_result.held_records\[182\]$_DFFE_PP_ (4.1 um away)
    eco: 71 cells added, 0 start cells moved or removed, 169 nets touched

The route stage takes the wires off the 169 nets and routes them incrementally, and detailed
routing ended with 0 violations. Before hold repair, timing was +31.0 ps setup at SS and +2.4 ps
hold at FF, at ``head_data[28]`` from ``res_ready``. The repair stage pads each endpoint below
the flow's 10 ps hold margin at FF with a BUFx2 ahead of its pin, without resizing or moving a
start cell, and the flow's final report reads +31.0 ps setup at SS and +10.2 ps hold at FF::

    eco: u_result.head_data[28]$_DFFE_PP_/D padded with 1 buffers, hold slack 12.1 ps
    eco: u_peak.equal$_DFFE_PP_/SI padded with 1 buffers, hold slack 19.7 ps
    eco: u_result.run_records[35]$_DFFE_PP_/SI padded with 1 buffers, hold slack 24.2 ps

``run_records[35]`` follows ``equal`` in chain 5, so its SI is a new link too.

Results
-------

The whole run ``signoff run signoff/cde_eco1.toml -j 10 --record`` (run ``eco1_b``) on the layout
that ``make eco-final eco-views`` built at commit 8b4496e took 14 minutes and ended::

    PASS  frozen       7 of 7 items passed, 205 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS cde_eco1: 30 passed; not applicable: antenna, levels, faults, record

    goals cells_moved | 0 (at most 0)
    goals cells_removed | 0 (at most 0)
    goals cells_added | 74 (at most 142)
    goals nets_rerouted | 175 (at most 338)
    goals power_mw | 59.279 (at most 65)

Its figures against release 1.1's whole run ``so_11c`` (``runs/signoff_03.rst``):

================================== ======================== ========================
Figure                             Release 1.1 (so_11c)     Release 1.2 (eco1_b)
================================== ======================== ========================
Cells added / removed / resized    \-                       74 / 0 / 0
Cells moved                        \-                       0
Nets rerouted                      \-                       175
Setup slack, SS (ps)               +37.4                    +37.4
Hold slack, FF, func and shift     +9.5                     +9.8
``res_ready`` setup at SS (ps)     +81.7                    +43.7 (at ``head_data[28]``)
``res_ready`` hold at FF (ps)      +22.4                    +12.1 (at ``head_data[28]``)
Port-register skew, clk, SS (ps)   17.6                     17.6
Clock slew, TT (ps)                39.0                     39.0
Global route overflow              1 (release route)        0 (incremental, 169 nets)
DRC violations                     0                        0
Power, TT, workload (mW)           59.28                    59.28
Static drop VDD / VSS (%)          1.51 / 1.75              1.51 / 1.75
Cell area (um2)                    9,745.2                  9,755.0
Wire length (um)                   527,082                  528,654
Mutants, all / control             30 of 30 / 19 of 20      30 of 30 / 19 of 20
By the main bench alone            96.7% / 95.0%            96.7% / 95.0%
Coverage, lines / branches         99.7% / 98.8%            99.7% / 98.8%
================================== ======================== ========================

The ``res_ready`` rows come from ``make eco-port-budget`` (the layout tool on each release's final
database and SPEF, one corner a session). ``head_data[28]`` is now the worst ``res_ready``
endpoint, by the AO211 and the hold buffer ahead of it, and keeps 43.7 ps at SS. The frozen check
passed its 7 items, ``u_peak.equal`` being the one excepted clock sink. Nets rerouted (175) are
the plan's 169, the three hold buffers' new nets, and three nets beside the new wires that
detailed routing moved (``_021793_``, ``net2144``, ``net4051``), as a comparison of the two
DEFs' wiring shows. Power did not move to the second decimal, since the workload never sets
EQUAL. The mutants' survivors by the main bench alone are those of release 1.1: mutant 5, caught
by the clock check only, and 105, which ``make proof`` proves equivalent (``runs/eco_cases.rst``).

The models of release 1.2 (``make eco-view-timing``) agree with its layout within 0.6 ps on every
port figure. Against release 1.1's models at SS, ``res_ready`` needs its data 103.7 ps before the
edge (67.7) and holds it 230.8 ps (221.7), ``res_*`` are valid 538.4 ps after it (538.0) and
``ring_out_*`` 356.8 ps (359.3). The insertion delays equal release 1.1's within 0.1 ps.

The incremental global route reports no overflow, but it loaded only the 169 nets into an empty
grid (0.18% of the tracks in use), so it says nothing of congestion. Detailed routing, which sees
every wire, is the judge here.

The own checks on the ECO (``make eco-checks``): scan shift through all nine chains with the
ECO's chain record, no output unknown after reset on the patched RTL, SLVT 8.5% of 60,907 cells,
7,622 of 7,622 slice registers on their sites, and the floorplan check with the ECO's final DEF
as the placed design (chains 1,570 to 1,571 flops, 13,053 of 13,053 scan flops), all passing.
``make eco-equiv`` (the equivalence tool's own proof of the final netlist against the patched RTL,
``scan_en`` held at 0): EQUIVALENT. On release 1.1's final netlist against the patched RTL the same
job gives NOT-EQUIVALENT at ``ring_out_data[0]``. ``make revision`` on the final netlist reads
REVISION 0001. ``make eco-clocks`` gives each of the 14 gates release 1.1's pulse counts in all five
runs.

``make eco-proof`` runs the gate-open proofs and the result-queue proof of ``make proof`` on the
patched RTL (the scripts take ``RTL_DIR``): the peak search's gate changes no output with
``equal`` in it, so its enable covers every edge on which ``equal`` changes, the result queue's
gate changes no output, and mutant 105 changes no output of the sequencer and result queue (2.5
minutes). A copy of the patched peak search that sets ``equal`` without ``valid_stage[4]`` fails
the gate-open proof at frame 1.

Attempts that failed
--------------------

- The first layout took the reset and done inputs of the new gates from the flops' own outputs.
  Its whole sign-off (run ``eco1_a``) passed, with 75 cells added and 177 nets rerouted, but the
  ring reset flop's QN gained a load, and every reset-gated ring output became 13.4 ps later at SS
  (``ring_out_*`` latest 372.7 ps in the model against 359.3). The script now takes each such
  input from a strong buffered copy (``ring_out_*`` 356.8 ps).
- Hold repair by the router's own ``repair_timing -hold`` with every start cell marked
  ``dont_touch`` found 2 endpoints, inserted 89 buffers, and stopped with ODB-0370 on a pin of a
  start cell. The targeted padding above replaced it.
- The frozen table's start as the router's ``.odb``: sign-off's reader is older (schema 0.139 >
  0.129). The start is the DEF that the release's ECO stage writes beside it.
- New nets named like their cells: sign-off's netlist reader refused a cell and a net of one
  name. Nets are now named ``<cell>_out``.
- Splicing into the nearest chain (4, 1.7 um) made the eight ``clk`` chains 1,570 to 1,572 long.
  ``equal`` now joins the nearest of the shortest chains (5, 2.5 um), and they stay within one.
- The floorplan check stopped its chain trace at the first buffer or inverter that repair had
  placed on a chain, so it could read only the stitched placement. It now follows buffers and
  inverters. On release 1.1's stitched and final DEFs it finds the same nine complete chains, and
  on the ECO's final DEF with ``equal``'s SI cut it fails (chain 5 stops after 724 flops).

Not checked here: a second seed of the DRC deck's windows (63 of 312 windows ran), the congestion
of the global route with every wire loaded, and the ECO at TT apart from sign-off's own corners.
The scan shift and the REVISION bench simulate without delays. The ECO's cases and the bench runs
are recorded in ``runs/eco_cases.rst``.
