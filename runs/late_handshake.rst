Late-handshake runs
===================

At the end of each run the sequencer waits for the previous done handshake with the ring, and the
strip of the next frame can end during that wait. The strip's ready must then be held until the
sequencer comes back for it. No run of the main bench reaches that order: each done handshake
finishes within about a hundred cycles, long before the next strip ends. A sequencer that clears
the ready only outside the state that waits for it (``tests/mutants/cde_seq_ready_clear.patch``,
line 195 of ``rtl/cde_seq.sv``, ``==`` turned into ``!=``) therefore passed every step of CI, since
where the sequencer already waits the ready is only taken one edge later.

Fix
---

The late-handshake runs (commit 1bbd485) hold the ring in reset from run 0's first record of a
three-run start until a set number of cycles after run 1's last record, so that run 0's handshake
finishes only after run 2's strip has ended, at the two largest releases. The add-on
``tb/cde_late_handshake.sv`` is bound into the locked bench, whose own checks judge the start. The
test notes ("Late handshake runs") give the five releases and where the strip ends for each, from
the probe ``tb/cde_strip_probe.sv``. No RTL changed.

============================================ ============================ ===========================
Run                                          Before (274b109)             After (1e18dc3)
============================================ ============================ ===========================
CI with the fault in ``rtl/cde_seq.sv``      passed                       ``make rev-late-handshake``
                                                                          fails, 2 of 5 runs
``make late-handshake-fault``, 1.0 ns        no such runs                 920 and 2000 fail with
                                                                          8 of 12 records
the same, ``LATE_ARGS=+period_ns=0.909``     no such runs                 910, 920 and 2000 fail
``make late-handshake`` on the RTL           no such runs                 5 of 5 pass, both periods
============================================ ============================ ===========================

The failing runs end with::

    BENCH FAIL workload: 8 of 12 records arrived within 86656 core cycles
    late handshake: FAIL (2 of 5 runs failed)

Sign-off
--------

Both whole sign-offs of metal revision 2 ran on a build of commit 1e18dc3, whose revision layout
passed the build's hash checks of releases 2.2 and 2.3, with the runs as an extra bench::

    SIGNOFF PASS cde_rev2_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cde_rev2: 31 passed; not applicable: antenna, levels, faults

Record 22 of 22 equal in both, so timing, power, drop and area are release 2.4's. Coverage stayed
at 99.7% of lines and 98.5% of branches and the mutants at 30 of 30 and 18 of 20, so none of
sign-off's drawn mutants falls where only these runs reach. Sign-off's gate-level check ran the
main bench's 12 runs on each netlist (24 items), not these. CI passed in a clean clone of 1e18dc3
in 891 s (16 steps), on a machine shared with the layout build and the 1.1 GHz sign-off.

Not checked
-----------

The runs were not simulated on the synthesized or layout netlist. ``make rev-checks`` and ``make
checks-bad`` were not run as a whole. The one new bad input was run alone through the same test
that ``make checks-bad`` applies, and failed with the expected line.
