Release 2.3: metal revision 1 of release 2.2
=============================================

Release 2.3 sets ERROR.ABORT when busy falls and the ring copied no records while the final level
was high, in the metal layers of release 2.2 alone, and reads 0x0014 in REVISION. This record
gives the runs that decided it and the revision's figures against release 2.2's. The layout work
itself (spares, clock leaf, splice, touched nets, routing, the checks on the revision) is in
``runs/metal_revision_1.rst``.

Order of work
-------------

1. The specification's "Release 2.3" section and the interface's completion notes were written
   first (commit 0fad158), with the rule, the register C, the evidence term, the cases with both
   releases' outcomes and the change's eight cells against the ring node's capacity, and the
   change list ``eco/rev1.tsv`` before any layout (de94e6a).
2. The patch ``eco/rev1.patch`` was applied to a copy and synthesized: 49,536 cells against 49,352
   for ``rtl/``, since synthesis restructured more than the ring. Its cone of ABORT and C has an
   AO331, an OA33 and AO32s; the change list maps the same function onto the kinds that the
   spares have, and the equivalence check proves it.
3. The main bench passed unchanged on the copy (``signoff run signoff/cde_rev1_1100.toml --only
   lock,design,bench``, 16 of 16), and so did coverage and mutants (``--only ...,coverage,mutants``,
   run ``rev1_function``): lines 99.6% and branches 98.2% by the main bench alone, mutants 30 of
   30 and 18 of 20 with the extra benches, 29 of 30 and 17 of 20 by the main bench alone,
   survivors 104 and 111 as in release 2.2. Sign-off's draw put no mutant in the new logic.
4. The ABORT bench, the proof and the eight mutants of the new logic followed (below).
5. ``make metal-dry`` gave 21 touched nets, and the ``nets_rerouted`` bound was fixed at 21 before
   the first routed run. The first routed run stopped on two untouched neighbours that the router
   had moved; the stage was changed to keep the wires of nets that only gain a pin, and the second
   run routed the 21 alone. The change list was not revised, since no hold buffer was needed.
6. Views, both whole sign-offs with ``--record``, then ``--release`` on both on the same build.

The ABORT bench, the proof and the mutants
------------------------------------------

``make abort`` on the patched copy (1.0 ns, seed 1) gave, in the core sweep of one-run starts, 9
copied with ERROR clear and 7 not copied with ABORT set (4 cut the last run, 3 cancelled the
request after all four records had left), and the same counts in two-run starts but for the cut
and cancelled split; in the held ring-reset sweep ABORT with the copy following at two successive
releases, and in the one-cycle ring-reset sweep the records cleared with ABORT at two positions. On
release 2.2's RTL it stops at once::

    BENCH FAIL 1-run start, core reset at ring cycle -1 + 0.5 ns: the last run was not copied, ERROR reads 0000, expected 0004

``make proof-abort`` proves ABORT's next state on the ring node with the synchronised request,
final level and busy cut free (PDR, under a second), with two constraints taken from the
sequencer: the final level falls only where busy was low two cycles before, and rises only where
the request was low two cycles before. On release 2.2's node it fails in cycle 2.

``make abort-mutants``:

=========================== ============ ================ ======================
Mutant                      Main bench   ABORT bench      Proof
=========================== ============ ================ ======================
no_acknowledge              caught       caught (core)    fails
register_only               caught       caught           fails
no_request                  missed       caught (ring)    fails
no_reset                    missed       caught (ring)    fails
release_2_2                 missed       caught           fails
hold_without_final          missed       caught (restart) fails
evidence_without_final      missed       missed           proves (equivalent)
set_without_final           missed       missed           proves ABORT's rule
=========================== ============ ================ ======================

