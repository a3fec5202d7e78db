Release 2.1 from a clean checkout
=================================

Release 2.1 is the power recovery of the speed grade, one layout signed off at 1.1 GHz and at
1.0 GHz with the tighter power and cell-area goals. Its release commit, f00fa31, was cloned into an
empty folder, with ``build/`` a new link to an empty folder under ``/var/cache``, and built there
with nothing from earlier builds.

make signoff
------------

``make signoff SIGNOFF_ARGS="-j 10"`` built the layout once, from the RTL to GDS and views, and
then ran the whole sign-off of the 1.1 GHz grade, that of the 1.0 GHz grade and the project's own
checks, one after the other. It took 48 minutes, with a CI run and ``make checks-bad`` sharing the
machine for part of it, and ended with exit code 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS (9 of 9 chains shift correctly)
    x_after_reset: PASS (no output unknown after both resets)
    slvt_ratio: PASS (SLVT 12.4% of 57677 cells, limit 35%)
    slice_sites: PASS (7478 of 7478 registers within 1 um of their sites)
    abstract: PASS (385 pins and the outline equal to views/release_1_2/cde.lef)
    insertion: PASS (4 of 4 means within 4 ps of release 2.0's)
    all checks passed

Both records equal ``runs/signoff.csv``, which the whole runs ``release_2_1_a`` and
``release_2_1_a_1000`` wrote: setup +34.1 ps at SS and 64.28 mW at 1.1 GHz, setup +125.1 ps and
59.01 mW at 1.0 GHz, hold +10.0 ps at FF in both, and 9,627.6 um2 of cells. The final DEF, the
final netlist, the abstract and both timing models are byte-identical to those of the working
build at commit a33c84e. The GDS differs in its bytes, which was not looked into further, since
sign-off's DRC and LVS passed on it. The tree stage made the same insertion-delay moves as in the
working build (``clk`` branches to BUFx10, ``ring_clk`` branches to BUFx6f).

Release bars
------------

``signoff run signoff/cde_1100.toml --release -j 10`` on the same build took 18 minutes and
ended with exit code 0::

    PASS  mutants      2 of 2 items passed, 1060 s
            note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's
            idle pins, unused reads or order of words, or scan mode
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde_1100: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the extra benches (the clock check, the ready patterns and the REVISION bench) do
not count. Mutant 5 of the full draw, which the main bench does not catch (a capture memory
address bit inverted at every access, which only moves words), is set aside by rule and redrawn,
so the full draw counts 30 of 30. In control the main bench catches 18 of 20, with 3 others proved
equivalent by sign-off, and mutants 104 (the result queue's reservation count) and 111 (the
strip's ``late_x_q``) survive. ``make proof`` proves that both change no output, the second
given the lag-code rule that ``make lag-check`` checks in the bench's runs.

Other checks
------------

In the working build, at the release's layout, ``make checks-bad`` saw each of its 17 own checks
fail on its bad input with its own FAIL line (among them the new insertion check, the strip
proof, the lag check, the lane's gate-open proof and the REVISION bench), and ``make equiv``
proved the stitched netlist equal to the RTL. On the RTL, ``make clocks`` (5 runs), ``make
gate-mutants`` (9 of 9 caught), ``make ready``, ``make revision`` (REVISION 3) and the bench's 12
runs from a random start (seed 7) passed on the final RTL, and from seeds 3, 7, 11, 29 and 101 on
the RTL before the hold gates were added (commit 66ea3aa), with no assertion failing. The other
four seeds were not run again on the final RTL.

``.ci/run`` passed in a clean clone of the release commit f00fa31, with ``HOME`` an empty folder,
in 1,252 s (13 steps), while the clean ``make signoff`` above shared the machine, and its proofs,
run one after the other, took 722 s of it. After commit 8f060eb, which lets CI run the proofs side
by side, it passed in another clean clone with an empty ``HOME``, alone on the machine, in 774 s::

    === sign-off: lock, design, bench, coverage, mutants (4 s)
    === proofs of the result queue, peak search and lane hold gates, of the result-queue and strip
        mutants, and the lag check (244 s)
    === clock check and stuck-open gate mutants (592 s)
    === flow through stitched global placement (620 s)
    === equivalence of the placed netlist with the RTL (647 s)
    === sign-off, early, on the placed layout (667 s)
    === done (774 s)
    13 passed, 0 failed

A first try of that run with every variable but ``PATH`` and ``HOME`` cleared failed in the lag
check, since the simulator's cell models are found through ``FLOW_HOME``, as for the other
simulation steps. It passed with ``PDK_ROOT`` and ``FLOW_HOME`` set, as the machine sets them.

Releases 1.0 to 2.0 stay buildable from their commits (5d88175, f09cbb3, 1a9a9e4 and 4c2956a)
and were not rebuilt here.
