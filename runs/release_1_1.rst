Release 1.1: clean-checkout sign-off
====================================

Release 1.1 is commit f09cbb3, the power recovery of release 1.0 (commit 5d88175). A clean clone
of that commit, with an empty ``build/`` folder and no home folder set, ran ``make signoff
SIGNOFF_ARGS="-j 10"`` on 15 cores. It rebuilt synthesis, the layout to GDS, the views and the
abstract and models that sign-off compares with the committed ones, ran the whole sign-off and
then the project's own checks, and ended with exit status 0 after 17 minutes::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS (9 of 9 chains shift correctly)
    x_after_reset: PASS (no output unknown after both resets)
    slvt_ratio: PASS (SLVT 8.5% of 60833 cells, limit 35%)
    slice_sites: PASS (7622 of 7622 registers within 1 um of their sites)
    all checks passed

The record check compared every figure with ``runs/signoff.csv``, which the run recorded in
``runs/signoff_03.rst`` wrote, and each came out equal, so the flow repeats exactly at 8 threads.

================================ ============================== ===========================
Target                           Required                       Release 1.1
================================ ============================== ===========================
Setup slack, SS, both modes      at least 0                     +37.4 ps
Hold slack, FF, both modes       at least 0                     +9.5 ps
Cells after synthesis            about 50,000, ceiling 100,000  51,726
Die area                         28,677 to 28,678 um2           28,677 um2
Die aspect ratio                 1.9 to 2.1                     1.99
Power, TT, workload              at most 65 mW                  59.3 mW (estimate)
Static drop, VDD / VSS           at most 3% each                1.51% / 1.75% (estimates)
SLVT share                       at most 35%                    8.5%
Slice registers on their sites   within 1 um                    7,622 of 7,622
CD / DGD sweep overhead          at most 116 cycles each        41 / 67
Port-register skew, clk, SS      at most 50 ps                  17.6 ps
Clock slew, TT                   at most 60 ps                  39.0 ps
Mutants, all / control           at least 85% / 70%             30 of 30 / 19 of 20
Coverage, lines / branches       at least 90% each              99.7% / 98.8%
================================ ============================== ===========================

On the same clean clone, ``signoff run signoff/cde.toml --release -j 10`` applied the release
bars (nothing open, mutants counted by the design's own bench alone) and ended ``SIGNOFF PASS
cde: 30 passed`` in 15 minutes. It set mutant 5 of the draw over all modules aside by rule, as
one that changes only the order of words in a memory, and drew another, which the main bench
caught, so the release counts 30 of 30 over all modules. In control it counts 19 of 20, with
mutant 105 surviving, which ``make proof`` shows changes no output.

CI (``.ci/run``) passed on the same commit in another clean clone, with an empty environment
apart from the tool paths, in 338 s, with 10 steps. ``make checks-bad`` on the release clone saw
every own check fail on its bad input, the clock check included. On the tree of this commit's
RTL, ``make sim`` passed all 12 bench runs in the simulator from random start states (seeds 3, 7,
11, 29 and 101) with no assertion failing.

Release 1.0 stays buildable from its commit. A clean clone of 5d88175 ran ``make final views
handoff`` in under two minutes, and its final netlist equals the one of release 1.0's own clean
run byte for byte, and the abstract and models that it wrote equal the ones committed there. Its
whole sign-off was not run again.
