Release 2.4: sign-off of metal revision 2
=========================================

Release 2.4 is metal revision 2 of release 2.2, made on release 2.3's layout
(``runs/metal_revision_2.rst``). Its two grades were signed off on the one revision layout, built
at commit 670748f, with whole runs of ``signoff/cde_rev2_1100.toml`` and ``signoff/cde_rev2.toml``.

Runs
----

The first whole run at 1.1 GHz (``rev2_1100_cov``, commit 6de623a) passed 28 checks and failed
coverage and mutants: the sign-off's simulator for those checks does not build the ring reset
bench, whose ``%+`` format code it does not know::

    error run: the bench does not build: %Error: tb/cde_ring_reset_tb.sv:577:13: Unknown $display-like format code: '%+'

The bench now prints the sign of an offset itself (commit 61666df), and ``--only coverage`` passed
before the next whole runs. Both whole runs with ``--record`` at commit 61666df ended::

    SIGNOFF PASS cde_rev2_1100: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cde_rev2: 30 passed; not applicable: antenna, levels, faults, record

Before and after
----------------

Release 2.3's figures are those of its whole runs ``rev1_1100_a`` and ``rev1_1000_a``.

============================== ===================== =====================
Figure                         Release 2.3           Release 2.4
============================== ===================== =====================
setup, SS, 1.1 GHz / 1.0 GHz   +27.7 / +118.7 ps     +27.7 / +118.7 ps
hold, FF, both modes           +9.8 ps               +9.8 ps
power, TT, 1.1 / 1.0 GHz       63.83 / 58.60 mW      63.83 / 58.60 mW
drop VDD / VSS, 1.1 GHz        1.65 / 1.91%          1.65 / 1.91%
drop VDD / VSS, 1.0 GHz        1.51 / 1.75%          1.51 / 1.75%
cell area                      9,668.6 um2           9,668.6 um2
wire length                    519,189 um            519,235 um
cells in the layout            58,477                58,477
spares used                    8                     9
nets rerouted against start    21 (release 2.2)      8 (release 2.3)
copy's synthesis cells         49,536                49,281 (synth_cells)
port-register skew             9.8 ps                9.8 ps
clock slew at TT               37.4 ps               37.4 ps
coverage lines / branches      99.7 / 98.5%          99.7 / 98.5%
mutants all / control          30 of 30, 18 of 20    30 of 30, 18 of 20
main bench alone               29 of 30, 17 of 20    29 of 30, 17 of 20
DRC, unjudged stock markers    0, 39,442             0, 39,442
REVISION                       0x0014                0x0024
============================== ===================== =====================

The copy's synthesis is only the reference of the equivalence checks, and its count moves with
the patched RTL's structure: sign-off's size check counted 49,201 logic cells in it.

Own checks
----------

``make rev-checks`` passed ("all revision checks passed"): scan shift 9 of 9 chains (chain 8 at
488 flops, not inverting), the floorplan check with one used spare flop on a chain, the spare check
(874 spares, reach 25.0 um), the four-state reset check on the patched copy, SLVT 11.5% of 58,477
cells, slice 7,478 of 7,478, abstract equal to release 1.2's, insertion 4 of 4 (``clk`` 318.3 /
185.0 ps, ``ring_clk`` 123.8 / 68.5 ps at SS / FF), the ABORT, REVISION and ring reset benches on
the revision's netlist at 1.0 and 0.909 ns, the ABORT proof, the REVISION read, ABORT and ring
reset benches, clock check and ready patterns on the patched copy, and the ABORT mutants (6 caught,
2 equivalent under the proof's constraints).

CI (``.ci/run``) passed in a clean clone of commit bd188af with an empty HOME in 643 s, on a machine
shared with a whole sign-off.

Not run
-------

Release 2.2's own configurations (``make signoff-base``) and release 2.3's (``make signoff
METAL_CHANGE=rev1``) were not run again; the build holds both layouts to the hashes of their final
DEF and netlist. No mutant of the sign-off draw fell in the new gate, and no own mutant of it was
drawn; removing the gate gives release 2.3's behaviour, which the ring reset bench catches in
``make checks-bad``.

``make checks-bad`` ended "every check failed on its bad input" (30 checks, the ring reset bench
on release 2.2's RTL among them, after ``bad_inputs.py``'s 34 runs); the ring reset bench's line
was::

    BENCH FAIL 12 of 72 phases ran the start with other configuration values (first phase 48, rst_n released at E-58.00 ns, first accepting edge at E+10.07 ns, CD and DGD slopes 0, as the defaults give)

Clean checkout
--------------

Release 2.4 is commit 143ce9a (tag ``v2.4``, local). A clean clone of it, with ``build/`` linked to
an empty folder, ran ``make check metal-synth metal-layout rev-views`` (about 4 minutes: release
2.2's layout with its final DEF and netlist held to ``eco/release_2_2.sha256``, metal revision 1
with its own held to ``eco/release_2_3.sha256``, all four lines OK, metal revision 2 and the
views) and then ``make signoff SIGNOFF_ARGS="-j 12"`` (38.5 minutes), which ended::

    SIGNOFF PASS cde_rev2_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cde_rev2: 31 passed; not applicable: antenna, levels, faults
    all revision checks passed

with both records equal to ``runs/signoff.csv``. The revision's DEF and netlist, the abstract and
both timing models, and metal revision 1's DEF are byte for byte those of the working build on
which the record runs were made.

Release runs
------------

``signoff run signoff/cde_rev2_1100.toml --release`` and ``signoff run signoff/cde_rev2.toml
--release`` on the working build at commit ecbb56f (the release commit and a change to the
interface's wording alone) ended::

    SIGNOFF PASS cde_rev2_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cde_rev2: 31 passed; not applicable: antenna, levels, faults

As in releases 2.1 to 2.3, mutant 5 of the all-module draw (a capture memory's address order) was
set aside by the sign-off's rule and redrawn.
