Release 2.0 from a clean checkout
=================================

Release 2.0 is the 1.1 GHz speed grade on release 1.2's slot, one layout signed off at 1.1 GHz
and at 1.0 GHz. Its release commit, 4c2956a, was cloned into an empty folder, with ``build/`` a
new link to an empty folder under ``/var/cache``, and built there with nothing from earlier
builds.

make signoff
------------

``make signoff SIGNOFF_ARGS="-j 10"`` built the layout once, from the RTL to GDS and views, and
then ran the whole sign-off of the 1.1 GHz grade, that of the 1.0 GHz grade and the project's own
checks, one after the other. It took 35 minutes and ended with exit code 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS (9 of 9 chains shift correctly)
    x_after_reset: PASS (no output unknown after both resets)
    slvt_ratio: PASS (SLVT 11.2% of 60565 cells, limit 35%)
    slice_sites: PASS (7478 of 7478 registers within 1 um of their sites)
    abstract: PASS (385 pins and the outline equal to views/release_1_2/cde.lef)
    all checks passed

Both records equal ``runs/signoff.csv``, which the whole runs ``release_2_0_b`` and
``release_2_0_b_1000`` wrote: setup +21.7 ps at SS and 68.69 mW at 1.1 GHz, setup +112.7 ps and
63.06 mW at 1.0 GHz, hold +9.8 ps at FF in both. The final DEF and the timing models are
byte-identical to those of the working build at commit 07fdc10, and the abstract and both models
equal the committed ``views/``. The floorplan check (``make check``) passed as part of the build.

Release bars
------------

``signoff run signoff/cde_1100.toml --release -j 10`` on the same build took 16 minutes and
ended with exit code 0::

    PASS  mutants      2 of 2 items passed, 919 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_1100: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the extra benches (the clock check, the ready patterns and the REVISION bench) do
not count. Mutant 6 of the full draw, which the main bench does not catch (a capture memory
address bit inverted at every access, which only moves words), is set aside by rule and
redrawn, so the full draw counts 30 of 30. In control the main bench catches 18 of 20, and
mutants 103 (the result queue's reservation count, proved by ``make proof`` to change no output)
and 110 (the strip's ``late_x_q``) survive.

Other checks
------------

In the working build, at the release's layout, ``make checks-bad`` saw every own check fail on
its bad input with its own FAIL line, the abstract and grades checks and the ready patterns
included, after the ready patterns' two mutants were written again for the new result queue
(commit 1997b45). ``make equiv`` proved the stitched netlist equal to the RTL, ``make proof``,
``make clocks gate-mutants``, ``make ready`` and ``make revision`` (REVISION 2) passed, and the
bench's 12 runs passed on the RTL in the simulator from random start states (seeds 3, 7, 11, 29
and 101) with no assertion failing.

``.ci/run`` passed in a second clean clone, of commit d3e8814 (release 2.0 with the rewritten
mutants and records), with ``HOME`` an empty folder, in 534 s (13 steps)::

    === sign-off: lock, design, bench, coverage, mutants (4 s)
    === proofs of the result queue and peak search gates, and of the result-queue mutant (222 s)
    === flow through stitched global placement (417 s)
    === equivalence of the placed netlist with the RTL (438 s)
    === sign-off, early, on the placed layout (454 s)
    === done (534 s)
    13 passed, 0 failed

Releases 1.0, 1.1 and 1.2 stay buildable from their commits (5d88175, f09cbb3 and 1a9a9e4), and
were not rebuilt here.
