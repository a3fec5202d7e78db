First whole sign-off of the nine-lane layout
============================================

Five whole runs of ``signoff run signoff/cde.toml --record`` were made on the nine-lane layout at
the frozen RTL, on 12 cores, each after a full rebuild with ``make final views``. The last, on
commit 4b2e346, ended ``SIGNOFF PASS cde: 28 passed``, with frozen, antenna, rebuilt, levels,
faults and record not applicable (the kit has no antenna rules, and nothing is frozen, rebuilt or
hardened below the block). Both modes (``func`` and ``shift``) were timed at SS, TT and FF.

Failing items by class
----------------------

================ ============ =====================================================================
Commit           Verdict      Failing items
================ ============ =====================================================================
1efaffd          FAIL         gatesim (final netlist, 10 of 11 runs), power and ir (need the
                              workload on the final netlist), mutants and record (open-item rows
                              under which nothing failed any more)
e157ca1          FAIL         lvs and drc: the GDS predated the grid change (make kept it)
bbe39a8          FAIL         ir: VSS drop 3.30% at the pilot memory
4b2e346          PASS         none
================ ============ =====================================================================

Function: the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bench run with a record check failed on the final netlist from every start, while the
synthesised netlist passed::

    fail final/test=workload,case=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
    workload run 0: CD best record 028208200000edf0 taken at core cycle 22808, expected 0113f120001011ee

The netlists of each layout stage were run through the same check. The floorplan and pin netlists
passed and the scan-swap netlist failed, although equivalence proved every flop's next state equal
with ``scan_en`` low. The bench drove the spectra port on the clock edge, and the simulator ran the
scan-swapped flops after that drive, so they took each beat one edge early. The bench now delays
every input by 100 ps and its monitors read the delayed copies. The RTL figures are unchanged, and
the final netlist passes all 12 runs from all four starts. Power and drop then ran.

Layout: stale GDS
~~~~~~~~~~~~~~~~~

After the grid change, LVS found 9,810 database shapes missing from the GDS and VDD shorted to
VSS. The GDS was the one from before the change: the files that the final stage writes beside its
database had make rules without a recipe, so make kept their old times. Those rules now have a
recipe, and the GDS, picture and views are remade with the database.

Power: static drop
~~~~~~~~~~~~~~~~~~

The first grid put VSS under the VDD bumps. With the straps in order, the drop read::

    fail drop/VSS: 3.2961 % (at most 3), 23.1 mV at u_pilot.u_macro (25.26, 100.512)

VDD read 2.68% at the same place. The pilot memory sits 45 um north of the nearest bump row, and
the current reached it along one 1.6 um M9 strap. Three 2 um straps of each rail now lie under each
bump column (2 um is the widest that M8 and M9 allow) and the M8 straps are 2 um wide.

===================================== ========== ==========
Figure                                1.6 um M9  3 x 2 um M9
===================================== ========== ==========
VDD drop (%)                          2.68       2.23
VSS drop (%)                          3.30       2.61
Setup slack at SS, sign-off (ps)      +32.8      +36.6
Hold slack at FF, sign-off (ps)       +8.4       +9.7
Power at TT on the workload (mW)      74.1       73.7
===================================== ========== ==========

Figures of the passing run
--------------------------

================================ ============================================================
Item                             Result
================================ ============================================================
Setup, SS                        +36.6 ps, ``u_seq.sweep_step[0]`` to lane 8's ``slope_next[19]``
Hold, FF                         +9.7 ps, within ``u_result.run_records`` (scan path)
Port-register skew, SS           11.7 ps on ``clk`` (limit 50), 6.9 ps on ``ring_clk``
Clock slew, TT                   36.4 ps (limit 60)
Static drop (estimate)           VDD 2.23%, VSS 2.61% (limit 3%)
Power, TT, workload (estimate)   73.7 mW, 39.0 mW of it in the SRAMs
Coverage                         lines 99.7%, branches 98.7%
Mutants                          29 of 30 over all modules, 19 of 20 in control
Cells after synthesis            51,602 (sign-off counts 51,511 without buffers and ties)
================================ ============================================================

Power and static drop are estimates, because the SRAMs' power rests on their typical-only
Liberty and the hand-off sheet's figure per instance, which sign-off adds up (20.0 and 19.0 mW).

Not checked or open
-------------------

The global route ends with 160 tracks of overflow against the adjusted capacity on 145 edges, all
with free tracks (the tightest spot is under the spectra pins at 112%), and detailed routing ends
clean. The two SPEF files are one extraction, since the kit's platform has one set of RC rules,
so the fast corner's wires are not minimum RC. The planned cell count that sign-off reads is
100,000 against the hand-off sheet's 50,000 (see ``signoff/pending``).
