# Clevedon-CDE

Clevedon-CDE is the pilot-aided chromatic-dispersion (CD) and differential-group-delay (DGD)
estimator of a dual-channel coherent DSP, one per channel, run at link start-up. It captures a
frame of X and Y spectra from the receive FFT, strips the known QPSK pilots, forms lag products,
sweeps 512 CD hypotheses and then 64 DGD hypotheses centred on the CD winner in nine parallel
lanes, and reports the best hypothesis of each sweep with both neighbours as 64-bit records. It is
closed flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a hard macro of 51,726 cells and seven SRAMs,
with a register ring on its own 100 MHz clock for control.

![Routed layout](doc/layout.png)

The routed block, 238.68 x 120.15 um, with the cells coloured by unit, the 14 clock gates as
white diamonds and the wiring left out: capture memories and banks on the west half with the strip
(yellow) in their channels, the pilot memory and ring node in the north-west corner, the broadcast
(cyan) and the nine lanes (magenta) in bit-slice columns east of the banks, and the peak search
(red) and result queue (dark green) at the east edge under the result pins. The picture is made
by `make final` and copied by `make picture`.

## Release 1.2

Release 1.2 adds the equal-peak flag and a revision register, so that the dispersion
compensator's setup can tell a sweep without a single peak (a flat frame, or a CD step that
aliases hypotheses) from a real estimate. Bit 28 of each best record is now EQUAL: 1 when another
hypothesis of the sweep within its range (0 to 511 for CD, 0 to 63 for DGD), other than the best's
right neighbour, has exactly the best's magnitude.
The ring's copy carries it in bit 12 of RECORD 0x21 and 0x29. The read-only register REVISION at
0x14 reads 1, where release 1.1 reads 0, so firmware knows whether EQUAL means anything. PARAM
still reads the lane count alone. The interface and the specification describe release 1.2 and
say what a release 1.1 block reads.

The change is a functional ECO on release 1.1's routed database before fill, as the
specification's "ECO of release 1.2" section describes. `rtl/`, the flow scripts and
`signoff/cde.toml` are unchanged, so `make` still rebuilds release 1.1. `eco/` holds the change
as patches to a copy of the RTL, the model and the case generator (`make eco-src`), the patched
RTL is synthesized with the release's settings as the equivalence reference only, and
`flow/eco1_*.tcl` adds 71 cells (one flip-flop, `u_peak.equal`) to the database by query, routes
the touched nets, pads three endpoints for hold, fills and writes the views (`make eco-final
eco-views`). `signoff/cde_eco1.toml` signs it off with the same locked limits, the patched RTL,
the ECO's cases and a `[frozen]` table against the start database.

![ECO region](doc/eco1_region.png)

The east edge of the block with the ECO's cells ringed: the peak search's compare and `equal`
(green, bottom right), the result queue's bit-28 logic (yellow), and the hold buffers (magenta).
The six ring cells lie by the pilot memory, outside the picture (`make eco-picture`).

The frozen check keeps ports, pins, pin order, outline, placement and clock tree, with
`u_peak.equal` the one new clock sink:

| Frozen figure | Plan | Goal | Measured |
|---|---|---|---|
| Cells added | 71 | at most 142 | 74 (71 and 3 hold buffers) |
| Cells removed, resized, moved | 0 | 0 | 0, 0, 0 |
| Nets rerouted | 169 | at most 338 | 175 (3 hold-buffer nets and 3 neighbours that detailed routing moved) |

The whole run `signoff run signoff/cde_eco1.toml --record` on the ECO's layout (run `eco1_b`,
layout built at commit 8b4496e) ended **SIGNOFF PASS** (30 checks passed; antenna, levels, faults
and record not applicable), with these figures against every target:

| Target (hand-off sheet) | Required | Release 1.1 (so_11c) | Release 1.2 (eco1_b) |
|---|---|---|---|
| Core clock at SS with OCV | 1.0 ns | setup +37.4 ps SS, hold +9.5 ps FF | setup +37.4 ps SS, hold +9.8 ps FF, both modes |
| `res_ready` budget (0.5 ns) | met at SS and FF | setup +81.7 ps SS, hold +22.4 ps FF | setup +43.7 ps SS, hold +12.1 ps FF (`make eco-port-budget`) |
| Cells | about 50,000 (ceiling 100,000) | 51,726 after synthesis | 51,801 in the patched RTL's synthesis, 74 added to the layout |
| Outline | near 2:1, long edge north, 53% at start | 238.68 x 120.15 um, 1.99:1 | unchanged (frozen) |
| Static IR drop per rail | at most 3% | VDD 1.51%, VSS 1.75% | VDD 1.51%, VSS 1.75% (estimate) |
| SLVT share | at most 35% | 8.5% | 8.5% |
| Slice registers | within 1 um of site | 7,622 of 7,622 | 7,622 of 7,622 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Global routing | no overflow | 1 track over (see weaknesses) | no overflow on the 169 rerouted nets; detailed routing clean |
| CD / DGD sweep overhead | at most 116 cycles | 41 / 67 | 41 / 67 |
| Bit-exact records | match the model | every run on RTL and netlists | every run on RTL and netlists, with the ECO's cases |
| Power (TT, workload) | at most 65 mW | 59.3 mW | 59.3 mW (estimate) |

