Metal revision 2: the request rule and its layout
=================================================

Metal revision 2 (release 2.4) gates the ring's start request to the core with the ring's
synchronised reset, so that a ring reset withdraws a pending start a ring cycle before it
returns the configuration registers to their defaults, and moves REVISION bits 4 and 5 so that
the register reads 0x0024. It is made on a copy of release 2.3's final database with its fill.

Cause
-----

The sequencer copies the configuration into its shadows on the edge that accepts a start, and
accepts on its synchronised request alone. In releases 2.2 and 2.3 a ring reset clears PENDING
and returns the configuration to its defaults on one ring edge, and the core's three-stage
synchroniser still shows the request for up to three ``clk`` cycles. After a core reset the
accept edge is the 68th ``clk`` edge after the release of ``rst_n``, set by the quiet count and
not by PENDING's rise, so a ring reset whose edge falls in those three cycles starts a run with
lag code 3 and every start and step 0. The ring copies its records with ABORT clear. The ring
reset bench (``tb/cde_ring_reset_tb.sv``, written from the specification for this change)
shows it: with the release of ``rst_n`` swept in 0.25 ns steps, 12 of every 40 phases at 1.0
ns and 10 at 0.909 ns run with the defaults, on release 2.2's RTL, on release 2.3's patched copy
and on release 2.3's final netlist.

Three forms of the change
-------------------------

The rule is written in the specification ("Release 2.4: metal revision 2") before the layout.
Its first two forms failed and were replaced before any whole sign-off run:

============================================= ========================================================
Form                                          Outcome
============================================= ========================================================
PENDING also reset from the reset             sign-off's crossings check (``--only logic``): "stage 1
synchroniser's first stage (an OA21 into      of 2 (u_ring.u_rst_sync.stage[0]) must feed one
PENDING's D)                                  flip-flop of its own clock and nothing else". A second
                                              flop on the first stage can resolve a metastable level
                                              apart from the second stage, which would reopen the
                                              window, so the form was dropped.
request = PENDING and not ``rst``, from a     the stage stopped: "the router moved the wiring of 2
NOR2 whose new 65 um net replaced PENDING at  nets that were not touched: _051586_ net1861", both
the core's request stage                      beside the new net's path at y 92 to 96 um.
the same function from an AO22 (inputs in     routed with 0 violations, no untouched net moved,
pairs) into the inverter that drives the      crossings, equiv and frozen pass
request's existing long net
============================================= ========================================================

In the third form the inverter ``_089822_`` beside PENDING's register takes the AO22's
``!pending | rst`` in place of PENDING's QN, so the long net ``_053772_`` to the core carries
``pending & !rst`` and keeps its wires. Its other load, PENDING's next-state AO32 ``_089913_``,
takes it in the term ``net2350 & pending & !busy_sync``, where ``net2350`` is ``!rst``, so that
function stays, which the equivalence check with the patched copy's synthesis confirms. The
crossings check then reported the ring's reset reaching the core's request stage as an unlisted
crossing, and the revision's configurations list it as a reset crossing into the 3-stage
synchroniser; with it the check passed (9 of 9).

Layout
------

``make metal-dry`` gave 8 touched nets, the bound of ``nets_rerouted``, before the routed run::

    metal change: withdraw is spare_ring1_ao22 (AO22x1_ASAP7_75t_L), 16.23 um from _089822_
    metal change: 8 spares used by earlier changes, from .../build/rev1/layout/spares_used.tsv
    metal change: 1 spares used, 8 nets touched

The nets are ``_001022_`` (``rst``, gains two pins), ``_013298_`` (PENDING's QN, gains two and
loses the inverter), the new ``spare_ring1_ao22_Y_out``, ``spare_ring1_low`` (loses four) and the
four tie nets of bits 4 and 5. The routed DEF differs from release 2.3's in exactly these eight
nets, and its components, pins and special nets are equal. The stage's timing, at 909 ps::

    timing slow setup_wns 20.1 setup_tns 0.0 hold_wns 28.8 hold_tns 0.0
    timing fast setup_wns 177.4 setup_tns 0.0 hold_wns 10.2 hold_tns 0.0
      spare_ring1_ao22       AO22x1_ASAP7_75t_L    through Y slow 625.6 / 166.1 fast 759.4 / 78.5

These equal release 2.3's stage figures. The worst path through the AO22 is the crossing from
PENDING to the core's first request stage, 267 ps against its maximum delay of 909 ps at SS.

The stage now carries the used spares of the revisions before it into its record (``METAL_USED``),
so the spare check sees all nine, and ``make`` builds metal revision 1 first and holds its final
DEF and netlist to ``eco/release_2_3.sha256``. Those hashes were taken from this build and
matched a build of release 2.3's commit 14ef008 in a worktree of its own.

Ring reset bench
----------------

Each phase holds ``rst_n`` low, writes the ``nondefault`` case's pilot table and configuration
(LAG 5 and every start and step different from its default) and START, pulls ``ring_rst_n`` low
1 ns after a ring edge for five ring cycles, and releases ``rst_n`` so that the core's first
accepting edge falls from 2 ns before to 15.75 ns after the edge on which the synchronised ring
reset asserts. 72 phases in 0.25 ns steps, seed 1 (``make rev-ring-reset-rtl``,
``make rev-ring-reset-netlist``, and the runs on older sources as ``RING_RESET_RTL`` or
``RING_RESET_NETLIST``):

========================== ======== ========= ====================== ========
Design                     clk (ns) Withdrawn Written configuration  Defaults
========================== ======== ========= ====================== ========
release 2.2 ``rtl/``       1.0      12        48                     12
release 2.2 ``rtl/``       0.909    12        50                     10
release 2.3 patched copy   1.0      12        48                     12
release 2.3 patched copy   0.909    12        50                     10
release 2.3 final netlist  1.0      12        48                     12
release 2.3 final netlist  0.909    12        50                     10
release 2.4 patched copy   1.0      52        20                     0
release 2.4 patched copy   0.909    52        20                     0
release 2.4 final netlist  1.0      52        20                     0
release 2.4 final netlist  0.909    52        20                     0
========================== ======== ========= ====================== ========

Seeds 2 to 12 at both periods passed on the release 2.4 copy and failed on release 2.2 with
10 to 12 phases on the defaults. ``make checks-bad`` runs the bench on release 2.2's RTL and
expects its FAIL line. The seeds 2 to 12 ran on a copy made with the first form of the patch,
whose outcome at the ports is the same; the four release 2.4 rows above are of the final patch
and netlist.

Not checked
-----------

The netlists are simulated without delays, so neither the crossing's delay nor the difference of
the clocks' insertion delays is exercised, and no synchroniser goes metastable. The one-cycle
pulse of a START accepted on the edge on which the reset asserts (specification, "The request
rule") is argued, not simulated. The bench runs one case, starts of one run, and a ring reset
1 ns after a ring edge.
