Release 2.2 from a clean checkout
=================================

Release 2.2 adds the spare cell groups and the revision code in tie cells to release 2.1's slot,
one layout signed off at 1.1 GHz and at 1.0 GHz with the locked goals. Its release commit,
fd7af75, was cloned into an empty folder, with ``build/`` a new link to an empty folder under
``/var/cache``, and built there with nothing from earlier builds.

make signoff
------------

``make final views check`` and then ``make signoff SIGNOFF_ARGS="-j 10"`` built the layout once,
from the RTL to GDS and views, and ran the whole sign-off of the 1.1 GHz grade, that of the
1.0 GHz grade and the project's own checks, one after the other. The layout took about 6
minutes, and the sign-offs and checks 60 minutes, with a CI run sharing the machine for part
of it. It ended with exit code 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS (9 of 9 chains shift correctly)
    x_after_reset: PASS (no output unknown after both resets)
    slvt_ratio: PASS (SLVT 11.5% of 58477 cells, limit 35%)
    slice_sites: PASS (7478 of 7478 registers within 1 um of their sites)
    abstract: PASS (385 pins and the outline equal to views/release_1_2/cde.lef)
    insertion: PASS (4 of 4 means within 4 ps of release 2.0's)
    spares: PASS (874 spare cells in 58 groups, reach 25.0 um, limit 30 um)
    all checks passed

Both records equal ``runs/signoff.csv``, which the whole runs ``release_2_2_a`` and
``release_2_2_a_1000`` wrote: setup +27.7 ps at SS and 63.83 mW at 1.1 GHz, setup +118.7 ps and
58.60 mW at 1.0 GHz, hold +9.8 ps at FF in both, and 9,668.6 um2 of cells. The final DEF, the
final netlist and both timing models are byte-identical to those of the working build at commit
d9de874, and the abstract equals release 1.2's. The GDS differs in its bytes, as it did in
release 2.1, which was not looked into further, since sign-off's DRC and LVS passed on it.

Release bars
------------

``signoff run signoff/cde_1100.toml --release -j 12`` on the same build took 28 minutes and ended
with exit code 0::

    PASS  mutants      2 of 2 items passed, 1356 s
            note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle
            pins, unused reads or order of words, or scan mode
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_1100: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the extra benches (the clock check, the ready patterns and the REVISION bench) do
not count. Mutant 5 of the full draw, which the main bench does not catch, is set aside by rule
and redrawn, as in release 2.1, and control mutants 104 and 111 survive, which ``make proof``
proves change no output (the second given the lag-code rule of ``make lag-check``).

CI
--

``.ci/run`` passed in clean clones with an empty ``HOME``: 1,396 s (13 steps) on fd7af75, on a
machine shared with a whole sign-off and the clean build, of which 663 s went to the proofs one
step after another, and 892 s (14 steps) on 9d89334, which starts the proofs in the background
before the sign-off step, on a machine shared with this record's whole sign-off.
