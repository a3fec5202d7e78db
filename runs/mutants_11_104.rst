Mutants: lane clock gate and reservation count
==============================================

Sign-off's mutants check left two survivors on the frozen RTL, one in each draw. Both had been
taken as harmless without a run to show it. The bench now catches the first, and the second is
proved to change no output of the block.

Mutant 11: lane group clock gate held on
----------------------------------------

Mutant 11 holds the enable of lane group 1's clock gate at 1, so that group's lanes are clocked
in every cycle. Every record stays right, because a pass loads the accumulators at its first term
and the hold registers are on the free clock, so the bench saw nothing at the ports.

The RTL gives all three groups one enable, which rises when a sweep reserves its result entries
and falls 14 cycles after the sweep's last bank address. A group without a hypothesis in the last
pass (lane 8 in the last CD pass, lanes 1 to 8 in the last DGD pass) is therefore clocked through
it. The specification now states that rule in its section "Test": the lane clocks pulse from the
edge before a sweep's first bank address to edge 14 of its last address, 256 pulses a pass and 15
more, and at every edge of a core reset, and stand still at every other edge.

The new check (``tb/cde_lane_clocks.sv``) taps the gated clock of every clock gate cell and
checks that rule in the ``workload``, ``stall`` and ``core_reset`` runs. Sign-off does not let
the main bench reach inside the design, and the gate-level runs have no instance names, so the
check runs as an extra bench (``[[extra_bench]]`` in ``signoff/cde.toml``), which sign-off builds
only on the RTL for coverage and on the mutated RTL for mutants. On the RTL every sweep burst was
14,607 pulses (CD) or 2,063 (DGD), with a gap of 11 cycles between the sweeps of a run.

Hand-made variants of the RTL in ``build/proto`` were run through the same three runs before the
sign-off run, and the check failed on each one:

============================================== ===================================================
Variant of the lane clock gates                First failure
============================================== ===================================================
group 0, 1 or 2 enable held at 1               only that group pulsed in core cycle 150
group 1 enable held at 0                       only groups 0 and 2 pulsed, in the first CD sweep
all enables held at 1                          pulsed in core cycle 150, before PARAM was read
enable without the core reset term             0 of 3 groups pulsed while the core reset acts
lane tail of 13 cycles instead of 14           14,606 pulses in a CD sweep, 14,607 expected
============================================== ===================================================

Mutant 104: reservation count
-----------------------------

Mutant 104 holds bit 1 of ``reserved + 3'd2`` at 0, so the result queue's count of reserved
entries stays 0. The result queue alone is then not equivalent. The equivalence tool found a
difference on ``queue_room`` in frame 8 of its trace, once a sweep has reserved its entries. The
sequencer reads ``queue_room`` only in its room state, and a sweep's reservation is released by
its peak search before the sequencer comes back to that state, so in the block nothing is
reserved whenever room is tested.

The proof takes the sequencer and the result queue together (``tests/mutants/``), with every
other input free in every cycle, so that it holds whatever the rest of the block does. The
mutant is made by applying ``tests/mutants/cde_result_104.patch`` to a copy of
``rtl/cde_result.sv`` in ``build/mutants/``. The equivalence tool, asked for a sequential proof
of the pair against the mutant with registers free, gave no answer: it ran out of budgets of
600, 900 and 1,800 s without finding a relation between the registers, since the proof
needs an invariant of the sequencer and not a pairing of registers. Yosys and ABC stand in for
that step. From a start of zeros, ABC proves by PDR that the sequencer tests for room only with
no entries reserved, and then, with that rule assumed in the original, merges every register of
the miter by induction, which leaves an unsatisfiable comparison.

Commands
--------

Both runs were made from the root of the worktree, on the frozen RTL:

* the bench and mutants checks with the extra bench, ``signoff run signoff/cde.toml --only
  bench,mutants --out build/signoff/mut -j 4``, and the same before the change into
  ``build/signoff/before``;
* the bench alone, ``--only bench --out build/signoff/bench``, and the design and coverage checks,
  ``--only design,coverage --out build/signoff/cov``;
* the proof, ``make proof``, and the proof on a change that is not equivalent,
  ``tests/mutants/prove_queue.sh tests/mutants/cde_result_room1.patch``.

Report lines of the mutants check before::

    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    note: survivor 11 (all): rtl/cde_clock_gate.sv:11: u_bcast.g_group[1].u_clock_gate.enable
      stuck at 1 at pin ENA of u_bcast.g_group[1].u_clock_gate.u_icg
    note: survivor 104 (control): rtl/cde_result.sv:101: bit 1 of 'reserved + 3'd2' stuck at 0,
      in the logic of u_result.reserved (Yosys's $add, pin Y, bit 1 of 3)

and after, with the rows of ``mutants.csv``::

    pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    11,all,caught,"cde_tb.test=stall,case=bounds",rtl/cde_clock_gate.sv:11:
      u_bcast.g_group[1].u_clock_gate.enable stuck at 1 at pin ENA of u_bcast.g_group[1].u_clock_gate.u_icg
    104,control,survived,,"rtl/cde_result.sv:101: bit 1 of 'reserved + 3'd2' stuck at 0, in the logic
      of u_result.reserved (Yosys's $add, pin Y, bit 1 of 3)"

The run that caught mutant 11 (``mutants/runs/11.log``)::

    1.000 ns: lane clocks: watching the gates of 3 groups
    150.000 ns: lane clocks: only group 1 pulsed in core cycle 150
    BENCH FAIL lane clocks: only group 1 pulsed in core cycle 150

The proof of mutant 104, and the proof on the narrowed room test::

    Property proved.  Time =     0.03 sec
    miter : i/o =  209/    1  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.01 sec
    prove_queue: PASS (tests/mutants/cde_result_104.patch changes no output of the sequencer and result queue)

    Output 0 of miter "reduced" was asserted in frame 68. Time =     0.54 sec
    prove_queue: FAIL (rule PASS, equal outputs FAIL)

The rule stage was also seen to fail once: the same rule written for the read state, where a
sweep holds two entries, was asserted at frame 69.

Results
-------

============================================== ================== ==================
Item                                           Before             After
============================================== ================== ==================
mutants, all draw                              29 of 30           30 of 30
mutants, control draw                          19 of 20           19 of 20
mutant 11                                      survived           caught by the extra
                                                                  bench, ``stall`` run
mutant 104                                     survived           survived, proved
                                                                  equivalent
bench, main runs                               12 of 12 pass      12 of 12 pass
extra bench runs on the RTL as Yosys reads it  none               3 of 3 pass, 1.6 s
rtl_simulation_s (main bench)                  2.99 s             2.64 to 3.60 s
mutants check                                  273 s              298 s
coverage, lines and branches                   99.7%, 98.7% (as   99.7%, 98.7%
                                               recorded)
============================================== ================== ==================

The main bench is unchanged, and its run times move with the load on the machine.

Not checked
-----------

* Sign-off still lists mutant 104 as a survivor, since its own prover gives up after about a
  minute. The control draw passes at 19 of 20 either way.
* Mutant 11 is caught by the extra bench alone, which does not count at a release. The design's
  own bench still catches 29 of 30 in the all draw, above the bar of 26.
* The capture clock gate is not checked, since the bench cannot tell from the ports in which
  cycles capture is armed.
* Under the simulator, the main bench first stopped at ring cycle 22 in every run, from a signed
  index into its ring expectations (see the record on assertions before reset). With that index
  mended, the workload, stall and core reset runs pass there with the lane clock check too, and
  it checked 6, 4 and 8 sweeps.
