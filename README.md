# Clevedon-CDE

Clevedon-CDE is the pilot-aided chromatic-dispersion (CD) and differential-group-delay (DGD)
estimator of a dual-channel coherent DSP, one per channel, run at link start-up. It captures a
frame of X and Y spectra from the receive FFT, strips the known QPSK pilots, forms lag products,
sweeps 512 CD hypotheses and then 64 DGD hypotheses centred on the CD winner in nine parallel
lanes, and reports the best hypothesis of each sweep with both neighbours as 64-bit records. It is
closed flat on ASAP7 at the SS corner (0.63 V, 100 C) as a hard macro of 49,352 cells and seven
SRAMs, in two speed grades on one layout, 1.0 GHz and 1.1 GHz, with a register ring on its own
100 MHz clock for control. The current release, 2.4, is metal revision 2 of release 2.2, made on
release 2.3 (metal revision 1).

![Routed layout](doc/layout.png)

The routed block of release 2.2, 238.68 x 120.15 um, with the cells coloured by unit, the 23 clock
gates as white diamonds, the 58 spare groups as orange squares, the revision code as a white
square in the ring node and the wiring left out: capture memories and banks on the west half with
the strip (yellow) in their channels, the pilot memory and ring node in the north-west corner, the
broadcast (cyan) and the nine lanes (magenta) in bit-slice columns east of the banks, and the peak
search (red) and result queue (dark green) at the east edge under the result pins. The picture is
made by `make final` and copied by `make picture`.

## Release 2.4

Release 2.4 is metal revision 2 of release 2.2, made on release 2.3's layout: the same base
layers, cells and fill, with M1 to M7 and their vias changed on 8 more nets, in both speed grades
and the same slot. It closes a case in which a ring reset started a run with configuration values
that nobody wrote. After a core reset the sequencer accepts a pending start on the 68th `clk`
edge, whatever the ring does, and copies the configuration registers on that edge. A ring reset
that clears PENDING and returns the configuration to its defaults on one ring edge, within the
request synchroniser's three cycles before that edge, started a run with lag code 3 and zero
starts and steps, whose records were copied with ABORT clear. In release 2.4 the request to the
core is PENDING gated with the ring's synchronised reset, which falls a ring cycle before any ring
register takes its default, so a ring reset withdraws a pending start or the core took it first
and runs it with the configuration written for it. REVISION reads 0x0024. The specification's
"Release 2.4" section gives the rule and the argument over the clocks, the interface's "Requests
that meet" the outcome, and `runs/metal_revision_2.rst` and `runs/release_2_4.rst` the work.

![Metal revision 2](doc/layout_rev2.png)

The revision's layout, drawn as release 2.2's above with the nine used spares as pink dots in the
ring node's groups (north-west corner). The close-up `doc/rev2_spares.png` numbers them and draws
the 8 nets of the change in yellow. Both are made by `make metal-layout` and copied by `make
rev-picture`.

What changed, and why:

