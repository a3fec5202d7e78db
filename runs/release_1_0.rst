Release 1.0: clean-checkout sign-off
====================================

Release 1.0 is commit 5d88175. A clean clone of that commit, with an empty ``build/`` folder, ran
``make signoff SIGNOFF_ARGS="-j 10"`` on 15 cores. It rebuilt synthesis, the layout to GDS, the
views and the abstract and models that sign-off compares with the committed ones, ran the whole
sign-off and then the project's own checks, and ended with exit status 0 after 15 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna, levels, faults
    scan_shift: PASS (9 of 9 chains shift correctly)
    x_after_reset: PASS (no output unknown after both resets)
    slvt_ratio: PASS (SLVT 8.8% of 59687 cells, limit 35%)
    slice_sites: PASS (7622 of 7622 registers within 1 um of their sites)
    all checks passed

The record check compared every figure with ``runs/signoff.csv``, which the run on the tree of
commit 8beb83d wrote, and each came out equal, so the flow repeats exactly at 8 threads.

================================ ============================== ===========================
Target                           Required                       Release 1.0
================================ ============================== ===========================
Setup slack, SS, both modes      at least 0                     +31.6 ps
Hold slack, FF, both modes       at least 0                     +9.4 ps
Cells after synthesis            about 50,000, ceiling 100,000  51,602
Die area                         28,677 to 28,678 um2           28,677 um2
Die aspect ratio                 1.9 to 2.1                     1.99
Static drop, VDD / VSS           at most 3% each                2.24% / 2.61% (estimates)
SLVT share                       at most 35%                    8.8%
Slice registers on their sites   within 1 um                    7,622 of 7,622
CD / DGD sweep overhead          at most 116 cycles each        41 / 67
Port-register skew, clk, SS      at most 50 ps                  10.1 ps
Clock slew, TT                   at most 60 ps                  46.5 ps
Mutants, all / control           at least 85% / 70%             30 of 30 / 19 of 20
Coverage, lines / branches       at least 90% each              99.7% / 98.7%
Power, TT, workload              not a target                   73.6 mW (estimate)
================================ ============================== ===========================

On the same clean clone, ``signoff run signoff/cde.toml --release -j 10`` applied the release
bars (nothing open, mutants counted by the design's own bench alone: 96.7% over all modules and
95.0% in control) and ended ``SIGNOFF PASS cde: 30 passed`` as well.

CI (``.ci/run``) passed on the same commit from an empty home folder in 271 s, with 9 steps.

On the same commit, outside ``make signoff``: ``make sim`` passed all 12 bench runs in the
simulator from an unknown start and again from a random start (seed 7) with no assertion failing,
and ``make checks-bad`` saw every own check fail on its bad input (on the layout built from the
tree of 8beb83d, which equals this one).