``hold_without_final`` first survived both benches. The proof showed how: a copy made with the
final level high while busy was low, a new start whose busy rose while that acknowledge was still
high, and that start's last request cancelled. The ABORT bench got a restart part that builds
exactly this (a ring reset so that busy is seen low before the copy, START written at once, then a
core reset in the new start's last request), and the mutant now fails it. The two mutants that
both benches miss are equivalent under the proof's constraints: a noted final level is still high
when busy falls, and C is clear when the final level rises.

Before and after
----------------

Release 2.2's figures are from its whole runs ``release_2_2_a`` (1.1 GHz) and ``release_2_2_a_1000``
(1.0 GHz); release 2.3's from ``rev1_1100_a`` (at commit efd4492) and ``rev1_1000_a`` (at 5bfc7d0,
with the ABORT bench's restart part) on the one layout built at commit 731fcef. The new cells'
slacks come from the metal-change stage's report (``runs/metal_revision_1.rst``).

================================== ====================== ======================
Figure                             Release 2.2            Release 2.3
================================== ====================== ======================
WNS / TNS at SS, 1.1 GHz           +27.7 ps / 0           +27.7 ps / 0
WNS / TNS at SS, 1.0 GHz           +118.7 ps / 0          +118.7 ps / 0
Hold at FF, func / shift           +9.8 / +9.8 ps         +9.8 / +9.8 ps
New register's paths               none                   setup +9,724.5 ps SS,
                                                          hold +47.1 ps FF (func);
                                                          splice hold +16.1 ps FF
                                                          (shift, the stage's
                                                          report), +14.7 ps
                                                          (sign-off)
ABORT's set path                   not reported           setup +9,605.2 ps SS
                                                          through the new gates,
                                                          hold +60.5 ps FF
Cells in the layout                58,477                 58,477
Cells after synthesis              49,352                 49,536 (patched copy)
Registers                          13,332                 13,333
Spares used                        none                   SDFHx1 1, NOR2 1, INV 3,
                                                          AO32 1, AO22 1, OA21 1
Sign-off cell area                 9,668.6 um2            9,668.6 um2
Power, 1.1 / 1.0 GHz (TT)          63.83 / 58.60 mW       63.83 / 58.60 mW
Drop VDD / VSS, 1.1 GHz            1.65 / 1.91%           1.65 / 1.91%
Drop VDD / VSS, 1.0 GHz            1.51 / 1.75%           1.51 / 1.75%
Insertion, clk SS / FF             318.3 / 185.0 ps       318.3 / 185.0 ps
Insertion, ring_clk SS / FF        123.7 / 68.4 ps        123.8 / 68.5 ps
                                   (487 registers)        (488 registers)
Port-register skew on clk          9.8 ps                 9.8 ps
Clock slew at TT                   37.4 ps                37.4 ps
Ring chain (8)                     487 flops, inverting   488 flops, not inverting
Wire length                        519,033 um             519,189 um
DRC violations / stock markers     0 / 39,437             0 / 39,442
cells_added / removed / resized    (base)                 0 / 0 / 0 / 0
/ moved
nets_rerouted                      (base)                 21 (bound 21)
Equivalence, own reference         pass                   pass (patched copy)
Equivalence, release 2.2's         pass                   fails at error_abort and
reference                                                 ring_out_data[4]
Coverage lines / branches          99.7 / 98.5%           99.7 / 98.5% (99.6 / 98.2%
                                                          by the main bench alone)
Mutants, all / control             30 of 30, 18 of 20     30 of 30, 18 of 20
================================== ====================== ======================

The two layouts have the same cells in the same places, and every figure that the change could move
through its cells' load moved by less than the reports' last digit, apart from the wire length
(+156 um) and the DRC deck's unjudged stock markers (+5, not traced to a net).

The layout picture ``doc/layout_rev1.png`` marks the eight used spares in the ring node's groups,
and ``doc/rev1_spares.png`` numbers them and draws the 21 nets of the change (``make metal-layout``,
copied by ``make rev1-picture``).

Equivalence
-----------

Against the patched copy's synthesis, the revision's netlist is proved equal: 13,340 of 13,340
registers' next states, 83 of 83 outputs, and every register's clock, edge and reset. Against
release 2.2's own design file and synthesis (``signoff run signoff/cde_rev1.toml --only equiv -D
design=design.json -D reference=build/flow/synth/cde.v``, run ``rev1_vs_2_2``) the check fails at:

    FAIL  equiv        5 of 6 items passed, 184 s
            fail registers: 2 of 13339 registers' next states differ from the synthesised netlist: u_ring.ring_out_data[4], u_ring.error_abort
            note: 1 registers of the final netlist have no partner: spare_ring0_sdfh0

``error_abort`` is ABORT's register, whose next state takes the new term, ``ring_out_data[4]``
carries REVISION bit 4 onto the ring, and ``spare_ring0_sdfh0`` is the used flop, which has no
partner in release 2.2's reference. No other point differs.

Not run
-------

The metal change's timing of the new cells comes from the stage's own report, not from sign-off,
which gives the worst paths of the block only; sign-off's slack is that of release 2.2 in both
grades and modes. The DRC deck ran on 63 of the die's 312 windows, and the five extra stock markers
were not traced. The ABORT bench ran without delays and without metastability on the netlists. The
proof's two constraints are argued, not proved. Power and drop are estimates, as in release 2.2.

Release runs
------------

On the same build as ``rev1_1100_a`` and ``rev1_1000_a``, ``signoff run signoff/cde_rev1_1100.toml
--release -j 8`` and ``signoff run signoff/cde_rev1.toml --release -j 10`` both ended::

    SIGNOFF PASS cde_rev1_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cde_rev1: 31 passed; not applicable: antenna, levels, faults

with the record check passing against ``runs/signoff.csv``. As in releases 2.1 and 2.2, mutant 5 of
the all-module draw (a capture memory address bit inverted at every access) was set aside by the
release rule and redrawn.

``make rev1-checks`` on that build passed every part (scan shift, floorplan and spare checks on the
revision, the four-state reset check, SLVT 11.5%, slice sites 7,478 of 7,478, the abstract, the
insertion delays 4 of 4, the ABORT bench and the REVISION read on the revision's netlist at 1.0 and
0.909 ns, the ABORT proof, the REVISION read, ABORT bench, clock check and ready patterns on the
patched copy, and the eight ABORT mutants), and ``make checks-bad`` ended "every check failed on its
bad input" (75 runs).

CI (``.ci/run``) passed in a clean clone of commit 5bfc7d0 with an empty HOME in 921 s (15 steps),
on a machine shared with a whole sign-off.

Clean checkout
--------------

Release 2.3 is commit 14ef008 (tag ``v2.3``, local). A clean checkout of it, with ``build/`` linked
to an empty folder, ran ``make check metal-synth metal-layout rev1-views`` (about 9 minutes: release
2.2's layout, its final DEF and netlist held to ``eco/release_2_2.sha256`` with both lines OK, the
change and the views) and then ``make signoff SIGNOFF_ARGS="-j 12"`` (about 70 minutes), which
ended::

    SIGNOFF PASS cde_rev1_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cde_rev1: 31 passed; not applicable: antenna, levels, faults
    all revision checks passed

with both records equal to ``runs/signoff.csv``. The revision's DEF and netlist, and the abstract
and both timing models, are byte for byte those of the working build on which the record and
release runs were made, and the models and abstract equal the committed ``views/rev1/``.
