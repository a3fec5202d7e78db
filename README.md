# Clevedon-CDE

Clevedon-CDE is the pilot-aided chromatic-dispersion (CD) and differential-group-delay (DGD)
estimator of a dual-channel coherent DSP, one per channel, run at link start-up. It captures a
frame of X and Y spectra from the receive FFT, strips the known QPSK pilots, forms lag products,
sweeps 512 CD hypotheses and then 64 DGD hypotheses centred on the CD winner in nine parallel
lanes, and reports the best hypothesis of each sweep with both neighbours as 64-bit records. It is
closed flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a hard macro of 51,602 cells and seven SRAMs,
with a register ring on its own 100 MHz clock for control.

![Routed layout](doc/layout.png)

The routed block, 238.68 x 120.15 um: capture memories and banks on the west half with the strip
and term-select logic in their channels, the pilot memory and ring node in the north-west corner,
the nine lanes in bit-slice columns east of the banks, and the peak search and result queue at the
east edge under the result pins. The picture is made by `make final` and copied by `make picture`.

## Release 1.0

Release 1.0 is commit 5d88175 (tag `v1.0`). A clean checkout of it rebuilt everything with
`make signoff`, which ended **SIGNOFF PASS** (30 checks passed, frozen, antenna, levels and faults
not applicable), with every recorded figure equal to `runs/signoff.csv` and every own check
passing, and `signoff run --release` passed on the same build (`runs/release_1_0.rst`). The
figures against the targets are those of the Status table below, which that run reproduced
exactly. No item is open in `signoff/pending`; the weaknesses listed under Status stand.

The hand-off views are written by `make views`: GDS, abstract (`cde.lef`), netlist, SPEF at SS
and FF, timing models at SS and FF, and constraints of the `func` and `shift` modes. The abstract
and both models are committed in `views/` and held equal to the build by sign-off. The GDS,
netlist and SPEF are not committed. *Clevedon-CDE integration notes* tells the integrator how to
place, feed, clock and time the block, with each figure from the layout of this release.

## Status

The figures below come from the whole sign-off run `signoff run signoff/cde.toml --record` on the
tree of commit 8beb83d (the layout of release 1.0), on the layout that `make final views handoff` built from it, which ended
**SIGNOFF PASS** (29 checks passed, 5 not applicable), with the outline goals of the limits in. The
figures are in `runs/signoff.csv`, and the run in `runs/signoff_02.rst`.

| Target (hand-off sheet) | Required | Measured |
|---|---|---|
| Core clock at SS with OCV | 1.0 ns | setup slack +31.6 ps at SS, hold slack +9.4 ps at FF, both modes |
| Cells | about 50,000 (ceiling 100,000) | 51,602 after synthesis (LANES = 9) |
| Outline | near 2:1, long edge north, 53% at start | 238.68 x 120.15 um (28,677 um2), 1.99:1, 53.0% |
| Static IR drop per rail | at most 3% | VDD 2.24%, VSS 2.61% (estimate), fed from the bump plan |
| SLVT share | at most 35% of cells | 8.8% |
| Slice registers in the routed database | within 1 um of site | 7,622 of 7,622, largest offset 0.000 um |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 routed, pins on M4 to M6 |
| Global routing | no overflow | none at the route that detailed routing starts from (1 track at the first pass) |
| CD sweep overhead | at most 116 cycles | 41 (14,633 cycles for 57 passes) |
| DGD sweep overhead | at most 116 cycles | 67 (2,115 cycles for 8 passes) |
| Bit-exact records on the workload | match the model | every bench run passes on RTL, synthesised and final netlists |
| Power (TT, workload) | not a target | 73.6 mW (estimate), of which 39.0 mW in the SRAMs |

Other sign-off figures of the same run: port-register skew 10.1 ps on `clk` at SS (limit 50),
clock slew 46.5 ps at TT (limit 60), wire length 523,305 um, coverage lines 99.7% and branches
98.7%, mutants 30 of 30 over all modules and 19 of 20 in control.

The project's own checks (`make checks`) on the same layout: scan shift through all nine chains,
no control output unknown after reset in a four-state simulation, SLVT share and slice sites, all
passing. The floorplan check (`make check`) passes on utilization, pin sides and order, macro
orientation, keep-outs, scan chains and routing layers. `make checks-bad` sees each own check fail
on a bad input. `make proof` proves that the result-queue mutant which sign-off lists as a survivor
changes no output.

### Closed

