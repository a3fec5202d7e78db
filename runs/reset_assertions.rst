Assertions before reset and a random start state
================================================

The bench was run on the RTL in the simulator with the block in two states from a random start
(every register and memory of ``cde`` drawn from seed 7), each of its 12 entries once. Every
entry failed, for two causes.

Five RTL assertions fired on the first two edges of ``clk``: the B1 token latency and the term gap
checks in ``cde_lane.sv``, the token delay in ``cde_bcast.sv``, and ``first_source`` and
``lanes_together`` in ``cde.sv``, 16 failures in each run. The core reset synchroniser has no
reset of its own, so its stages start with any value and ``rst`` can be low, or pulse high for one
or two edges, before the pin's low level has passed the three stages. The checks were disabled only
while ``rst`` was high, so they judged pipeline registers that held random values.

Each check is now held off until ``rst`` has been high on three edges in a row. The synchroniser's
own start value can give at most two such edges before the reset holds. The state that does this
lies under ``ifndef SYNTHESIS``, as the assertions do, and the synthesized netlist is byte-identical
to the one before the change (same SHA-256 for ``build/flow/synth/cde.v``, 51,609 cells).

The second cause was in the bench. It kept the expected ring flits in a four-entry array indexed
with ``2'(ring_cycle + 3)``. A size cast keeps the sign of an ``int``, so the index ran -2 to 1, the
writes to two of the four entries were lost and a correct response flit was reported as
unexpected at ring cycle 22. The bench in Verilator, which sign-off runs, took the index as
unsigned and passed. The index is now ``(ring_cycle + 3) % 4``. The simulator target ``make sim``
also lacked the clock gate's cell model and stopped at elaboration. It now reads the platform's
sequential cell models.

================================================= ======================= =======================
Run (simulator, RTL, 12 bench entries)            Before                  After
================================================= ======================= =======================
four-state, unknown start                         12 fail (ring cycle 22) 12 pass
two-state, random start, seed 7                   12 fail, 16 assertions  12 pass, no assertion
two-state, random start, seeds 3, 11, 29, 101     not run                 48 pass, no assertion
================================================= ======================= =======================

The changed checks were seen to fail on a bad input: with the lane's ``pass_done`` taken one
cycle early (``last_edge[8]``) and the random start of seed 7, the ``lanes`` case failed with the
lane latency assertion (10,530 times) and both ``cde.sv`` latency assertions, and a wrong record.

The commands are ``make sim`` and ``make sim SIM_ARGS=...`` with the random start given in the
simulator's options (see the tools' notes). The netlists carry no assertions, and Verilator, which
sign-off uses, is not built with assertions, so these checks act only in the simulator's runs.
