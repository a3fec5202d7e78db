Release 1.2 from a clean checkout
=================================

Release 1.2 is the ECO of the equal-peak flag and the REVISION register on release 1.1's routed
database. Its release commit, 1a9a9e4, was cloned into an empty folder, with ``build/`` a new link
to an empty folder under ``/var/cache``, and built there with nothing from earlier builds.

make signoff
------------

``make signoff SIGNOFF_ARGS="-j 10"`` rebuilt release 1.1 from the RTL to GDS and views, applied
the ECO's patches, synthesized the patched RTL, ran the ECO's layout stages and views, and then
ran sign-off and the own checks on both configurations, one after the other. It took 27 minutes
and ended with exit code 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna, levels, faults
    all checks passed
    PASS  frozen       7 of 7 items passed, 161 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_eco1: 31 passed; not applicable: antenna, levels, faults
    all checks passed
    all ECO checks passed

Both records equal ``runs/signoff.csv``. Every figure of the ECO's report equals run ``eco1_b``'s
(``runs/eco_equal.rst``): cells added 74, nets rerouted 175, setup +37.4 ps at SS, hold +9.8 ps
at FF, 59.279 mW, mutants 30 of 30 and 19 of 20. The final netlists of release 1.1 and of the ECO
are byte-identical to those of the working build, and the ECO's abstract and two timing models
equal the committed ``views/eco1/``. The own checks of release 1.1 (scan shift, four-state reset,
SLVT share, slice sites) and of the ECO (the same with the ECO's chain record and patched RTL, and
the floorplan check on its final layout) all passed.

Release bars
------------

``signoff run signoff/cde_eco1.toml --release -j 10`` on the same build took 12 minutes and
ended with exit code 0::

    PASS  frozen       7 of 7 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 735 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_eco1: 31 passed; not applicable: antenna, levels, faults

At a release the extra benches (the clock check and the REVISION bench) do not count. Mutant 5
of the full draw, which the main bench does not catch (a capture memory address bit inverted at
every access, which only moves words), is set aside by rule and redrawn, so the full draw counts
30 of 30. In control the main bench catches 19 of 20, and mutant 105 survives, as in release 1.1
(``make proof`` proves that it changes no output).

Other checks
------------

``make checks-bad`` in the same build saw every own check fail on its bad input, with its own
FAIL line (27 s). ``.ci/run`` passed in a second clean clone of 1a9a9e4, with ``HOME`` an empty
folder, in 412 s (13 steps), the ECO's steps included::

    === ECO sign-off: lock, design, bench (285 s)
    PASS  bench        16 of 16 items passed, 18 s
    === done (412 s)
    13 passed, 0 failed

On commit cd28bb4, which adds the ECO's proofs to CI, ``.ci/run`` passed in a third clean clone in
543 s (14 steps).
On the same build, ``make eco-equiv`` (the equivalence tool's own proof of the ECO's final
netlist against the patched RTL) gave EQUIVALENT, ``make revision`` on the final netlist read
REVISION 0001 and ended BENCH PASS, and ``make eco-clocks`` passed its five runs.

Releases 1.0 and 1.1 stay buildable from their commits (5d88175, tag ``v1.0``, and f09cbb3, tag
``v1.1``). This clean build made release 1.1's database first, from the unchanged ``rtl/`` and flow
scripts, and its final netlist is byte-identical to that of the clean build of commit f09cbb3
recorded in ``runs/release_1_1.rst``. Release 1.0 was last
rebuilt from a clean clone of its commit in ``runs/release_1_1.rst`` and was not rebuilt again.