- Source. `rtl/` stays release 2.2's. `eco/rev2.patch` holds both metal revisions' changes and
  gates the ring's `start_request` with its synchronised reset, and sets METAL to 2, in a copy
  under `build/rev2/src`. `make` builds release 2.2, holds it to `eco/release_2_2.sha256`, builds
  metal revision 1 on it, holds that to `eco/release_2_3.sha256` (whose hashes a build of release
  2.3's commit 14ef008 gives too), and starts metal revision 2 from it.
- Metal change. `eco/rev2.tsv` takes the nearest free AO22 of the ring node's groups
  (`spare_ring1_ao22`), its inputs in pairs on PENDING's QN and the reset synchroniser's QN, and
  gives its output to the inverter that drives the request's long net to the core, which keeps its
  wires. REVISION bits 4 and 5 move. 8 nets touched, the `nets_rerouted` bound. Two earlier forms
  were dropped before any whole run: resetting PENDING from the reset synchroniser's first stage
  failed sign-off's crossings check, and a NOR2 driving a new long net made the router move two
  untouched nets (`runs/metal_revision_2.rst`).
- Crossings. The ring's synchronised reset now reaches the core's request synchroniser, which the
  revision's configurations list as a reset crossing into its three stages. The constraints'
  crossing bound, one core period, also bounds the request's fall.
- Tests. The ring reset bench (`tb/cde_ring_reset_tb.sv`, `make ring-reset`, an extra bench of the
  revision's configurations) writes a configuration that differs from every default and START
  while the core is held in reset, and sweeps the release of `rst_n` in 0.25 ns steps against a
  ring reset (72 phases). Each phase must end withdrawn or as one run with the written
  configuration. On release 2.4's copy and final netlist it gives 52 withdrawn and 20 written
  runs at 1.0 and 0.909 ns; on release 2.2's RTL and on release 2.3's copy and final netlist 10
  to 12 phases run with the defaults and it fails (`make checks-bad` holds that).

Figures of both grades against every target, from the whole runs `signoff run
signoff/cde_rev2_1100.toml --record` (`rev2_1100_a`) and `signoff run signoff/cde_rev2.toml
--record` (`rev2_1000_a`) on the one revision layout built at commit 670748f. Both ended
**SIGNOFF PASS** (30 checks passed; antenna, levels and faults not applicable), and their figures
are in `runs/signoff.csv`.

| Target (hand-off sheet, locked goals) | Required | 1.1 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock at SS with OCV | 0.909 ns / 1.0 ns | setup +27.7 ps SS, hold +9.8 ps FF, both modes (2.3: the same) | setup +118.7 ps SS, hold +9.8 ps FF, both modes (2.3: the same) |
| Power (TT, workload) | at most 66.0 / 60.0 mW | 63.83 mW (estimate; 2.3: 63.83) | 58.60 mW (estimate; 2.3: 58.60) |
| Cell area (sign-off) | at most 9,800 um2 | 9,668.6 um2, no cell added | the same layout |
| Static IR drop per rail | at most 3% | VDD 1.65%, VSS 1.91% (estimate) | VDD 1.51%, VSS 1.75% (estimate) |
| Port-register skew on `clk` | 5% of the period or 30 ps | 9.8 ps (limit 45.5) | 9.8 ps (limit 50) |
| Clock insertion delay | within 4 ps of release 2.0's | `clk` 318.3 / 185.0 ps, `ring_clk` 123.8 / 68.5 ps at SS / FF (`make rev-insertion`) | the same layout |
| Clock slew at TT | at most 60 ps | 37.4 ps | 37.4 ps |
| Cells | about 50,000 | 49,201 in the patched copy's synthesis, 58,477 in the layout, 9 of 874 spares used | the same layout |
| Outline and pins | release 1.2's slot | abstract equal to release 1.2's (`make rev-abstract`) | the same layout |
| SLVT share, slice registers | at most 35%; within 1 um | 11.5% (`make rev-slvt`); 7,478 of 7,478 (`make rev-slice`) | the same layout |
| Signal layers, DRC | M1 to M7 | changes in M1 to M7 and V1 to V7 only, DRC 0 | the same layout |
| Frozen base (release 2.3) | no cell added, removed, resized or moved; at most 8 nets rerouted | 0, 0, 0, 0; 8 | 0, 0, 0, 0; 8 |
| Equivalence | the patched copy's synthesis | proved (6 of 6 items) | the same |
| CD / DGD sweep overhead | at most 116 cycles | 42 / 69 | 42 / 69 |

The sweep overheads are measured at the ports by the main bench's workload run, for a run whose
frame's beat 255 comes after the previous run's last record has been offered, so that its strip
waits for no earlier sweep: the CD sweep from 1,024 cycles after the `clk` edge that samples beat
255 of the run's frame to the first edge on which its neighbours record is offered on `res_valid`
with `res_ready` high, and the DGD sweep from 256 cycles per CD pass after that to the same edge
of the DGD neighbours record, each less 256 cycles per pass (57 CD and 8 DGD passes at nine
lanes). The limit of 116 cycles applies to each sweep.

Other figures of the 1.1 GHz run: 13,333 flops, wire length 519,235 um (46 um more than release
2.3), 54,862 timed endpoints, coverage lines 99.7% and branches 98.5%, mutants 30 of 30 and 18 of
20 with the extra benches and, by the main bench alone, 29 of 30 and 17 of 20 (survivors 104 and
111, as in releases 2.2 and 2.3). No sign-off mutant fell in the new gate; removing it gives
release 2.3's behaviour, which the ring reset bench catches. The crossing from PENDING through the
AO22 to the core's first request stage takes 267 ps at SS against its bound of 909 ps, and the
worst hold through the AO22 is +78.5 ps at FF. The routed DEF differs from release 2.3's in
exactly the eight touched nets.

Other checks of the revision (`make rev-checks`, all passed, and CI's steps on the patched copy):
the scan shift through all nine chains with the revision's chain record (chain 8 at 488 flops),
the floorplan check's chain rule and the spare check with the nine used spares (`make
metal-checks`), the four-state reset check on the patched copy, SLVT share, slice sites, abstract
and insertion delays, the ABORT and REVISION (0x0024) benches and the ring reset bench on the
revision's netlist at 1.0 and 0.909 ns, the ABORT proof and mutants, and on the patched copy's
RTL the REVISION read, the ABORT and ring reset benches, the clock check and the ready patterns.

`signoff run signoff/cde_rev2_1100.toml --release` and `signoff run signoff/cde_rev2.toml
--release` passed on the same build (31 passed each), and so did `make checks-bad`. CI passed in
a clean clone in 643 s. Release 2.4 is commit 143ce9a (tag `v2.4`, local). A clean checkout of it
ran `make signoff`, which built release 2.2's and release 2.3's layouts (each held to its recorded
hashes), the same revision layout and views byte for byte, and ended **SIGNOFF PASS** on
`cde_rev2_1100` and `cde_rev2` (31 passed each, records equal) with every revision check passing
(`runs/release_2_4.rst`). Commit 1e18dc3 added the late-handshake runs as an extra bench of every
configuration. Both whole sign-offs, `signoff run signoff/cde_rev2_1100.toml` and `signoff run
signoff/cde_rev2.toml`, on a build of it ended **SIGNOFF PASS** again (31 passed each, record 22 of
22 equal, coverage and mutants unchanged), and CI passed in a clean clone in 891 s
(`runs/late_handshake.rst`). Later commits record these runs only.

## Release 2.3

Release 2.3 is metal revision 1 of release 2.2: release 2.2's base layers, cells and fill, with
M1 to M7 and their vias changed on 21 nets, in both speed grades and the same slot. It closes a
case of the ring interface in which firmware got a wrong answer without a flag. A core reset in
the few cycles between the last run's done request and the ring's synchronised sample of it
cancelled the request, so the ring kept the previous records, while ABORT stayed clear because
the final level had been noted. In release 2.3 ABORT is also set when busy falls and the ring
copied no records while the final level was high, and REVISION reads 0x0014. The specification's
"Release 2.3" section gives the rule, the register and the argument over the synchronisers'
orders, the interface's "Run completion and the ring's records" section the cases and the
firmware notes, and `runs/release_2_3.rst` and `runs/metal_revision_1.rst` the work.

![Metal revision 1](doc/layout_rev1.png)

The revision's layout, drawn as release 2.2's above with the eight used spares as pink dots in the
ring node's groups (north-west corner). The close-up `doc/rev1_spares.png` numbers them and draws
the 21 nets of the change in yellow. Both are made by `make metal-layout` and copied by `make rev-picture METAL_CHANGE=rev1`.

What changed, and why:

- Source. `rtl/` stays release 2.2's, so that the build reproduces release 2.2's layout, which
  `make` holds to the hashes of its final DEF and netlist in `eco/release_2_2.sha256` before the
  change starts. `eco/rev1.patch` adds the ring node's register C (`last_copied`), the evidence
  term and ABORT's new set term, and sets METAL to 1, in a copy under `build/rev1/src` with design
  files of its own, which the revision's configurations, benches and equivalence reference read.
- Metal change. `eco/rev1.tsv` lists the change, and the metal-change stage finds each object by
  query: the nearest free SDFHx1 of the ring node's control groups to ABORT's register, the
  nearest NOR2, AO32, AO22, OA21 and three INV to it, the nearest `ring_clk` leaf, and the nearest
  member of the ring chain for the splice. ABORT's register keeps its cells, and the input of its
  OR4 that took the final note takes the new term. Bit 4 of the revision code moves to its TIEHI.
  Only the 21 touched nets get new wiring: the stage reroutes the five that lost a pin and adds a
  branch to those that only gained one, since rerouting those moved two untouched neighbours in
  the first run (`runs/metal_revision_1.rst`).
- Scan. The used flop keeps its `spare_` name and is spliced into the ring chain, which has 488
  flops and no longer inverts. The stage writes the revision's chain record and its used spares,
  and the scan shift, floorplan and spare checks read them (`make metal-checks`).
- Tests. The ABORT bench (`tb/cde_abort_tb.sv`, `make abort`, an extra bench of the revision's
  configurations) sweeps a core reset over the last request at ring-cycle steps and four phases in
  starts of one and two runs, runs the ring-reset cases and a restart during the acknowledge, and
  holds ABORT to COPIES; it fails on release 2.2's RTL and netlist in `make checks-bad`. `make
  proof-abort` proves the rule on the ring node alone with the synchronised levels free within the
  handshake's rules, and fails on release 2.2's node. `make abort-mutants` runs eight mutants of
  the new logic through the main bench, the ABORT bench and the proof: the main bench misses five,
  the ABORT bench catches six, and two are proved equivalent under the proof's constraints.

Figures of both grades against every target, from the whole runs `signoff run
signoff/cde_rev1_1100.toml --record` (`rev1_1100_a`) and `signoff run signoff/cde_rev1.toml
--record` (`rev1_1000_a`) on the one revision layout built at commit 731fcef. Both ended
**SIGNOFF PASS** (30 checks passed; antenna, levels and faults not applicable), and their figures
are in `runs/signoff.csv`. Release 2.2's figures are those of its section below.

| Target (hand-off sheet, locked goals) | Required | 1.1 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock at SS with OCV | 0.909 ns / 1.0 ns | setup +27.7 ps SS, hold +9.8 ps FF, both modes (2.2: the same) | setup +118.7 ps SS, hold +9.8 ps FF, both modes |
| Power (TT, workload) | at most 66.0 / 60.0 mW | 63.83 mW (estimate; 2.2: 63.83) | 58.60 mW (estimate; 2.2: 58.60) |
| Cell area (sign-off) | at most 9,800 um2 | 9,668.6 um2, no cell added | the same layout |
| Static IR drop per rail | at most 3% | VDD 1.65%, VSS 1.91% (estimate) | VDD 1.51%, VSS 1.75% (estimate) |
| Port-register skew on `clk` | 5% of the period or 30 ps | 9.8 ps (limit 45.5) | 9.8 ps (limit 50) |
| Clock insertion delay | within 4 ps of release 2.0's | `clk` 318.3 / 185.0 ps, `ring_clk` 123.8 / 68.5 ps at SS / FF (`make rev-insertion METAL_CHANGE=rev1`) | the same layout |
| Clock slew at TT | at most 60 ps | 37.4 ps | 37.4 ps |
| Cells | about 50,000 | 49,536 in the patched copy's synthesis, 58,477 in the layout, 8 of 874 spares used | the same layout |
| Outline and pins | release 1.2's slot | abstract equal to release 1.2's (`make rev-abstract METAL_CHANGE=rev1`) | the same layout |
| SLVT share, slice registers | at most 35%; within 1 um | 11.5% (`make rev-slvt METAL_CHANGE=rev1`); 7,478 of 7,478 (`make rev-slice METAL_CHANGE=rev1`) | the same layout |
| Signal layers, DRC | M1 to M7 | changes in M1 to M7 and V1 to V7 only, DRC 0 | the same layout |
| Frozen base | no cell added, removed, resized or moved; at most 21 nets rerouted | 0, 0, 0, 0; 21 | 0, 0, 0, 0; 21 |
| Equivalence | the patched copy's synthesis | 13,340 of 13,340 registers' next states and 83 of 83 outputs proved | the same |
| CD / DGD sweep overhead | at most 116 cycles | 42 / 69 | 42 / 69 |

Other figures of the 1.1 GHz run: 13,333 flops, wire length 519,189 um (156 um more than release
2.2), 54,862 timed endpoints, coverage lines 99.7% and branches 98.5%, mutants 30 of 30 and 18 of
20 with the extra benches and, by the main bench alone, 29 of 30 and 17 of 20 (survivors 104 and
111, as in release 2.2). The new cells' paths run on the 10 ns ring clock: the worst setup through
them is +9,605 ps at SS, the worst hold into the new register +47.2 ps at FF in functional mode,
and the splice holds by +16.1 ps at FF in shift mode (`runs/metal_revision_1.rst`). Against
release 2.2's own design file and synthesis, the revision's equivalence check fails at
`u_ring.error_abort` (ABORT's register, whose next state takes the new term) and `u_ring.ring_out_data[4]` (REVISION bit 4 on the ring's output), with `spare_ring0_sdfh0` (the used flop) a register without partner, as the check reports them (`runs/release_2_3.rst`).

Other checks of the revision (`make rev-checks METAL_CHANGE=rev1` and CI's steps on the patched copy): the scan
shift through all nine chains with the revision's chain record, the floorplan check's chain rule and
the spare check with its used spares (`make metal-checks`), the four-state reset check on the
patched copy, the ABORT bench and the REVISION read (0x0014) on the revision's netlist at 1.0 and
0.909 ns, the ABORT proof, and on the patched copy's RTL the ABORT bench, the REVISION read, the
clock check and the ready patterns, all pass. The ABORT bench also passed on the patched copy's
synthesis at both periods.

`signoff run signoff/cde_rev1_1100.toml --release` and `signoff run signoff/cde_rev1.toml
--release` passed on the same build (31 passed each), and so did `make rev-checks METAL_CHANGE=rev1` and `make
checks-bad`. CI passed in a clean clone in 921 s. Release 2.3 is commit 14ef008 (tag `v2.3`,
local). A clean checkout of it ran `make signoff`, which built release 2.2's layout (final DEF and
netlist equal to the recorded hashes), the same revision layout and views byte for byte, and ended
**SIGNOFF PASS** on `cde_rev1_1100` and `cde_rev1` (31 passed each, records equal) with every
revision check passing (`runs/release_2_3.rst`). Later commits record these runs only.

## Release 2.2

Release 2.2 is the base-layer release for later changes of function in the metal layers alone,
in release 2.1's slot, with the same function at the ports, both speed grades, the same
constraints and both locked limits files. Release 2.1 had no spare cells, and its REVISION was a
constant that synthesis folded into the ring's read multiplexer, so any change would have needed
new base masks. The specification's "Release 2.2" section describes the spares, the revision code
and the rules for a metal change, and `runs/spares_2_2.rst` records the work.

What changed, and why:

- Revision code. REVISION (0x14) has two fields, BASE in bits 3:0 (4) and METAL in bits 7:4 (0),
  so it reads 0x0004. The bits come from a wrapper of their own (`rtl/cde_revision.sv`) whose RTL
  is the constant; synthesis builds each bit from a TIEHI and a TIELO with the bit's net on one
  of them, and the floorplan script fixes the 16 ties beside the read multiplexer and keeps them
  `dont_touch`, since the tree stage's repair had otherwise merged bit 4's tie into a neighbour.
  A metal revision moves a bit's load to the other tie of its pair.
- Spare cells. A spare stage between global placement and the scan stitch adds 48 grid groups
  (8 by 6 over the core, 13 cells each) and two control groups of 25 cells in each of the
  sequencer, ring node, result queue, peak search and strip, sized from release 1.2's ECO. Every
  input is tied to the group's own TIELO, every output is open, and the flops' clock and scan pins
  are tied, so they are in no chain or tree. Groups inside the ring node's or the east units'
  region join the region. The scan stitch, the scan shift check and the floorplan check leave the
  68 spare flops out by name and count them, and the nine chains keep their lengths.
- Own check. `make spares` holds the routed layout to the specification: counts by kind, group
  and unit, inputs on their own ties, open outputs, control groups inside their units, and a reach
  of 25.0 um (limit 30 um); it prints each control unit's capacity.
- Metal-only trial. A trial on a copy of the final database, fill included, moved one revision
  tie and was signed off with its own configuration. It was not released, and its list, patch and
  configuration were retired with release 2.3 (see below).

Figures of both grades against every target. The 1.1 GHz column is the whole run `signoff run
signoff/cde_1100.toml --record` (run `release_2_2_a`), and the 1.0 GHz column the whole run
`signoff run signoff/cde.toml --record` on the same layout, built by `make final views handoff`
at commit d9de874. Both ended **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels,
faults and record not applicable), and their figures are in `runs/signoff.csv`.

| Target (hand-off sheet, locked goals) | Required | 1.1 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock at SS with OCV | 0.909 ns / 1.0 ns | setup +27.7 ps SS, hold +9.8 ps FF, both modes | setup +118.7 ps SS, hold +9.8 ps FF, both modes |
| Crossing and reset bounds | one core period | 909 ps (10 ns in shift) | 1,000 ps (10 ns in shift) |
| Power (TT, workload) | at most 66.0 / 60.0 mW | 63.83 mW (estimate) | 58.60 mW (estimate) |
| Cell area (sign-off) | at most 9,800 um2 | 9,668.6 um2, spares 106.1 and revision ties 0.7 | the same layout |
| Static IR drop per rail | at most 3% | VDD 1.65%, VSS 1.91% (estimate) | VDD 1.51%, VSS 1.75% (estimate) |
| Port-register skew on `clk` | 5% of the period or 30 ps; release 2.1's 9.9 ps | 9.8 ps at FF, 7.2 ps at SS (limit 45.5) | the same (limit 50) |
| Clock insertion delay | within 4 ps of release 2.0's | `clk` 318.3 / 185.0 ps, `ring_clk` 123.7 / 68.4 ps at SS / FF (`make insertion`) | the same layout |
| Clock slew at TT | at most 60 ps | 37.4 ps | 37.4 ps |
| Cells | about 50,000 (ceiling 100,000) | 49,352 after synthesis, 58,477 in the layout with 874 spares | the same netlist |
| Outline | release 1.2's slot | 238.68 x 120.15 um, 1.99:1; abstract equal to release 1.2's (`make abstract`) | the same layout |
| SLVT share | at most 35% | 11.5% | the same layout |
| Slice registers | within 1 um of site | 7,478 of 7,478 (`make slice_sites`) | the same layout |
| Signal layers | M1 to M7 | M2 to M7, DRC 0 | the same layout |
| Global routing | no overflow | 0 at the first global route; detailed routing clean | the same layout |
| CD / DGD sweep overhead | at most 116 cycles | 42 / 69 (bench at 0.909 ns) | 42 / 69 (bench at 1.0 ns) |
| Bit-exact records | match the model | every run on RTL and netlists | every run on RTL and netlists |

Other figures of the 1.1 GHz run: 13,332 flops, wire length 519,033 um, 54,858 timed endpoints,
coverage lines 99.7% and branches 98.5%, mutants 30 of 30 and 18 of 20 with the extra benches,
and by the main bench alone 29 of 30 and 17 of 20, which is what binds at a release, all as in
release 2.1. No mutant fell in the revision wrapper. The spares draw 1.05 uW of leakage at TT and
no other power. Against release 2.1, setup fell by 6.4 ps in both grades and power by 0.45 and
0.41 mW, with a new placement (see `runs/spares_2_2.rst`).

The project's own checks (`make checks`: scan shift through all nine chains, the four-state reset
check, SLVT share, slice sites, the abstract against release 1.2's, the insertion delay against
release 2.0's and the spare check) pass on the layout. The clock check and its nine gate mutants,
the ready patterns, the REVISION read (0x0004, and 0x0014 on the metal trial), the proofs, the
lag check and the bench's runs from random start states (seeds 3 and 7) pass on the RTL.

The metal-only trial moved bit 4's load from its TIELO to its TIEHI on a copy of the final
database and routed that net alone. Its own configuration (`cde_metal1`, retired with release 2.3:
the locked 1.0 GHz limits, the patched copy's RTL and synthesis as the
reference, and a frozen table against the release's final DEF with its fill) passed frozen
(base layers, placement, pins and outline, 0 changes each), equivalence and every other check in
its first whole run (`metal1_a`), with `cells_added` 0, `cells_removed` 0, `cells_resized` 0,
`cells_moved` 0 and `nets_rerouted` 2. That run ended SIGNOFF FAIL on its record check alone,
since `runs/signoff.csv` had no row for the configuration yet, and the second, with `--record`
(`metal1_b`), ended **SIGNOFF PASS** (29 passed). Against the release's own reference its
equivalence and RTL checks fail at `u_ring.ring_out_data[4]` alone, and the REVISION bench reads
0x0014 on its netlist (`runs/metal_trial_1.rst`). The trial was not released; release 2.3 is the
real metal revision 1.

Release 2.2 is commit fd7af75 (tag `v2.2`, local). A clean checkout of it ran `make signoff`,
which built the layout once, with the same DEF, netlist and models as the layout of the figures
above, and ended **SIGNOFF PASS** on both configurations (30 checks passed each, both records
equal to `runs/signoff.csv`) with every own check passing, the spare check included.
`signoff run signoff/cde_1100.toml --release` passed on the same build (30 passed).
Commits after fd7af75 record the metal trial's second
run and the clean build, start CI's proofs in the background and change documents, so the design,
the layout and the sign-off's inputs are those of the release (`runs/release_2_2.rst`). What
changes for a top level that holds release 2.1 is in the integration notes: a new GDS, netlist
and timing models and REVISION 0x0004; the abstract, pins and insertion delays are the same.
Releases 1.0 to 2.1 stay buildable from their commits.

## Release 2.1

Release 2.1 takes back the power that release 2.0's speed grade cost, in the same slot, with the
same function at the ports, both speed grades and the same constraints. Its locked goals are
tighter: at most 60.0 mW at 1.0 GHz and 66.0 mW at 1.1 GHz on the workload at TT, and at most
9,800 um2 of cells as sign-off counts them. The specification's "Release 2.1" section describes
the change, and `runs/power_recovery_2_1.rst` records every step with its classes, slack and power.

What changed, and why:

- RTL. Two of release 2.0's five pipeline changes are taken back, each judged by its own endpoint
  class and the class it feeds over two placements, against the spread of the unchanged classes:
  the registered Re/Im sums (each bin's pair is now added with a carry in, and the pair adds take
  in the quarter negation) and B0's split add. Neither moved its classes beyond the 10 ps noise
  of one netlist placed twice, and together they cost 3.51 mW at 1.0 GHz. Sign-off setup at
  1.1 GHz stayed above the 15 ps floor after each removal (+22.8 and +26.4 ps). The sweep
  pipeline is ten cycles again, the sweep overheads are 42 and 69 cycles, and REVISION reads 3.
- Power beyond the reverts. From the power breakdown, the lanes' 504 hold registers were clocked on
  every edge to load a few times a pass. Each lane's hold register now has its own clock gate
  (23 gates in all), which saved 0.72 mW.
- Clock tree. With 1,670 registers fewer, the tree builder landed up to 14 ps from the slot's
  insertion delay. The tree stage now sizes each clock's root and branch buffers, or puts delay
  buffers ahead of the root, towards release 2.0's mean register arrival, and `make insertion`
  holds the final figures within 4 ps of it.
- Mutant 110 of release 2.0 (111 now) is proved to change no strip output that the block reads,
  given a lag-code rule that `make lag-check` checks in every bench run.

Figures of both grades against every target. The 1.1 GHz column is the whole run `signoff run
signoff/cde_1100.toml --record` (run `release_2_1_a`), and the 1.0 GHz column the whole run
`signoff run signoff/cde.toml --record` on the same layout, built by `make final views handoff`
at commit a33c84e. Both ended **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels,
faults and record not applicable), and their figures are in `runs/signoff.csv`.

| Target (hand-off sheet, locked goals) | Required | 1.1 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock at SS with OCV | 0.909 ns / 1.0 ns | setup +34.1 ps SS, hold +10.0 ps FF, both modes | setup +125.1 ps SS, hold +10.0 ps FF, both modes |
| Setup floor of the power recovery | at least +15 ps at 1.1 GHz | +34.1 ps | |
| Crossing and reset bounds | one core period | 909 ps (10 ns in shift) | 1,000 ps (10 ns in shift) |
| Power (TT, workload) | at most 66.0 / 60.0 mW | 64.28 mW (estimate) | 59.01 mW (estimate) |
| Cell area (sign-off) | at most 9,800 um2 | 9,627.6 um2 | the same layout |
| Static IR drop per rail | at most 3% | VDD 1.64%, VSS 1.91% (estimate) | VDD 1.51%, VSS 1.75% (estimate) |
| Port-register skew on `clk` at SS | 5% of the period or 30 ps | 9.9 ps (limit 45.5; release 2.0 4.8) | 9.9 ps (limit 50) |
| Clock insertion delay | within 4 ps of release 2.0's | `clk` 315.8 / 182.7 ps, `ring_clk` 122.3 / 66.2 ps at SS / FF (`make insertion`) | the same layout |
| Clock slew at TT | at most 60 ps | 35.1 ps | 35.1 ps |
| Cells | about 50,000 (ceiling 100,000) | 49,557 after synthesis | the same netlist |
| Outline | release 1.2's slot | 238.68 x 120.15 um, 1.99:1; abstract equal to release 1.2's (`make abstract`) | the same layout |
| SLVT share | at most 35% | 12.4% | the same layout |
| Slice registers | within 1 um of site | 7,478 of 7,478 (`make slice_sites`) | the same layout |
| Signal layers | M1 to M7 | M2 to M7, DRC 0 | the same layout |
| Global routing | no overflow | 0 at the first global route; detailed routing clean | the same layout |
| CD / DGD sweep overhead | at most 116 cycles | 42 / 69 (bench at 0.909 ns) | 42 / 69 (bench at 1.0 ns) |
| Bit-exact records | match the model | every run on RTL and netlists | every run on RTL and netlists |

Other figures of the 1.1 GHz run: 13,332 flops, wire length 522,736 um, 54,858 timed endpoints,
coverage lines 99.7% and branches 98.5%, mutants 30 of 30 and 18 of 20 with the extra benches,
and by the main bench alone 29 of 30 and 17 of 20, which is what binds at a release. The main
bench misses mutant 5 (a capture memory address bit, caught by the clock check) and control
mutant 96 (a lane hold gate's enable held high, which changes only power, also caught by the
clock check). Control mutants 104 and 111 survive and are proved by `make proof` (see Known
weaknesses for the strip proof's rule).

The project's own checks (`make checks`: scan shift through all nine chains, the four-state reset
check, SLVT share, slice sites, the abstract against release 1.2's and the insertion delay against
release 2.0's) pass on the layout. The clock check and its nine gate mutants, the ready patterns,
the REVISION read (3), the proofs and the bench's runs from random start states pass on the RTL.

Release 2.1 is commit f00fa31 (tag `v2.1`, local). A clean checkout of it ran `make signoff`,
which built the layout once, with the same DEF, netlist and models as the layout of the figures
above, and ended **SIGNOFF PASS** on both configurations (30 checks passed each, both records
equal to `runs/signoff.csv`) with every own check passing, and `signoff run
signoff/cde_1100.toml --release` passed on the same build (`runs/release_2_1.rst`). Commits after
f00fa31 let CI run the proofs side by side and change records and documents, so the design, the
layout and the sign-off's inputs are those of the release. What changes for a top level that holds release 2.0 is in the integration notes:
new timing models and netlist, REVISION 3 and two and four cycles fewer a sweep; the abstract,
pins and insertion delays are the same. Releases 1.0 to 2.0 stay buildable from their commits.

## Release 2.0

Release 2.0 is the 1.1 GHz speed grade of the DSP, in the slot of release 1.2: the same outline,
pins and pin order, macros and macro placement, power grid and lanes, with release 1.2's
function. One layout is signed off twice, at 1.1 GHz with `signoff/cde_1100.toml` and its limits,
and at 1.0 GHz with `signoff/cde.toml` and the existing ones, so the 1.0 GHz grade is the same GDS
with its own constraints. The specification's "Release 2.0" section describes the change, and
`runs/speed_grade.rst` records every step with its timing and power.

What changed, and why:

- Source. Release 1.2's EQUAL and REVISION are part of `rtl/`, the model and the case generator,
  and REVISION reads 2, so firmware can tell the new RTL from release 1.2 (PARAM unchanged). The
  ECO's cases are ordinary cases. The ECO's patches, scripts and configuration left the
  repository; release 1.2 stays buildable from its commit, and its abstract stays in
  `views/release_1_2/cde.lef` as the reference of the slot.
- Constraints. The functional SDC takes the `clk` period from the grade (`CLK_PERIOD`, set by each
  sign-off configuration and by the flow), and the crossing and reset bounds, stated as one core
  period, are derived from it: sign-off's constraints as read show 909 ps in the functional mode
  of the 1.1 GHz grade and 10 ns in shift. The 1.1 GHz grade has its own design file
  (`design_1100.json`), because sign-off runs the bench and the power workload at the design
  file's period, and `make grades` holds it to `design.json` but for that period.
- RTL. Measured first, the merged design already met 909 ps through the flow's repair, with 19.0
  ps of setup slack at sign-off, and the endpoints within 91 ps of failing fell in the plan's
  classes. Each class got the plan's change, with its timing report as the reason: the lanes'
  phase index a cycle ahead from their own counters, `hold` from the accumulator register and
  `slope_next` by a stride register, B0's add split at the rounding point, each bin's Re/Im sum
  registered, and the result queue's next record prepared a cycle ahead so that `res_ready` loads
  every register through one 2:1 select. They add 1,949 flops (15,002 in all), the sweep pipeline
  is twelve cycles, and the sweep overheads are 44 and 73 cycles.
- Layout. The SRAM clock gates are sinks of the clock tree while it is built, which took the
  port-register skew from 20.5 to under 10 ps; the scan chains are stitched gate by gate within
  each band, which removed about 1,100 hold buffers; the tree's skew limit is 55 ps; and global
  routing holds back 10% of M6 over the pilot memory, so the first global route ends with no
  overflow (release 1.1's ended one track over).

Figures of both grades against every target. The 1.1 GHz column is the whole run `signoff run
signoff/cde_1100.toml --record` (run `release_2_0_b`), and the 1.0 GHz column the whole run
`signoff run signoff/cde.toml --record` on the same layout, built by `make final views handoff`
at commit 07fdc10. Both ended **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels,
faults and record not applicable), and their figures are in `runs/signoff.csv`.

| Target (hand-off sheet) | Required | 1.1 GHz grade | 1.0 GHz grade |
|---|---|---|---|
| Core clock at SS with OCV | 0.909 ns / 1.0 ns | setup +21.7 ps SS, hold +9.8 ps FF, both modes | setup +112.7 ps SS, hold +9.8 ps FF, both modes |
| Crossing and reset bounds | one core period | 909 ps (10 ns in shift) | 1,000 ps (10 ns in shift) |
| Power (TT, workload) | at most 71.5 / 65 mW | 68.69 mW (estimate) | 63.06 mW (estimate) |
| Static IR drop per rail | at most 3% | VDD 1.78%, VSS 1.97% (estimate) | VDD 1.63%, VSS 1.81% (estimate) |
| Port-register skew on `clk` at SS | 5% of the period or 30 ps | 4.8 ps (limit 45.5) | 4.8 ps (limit 50) |
| Clock slew at TT | at most 60 ps | 37.6 ps | 37.6 ps |
| Cells | about 50,000 (ceiling 100,000) | 51,460 after synthesis | the same netlist |
| Outline | release 1.2's slot | 238.68 x 120.15 um, 1.99:1; abstract equal to release 1.2's (`make abstract`) | the same layout |
| SLVT share | at most 35% | 11.2% | the same layout |
| Slice registers | within 1 um of site | every scripted register (`make slice_sites`) | the same layout |
| Signal layers | M1 to M7 | M2 to M7, DRC 0 | the same layout |
| Global routing | no overflow | 0 at the first global route; detailed routing clean | the same layout |
| CD / DGD sweep overhead | at most 116 cycles | 44 / 73 (bench at 0.909 ns) | 44 / 73 (bench at 1.0 ns) |
| Bit-exact records | match the model | every run on RTL and netlists | every run on RTL and netlists |

Other figures of the 1.1 GHz run: cell area 10,236 um2, wire length 530,077 um, 61,520 timed
endpoints, coverage lines 99.8% and branches 98.8%, mutants 30 of 30 and 18 of 20 with the extra
benches, and by the main bench alone 29 of 30 and 18 of 20, which is what binds at a release.
Mutant 6 (a capture memory address bit inverted at every access) is caught only by the clock
check, as mutant 5 was in release 1.1. Control mutants 103 (a bit of the result queue's
reservation count) and 110 (the strip's `late_x_q` loading on every edge) survive; `make proof` proves that 103 changes no output of the sequencer and result queue, and 110 is argued, not proven, to change no output (see Known weaknesses).

The project's own checks (`make checks`: scan shift through all nine chains, the four-state reset
check, SLVT share, slice sites and the abstract against release 1.2's) pass on the layout, as do
the floorplan check (`make check`), the equivalence tool's proof of the stitched netlist
(`make equiv`), the result port's ready patterns (`make ready`), the clock check and its gate
mutants (`make clocks gate-mutants`), the REVISION read (`make revision`, 2), the proofs (`make
proof`) and the bench's runs from a random start state (`make sim SIM_ARGS=...`). `make
checks-bad` sees each own check fail on a bad input.

Release 2.0 is commit 4c2956a (tag `v2.0`, local). A clean checkout of it ran `make signoff`,
which built the layout once, byte for byte the one of the figures above, and ended **SIGNOFF
PASS** on both configurations (30 checks passed each, both records equal to `runs/signoff.csv`)
with every own check passing, and `signoff run signoff/cde_1100.toml --release` passed on the
same build (`runs/release_2_0.rst`). Commits after 4c2956a write the ready patterns' two mutants
again for the new result queue, so that `make checks-bad` sees the ready patterns fail again, and
change records and documents, so the design, the layout and the sign-off's inputs are those of
the release. No item is pending, and the weaknesses under Status stand. Releases 1.0, 1.1 and 1.2
stay buildable from their commits.

## Release 1.2

Release 1.2 added the equal-peak flag (bit 28 of each best record) and the REVISION register
(0x14, reading 1) to release 1.1 as a functional ECO on release 1.1's routed database: 74 cells
added, none moved or removed, and 175 nets rerouted, with setup +37.4 ps at SS, hold +9.8 ps at FF
and 59.3 mW at 1.0 GHz. It is commit 1a9a9e4 (tag `v1.2`). A clean checkout of it runs
`make signoff`, which rebuilds release 1.1, applies the ECO from its patches and signs off both
(`runs/release_1_2.rst`, `runs/eco_equal.rst`, `runs/eco_cases.rst`). Its abstract is kept in
`views/release_1_2/cde.lef` as the reference of the slot. Release 2.0 has the same function and
reads 2 in REVISION.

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
figures against every target are in `runs/signoff_03.rst`, which that run reproduced exactly. Commits after f09cbb3 add the gate-open proofs to `make proof` and CI and change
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

## Status

Release 2.4 (commit 143ce9a) is signed off at both grades with the figures of its section above, from the whole
runs `rev2_1100_a` (1.1 GHz) and `rev2_1000_a` (1.0 GHz) on the revision's layout built at commit
670748f from release 2.3's layout, which the build holds to release 2.3's final DEF and netlist by
their hashes. Release 2.3 (commit 14ef008) is signed off with the figures of its section, from the
whole runs `rev1_1100_a` and `rev1_1000_a` on its layout built at commit 731fcef. Release 2.2's own figures are those of the whole runs `release_2_2_a` and
`release_2_2_a_1000` on the layout built at commit d9de874. No item is pending.

### Closed

- Every check of the sign-off command, in both modes at SS, TT and FF, at 1.1 GHz against the
  1.1 GHz limits and at 1.0 GHz against the 1.0 GHz ones, on one layout, with the outline, power
  and cell-area goals of release 2.1, which release 2.2 keeps.
- RTL with every unit, the seven macros, 23 clock gates and the revision wrapper, the locked bench of 12 runs (at
  0.909 ns and 1.0 ns), a clock check of every clock gate by instance name, the result port's
  ready patterns with a room and offer checker in the result unit, a REVISION bench, the
  late-handshake runs (a start of three runs whose ring is held in reset so that the sequencer
  waits at run 1's end while run 2's strip ends, at five release offsets), 11 model-derived cases,
  mutants and coverage as above.
- The 1.1 GHz grade's RTL changes, each measured for slack by class and power
  (`runs/speed_grade.rst`), the layout changes for the clock tree, hold and routing, and release
  2.1's reverts, hold gates and insertion-delay tuning (`runs/power_recovery_2_1.rst`).
- Layout to GDS with scan (8 chains on `clk`, 1 on `ring_clk`), 874 spare cells in 58 groups, the
  revision code's tie pairs, clock trees, routing, fill and an ECO stage, with no global-route
  overflow, and the spare check (`make spares`).
- Metal revision 2 (release 2.4): the start request to the core gated with the ring's
  synchronised reset from one spare AO22 and REVISION 0x0024, on release 2.3's layout, with its own
  sign-off configurations at both grades (frozen base: no cell added, removed, resized or moved, 8
  nets rerouted) and the ring reset bench on its copy and netlist at both periods.
- Metal revision 1 (release 2.3): the ABORT rule from eight spares of the ring node and REVISION
  0x0014 in the metal layers alone, by a scripted stage that finds each spare, clock leaf and chain
  member by query, routes only the touched nets and writes the revision's chain record; its own
  sign-off configurations at both grades with a frozen base (no cell added, removed, resized or
  moved, 21 nets rerouted), the ABORT bench, the ABORT proof and the mutants of the new logic.
- Hand-off views (`make views`): GDS, abstract, netlist, SPEF and timing models at SS and FF, and
  the constraints of both modes for each grade. The abstract and the models are committed in
  `views/` and held equal to the build by sign-off, and the abstract is held to release 1.2's by
  `make abstract`, and the insertion delays to release 2.0's by `make insertion`. The integration
  notes give each grade's budgets, power, drop and margins, insertion delays and the slot's
  compatibility with releases 1.2 and 2.0.

### Open

No item is pending in `signoff/pending`.

### Known weaknesses

- Power binds at 1.0 GHz: 58.60 mW against 60.0 mW leaves 1.40 mW, and the workload power of
  one netlist moved by 0.18 mW between two layouts in release 2.1's runs.
- Setup slack at 1.1 GHz is 27.7 ps at SS, 6.4 ps below release 2.1's on a new placement. One
  netlist placed twice ended up to 10 ps apart in a class.
- The port-register skew on `clk` is 9.8 ps at FF (`u_capture.stage_data[0]`, late) and 7.2 ps at
  SS, just under release 2.1's 9.9 ps and far inside the 45.5 ps limit. No correction was tried.
- Metal revisions 1 and 2 used 9 spares of the ring node's groups; no change has yet used a grid
  group, a BUFx4 or a spare of another unit. The spare check bounds a unit by the box of its named cells and
  measures the reach to each group's centre.
  The sequencer spreads over 190 um, so its two control groups stand 67 um apart. Each group's
  TIEHI drives nothing and stays only by `dont_touch`.
- Releases 2.2 and 2.3 can start a run with the ring's reset defaults when a ring reset meets a
  start that is pending as the core leaves its 64-cycle pause after a core reset (about 3 ns in
  every 10 ns of the release of `rst_n`). Release 2.4 mends it; blocks of the older releases keep
  it, and their firmware should not reset the ring while a start is pending.
- Release 2.4's request rule rests on the ring clock being slower than five core periods plus the
  crossing's bound (10 ns against at most 5.0 ns). The ring reset bench runs netlists without
  delays, has no metastability, starts of one run, one case and a ring reset 1 ns after a ring
  edge, and the one-cycle pulse of a START accepted as the ring's reset asserts is argued, not
  simulated.
- Metal revision 2's change list names two generated cells of release 2.3's netlist (`_089822_`
  by name, and the pins of the reset synchroniser and PENDING), which hold only on that layout,
  and the build holds it to the hashes of release 2.3's final DEF and netlist. Its AO22 forms an
  OR2 with its inputs in pairs, since the spares have no OR2.
- `make checks-bad` still tries the metal checks' bad records on metal revision 1's layout, and
  the ABORT restart and ABORT mutant bad inputs on metal revision 1's copy.
- Release 2.3's ABORT can be set although the records were copied: when a ring reset ends with
  the last request pending and the ring sees busy fall within two ring cycles, and when the
  synchronisers of the request and busy resolve a ring cycle apart in opposite directions (the
  specification's order table). The interface tells firmware to restart, or to compare COPIES.
- The ABORT proof rests on two constraints on the synchronised levels (the final level falls only
  where busy was low two cycles before, and rises only where the request was low two cycles
  before), argued from the sequencer and not proved, and starts from a ring reset. Two mutants of
  the new logic are equivalent only under them, and both benches miss them.
- The ABORT bench has no metastability and runs netlists without delays. Its restart part infers
  the overlap of the new busy with the acknowledge from STATUS reads and three stated facts of the
  synchronisers, and shows it at one of its three START delays. Its one-cycle ring resets are
  shorter than the interface's four-cycle minimum, since nothing longer fits between the copy and
  the fall of busy. It places its resets from the edge on which the last record is taken, which
  the specification does not state.
- The metal-change stage keeps the wires of touched nets that only gain a pin and reroutes only
  those that lost one, since rerouting every touched net moved two untouched neighbours. It rests
  on the router continuing from the wires in place, and is backed by the wiring check, LVS and
  sign-off's routing check. The change list names four cells of release 2.2's netlist by their
  generated names (`rebuffer2349`, `_089908_`, `_054764_`, `_089909_`), which hold only on that
  layout, and the build holds it to its hashes.
- The revision's DRC run reported 39,442 unjudged stock markers against release 2.2's 39,437; the
  five were not traced to a net.
- `make signoff` signs off metal revision 2; release 2.3 runs under `make signoff
  METAL_CHANGE=rev1` and release 2.2 under `make signoff-base`, and the build holds each start to
  the hashes of its final DEF and netlist rather than by a sign-off of it.
- The main bench never reads REVISION, so a mutant of the revision wrapper would be caught only by
  the REVISION bench, an extra bench that does not count at a release. No such mutant was drawn.
- The peak search's gate-open proof took 369 to 482 s on this machine, against about 180 s
  before, so its PDR limit is now 900 s; a loaded CI machine could still run it out of time.
- The insertion-delay tuning uses what routing takes off the estimate after the tree, measured on
  three layouts (within 1.2 ps of each other). A layout that departs further from those could miss
  the 4 ps band, which `make insertion` would then show.
- The tightest global-routing area, over the pilot memory's west edge where M6 is the only
  horizontal layer, is at 119% of what detailed routing can fill. It routed clean, but an RTL
  change could bring overflow back there.
- Sign-off lists control mutants 104 (a bit of the result-queue reservation count; 103 in
  release 2.0) and 111 (the strip's `late_x_q` loading on every edge; 110 in release 2.0) as
  survivors, since its own prover gives up. Below they keep release 2.0's numbers, as the patch
  files do. `make proof` proves that 103 changes no output of the sequencer and result
  queue, from a start of zeros with their other inputs free. It also proves that 110 changes no output
  of the strip that the block reads, given that the lag code changes only while the strip is idle.
  That rule is checked in the main bench's 12 runs (`make lag-check`), not proven: PDR did not
  close it on the sequencer and the strip in 600 s. Between runs the mutant's `late_x_q` can take
  other values, since the rounding stage keeps loading after the last bin, and they reach
  `bank_data` on edges without a bank write (see "Strip mutant proof" in the test notes).
- Mutant 5 of the all-module draw (a capture memory address bit inverted at every access, which
  only moves words within the memory), control mutant 96 (a lane hold gate's enable held high),
  the stuck-open mutants of the clock gates and a lane-group
  enable held high are caught only by the clock check, an extra bench, since they change no
  output. The clock check reads only the gate cells, the SRAM macros' pins and the ports, does not
  run in shift mode, and has no delays, so glitches on the gated clocks are not seen. The strip's
  gate is not proven. The bench never resets the core inside a hold gate's window, so that rule
  was checked only on changed copies of the bench.
- The ready patterns' checker holds `queue_room` to a rule stricter than the block needs, so the
  proved-equivalent mutant 103 fails every ready run, and its hold lengths are tuned to the
  present sweep lengths, so a pipeline change can make a pattern miss its own goal and fail.
- The main bench's runs finish each done handshake well before the next strip ends, so they never
  make the sequencer hold a strip that ended while it waited. The late-handshake runs do, with a
  ring reset held across the ends of runs 0 and 1 (the test notes, "Late handshake runs"). They run
  on the RTL and, in sign-off, on mutant netlists, not on the synthesized or layout netlist, and
  their release offsets were placed with a probe of the strip's end on this RTL at the default
  seed, so a change of the strip's or the handshake's latency can move them all to one side.
- REVISION does not tell the speed grades apart, since they share one design.
- Each SRAM is clocked one gate delay after the registers (39 to 49 ps at SS), since its clock
  gate is a sink of the tree. Setup at the SRAM inputs keeps at least 232 ps at SS.
- Power and drop are estimates, since the SRAMs have typical-only Liberty and the hand-off sheet's
  figures (scaled with the clock at 1.1 GHz).
- The slow and fast SPEF come from one extraction, since the platform has one set of RC rules, so
  the fast corner is not timed with minimum wire RC.
- Sign-off's `rtl` check compares the final netlist with the RTL by proof for all but 375 of its
  40,808 compare points (bits of the lanes' phase registers among them), which rest on 20,000
  random cycles; release 2.1's layout left 45, and the stitched netlist of this release 55. The
  equivalence tool proves the stitched netlist equal to the RTL in full (`make equiv`).
- Sign-off's DRC deck ran on 63 of the die's 312 windows, and 39,437 markers in 15 rules that
  stock blocks break too were not judged.

## RTL freeze

The RTL is frozen at commit 4548790, and the outline was sized from it. Five later changes are
described in the specification's "RTL freeze", "Release 2.0", "Release 2.1" and "Release 2.2" sections: the assertions that
synthesis does not read (`runs/reset_assertions.rst`), the clock gates of release 1.1, whose
reason is the power report of release 1.0 (`runs/power_recovery.rst`), and release 2.0, which takes
release 1.2's patches into the RTL and adds the 1.1 GHz grade's pipeline registers, each with its
timing report as the reason (`runs/speed_grade.rst`), and release 2.1, which takes two of those
stages back and gates the lanes' hold registers, with the class tables and power breakdown as the
reason (`runs/power_recovery_2_1.rst`), and release 2.2, which moves REVISION into a wrapper of
its own with a base and a metal field, since a constant folded into the read multiplexer could
not be changed in the metal layers (`runs/spares_2_2.rst`). A later RTL change needs a reason from a
report, a review or a failing test, recorded in its commit message and in `runs/`.

## Using the repository

You need the ASAP7 kit and OpenROAD-flow-scripts (`PDK_ROOT`, `FLOW_HOME`), Verilator, KLayout,
the machine's `signoff` command (the project's sign-off, required), and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which tool runs each step.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: model tests, generated cases, both grades' design files, metal revision 2's patched copy, and on it sign-off of design, bench (the ABORT and ring reset benches among the extra benches), coverage and mutants at 1.1 GHz, the clock check, the ready patterns, the REVISION read (0x0024), the ABORT bench, the ring reset bench and the late-handshake runs, and those runs on a faulty sequencer, which must fail; the gate mutants; on release 2.2's `rtl/` the flow through placement with the spares, the floorplan check, equivalence and an early sign-off; and the proofs (the ABORT proof included) in the background, in about 15 minutes (921 s on commit 5bfc7d0, on a machine shared with a whole sign-off) |
| `make place` | Synthesis to stitched global placement, with the placed timing and density report |
| `make final` | Clock trees, routing, ECO, fill, GDS and the layout picture |
| `make views` | Hand-off views: GDS, LEF, netlist, SPEF and Liberty at SS and FF, and SDC of both modes for each grade |
| `make handoff` | Copies the LEF and the two Liberty models into `views/`, which sign-off compares with the built ones |
| `make view-timing` | Times each Liberty model in a wrapper beside the layout's own port timing, outside CI |
| `make signoff` | From a clean checkout: release 2.2's layout, held to the hashes of its final DEF and netlist, metal revision 1 on it, held to the hashes of release 2.3, metal revision 2 on that, its views, sign-off of the revision at 1.1 GHz and at 1.0 GHz, and every own check on the revision (`make rev-checks`). `METAL_CHANGE=rev1` does the same for release 2.3 |
| `make signoff-base` | Release 2.2's own layout and views, its sign-off at both grades and the project's checks on it (`make checks`) |
| `make rev-views`, `make rev-handoff` | The revision's views in `build/NAME/views`, and its abstract and models copied into `views/NAME/` |
| `make rev-checks` | Every own check on the revision: `make metal-checks`, the four-state reset check on the patched copy, SLVT share, slice sites, abstract, insertion delays, the ABORT and REVISION benches on its netlist at both periods, the ABORT proof, the REVISION read, ABORT bench, clock check, ready patterns and late-handshake runs on the patched copy, `make abort-mutants`, and for metal revision 2 the ring reset bench on its copy and netlist at both periods |
| `make abort` | The ABORT bench on the patched copy's RTL, or on `ABORT_RTL` or `ABORT_NETLIST`, with plusargs from `ABORT_ARGS` |
| `make ring-reset` | The ring reset bench on metal revision 2's patched copy, or on `RING_RESET_RTL` or `RING_RESET_NETLIST`, with plusargs from `RING_RESET_ARGS` |
| `make late-handshake` | The main bench's five late-handshake runs on the RTL, or on `LATE_RTL`, with plusargs from `LATE_ARGS` and the strip probe with `LATE_PROBE=1`; `make rev-late-handshake` runs them on the revision's patched copy |
| `make late-handshake-fault` | The same runs on a copy whose sequencer loses a strip that ends while it waits, passing only if a run fails with run 2's records missing |
| `make checks` | The project's own checks of the targets that sign-off does not measure, the abstract against release 1.2's included |
| `make spares` | The spare check on the routed layout: counts by kind, group and unit, ties, open outputs, control groups in their units, reach and each control unit's capacity |
| `make metal-src`, `make metal-synth` | A metal change's patched copy of the RTL (`eco/NAME.patch`, `METAL_CHANGE=NAME`, default `rev2`) and its synthesis, the change's equivalence reference |
| `make metal-dry` | The metal change's rows checked and its connections made without routing, with the touched nets listed (the `nets_rerouted` bound) in `build/NAME/layout/metal_dry.log` |
| `make metal-layout` | The metal change (`eco/NAME.tsv`) on a copy of the final database of the release before it, with its touched nets routed, DEF, netlist, SPEF, GDS, the change's chain record (`chains.tsv`), its used spares (`spares_used.tsv`) and a picture with a close-up of them in `build/NAME/layout` |
| `make metal-checks` | The scan shift, floorplan and spare checks on a metal change's netlist and layout, with its chain record and used spares |
| `make checks-bad` | Each own check on a bad input made from the latest layout, passing only if every check fails |
| `make grades` | Holds `design_1100.json` equal to `design.json` but for the core period |
| `make abstract` | Holds the built abstract to release 1.2's: size, and every pin's name, layer and shapes |
| `make insertion` | Holds the registers' mean clock arrival at SS and FF within 4 ps of release 2.0's, from `make clock-report` |
| `make slack-classes` | Setup endpoints of a stage (`CLASS_STAGE`) by class, at SS |
| `make equiv` | Equivalence of the stitched netlist with the RTL |
| `make sim` | The bench's runs on the RTL in the simulator, with `SIM_ARGS` for a random start state |
| `make ready` | The result port's ready patterns in the simulator (`READY_PATCH` for a patched RTL) |
| `make revision` | The REVISION bench on the RTL, or on `REVISION_NETLIST`, with plusargs from `REVISION_ARGS` |
| `make proof` | The proofs that the clock gates of the result queue, the peak search and the lane hold registers, held open, and the result-queue and strip mutants (104 and 111 of release 2.1's draw) change no output, the lag check of the strip proof's input protocol, and the ABORT proof |
| `make proof-abort` | Proves that the metal revision's ring node sets ABORT at the fall of busy exactly when the final level was not noted or no copy was made while it was high |
| `make abort-mutants` | Runs the main bench, the ABORT bench and the ABORT proof on each mutant of metal revision 1's ABORT logic in the revision's copy, passing only if every mutant is caught by a bench or proved equivalent under the proof's constraints |
| `make lag-check` | Checks in every run of the main bench that a new lag code finds the strip idle |
| `make clock-report` | Clock tree cells, insertion delay at the SRAMs and port registers, and the slack at the SRAM inputs, at SS and FF |
| `make port-skew` | Each port register's clock arrival at SS against the mean of all registers, with the gate, depth and clock path behind it |
| `make power-shares`, `make power-breakdown` | The share of the workload's cycles on which each gated unit and SRAM is enabled, and power by class and unit from a sign-off folder (`RELEASE_SIGNOFF`) |
| `make clocks` | The clock check of every clock gate on the RTL, with the runs of its sign-off bench |
| `make gate-mutants` | The clock check on each stuck-open gate mutant, passing only if every one is caught |

`build/` holds every result and is never committed. Each stage saves a database and reruns only
when the content of its inputs changes.

## Documents

- *Clevedon-CDE specification*: data path, pipeline, sizing, control, crossings, resets, test,
  clocking, floorplan, power, releases 2.0 to 2.4, the spare groups, the rules for a metal change,
  metal revision 1's ABORT rule and metal revision 2's request rule.
- *Clevedon-CDE interface*: ports, ring registers, frame and record formats, resets and conflicts.
- *Clevedon-CDE design review*: the review findings and the runs that cover them.
- *Clevedon-CDE integration notes*: abstract, power, clocks, port timing of both grades, resets,
  ring, scan, REVISION, spare cells and views, for placing the block in the DSP.

All four are in `doc/`. The committed abstract and timing models are in `views/` (release 2.2),
`views/rev1/` (release 2.3) and `views/rev2/` (release 2.4), with release 1.2's abstract in
`views/release_1_2/`.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided something.
- `eco/`: metal changes, each a change list (`NAME.tsv`) and a patch to the RTL and model
  (`NAME.patch`, which holds the earlier revisions' changes too); `rev1` is metal revision 1
  (release 2.3) and `rev2` metal revision 2 (release 2.4). `release_2_2.sha256` and
  `release_2_3.sha256` hold the hashes of the final DEF and netlist that each change starts from.
- `signoff/`: the sign-off configurations of both grades of release 2.2 (`cde`, `cde_1100`) and
  of metal revisions 1 and 2 (`cde_rev1`, `cde_rev1_1100`, `cde_rev2`, `cde_rev2_1100`), their
  limits (with the derivative's locked limits, `cde_s` and `cde_s_1100`, kept for the lock check), the shared block, release and
  revision settings, the list of open items (`pending`, absent while none is open) and the own
  checks.