Other figures of run `eco1_b`: port-register skew 17.6 ps on `clk` at SS, clock slew 39.0 ps at
TT, DRC 0, wire length 528,654 um, coverage lines 99.7% and branches 98.8%, mutants 30 of 30 and
19 of 20, by the main bench alone 29 of 30 and 19 of 20 (mutants 5 and 105, as in release 1.1).
The project's own checks on the ECO (`make eco-checks`: scan shift through all nine chains with
the ECO's chain record, four-state reset on the patched RTL, SLVT share, slice sites, floorplan)
pass, the equivalence tool proves the ECO's netlist equal to the patched RTL (`make eco-equiv`),
the REVISION bench reads 1 on the RTL and the final netlist and 0 on release 1.1 (`make
revision`), the clock check gives release 1.1's pulse counts (`make eco-clocks`), and the
gate-open proofs show that the peak search's gate covers every edge of `equal` (`make
eco-proof`). The REVISION bench is an extra bench, outside the release count. The workload's records do not
change, so the locked power run passes on the ECO.

`runs/eco_equal.rst` gives the plan, the layout, the figures before and after and the attempts
that failed, and `runs/eco_cases.rst` the cases, the REVISION bench, mutants and coverage.

Release 1.2 is commit 1a9a9e4 (tag `v1.2`). A clean checkout of it ran `make signoff`, which
rebuilt release 1.1, applied the ECO and ended **SIGNOFF PASS** on both configurations (30 and
31 checks passed, both records equal to `runs/signoff.csv`) with every own check passing, and
`signoff run signoff/cde_eco1.toml --release` passed on the same build (`runs/release_1_2.rst`).
The figures above come from run `eco1_b`, which that run reproduced exactly. Commits after
1a9a9e4 add the ECO's proofs to `make eco-proof` and CI and change records and documents, so the
design, the layout and the sign-off's inputs are those of the release. No item is pending, and the weaknesses under Status
stand. Releases 1.0 and 1.1 stay buildable from their commits.

## Release 1.1

Release 1.1 adds clock gates that bring the power on the sustained workload from 73.6 mW to
59.3 mW at TT, against the goal of 65 mW in the limits, with the same function, outline, lane
count, clocks, floorplan and limits. Each SRAM wrapper gates its macro's clock with the edge's
chip enable, and the strip, the peak search and the result queue each have a gate whose enable
covers every edge on which their registers change. The specification's "Clock gates" section
lists every gate, and `runs/power_recovery.rst` has the analysis, the measured figures before and
after, and the clock tree.

Release 1.1 is commit f09cbb3 (tag `v1.1`). A clean checkout of it rebuilt everything with
`make signoff`, which ended **SIGNOFF PASS** (30 checks passed, frozen, antenna, levels and faults
not applicable), with every recorded figure equal to `runs/signoff.csv` and every own check
passing, and `signoff run --release` passed on the same build (`runs/release_1_1.rst`). Its
figures against every target are those of the Status table below, which that run reproduced
exactly. Commits after f09cbb3 add the gate-open proofs to `make proof` and CI and change
records and documents only, so the design, the layout and the sign-off's inputs are those of the
release.

| Figure (TT, workload, sign-off) | Release 1.0 | Release 1.1 |
|---|---|---|
| Power | 73.6 mW | 59.3 mW (goal at most 65) |
| SRAMs (Liberty + sheet) | 39.0 mW | 29.2 mW |
| Flops | 19.2 mW | 16.0 mW |
| Clock tree | 5.5 mW | 4.0 mW |
| Static drop VDD / VSS | 2.24% / 2.61% | 1.51% / 1.75% (limit 3%) |
| Clock gates, tree buffers | 4, 426 | 14, 467 |

Power and drop are estimates, because the SRAMs have typical-only Liberty and the hand-off
sheet's figures. No item is pending, and the weaknesses listed under Status stand.

## Release 1.0

Release 1.0 is commit 5d88175 (tag `v1.0`), without clock gates on the SRAMs and idle units. A
clean checkout of it rebuilt everything with `make signoff`, which ended **SIGNOFF PASS**, and
`signoff run --release` passed on the same build (`runs/release_1_0.rst`). It stays buildable
from its commit.

The hand-off views are written by `make views`: GDS, abstract (`cde.lef`), netlist, SPEF at SS
and FF, timing models at SS and FF, and constraints of the `func` and `shift` modes. The abstract
and both models are committed in `views/` and held equal to the build by sign-off. The GDS,
netlist and SPEF are not committed. *Clevedon-CDE integration notes* tells the integrator how to
place, feed, clock and time the block, with each figure from the layout of release 1.1.

## Status

Release 1.2 is signed off with the figures of its section above. The figures below are those of
release 1.1, on whose layout the ECO was made. They come from the whole sign-off run `signoff run signoff/cde.toml --record` on the
layout that `make final views handoff` built at commit cc5734b (the layout of release 1.1),
which ended **SIGNOFF PASS** (29 checks passed, 5 not applicable), with the outline and power
goals of the limits in. The figures are in `runs/signoff.csv`, and the run in `runs/signoff_03.rst`.

| Target (hand-off sheet) | Required | Measured |
|---|---|---|
| Core clock at SS with OCV | 1.0 ns | setup slack +37.4 ps at SS, hold slack +9.5 ps at FF, both modes |
| Cells | about 50,000 (ceiling 100,000) | 51,726 after synthesis (LANES = 9) |
| Outline | near 2:1, long edge north, 53% at start | 238.68 x 120.15 um (28,677 um2), 1.99:1, 53.0% |
| Static IR drop per rail | at most 3% | VDD 1.51%, VSS 1.75% (estimate), fed from the bump plan |
| SLVT share | at most 35% of cells | 8.5% |
| Slice registers in the routed database | within 1 um of site | 7,622 of 7,622 |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 routed, pins on M4 to M6 |
| Global routing | no overflow | 1 track over at the first pass and after the routed repair (see weaknesses), detailed routing clean |
| CD sweep overhead | at most 116 cycles | 41 (14,633 cycles for 57 passes) |
| DGD sweep overhead | at most 116 cycles | 67 (2,115 cycles for 8 passes) |
| Bit-exact records on the workload | match the model | every bench run passes on RTL, synthesised and final netlists |
| Power (TT, workload) | at most 65 mW (goal in the limits) | 59.3 mW (estimate), of which 29.2 mW in the SRAMs |

Other sign-off figures of the same run: clock power 4.1 mW, port-register skew 17.6 ps on `clk`
at SS (limit 50), clock slew 39.0 ps at TT (limit 60), wire length 527,082 um, coverage lines
99.7% and branches 98.8%, mutants 30 of 30 over all modules and 19 of 20 in control. By the main
bench alone, 29 of 30 and 19 of 20: mutant 5 (a capture memory address bit, which only moves
words within the memory) is caught only by the clock check, and mutant 105 survives (proved to
change no output by `make proof`). The release run sets mutant 5 aside by rule and counts 30 of
30 and 19 of 20 (`runs/power_recovery.rst`, `runs/release_1_1.rst`).

The project's own checks (`make checks`) on the same layout: scan shift through all nine chains,
no control output unknown after reset in a four-state simulation, SLVT share and slice sites, all
passing. The floorplan check (`make check`) passes on utilization, pin sides and order, macro
orientation, keep-outs, scan chains and routing layers. `make checks-bad` sees each own check fail
on a bad input. `make proof` proves that the result-queue mutant which sign-off lists as a survivor
changes no output. The bench's 12 runs pass on the RTL in the simulator from random start states
(seeds 3, 7, 11, 29 and 101) with no assertion failing.

### Closed

- Every check of the sign-off command, in both modes at SS, TT and FF, with the outline and power
  goals.
- RTL with every unit, the seven macros and 14 clock gates, a self-checking bench of 12 runs and
  a clock check of every clock gate by instance name, 16 model-derived cases, mutants and coverage
  as above. The RTL assertions pass from a random start state (`runs/reset_assertions.rst`).
- Power recovery to 59.3 mW (`runs/power_recovery.rst`), with each gate's edges given in the
  specification and counted by the clock check, and a stuck-open mutant of each new gate caught
  (`make gate-mutants`).
- Layout to GDS with scan (8 chains on `clk`, 1 on `ring_clk`), clock trees, routing, fill and an
  ECO stage.
- Release 1.2's ECO: EQUAL and REVISION added to release 1.1's routed database by a script, with
  the frozen check, the ECO's own goals and every sign-off check passing (`runs/eco_equal.rst`),
  cases from the patched model and a REVISION bench (`runs/eco_cases.rst`).
- Hand-off views (`make views`): the abstract and the SS and FF timing models are committed in
  `views/` and held equal to the build by sign-off. Release 1.2's are in `views/eco1/`. The integration notes give the integrator
  the abstract, power, clocks, port timing, resets, ring, scan and views.

### Open

No item is pending in `signoff/pending`.

### Known weaknesses

- Sign-off lists mutant 105 of the control draw (a bit of the result-queue reservation count, 104
  in release 1.0) as a survivor, since its own prover gives up. An open-tool proof (`make proof`,
  `runs/mutants_11_104.rst`) shows that it changes no output of the sequencer and result queue,
  with their other inputs free, from a start of zeros. Since release 1.1 that proof takes the
  result queue's clock gate as held open, and a second proof in `make proof` shows that the queue
  with a latch-and-AND model of its gate gives the same outputs as with the gate held open. The
  same proof covers the peak search. The strip's gate is not proven, since its bank data and
  address outputs can differ between runs while no bank is written, and it rests on the clock
  check and the bench.
- The stuck-open mutants of the clock gates (`make gate-mutants`) and mutant 11 (a lane-group
  enable held high) are caught only by the clock check, an extra bench that runs on the RTL and on
  the flattened mutated netlist, since a gate held open changes no output. The main bench alone
  passes on all of them. The clock check reads only the gate cells, the SRAM macros' pins and the
  ports, and places the gate windows at fixed distances from the SRAM accesses. A strobe that moves
  together with those accesses takes its window along, and only the window lengths and counts
  catch it. The first capture arm of a start and the records hold are not fully observable
  (`tb/README.rst`). The check does not run in shift mode, and the simulations have no delays, so
  glitches on the gated clocks are not seen.
- The first global-route pass ends one track over, on M2 at lane 5's west register column, and
  the route after the routed repair, from which detailed routing starts, ends one track over at
  (20.5, 107.2) um on the ring node's logic beside the pilot memory. Detailed routing ends with no
  violation. In release 1.0 the repaired route had none.
- Power and drop are estimates, since the SRAMs have typical-only Liberty and the hand-off sheet's
  figures.
- The port-register skew rose from 10.1 ps in release 1.0 to 17.6 ps with the gated tree. The
  seven SRAM clock gates are hung on the tree's branch nets after the tree is built, which the
  tree builder never sees, and two branches over the capture stage carry five of them, so its beat
  registers arrive 15 to 18 ps late (`runs/port_skew.rst`, `make port-skew`). It is within the
  50 ps limit and was left in the frozen layout.
- The slow and fast SPEF come from one extraction, since the platform has one set of RC rules, so
  the fast corner is not timed with minimum wire RC.
- The ring inputs keep 12.0 ps of hold at FF with the constraints' BUFx2 driver, and about 5 ps
  with an ideal one (*Clevedon-CDE integration notes*, Port timing).

- Release 1.2's ECO logic is written for release 1.1's netlist. The script finds registers by
  name and `take` by structure, and stops if that structure is not found, so another netlist
  needs the script read again. It halves the `res_ready` setup slack at SS (81.7 to 43.7 ps),
  now at `head_data[28]`.
- The ECO's incremental global route loads only the rerouted nets, so its zero overflow says
  nothing of congestion. Detailed routing, which sees every wire, ended with no violation. Two
  runs of the ECO give the same placement and wiring, but the order of the fence groups' members
  in the DEF differs.
- `equal` joins chain 5, the nearest of the shortest chains (4.1 um), rather than chain 4 (1.7 um),
  so that the clk chains stay within one flop of each other.
- The ECO's bench runs `stall` on `peaks_eq` in place of `bounds`, so that a best record with
  EQUAL 1 waits in a queue entry; release 1.1's stall run on `bounds` is not repeated on the ECO.
  The REVISION read is in an extra bench, which counts for mutants and coverage but not at a
  release.

## RTL freeze

The RTL is frozen at commit 4548790, and the outline was sized from it. Two later changes are
described in the specification's "RTL freeze" section: the assertions that synthesis does not read
(`runs/reset_assertions.rst`), and the clock gates of release 1.1, whose reason is the power report
of release 1.0 (`runs/power_recovery.rst`). A later RTL change needs a reason from a report, a
review or a failing test, recorded in its commit message and in `runs/`.

## Using the repository

You need the ASAP7 kit and OpenROAD-flow-scripts (`PDK_ROOT`, `FLOW_HOME`), Verilator, KLayout,
the machine's `signoff` command (the project's sign-off, required), and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which tool runs each step.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: model tests, generated cases, sign-off of design, bench, coverage and mutants, the gate-open and mutant proofs, the clock check and its gate mutants, the flow through placement, the floorplan check, equivalence and an early sign-off, the ECO's patches, cases, bench, REVISION read and proofs, in about 9 minutes (543 s on commit cd28bb4; 412 s on 1a9a9e4 without the ECO's proofs) |
| `make place` | Synthesis to stitched global placement, with the placed timing and density report |
| `make final` | Clock trees, routing, ECO, fill, GDS and the layout picture |
| `make views` | Hand-off views: GDS, LEF, netlist, SPEF and Liberty at SS and FF, and SDC of both modes |
| `make handoff` | Copies the LEF and the two Liberty models into `views/`, which sign-off compares with the built ones |
| `make view-timing` | Times each Liberty model in a wrapper beside the layout's own port timing, outside CI |
| `make signoff` | Everything above from a clean checkout, then the sign-off command and the project's checks, on release 1.1 and then on the ECO (release 1.2) |
| `make eco-src`, `make eco-synth` | Applies `eco/*.patch` to a copy of the RTL, model and case generator in `build/eco/src`, and synthesizes the patched RTL as the equivalence reference |
| `make eco-final`, `make eco-views` | The ECO's layout stages on release 1.1's database before fill (`flow/eco1_*.tcl`), and release 1.2's views |
| `make eco-handoff` | Copies release 1.2's LEF and models into `views/eco1/`, which the ECO's sign-off compares with the built ones |
| `make eco-checks` | The project's own checks on the ECO's netlist, chain record, patched RTL and layout |
| `make eco-cases` | The patched model's tests and the ECO's cases in `tests/cases/*_eq` |
| `make revision` | The REVISION bench on the patched RTL, or on `REVISION_NETLIST` |
| `make eco-proof` | The gate-open proofs of the result queue and peak search and the proof of mutant 105, on the patched RTL |
| `make eco-equiv`, `make eco-clocks`, `make eco-port-budget`, `make eco-view-timing`, `make eco-picture` | The equivalence tool's proof of the ECO netlist, the clock check on the patched RTL, `res_ready` timing of both releases, the ports of release 1.2's models, and the picture of the ECO's cells |
| `make checks` | The project's own checks of the targets that sign-off does not measure |
| `make checks-bad` | Each own check on a bad input made from the latest layout, passing only if every check fails |
| `make equiv` | Equivalence of the stitched netlist with the RTL |
| `make sim` | The bench's runs on the RTL in the simulator, with `SIM_ARGS` for a random start state |
| `make proof` | The proofs that the result queue's and peak search's clock gates and result-queue mutant 105 change no output |
| `make clock-report` | Clock tree cells, insertion delay at the SRAMs and port registers, and the slack at the SRAM inputs, at SS and FF |
| `make port-skew` | Each port register's clock arrival at SS against the mean of all registers, with the gate, depth and clock path behind it (`CLOCK_LAYOUT`, `PORT_SKEW_SPEF`, `CLOCK_DETACH` for a what-if) |
| `make power-shares` | The share of the workload's cycles on which each gated unit and SRAM is enabled, from the RTL |
| `make power-breakdown` | Power by class and unit from a sign-off folder (`RELEASE_SIGNOFF`, by default this build's), with the savings that the enable shares give |
| `make clocks` | The clock check of every clock gate on the RTL, with the runs of its sign-off bench |
| `make gate-mutants` | The clock check on each stuck-open gate mutant, passing only if every one is caught |

`build/` holds every result and is never committed. Each stage saves a database and reruns only
when the content of its inputs changes.

## Documents

- *Clevedon-CDE specification*: data path, sizing, clocking, floorplan and power.
- *Clevedon-CDE interface*: ports, ring registers, frame and record formats, resets and conflicts.
- *Clevedon-CDE design review*: the review findings and the runs that cover them.
- *Clevedon-CDE integration notes*: abstract, power, clocks, port timing, resets, ring, scan and
  views, for placing the block in the DSP.

All four are in `doc/`. The committed abstract and timing models are in `views/`.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided something.
- `signoff/`: the sign-off configuration, its limits, the list of open items (`pending`, absent while none is open) and the own checks.
