Clevedon-CDE design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and a second set of cases was worked through the plan later. Each finding below
has a failing case, the fix that the specification now carries, and the test or run that
covers it. A run named here that has not been made yet is marked *planned*. Rows M1 and M2
come from mutants that survived every bench run in sign-off's mutants check. Rows P1 to P7
come from the review of the power recovery of release 1.1, made before its RTL was written.
Rows E1 to E4 come from the review of the ECO of release 1.2, made before its patches were
written, row E5 from release 1.1's netlist, read before the ECO's layout, and row E6 from
changed copies of the patched RTL run through the ECO's bench. Since release 2.0 the ECO's cases
are ordinary cases (``ties_eq`` and ``lastbins_eq`` are ``ties`` and ``lastbins``, ``peaks_eq``
is ``peaks`` and ``alias_eq`` is ``alias``). Rows G1 to G3 come from the review of the 1.1 GHz
speed grade of release 2.0, made before its RTL changes. Rows V1 to V5 come from the review of
release 2.1's power recovery, made before its RTL and layout changes, and rows W1 to W6 from the
review of release 2.2's spare cells and revision code, made before its layout. Rows K1 to K6 come
from the review of metal revision 1 of release 2.2 (release 2.3), made before its design work by
reading the ring node, the interface's completion and reset sections, the metal-change stage, the
scan stitch and checks and the main bench's reset cases. Rows L1 to L4 come from the analysis of
metal revision 2 (release 2.4), made before its layout by reading the sequencer's accept, the ring
node's resets, the crossings and their sign-off entries, and from its first two layout attempts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Hold registers shifted from lane 0 eastward reached the peak unit in reverse order
       within a pass, so a tie between h = 3 and h = 5 reported 5, and a best at h = 8 got
       the neighbours 9 and 23.
     - Lane 0 sits beside the peak unit and shifts first, so hypotheses arrive in order.
       Hypotheses beyond the sweep are masked.
     - bench ``ties`` and ``bounds`` cases against the model
   * - R2
     - serious
     - C carries the dispersion slope as well as the delay. With pure CD at L = 8 the C
       peak lay 14,336 slope units outside a DGD sweep centred on zero.
     - The DGD sweep is centred on the CD winner.
     - bench ``cddgd`` case
   * - R3
     - serious
     - Busy and a done toggle on separate synchronisers could show busy falling first at
       a normal end, and a core reset made a false done edge.
     - Four-phase done request that a core reset cannot raise, busy falling 32 cycles
       after it, records held without reset.
     - bench core reset runs, mid-run and within 32 cycles of a run end
   * - R4
     - serious
     - A capture gate enabled by *armed* froze the write enable at 1, so word 255 was
       rewritten during the strip's reads, and a frozen input register spliced frames.
     - Port registers and the write enable and address are on the free clock. Only the
       write-data staging is gated.
     - bench frames streamed through the arming cycle and core reset during capture;
       port-register skew in sign-off ``clocks``
   * - R5
     - serious
     - A ring reset alone cleared the ring's record of an active run, so pilot writes after
       it were accepted while later runs of the start went on.
     - Writes are refused while a start is pending or the synchronised busy is high, and
       the busy synchroniser has no reset.
     - bench ring reset mid-run with a pilot write in the first cycle after it
   * - R6
     - serious
     - Headers and data flits differed only by position, so a ring reset between them made
       the node parse data as a header.
     - ``sop`` marks headers. After reset the node discards flits until a header and drops
       a header without its data flit.
     - bench ring reset between header and data flit, orphan flit run
   * - R7
     - serious
     - With one feed point per bump on a 50 um grid the static drop scaled to 3.0 to 3.3%,
       against 3%, and the cell power was underestimated.
     - Feed points under each 16 um pad, M9 pitch on the bump grid, wider M7 to M9 straps,
       grid sized for about 65 mW.
     - sign-off ``ir`` with the bump sources
   * - R8
     - serious
     - The lanes held two thirds of the flops in 76 um of width, a starting density of 62%
       there against 26% elsewhere.
     - Regions sized from their own cell area, lanes about 105 um wide.
     - placed density by region in runs/
   * - R9
     - minor
     - With two records queued, the DGD sweep found two free entries while the CD records
       were still in flight.
     - A sweep reserves two entries at its start.
     - bench ``res_ready`` held low across both sweeps
   * - R10
     - minor
     - Copying the accumulator at the last update lost the term of address 255.
     - The hold register takes the adder output.
     - bench ``lastbins`` case
   * - R11
     - minor
     - The pipeline table left out the SRAM's own cycle.
     - Ten cycles from bank address to accumulator update.
     - RTL assertion on the latency, active in every bench run
   * - R12
     - minor
     - The first outline gave 55% utilization, not 53%.
     - Outline about 230 x 115 um, fixed at RTL freeze from the measured area.
     - floorplan check in CI
   * - R13
     - minor
     - A 0.4 um north pin pitch was off the M5 track grid, and the result pins did not fit
       over the peak column.
     - 0.384 um pitch, result pins from x = 206 um.
     - floorplan check of pin sides and order in CI
   * - S1
     - serious
     - A core reset after the first run of a multi-run start was not flagged, since the
       ring had seen a done request.
     - The core raises a final level with the last run's request. ABORT is set when busy
       falls without its rise having been seen.
     - bench core reset after the first run of a three-run start
   * - S2
     - serious
     - In a multi-run start the ring's copy of the records can change between the 16 reads
       of one record set, mixing two runs.
     - STATUS.COPIES counts the copies. The host reads it before and after the records and
       repeats on a change.
     - bench COPIES check across a multi-run start
   * - S3
     - serious
     - A ring reset that outlasts the end of a run left the done request high, so the next
       run's completion was lost or its records mixed with the previous run's.
     - The core finishes one handshake before it changes the held records or raises the
       next request, and a start can wait there for the ring reset to end.
     - bench ``ring_reset`` run (ring reset across run 0's end) and ``handover`` run
       (ring resets across the ends of runs 0 and 1 of a three-run start)
   * - S4
     - serious
     - A short core reset during the start handshake let the core accept the same request
       again, while the ring flagged an abort.
     - After a core reset the start request is ignored for 64 cycles.
     - bench core reset a few cycles after the START write
   * - M1
     - minor
     - Mutant 11 held the enable of lane group 1's clock gate at 1. Every record stayed right,
       since a pass loads the accumulators at its first term, so only power showed it.
     - The lane groups share one enable, and the specification gives the edges on which the
       lane clocks pulse and where they stand still.
     - bench clock check of every gate, run with ``workload``, ``bounds`` with gaps, ``stall``,
       ``busy`` and ``core_reset``
   * - M2
     - minor
     - Mutant 104 (105 in the draw of release 1.1) held bit 1 of the reservation sum at 0, so
       the result queue never counts reserved entries.
     - No change. The sequencer tests for room only while nothing is reserved, so no output
       of the block differs.
     - proof of the sequencer and result queue against the mutant (``make proof``)
   * - P1
     - serious
     - An ICGx1 on a 25 fF SRAM clock pin gives about a 330 ps edge and 167 ps of delay at SS,
       so the macros would fail clock slew and be clocked about 60 ps late at FF, which takes
       the hold of their input pins below zero.
     - Each SRAM gate is an ICGx8DC, placed beside the macro's clock pin and fed where the
       macro's leaf buffer was, so latency and edge rate stay as before. Since release 2.0 the
       gate is a sink of the clock tree while it is built, so the macro is clocked one gate
       delay after the registers.
     - sign-off clock slew (39.0 ps at TT) and hold at FF (+9.5 ps), and ``make clock-report``
       on both layouts: SRAM clock latency and the slack at the SRAM inputs
       (``runs/power_recovery.rst``). Release 2.0: clock slew 37.6 ps, hold +9.8 ps, SRAM
       inputs keep at least 76 ps of hold at SS and 14.7 ps at FF (``make clock-report``)
   * - P2
     - serious
     - A unit enable that covers only the edges of work stops one edge early, so ``done`` of
       the peak search stays high and the queue fills every cycle, or bank 3 keeps writing and
       the run hangs.
     - Each unit's enable covers every edge on which one of its registers changes, the
       clearing edges of its strobes included, and the specification gives each gate's edges.
     - every bench run on RTL, synthesized and final netlists, and the clock check's pulse
       counts of each gate
   * - P3
     - serious
     - A stuck-open gate changes no port, and the clock check is an extra bench, so new gate
       mutants could take the release's mutant bars below their limits.
     - Every gate is a power measure only, and the clock check covers every gate with exact
       counts. Sign-off's mutants check runs on the gated RTL before layout.
     - sign-off mutants on the gated RTL (30 of 30 and 19 of 20, and the same at the release,
       where only the main bench counts), ``make gate-mutants`` (each stuck-open gate caught by
       the clock check) and ``make proof`` (the result queue's and peak search's gates change no
       output)
   * - P4
     - serious
     - Separate lane-group enables save about 0.15 mW but break the rule that all groups
       pulse together, and a stopped group keeps its last valid, so lanes 4 to 8 could start
       the next CD sweep with the DGD slope.
     - Not done. The groups keep their shared enable.
     - clock check and the RTL assertions, as before
   * - P5
     - minor
     - The SRAM saving was first estimated at 7 mW, while the Liberty clock-pin energy gives
       about 8.4 mW.
     - The estimate follows the Liberty figures, and power and drop stay marked as estimates.
     - sign-off power before and after: SRAMs 39.0 to 29.2 mW (``runs/power_recovery.rst``)
   * - P6
     - minor
     - The power run's workload and mode sat in the project's configuration, so the activity
       that the goal is measured on could move.
     - The workload and mode are in the limits, and power is taken over the whole run.
     - sign-off lock check
   * - P7
     - minor
     - ``filled``, ``read_pointer`` and ``head_valid`` are reached by ``res_ready`` with about
       50 ps of setup slack at SS, and are port registers.
     - They stay on the free clock, outside the result queue's gate.
     - sign-off port-register skew (17.6 ps at SS, limit 50) and setup at SS (+37.4 ps)
   * - E1
     - serious
     - REVISION in PARAM bits 7:4 would make PARAM read 0x0019. The locked bench fails a run
       whose PARAM bits 15:4 are not 0, so every bench run, the clock check, the gate-level
       simulation, the mutants check's clean pass and the locked power run would fail on the
       ECO, and firmware that reads PARAM as the lane count would see 25.
     - REVISION is a read-only register of its own at 0x14, which release 1.1 reads as 0. The
       locked bench runs unchanged on the ECO, with cases that the patched model writes under
       names of their own, since the records of ``ties`` and ``lastbins`` change.
     - ECO sign-off ``bench`` and ``gatesim`` (run ``eco1_b``): the locked bench's 12 runs on the
       patched RTL, the patched RTL's synthesis and the ECO's final netlist with the ECO's cases;
       ``make revision`` on the patched RTL and the final netlist (REVISION 0001), an extra bench
       outside the release count (``runs/eco_cases.rst``)
   * - E2
     - serious
     - The change list carried bit 28 to the ring alone, through the run and held records. The
       next-state logic of the queue entries and the head register never saw it, so on a flat
       frame RECORD 0x21 read EQUAL 1 while ``res_data[28]`` stayed 0, and equivalence failed
       at the head register. That logic is reached by ``res_ready``, with about 50 ps of setup
       slack at SS.
     - Bit 28 of the queue entries and the head register is on the change list, the head
       register on the free clock. Setup and hold are repaired on every endpoint whose logic
       cone changed, and the ``res_ready`` budget is checked at SS and FF after the ECO.
     - ECO sign-off ``equiv``, ``rtl``, ``slack`` and ``constrained`` (run ``eco1_b``);
       ``make eco-port-budget``: ``res_ready`` setup +43.7 ps at SS, hold +12.1 ps at FF; the
       flat frame of ``peaks_eq`` in the ``stall`` run, which leaves an EQUAL 1 record in a queue
       entry, on the RTL and the netlists (``runs/eco_equal.rst``, ``runs/eco_cases.rst``)
   * - E3
     - serious
     - Both ends of every ``clk`` chain lie at the west edge beside the scan pins, so a new flop
       joined at the nearest end of a chain would sit about 200 um from its chain neighbours and
       load an old flop with a long wire that no repair sees. Ring flops could land on a ``clk``
       chain, and ``make signoff`` shifts release 1.1's chains only.
     - A new ``clk`` flop is spliced into the chain that passes nearest it, between that chain's
       nearest member and the next, and a ring flop into chain 8. The ECO writes its own chain
       record, and ``make signoff`` runs the project's own checks on the ECO's netlist, RTL and
       layout as well. After E5 no ring flop is added.
     - ``make eco-checks``: scan shift through all nine chains of the ECO netlist with its chain
       record (``equal`` in chain 5, 4.1 um from its neighbour, chains 1,570 to 1,571 flops);
       ECO sign-off slack in shift mode (run ``eco1_b``, ``runs/eco_equal.rst``)
   * - E4
     - serious
     - In ``ties`` the CD best (hypothesis 7) equals its right neighbour (8), a single peak
       midway between two hypotheses, yet the flag would read 1 and the compensator would
       discard a good estimate. The CD best of ``lastbins`` has the same pair.
     - EQUAL ignores the hypothesis just after a taken one (``right_pending`` high). RIGHT = MAG
       in the neighbours record already shows that tie.
     - the ECO bench on ``ties_eq`` (CD EQUAL 0, DGD EQUAL 1), ``peaks_eq`` run 1 (a best equal
       only to its right neighbour, EQUAL 0) and run 0 (flat frame, EQUAL 1), on the RTL and the
       netlists (``runs/eco_cases.rst``)
   * - E5
     - minor
     - The plan took bit 28 of the run and held records as constant 0, removed by synthesis, so
       the ECO would add about four flops in the result unit and two in the ring's copy of the
       records besides ``equal``. Release 1.1's netlist has all of them: the run records have no
       reset, so bit 28 is not constant before their first load, and the held records and the
       ring's copy take it from them. An ECO after the plan would have duplicated them, and the
       frozen check would have excepted six clock sinks too many.
     - The ECO adds ``equal`` alone, and changes the next-state logic of bit 28 of the queue
       entries, the head register and run records 0 and 2, and of bit 0 of the ring's output
       register. The frozen check's clock-tree exception names ``u_peak.equal`` only.
     - ``make synth`` and ``make eco-synth`` at commit ed270d5: 13,052 and 13,053 registers,
       ``u_peak.equal`` the only new name. ECO sign-off ``frozen`` (run ``eco1_b``): clock tree
       unchanged but for the one excepted sink, 74 cells added, none moved or removed
   * - E6
     - serious
     - A copy of the patched RTL that drops EQUAL from the queue entries alone passed all 12 runs.
       A best record waits in an entry only when ``res_ready`` is held low over a sweep's end,
       which only ``stall`` does, and on ``bounds`` every record has EQUAL 0.
     - The ECO's ``stall`` run uses ``peaks_eq``, whose flat frame leaves a DGD best record with
       EQUAL 1 in an entry.
     - the changed copies of ``runs/eco_cases.rst``: that copy now fails ``stall``
   * - G1
     - serious
     - One layout must meet 65 mW at 1.0 GHz and 71.5 mW at 1.1 GHz. With 59.3 mW measured at
       release 1.2, about 5.7 mW is left for every timing change. Two lane stages cut at the
       products (272 bits) and at the sums (144 bits) would add 3,744 flops, about 7.6 mW, and
       take the block to about 66.9 mW at 1.0 GHz before SLVT leakage and hold buffers.
     - The new stages together add at most about 2,000 flops, cut where the words are
       narrowest. Power at 909 ps is measured before the first RTL change and after each. The
       1.0 GHz limit is the binding one.
     - power check of both configurations before the first change (65.39 and 60.03 mW,
       ``runs/speed_grade.rst``), after each change, and at the release
   * - G2
     - minor
     - The lane's ``hold`` and ``slope_next`` registers take the accumulator's adder output
       through the hold-shift select, and neither planned stage is on that path, while the add
       with clear must stay single-cycle. A phase-index stage inside the twelve cycles would also
       leave no spare cycle for B0.
     - ``hold`` loads from the accumulator register in the cycle after the pass's last update,
       ``slope_next`` adds a precomputed LANES times step, and the phase index is computed a
       cycle earlier from its own counter, outside the twelve cycles.
     - placed and routed slack by class at 909 ps (``make slack-classes``,
       ``runs/speed_grade.rst``), and the bench's sweep overheads of at most 116 cycles
   * - G3
     - minor
     - The constraints bounded the ``clk`` and ``ring_clk`` crossings and the asynchronous
       resets with a fixed 1,000 ps, described as one core period. At 909 ps that is 1.1
       periods, and no sign-off check sees it.
     - Every bound stated as one core period is derived from the ``clk`` period of the mode
       (``constraints/cde_common.sdc``).
     - sign-off's constraints as read at 1.1 GHz show 909 ps bounds in the functional mode and
       10 ns in shift (``runs/speed_grade.rst``)
   * - V1
     - serious
     - The block's worst slack is set by classes that no candidate touches. By the block's WNS,
       taking B0's split out of release 2.0's speed-grade runs cost 13.9 ps (+21.1 against
       +35.0 ps), although B0's own class was better without it (21 endpoints, worst +56.0 ps,
       against 58 at +43.6 ps), and keeping it left about 60.5 to 60.8 mW against 60.0 mW.
     - Each stage is judged by its own class and the class it feeds at the final stage, over two
       placements of each variant, against the spread of the unchanged classes (strip, result
       queue) in the same runs. Within that spread the power and area goals decide.
     - class table of two placements (densities 0.62 and 0.64) of release 2.0, release 2.0
       without D, and without D and C (``runs/power_recovery_2_1.rst``)
   * - V2
     - serious
     - With +21.7 ps at 1.1 GHz and 10 ps of noise allowed per stage, two removals of 9 ps each
       would pass and leave +3.7 ps.
     - Removals are judged one at a time on the layout that holds the earlier ones, each kept
       only with at least +15 ps of setup at 1.1 GHz at sign-off, and the release layout meets
       the same floor.
     - sign-off setup at 1.1 GHz: +22.8 ps without D, +26.4 ps without D and C, and the release
       layout's whole run (``runs/power_recovery_2_1.rst``)
   * - V3
     - serious
     - The top balances its trees to the block's insertion delay within the 8 ps hold
       uncertainty. Taking out about 1,600 registers shrinks the tree towards release 1.2's
       296.4 ps from release 2.0's 316.2 ps, so a top balanced to release 2.0 would see the
       result port change about 11 ps early at FF.
     - Release 2.0 is the clock reference: the registers' mean arrival stays within 4 ps of 316.2
       and 184.2 ps on ``clk`` and 123.3 and 67.5 ps on ``ring_clk``. The tree stage sizes each
       root and its branches, or adds delay buffers ahead of the root, towards those figures.
     - ``make insertion``, in ``make checks`` and seen to fail in ``make checks-bad``; the first
       layout without C and D read 312.1/180.2 and 131.3/73.0 ps and failed it
   * - V4
     - minor
     - The reverts are estimated at 59.77 mW one way and 60.07 mW the other, so they alone do not
       reach 60.0 mW with a margin.
     - At least 0.5 mW more comes from the reverted design's power breakdown.
     - power breakdown before and after (``make power-breakdown``): the lanes' hold registers
       clocked through their own gates saved 0.72 mW; sign-off power of both grades
   * - V5
     - minor
     - The record's area figures were the flow's, while sign-off counts taps and fillers and read
       96.7 um2 more on release 2.0's layout, so the layout-only design was about 9,795 um2
       against the 9,800 um2 goal.
     - Area is budgeted and judged by sign-off's cell area.
     - sign-off cell area of each step (``runs/power_recovery_2_1.rst``) and of the release's
       whole runs
   * - W1
     - serious
     - Global placement holds the ring node and the peak search and result queue in exclusive
       regions. A spare connects only to its own ties, so no rule puts it in a region's group,
       and the next detailed placement pushes out every control group of those three units and
       the grid groups that fall in the regions. A ring cell by the west pins is then about 34 um
       from any spare.
     - A group whose sites lie inside a region joins that region's group. The spare check reports
       each control group's unit and holds it inside the unit's bounds and region.
     - ``make spares`` on the routed layout: 10 of 10 control groups inside their units, the ring
       node's in region ``ring`` and the result queue's and peak search's in ``peak_result``;
       every spare where the spare stage put it; fails in ``make checks-bad`` on a control group
       moved 60 um out of the sequencer
   * - W2
     - serious
     - The scan stitch stops on a spare flop whose clock pin is tied, the scan shift check counts
       every scan flop of the netlist against the chain record, and the floorplan check wants
       every scan flop on a chain, so all three fail with spares present.
     - The stitch, the scan shift check and the floorplan check leave out ``spare_*`` cells by
       name and count them against the 68 planned. The first trial runs ``make equiv`` on the
       stitched netlist and the floorplan check.
     - flow through placement with spares: ``make check``, ``make equiv`` (equivalent) and
       sign-off's logic and gate-level bench on the stitched netlist pass; nine chains of
       release 2.1's lengths (1,605 to 1,606 and 487); scan shift through all nine chains on
       the release layout (``make checks``)
   * - W3
     - serious
     - Release 1.2's peak-search change needed 46 cells with 28 XOR, AO32 and AO211. With two
       XOR-type cells a group, a peak cell has 6 to 8 within 20 um, and AO32 and AO211 are in no
       group.
     - Two control groups in each of the five control units, sized from release 1.2's cell list
       (8 XOR and XNOR, 6 NAND and NOR, AO32, AO211 and two flops a group). The specification
       states each unit's capacity by kind.
     - ``make spares``: counts by kind, group and unit against the specification's table (874
       spares in 58 groups) and each control unit's capacity on the routed layout (the peak
       search has 22 XOR-type cells within 25 um, so a change of release 1.2's size also takes
       the result queue's groups); fails in ``make checks-bad`` on an input moved to another
       group's tie
   * - W4
     - serious
     - A metal revision exists only in the layout, while the wrapper's RTL, the model and the
       synthesized reference read 0x04, so after bit 4 moves to its TIEHI the equivalence checks
       fail at ``ring_out_data[4]``, as on every later metal revision.
     - Every metal revision carries a patch in ``eco/`` to the wrapper's constant and to the
       model, and its reference is synthesized from the patched copy.
     - metal trial (``make metal-trial``, ``runs/metal_trial_1.rst``): equivalence and RTL checks
       pass against the patched copy and fail at ``ring_out_data[4]`` against the release's
   * - W5
     - minor
     - The trial started from the routed database, which comes before filler placement, and
       ``base_layers`` compares cells and fill alike, so a trial that fills fails on every
       filler, and one that does not fill does not give the release's masks.
     - The trial starts from a copy of the final database with its fill, which is also the
       frozen start (the final DEF).
     - metal trial: frozen base layers, placement, pins and outline held to the release's final
       DEF, no cell added, removed, resized or moved (``runs/metal_trial_1.rst``)
   * - W6
     - minor
     - A grid group takes 1.5 um2 at the kit's sizes, not 1.1, and a cell midway between four
       groups is 24.6 um from the nearest, not about 20.
     - Both figures are restated (about 107 um2 with the control groups and the revision ties,
       reach about 25 um), and grid groups over the data path go first if the area goal is at
       risk.
     - sign-off cell area of the release layout (9,668.6 um2 in sign-off's placement check, of
       which spares 106.1 um2); ``make spares`` reach 25.0 um (limit 30 um)
   * - K1
     - serious
     - The main bench's core reset four cycles after the last record drops busy within a ring
       cycle of the request. The ring copies and sees busy fall on one edge, and judges the fall
       on the next, before a register set from the acknowledge and final level has loaded, so
       ABORT would be set although COPIES moved. A core reset also cuts the acknowledge to one
       ring cycle.
     - ABORT's set term takes the register or the same cycle's evidence (the acknowledge or the
       rising request, with the final level), never the register alone, and the register's set
       wins over its clear. The specification's order table covers busy falling before, with and
       after the request's rise.
     - change's bench (core reset swept across the window at ring-cycle steps and sub-cycle
       phases, ABORT held to COPIES); main bench on the patched copy; proof on the ring node
   * - K2
     - serious
     - The used spare flop keeps its ``spare_`` name, so the scan shift check leaves it out and
       takes the ring chain as 487 flops with its old inversion, and the floorplan check's rule
       that every scan flop is on one chain fails on a ``spare_`` cell in a chain.
     - The metal change writes its own chain record, and the scan shift check, the floorplan
       check's chain rule and the spare check take the used spares from the change's record. The
       splice uses QN, and the ring chain becomes 488 flops without inversion.
     - scan shift through the nine chains of the revision's netlist; floorplan and spare checks
       on its layout
   * - K3
     - serious
     - With the revision in ``rtl/`` and the base built from a reversed patch, the placed-netlist
       proof and ``make equiv`` would fail at ``error_abort`` and ``ring_out_data[4]`` on every
       landing, and release 2.2's configurations would compare its layout with the revision.
     - ``rtl/`` stays release 2.2's, and ``eco/rev1.patch`` is applied to a copy whose design
       file the revision's configurations, benches and reference read.
     - CI (placed-netlist proof against ``rtl/``, benches on the patched copy); the revision's
       equiv and rtl checks
   * - K4
     - minor
     - The expected difference against release 2.2's reference named REVISION bit 4, but the ties
       are no registers, and the used flop has no partner in that reference.
     - The expected differences are taken from the check's own output.
     - revision run against release 2.2's reference (``runs/release_2_3.rst``)
   * - K5
     - minor
     - A ``nets_rerouted`` bound fixed once fails if the splice needs a hold buffer or routing
       touches a net the list did not name.
     - One revision of the change list after the first timing run, with the bound fixed again
       before the next run, both recorded.
     - run record of the revision (``runs/release_2_3.rst``)
   * - K6
     - minor
     - A ring reset that ends while the last request is still pending, shortly before the ring
       sees busy fall, sets ABORT by the new term, and the copy follows a cycle or two later.
     - The specification's case table states this outcome, and the interface's firmware notes
       say that COPIES can move with ABORT set.
     - change's bench, ring-reset cases
   * - L1
     - serious
     - After a core reset the sequencer accepts on the 68th ``clk`` edge, whatever the ring does. A
       ring reset that resets the configuration and PENDING on one ring edge within the request
       synchroniser's three cycles before that edge starts a run with lag code 3 and zero starts
       and steps, and its records are copied with ABORT clear.
     - The request to the core is PENDING gated with the ring's synchronised reset, which is high
       for the ring cycle before any ring register takes its default. The core's last accept
       comes within five core periods of the request's fall, well inside the 10 ns ring cycle.
     - ring-reset bench (START written in core reset, ``rst_n`` release swept in sub-cycle steps
       against a ring reset, both periods, RTL and final netlist); crossings check
   * - L2
     - serious
     - Resetting PENDING from the reset synchroniser's first stage gives the same order, but the
       first stage then feeds a second flip-flop, which can resolve a metastable level apart from
       the second stage, and sign-off's crossing check fails it.
     - The gate takes the synchroniser's output, ``rst``, and leaves PENDING and the first stage as
       they were.
     - sign-off crossings check on the revision's netlist
   * - L3
     - minor
     - A START accepted on the edge on which the synchronised reset rises sets PENDING for one
       cycle, and the gated request can pulse for a gate delay into the core's synchroniser.
     - The specification states the pulse. If the core samples it, it accepts within 5T with the
       configuration just written, an outcome that the interface allows.
     - argued in the specification; not simulated with delays
   * - L4
     - minor
     - A new NOR2 driving a new 65 um net to the core's request stage made the router move two
       untouched nets, which the metal-change stage refuses.
     - The spare gate drives the existing inverter beside PENDING, so the long request net keeps
       its wires and only short ring-node nets change. The inverter's other load, PENDING's next
       state, takes the gated level in a term that already holds the reset.
     - metal-change stage (no untouched net moved), equivalence with the patched copy's synthesis
