Metal trial: metal revision 1 of release 2.2
============================================

This trial makes metal revision 1 of release 2.2, which reads 0x0014 in REVISION, by a change of
the metal layers alone, so that the flow's metal-only path is known to work before a change of
function needs it. It is not released. It moves bit 4 of the revision code (METAL bit 0) from its
TIELO to its TIEHI on a scratch copy of the release's final database and routes that net alone.

The change
----------

A metal change is a list of connections and a patch. ``eco/metal1.tsv`` holds one row::

    move	u_ring.u_revision.g_bit[4].u_low/L	u_ring.u_revision.g_bit[4].u_high/H

and ``eco/metal1.patch`` sets the revision wrapper's METAL constant to 1. The model needs no
patch, since it holds none of the read-only registers, and neither the case generator nor the
main bench reads REVISION. ``make metal-src`` applies the patch to a copy of the RTL and model
under ``build/metal1/src`` with a design file that names the copy, and ``make metal-synth``
synthesizes the copy with the release's script as the change's equivalence reference (review
finding W4).

``make metal-layout`` runs ``flow/metal_change.tcl`` on a copy of ``build/flow/final/cde.odb``,
the final database with its fill (W5). The stage reads the list (``use`` a spare of a given
master, ``move`` every load of one driver's net to another driver's net, ``connect`` one input
to a driver's net), finds every cell and pin by name, and checks every row before the first
edit: a spare must have the named master, every input on a tie and no load. It stops if a cell
would be added, removed, resized or moved, and if routing changes any net that the list did not
touch. It then routes the touched nets with an incremental global route and detailed route, and
writes the database, DEF, netlist, both SPEF files and the GDS under ``build/metal1/layout``::

    metal change: 450313 cells and 63018 nets in the start layout
    metal change: 1 loads from u_ring.u_revision.g_bit\[4\].low to u_ring.u_revision.g_bit\[4\].high: _087877_/A
    metal change: every cell as in the start layout after the connections
    metal change: every cell as in the start layout after routing
    metal change: 2 nets with new wiring, all of them touched

The load is the read multiplexer's inverter ``_087877_``. Detailed routing ended with 0
violations, and the final DEF differs from the release's in the two nets of bit 4 alone (19 lines
of ``diff``). The flow's timing is the release's at both corners (setup +20.1 ps and hold +28.8 ps
at SS, setup +177.4 ps and hold +10.2 ps at FF, at 909 ps).

Sign-off
--------

``signoff/cde_metal1.toml`` includes the locked 1.0 GHz limits and the block's settings, reads the
patched copy's design file and synthesis, the trial's DEF and GDS, and holds the trial with a
frozen table against the release's final DEF, fill included, keeping ``base_layers``,
``placement``, ``pins`` and ``outline``. Its goals allow no cell added, removed, resized or moved
and at most 2 nets rerouted. The REVISION bench runs as an extra bench with
``+metal_revision=1``, so it expects 0x0014. ``make metal-trial`` builds the trial and runs this
configuration; neither ``make signoff`` nor CI runs it.

The first whole run (``metal1_a``, ``make metal-trial SIGNOFF_ARGS="-j 12"`` at commit ccd7802 on
the release layout) passed every check but the record, which has no figures to compare before a
run with ``--record``::

    PASS  frozen       4 of 4 items passed, 405 s
    PASS  goals        13 of 13 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cde_metal1: run once with --record, and commit it
    SIGNOFF FAIL cde_metal1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The second whole run (``metal1_b``, ``signoff run signoff/cde_metal1.toml --record -j 8`` on the
same build) wrote the configuration's 20 figures to ``runs/signoff.csv`` and ended::

    PASS  frozen       4 of 4 items passed, 437 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cde_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Later runs of ``make metal-trial`` compare their figures with those rows.

Its figures:

=============================== ==================================================
Figure                          Metal revision 1 (``metal1_a``, ``metal1_b``)
=============================== ==================================================
Frozen                          base layers, placement, pins, outline: 0 changes
                                each
``cells_added``                 0 (goal at most 0)
``cells_removed``               0
``cells_resized``               0
``cells_moved``                 0
``nets_rerouted``               2 (goal at most 2)
Equivalence with the reference  83 of 83 outputs, 13,339 registers' next states,
                                722 macro inputs proved equal
Setup / hold (1.0 GHz)          +118.7 ps at SS / +9.8 ps at FF, as the release
Power, drop                     58.60 mW, VDD 1.51% and VSS 1.75%, as the release
REVISION bench                  reads 0x0014 with ``+metal_revision=1``
Coverage, mutants               99.7% / 98.5%, 30 of 30 and 18 of 20
DRC, LVS                        0 violations, LVS passed
=============================== ==================================================

Against the release's own reference (``signoff run signoff/cde_metal1.toml --only equiv,rtl -D
design=design.json -D reference=build/flow/synth/cde.v``), both checks fail at the one register
that the change should change, as review finding W4 expected::

    FAIL  equiv        5 of 6 items passed, 199 s
            fail registers: 1 of 13339 registers' next states differ from the synthesised netlist: u_ring.ring_out_data[4]
    FAIL  rtl          5 of 6 items passed, 677 s
            fail registers: 1 of 13339 registers' next states differ from the RTL: u_ring.ring_out_data[4]

The REVISION bench reads 0x0014 on the trial's netlist and 0x0004 on the release's, and fails
each against the other's value. ``make checks-bad`` runs the stage on a list that would turn
bit 4's TIELO into a TIEHI, which it refuses::

    metal change: FAIL (u_ring.u_revision.g_bit[4].u_low is a TIELOx1_ASAP7_75t_L, and TIEHIx1_ASAP7_75t_L would need a new cell or a resize)

What the trial showed
---------------------

* A revision bit moves in the metal layers alone, with the base layers, placement, pins and
  outline unchanged against the final layout with its fill, and sign-off's equivalence follows
  it only against a reference synthesized from the patched copy.
* The stage holds its rule by itself: it refuses a list that needs a new or resized cell, and it
  checks after routing that no untouched net got new wiring.

Not tried: the ``use`` and ``connect`` actions on a change of function (they were run on a
scratch list on an earlier layout only), a spare flop's clock and chain splice, and a net that
reaches a port, which the stage refuses to move. The reference of the trial is synthesized on 4
threads, beside other work, so its netlist (49,588 cells) is not the release's (49,352), which
the equivalence checks do not need.

The trial's change list, patch and sign-off configuration (``cde_metal1``) were retired when the
real metal revision 1 of release 2.2 was made (release 2.3, ``runs/release_2_3.rst``), so that no
file but that revision's claims METAL = 1. They stay in the history at commit 627100d, and the
trial's row of ``runs/signoff.csv`` stays as its record.