- Every check of the sign-off command, in both modes at SS, TT and FF, with the outline goals.
- RTL with every unit and the seven macros, a self-checking bench of 12 runs and a clock check
  of every clock gate, 16 model-derived cases, mutants and coverage as above. The RTL assertions pass from a
  random start state (`runs/reset_assertions.rst`).
- Layout to GDS with scan (8 chains on `clk`, 1 on `ring_clk`), clock trees, routing, fill and an
  ECO stage, with no global-route overflow left for detailed routing (`runs/route_overflow.rst`).
- Hand-off views (`make views`): the abstract and the SS and FF timing models are committed in
  `views/` and held equal to the build by sign-off. The integration notes give the integrator
  the abstract, power, clocks, port timing, resets, ring, scan and views.

### Open

No item is pending in `signoff/pending`.

### Known weaknesses

- Sign-off lists mutant 104 of the control draw (a bit of the result-queue reservation count) as a
  survivor, since its own prover gives up. The equivalence tool gave no answer on it, and an
  open-tool proof (`make proof`, `runs/mutants_11_104.rst`) shows that it changes no output of the
  sequencer and result queue, with their other inputs free, from a start of zeros. The strip's
  late-bin mutant is set aside by the sign-off command as touching only unused values.
- Mutant 11 (a lane-group clock-gate enable held high) is caught only by the clock check, an
  extra bench that runs on the RTL and on the flattened mutated netlist, since gate names do not
  survive in the other netlists. The main bench alone catches 29 of 30. The same holds for the
  stuck-open mutants of the capture stage, SRAM, strip, peak-search and result-queue gates (`make
  gate-mutants`). The clock check reads only the gate cells, the SRAM macros' pins and the ports,
  and places the gate windows at fixed distances from the SRAM accesses. A strobe that moves
  together with those accesses takes its window along, and only the window lengths and counts
  catch it. The first capture arm of a start and the records hold are not fully observable
  (`tb/README.rst`).
- The first global-route pass ends one track over, on M2 at lane 5's west register column. The
  route after the routed repair, from which detailed routing starts, ends with none.
- Power is 73.6 mW at TT on the workload against the 65 mW that the grid was first sized for,
  since the SRAMs draw 39 mW in sign-off's estimate (their Liberty plus the hand-off sheet's
  figures) against 19 mW in the requirements. Power and drop are estimates. The drop still meets
  3% on both rails.
- The slow and fast SPEF come from one extraction, since the platform has one set of RC rules, so
  the fast corner is not timed with minimum wire RC.
- The ring inputs keep 11.7 ps of hold at FF with the constraints' BUFx2 driver, and about 5 ps
  with an ideal one (*Clevedon-CDE integration notes*, Port timing).

## RTL freeze

The RTL is frozen at commit 4548790. One later change, to assertions that synthesis does not read,
is described in the specification's "RTL freeze" section and in `runs/reset_assertions.rst`; the
synthesized netlist is byte-identical. The outline was sized from that
RTL. A later RTL change needs a reason from a report, a review or a failing test, recorded in its
commit message and in `runs/`.

## Using the repository

You need the ASAP7 kit and OpenROAD-flow-scripts (`PDK_ROOT`, `FLOW_HOME`), Verilator, KLayout,
the machine's `signoff` command (the project's sign-off, required), and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which tool runs each step.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: model tests, generated cases, sign-off of design, bench, coverage and mutants, the mutant proof, the clock check and its gate mutants, the flow through placement, the floorplan check, equivalence and an early sign-off, in about 5 minutes |
| `make place` | Synthesis to stitched global placement, with the placed timing and density report |
| `make final` | Clock trees, routing, ECO, fill, GDS and the layout picture |
| `make views` | Hand-off views: GDS, LEF, netlist, SPEF and Liberty at SS and FF, and SDC of both modes |
| `make handoff` | Copies the LEF and the two Liberty models into `views/`, which sign-off compares with the built ones |
| `make view-timing` | Times each Liberty model in a wrapper beside the layout's own port timing, outside CI |
| `make signoff` | Everything above from a clean checkout, then the sign-off command and the project's checks |
| `make checks` | The project's own checks of the targets that sign-off does not measure |
| `make checks-bad` | Each own check on a bad input made from the latest layout, passing only if every check fails |
| `make equiv` | Equivalence of the stitched netlist with the RTL |
| `make sim` | The bench's runs on the RTL in the simulator, with `SIM_ARGS` for a random start state |
| `make proof` | The proof that result-queue mutant 104 changes no output |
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
