ECO cases and the REVISION bench
================================

Release 1.2 sets EQUAL in bit 28 of the best record and adds the REVISION register at 0x14. The
model and the case generator were changed by ``eco/model.patch`` and ``eco/cases.patch``, from the
specification's rule, and the ECO's cases were written by ``make eco-cases`` (see the test notes,
section "ECO cases"). Every run below is on commit 0ad6991, the patched RTL being ``make eco-src``'s
copy with ``eco/rtl.patch`` applied.

Bench on the patched RTL
------------------------

``signoff run signoff/cde_eco1.toml --only lock,design,bench`` passed with 16 of 16 bench items,
all 12 entries of ``eco/design.json`` ending with ``BENCH PASS``, in 4.9 s of simulation. The
sweep figures are those of release 1.1 (CD sweep 14,633 cycles, DGD sweep 2,115). The patched
model gives every release case but ``ties`` and ``lastbins`` the records of release 1.1.
``saturate`` and ``cddgd`` passed on the patched RTL, and release 1.1's ``ties`` and ``lastbins``
failed there, as they must::

    BENCH FAIL ties run 0: DGD best record 8003ff801000cf2a taken at core cycle 49242, expected 8003ff800000cf2a
    BENCH FAIL lastbins run 0: CD best record 0018562490003b18 taken at core cycle 22808, expected 0018562480003b18

The ECO cases on release 1.1's RTL
----------------------------------

Each ECO case was run in the simulator on release 1.1's RTL as ``make sim`` does, with ``+test=cases
+case=NAME``. The bench stops at the first wrong record, so every run of a case was also given
alone, as a one-run case written to ``build/`` with its RUN fields set to 0. The same one-run cases
passed on the patched RTL.

=============== === ========= ========= ============================================================
Case            Run CD EQUAL  DGD EQUAL Release 1.1's RTL
=============== === ========= ========= ============================================================
``ties_eq``     0   0         1         fails, DGD best ``8003ff800000cf2a``, expected ``...801000cf2a``
``lastbins_eq`` 0   1         1         fails, CD best ``0018562480003b18``, expected ``...90003b18``
``peaks_eq``    0   1         1         fails, CD best ``00006f8000000000``, expected ``...8010000000``
``peaks_eq``    1   0         0         passes
``peaks_eq``    2   0         0         passes
``peaks_eq``    3   1         0         fails, CD best ``024591800008a328``, expected ``...801008a328``
``peaks_eq``    4   0         0         passes
``alias_eq``    0   1         0         fails, CD best ``015a92000002a7fd``, expected ``...001002a7fd``
=============== === ========= ========= ============================================================

Runs 1, 2 and 4 of ``peaks_eq`` pass on release 1.1 as they must, since they expect EQUAL 0. They
test only that the ECO leaves EQUAL clear.

Changed copies of the patched RTL
---------------------------------

Eight changed copies of the patched RTL were run through the 12 entries and the REVISION bench in
the simulator. The first try left the queue entries' bit 28 unchecked. A best record goes into an
entry only when the head register still holds an earlier record at a sweep's end, and only the
``stall`` test holds ``res_ready`` low that long, on ``bounds``, whose records all have EQUAL 0.
The ``stall`` entry now runs on ``peaks_eq``, whose flat frame leaves a DGD best record with EQUAL
1 in an entry.

=============================================== ================================= ==============================
Change                                          First failures, stall on bounds   Stall on peaks_eq
=============================================== ================================= ==============================
EQUAL set outside the range (no ``in_range``)   ``peaks_eq`` run 4                the same
EQUAL set by the right neighbour                ``ties_eq`` run 0, ``peaks_eq``   also ``stall`` run 1
                                                run 1
EQUAL cleared only at index 0                   ``peaks_eq`` run 1                also ``stall`` run 1
bit 28 of the best record held at 0             4 entries                         5 entries
bit 28 cleared into the head register           4 entries                         5 entries
bit 28 cleared into the queue entries           none, every entry passed          ``stall`` run 0
bit 28 cleared into the held records            RECORD reads in 3 entries         the same
REVISION 0                                      REVISION bench only               the same
=============================================== ================================= ==============================

REVISION bench
--------------

``make revision`` passed on the patched RTL (ID ``cde1``, PARAM ``0009``, REVISION ``0001``).
``make revision REVISION_RTL='$(RTL)'`` failed on release 1.1's RTL, and ``REVISION_NETLIST=...
make revision`` failed on release 1.1's final netlist, a copy of ``build/flow/final/cde.v`` from a
release 1.1 build, both with::

    252.300 ns: register 0x14 reads 0000
    BENCH FAIL REVISION reads 0000, expected 0001

The netlist read ID and PARAM right, so its ring works in that simulation.

Coverage and mutants
--------------------

``signoff run signoff/cde_eco1.toml --only coverage,mutants`` passed. The REVISION bench, built by
sign-off, passed with no mutant on.

================================ =========================== ==============================
Measure                          All benches                 Main bench alone
================================ =========================== ==============================
lines                            99.7% (777 of 779)          99.6%
branches                         98.8% (320 of 324)          98.5%
mutants, all                     30 of 30                    29 of 30 (96.7%)
mutants, control                 19 of 20, 2 proved equal    19 of 20 (95.0%)
================================ =========================== ==============================

The main bench's two misses are those of release 1.1. Mutant 5 inverts bit 4 of the capture
address at ``u_cap_x``'s macro and is caught only by the clock check's copy of the bench (run
``busy``). Mutant 105 (bit 1 of ``reserved + 3'd2`` stuck at 0) survived every bench.
``tests/mutants/prove_queue.sh`` with ``cde_result_104.patch`` was run with ``rtl/`` pointing at
the patched copy and proved again that the mutant changes no output (``prove_queue: PASS``). No
mutant of this draw lies in the ECO's logic, so the changed copies above stand in for it.

Not run
-------

The ECO netlist (``build/eco/flow/final/cde.v``) did not exist yet, so neither the cases nor the
REVISION bench have run on it, and gatesim of the ECO was not run. CI still runs only the release
generator, so it does not check that the ECO's cases match the patched model. The clock check's
own entries in ``signoff/cde_eco1.toml`` were left on release 1.1's cases.
