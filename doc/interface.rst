Clevedon-CDE interface
======================

Clevedon-CDE takes one frame of X and Y spectra from the receive FFT, estimates chromatic
dispersion (CD) and differential group delay (DGD) from its pilots, and returns the best
hypothesis of each sweep with its two neighbours. You control it over a daisy-chained
register ring on its own clock, and you read its results either as 64-bit records on the
result port or from the ring. This page gives everything that you can see at the ports and
in the ring registers, for release 2.4 and, where they differ, for earlier releases. The data
path and its arithmetic are in the specification (*Clevedon-CDE specification*).

Ports
-----

All ports are synchronous to the clock in the table, sampled and launched on its rising edge.

============================== ===== ===== ======== ===========================================
Port                           Dir   Width Clock    Description
============================== ===== ===== ======== ===========================================
``clk``                        in    1              core clock, 1.0 GHz or 1.1 GHz by grade
``rst_n``                      in    1              core reset, active low, asynchronous
``spec_valid``                 in    1     clk      one beat of four bins per polarization
``spec_sof``                   in    1     clk      first beat of a frame (bins 0 to 3)
``spec_data``                  in    256   clk      bit 64b+32p+16c+n is bin b of the beat,
                                                    polarization p (X=0, Y=1), component
                                                    c (I=0, Q=1), bit n, two's complement
``res_valid``                  out   1     clk      a result record is offered
``res_data``                   out   64    clk      the record
``res_ready``                  in    1     clk      the consumer takes the record
``ring_clk``                   in    1              ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``                 in    1              ring reset, active low, asynchronous
``ring_in_valid``              in    1     ring_clk a flit arrives
``ring_in_sop``                in    1     ring_clk the flit is a header
``ring_in_data``               in    16    ring_clk the flit
``ring_out_valid``             out   1     ring_clk a flit leaves
``ring_out_sop``               out   1     ring_clk the flit is a header
``ring_out_data``              out   16    ring_clk the flit
``scan_en``                    in    1              0 in functional mode, 1 in scan shift
``scan_in``                    in    9              chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``scan_out``                   out   9              chain outputs
============================== ===== ===== ======== ===========================================

A transfer on the result port takes place at a rising edge of ``clk`` where ``res_valid``
and ``res_ready`` are both high. Once ``res_valid`` is high, ``res_data`` holds until the
transfer. A beat on the spectra port is any rising edge where ``spec_valid`` is high. There
is no back pressure on the spectra or on the ring.

In functional mode ``scan_en`` must be held low. Scan shift is described in the
specification.

From release 2.0 the block comes in two speed grades, one layout signed off with ``clk`` at
1.0 GHz and at 1.1 GHz. Ports, records, registers and cycle counts are the same in both, and the port budgets of
each grade are given in *Clevedon-CDE integration notes*.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronised inside the block and act as synchronous
resets. Hold each low for at least four cycles of its own clock, with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - First transfer after release
     - What it does
   * - ``rst_n``
     - the beat sampled on the fourth rising edge of ``clk`` after ``rst_n`` rises
     - aborts the run in progress and any start, empties the result queue, disarms capture,
       and clears the core's busy level and done request. The final level is kept (see
       `Run completion and the ring's records`_). ``res_valid`` is low while it is
       asserted. The ring's registers, its copy of the records and the pilot memory keep
       their contents. After the release the core ignores a start request for 64 ``clk``
       cycles, counted from the fourth rising edge of ``clk`` after ``rst_n`` rises, so a
       pending start is accepted on the 68th rising edge at the earliest (see `Start`_).
   * - ``ring_rst_n``
     - the flit sampled on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises
     - returns every ring register to its default, clears the ring's copy of the records
       and its error flags, and drops any transaction in flight. ``ring_out_valid`` is low
       while it is asserted. A running start is not affected, and configuration and pilot
       writes stay refused while the core is busy. STATUS.BUSY is valid from the first
       access after the release. A start that is still PENDING is withdrawn, unless the
       core took it first (see `Requests that meet`_). After the release the node discards
       flits until the next header.

Each reset takes effect on the third (core) or second (ring) rising edge of its clock after
its pin falls, when the synchronised reset asserts. While the synchronised core reset is
asserted, ``spec_valid`` and ``res_ready`` are ignored and ``res_valid`` is low. While the
synchronised ring reset is asserted, incoming flits are dropped and ``ring_out_valid`` is
low. If a ring reset takes effect between a header and its data flit, the header may already
have left the node without its data flit, and the next node drops it. The contents of the capture and bank memories are
undefined after a core reset, and a run always captures a new frame before it reads them.

Spectra
-------

A frame is 256 beats, beat a holding bins 4a to 4a+3 of both polarizations. ``spec_sof``
marks beat 0. Capture is armed by the block when a start is accepted and, while the start
has a further run, again as soon as the pilot strip has read the previous frame, so that the
next frame can arrive while the sweeps run. Capture is never armed between starts.

* While armed and waiting, beats without ``spec_sof`` are ignored.
* A beat with ``spec_sof`` starts a frame: it is stored as beat 0.
* Each later beat is stored as the next beat. Gaps in ``spec_valid`` are allowed.
* A beat with ``spec_sof`` that arrives before the frame is complete restarts the frame,
  and is stored as beat 0.
* After beat 255 the frame is complete and capture disarms. Beats are ignored until capture
  is armed again.

Capture is armed before ``STATUS.BUSY`` can read 1, so a frame whose ``spec_sof`` comes after
a read that shows BUSY is taken whole. The next frame may be sent at any time
after the run's first result record has left the result port.

Result records
--------------

Each run gives four records, in this order: CD best, CD neighbours, DGD best, DGD
neighbours. The magnitudes are the peak search's approximate magnitudes (28-bit unsigned).

=========== ======== ===============================================================
Bits        Field    Best record (PART = 0)
=========== ======== ===============================================================
63          SWEEP    0 for CD, 1 for DGD
62          PART     0
61:58       RUN      run number within the start, 0 to 15
57:49       INDEX    hypothesis h of the best, 0 to 511 (CD) or 0 to 63 (DGD)
48:29       SLOPE    the best hypothesis's phase slope s_h, 20 bits
28          EQUAL    1 when a hypothesis of the sweep other than the best and its
                     right neighbour has exactly the best's magnitude. 0 in release 1.1
27:0        MAG      magnitude of the best
=========== ======== ===============================================================

=========== ======== ===============================================================
Bits        Field    Neighbours record (PART = 1)
=========== ======== ===============================================================
63          SWEEP    0 for CD, 1 for DGD
62          PART     1
61:58       RUN      run number within the start
57:56       --       0
55:28       LEFT     magnitude of hypothesis INDEX-1, 0 when INDEX is 0
27:0        RIGHT    magnitude of hypothesis INDEX+1, 0 when INDEX is the last of the sweep
=========== ======== ===============================================================

EQUAL tells you that the sweep has no single peak. The hypotheses that count are 0 to 511 in
the CD sweep and 0 to 63 in the DGD sweep, so those that the last pass computes beyond the
sweep never set it. A flat frame, in which every magnitude is 0, gives EQUAL 1, and so does a
CD step that aliases (s_cd_step = 2^12 gives hypotheses h and h+256 the same slope). A best
equal only to its right neighbour is a single peak midway between two hypotheses. The
neighbours record shows it as RIGHT = MAG, and EQUAL stays 0.

A block of release 1.1 returns 0 in bit 28 of every best record. The ring register REVISION
tells the releases apart (see `Ring registers`_).

The result queue holds four records. A sweep starts only when two entries are free,
counting the entries already reserved by a sweep in progress, and it reserves them at its
start. A consumer that holds ``res_ready`` low therefore stalls the block, and no record is
lost.

Ring transactions
-----------------

A transaction is a header flit (``sop`` high) followed, in the next ring cycle, by one data
flit (``sop`` low). A flit sampled on ``ring_in`` at a rising edge of ``ring_clk`` is launched
on ``ring_out`` at the next rising edge, or not at all.

======= ========= ===================================================================
Bits    Field     Header flit
======= ========= ===================================================================
15      WRITE     1 for a write, 0 for a read
14      RESPONSE  set by the addressed node; a node forwards a response unchanged
13      REFUSED   set by the addressed node when it refused a write
12:8    HOPS      nodes still to pass; the addressed node sees 0
7:0     ADDRESS   register address
======= ========= ===================================================================

The node handles a header as follows.

* RESPONSE is 1: the header and its data flit are forwarded unchanged.
* RESPONSE is 0 and HOPS is not 0: the header is forwarded with HOPS one less, and the
  data flit unchanged.
* RESPONSE is 0 and HOPS is 0: the node carries out the access. It forwards the header with
  RESPONSE set, and REFUSED set for a refused write. For a read, the data flit is replaced by
  the register's value. For a write, the data flit is forwarded as written.

A header is forwarded only if the next ring cycle carries its data flit (valid, ``sop``
low). A header followed by an idle cycle or by another header is dropped, and nothing of it
leaves the node. A data flit that does not follow a header is dropped. After a ring reset
the node discards flits until the next header.

Ring registers
--------------

Registers are 16 bits. Reads of unlisted addresses return 0. Writes to unlisted and
read-only addresses are ignored. Writes to the registers marked *config* are refused while
``STATUS.PENDING`` or ``STATUS.BUSY`` is 1: the register keeps its value, the response has
REFUSED set, and ``ERROR.REFUSED`` is set.

========= =============== ====== ======= ===================================================
Address   Name            Access Default Contents
========= =============== ====== ======= ===================================================
0x00      ID              RO     0xCDE1  block identifier
0x01      PARAM           RO     LANES   [3:0] number of hypothesis lanes
0x02      CONTROL         config 0x0000  [0] START, write 1 to request a start, reads 0.
                                         [7:4] RUNS, runs per start less one
0x03      LAG             config 0x0003  [2:0] lag code n, lag L = 2(n+1) bins
0x04      CD_START_LO     config 0x0000  s_cd_start[15:0]
0x05      CD_START_HI     config 0x0000  [3:0] s_cd_start[19:16]
0x06      CD_STEP_LO      config 0x0000  s_cd_step[15:0]
0x07      CD_STEP_HI      config 0x0000  [3:0] s_cd_step[19:16]
0x08      DGD_START_LO    config 0x0000  s_dgd_start[15:0]
0x09      DGD_START_HI    config 0x0000  [3:0] s_dgd_start[19:16]
0x0A      DGD_STEP_LO     config 0x0000  s_dgd_step[15:0]
0x0B      DGD_STEP_HI     config 0x0000  [3:0] s_dgd_step[19:16]
0x0C      PILOT_ADDR      config 0x0000  [5:0] pilot word address
0x0D      PILOT_DATA0     config 0x0000  pilot word bits 15:0
0x0E      PILOT_DATA1     config 0x0000  pilot word bits 31:16
0x0F      PILOT_DATA2     config 0x0000  pilot word bits 47:32
0x10      PILOT_DATA3     config 0x0000  pilot word bits 63:48. A write also writes the whole
                                         word to the pilot memory at PILOT_ADDR and then adds
                                         1 to PILOT_ADDR (modulo 64)
0x11      STATUS          RO     0x0000  [0] PENDING, a start request is waiting for the core.
                                         [1] BUSY, the core's busy level, synchronised.
                                         [2] RECORDS_VALID, the ring holds a run's records.
                                         [15:8] COPIES, records copied since the ring reset,
                                         modulo 256
0x12      ERROR           W1C    0x0000  [0] REFUSED, a config write was refused.
                                         [1] START_IGNORED, a start came while busy or pending.
                                         [2] ABORT, a start ended without its last run's
                                         records in the ring (see `Run completion
                                         and the ring's records`_)
0x14      REVISION        RO     0x0024  [3:0] BASE, base revision, 4 for releases 2.2
                                         to 2.4. [7:4] METAL, metal revision, 0 for
                                         release 2.2, 1 for 2.3 and 2 for 2.4
0x20+4r+w RECORD          RO     0x0000  word w (w=0 least significant) of record r of the
                                         last completed run (r as in `Result records`_).
                                         Bit 12 of 0x21 and 0x29 is EQUAL of the CD and DGD
                                         best records
========= =============== ====== ======= ===================================================

Unused bits read 0 and are ignored on write. Fields wider than a register are written as
two registers, low half first or last as you like, since the core copies all of them only
when it accepts a start.

The pilot memory holds 64 words of 16 bins each. Bin 16w+i uses bits 4i+3:4i of word w:
bits 4i+1:4i are the X code and bits 4i+3:4i+2 the Y code. Write the four PILOT_DATA
registers, PILOT_DATA3 last. The memory cannot be read back over the ring, but the staging
registers can.

REVISION and EQUAL are new in release 1.2. Releases up to 2.1 give the revision as one number
in bits 3:0: 1 in release 1.2, 2 in release 2.0 and 3 in release 2.1, which all have the same
function at the ports. From release 2.2, REVISION has two fields. BASE counts the releases that
change the base layers and reads 4 in release 2.2. METAL counts the metal-only revisions of that
base and reads 0 in release 2.2, so the whole register reads 0x0004. Release 2.3 is metal
revision 1 of release 2.2 and reads 0x0014. It sets ABORT in more cases (see `Run completion and
the ring's records`_) and is otherwise release 2.2. Release 2.4 is metal revision 2 and reads
0x0024. It keeps release 2.3's ABORT and never starts a run with the ring's reset defaults when
a ring reset meets a pending start (see `Requests that meet`_). A metal revision is a change made
in the metal layers alone, and it may change the function; its own notes say how. Compare the
whole register against the releases that you support, since a block of release 2.1 reads 0x0003,
one of release 2.2 reads 0x0004, one of release 2.3 0x0014 and one of release 2.4 0x0024.

Release 2.1's CD and DGD sweeps take 2 and 4 cycles fewer than release 2.0's, and releases 2.2 to
2.4 keep release 2.1's. You can measure a sweep at the ports for a run whose frame's beat 255
comes after the previous run's last record has been offered, so that its strip waits for no
earlier sweep. The CD sweep runs from 1,024 cycles after the ``clk`` edge that samples beat 255 of
the run's frame to the first edge on which its neighbours record is offered on ``res_valid`` with
``res_ready`` high, and the DGD sweep from 256 cycles per CD pass after that to the first such
edge of the DGD neighbours record. Less 256 cycles per pass (57 CD passes and 8 DGD passes at nine
lanes), the overheads are 42 and 69 cycles on the workload from release 2.1 on, against 44 and 73
in release 2.0, and at most 116 cycles for each sweep. A block of release 1.1 reads 0 at 0x14, as
at every unlisted address, and 0 in bit 12 of RECORD words 0x21 and 0x29. Read REVISION first, and
take EQUAL as meaningful only when REVISION is not 0. PARAM reads the lane count alone in every
release.

Start
-----

A write of CONTROL with START set, while neither PENDING nor BUSY is set, raises the start
request (PENDING). The core accepts the request, copies the configuration registers into
its own, raises busy and arms capture. PENDING clears on the ring edge after the one on which
BUSY is first seen, so one STATUS read can show both. BUSY stays high through every run of
the start and falls 32 ``clk`` cycles after the last run's records have been handed to the
ring.

A CONTROL write while PENDING or BUSY is refused in full, like any config write, so
``ERROR.REFUSED`` is set and the response has REFUSED set. If it had START set,
``ERROR.START_IGNORED`` is set as well.

After a core reset, busy stays low and the start request is ignored for 64 ``clk``
cycles, counted from the fourth rising edge of ``clk`` after ``rst_n`` rises, so a pending
start is accepted on the 68th rising edge at the earliest. The pause lets the ring withdraw a
request whose acknowledge it saw before the reset. A start whose BUSY the ring has seen is
therefore not restarted by a core reset. A start that is still PENDING when the core resets,
including one written while the core is held in reset or one whose busy lasted too briefly for
the ring to see, is accepted once the 64 cycles have passed, unless a ring reset withdraws it
first (see `Requests that meet`_).

Run completion and the ring's records
-------------------------------------

At the end of every run the core hands its four records to the ring with a four-phase
request and acknowledge. The ring copies the records on the synchronised rising request,
adds 1 to STATUS.COPIES and sets RECORDS_VALID. The core finishes one handshake before it
changes the records that it holds for the ring or raises the next request. If the ring is
held in reset, a start therefore waits at the end of its next run until the ring is out of
reset. A request that is still high when a ring reset ends is taken as a new rising request,
so the records of a run that ended during the ring reset are copied after it.

The ring copies all four records in one cycle, but you read them in 16 accesses, and in a
start of several runs the copy can change between them. Read STATUS before and after the
records, and read them again if COPIES changed.

ABORT is set when BUSY falls and the ring does not hold the records of the start's last run. The
core raises a final level with the last run's done request and clears it only when it accepts the
next start, so that a core reset just after the request cannot cut it short. The ring notes the
rise of the final level while BUSY is high, and notes a copy of records made while the final level
is high. ABORT is set at the fall of BUSY when either note is missing:

- a core reset during any run of a start, including after earlier runs have completed, sets ABORT
  (the final level has not risen);
- a core reset in the few cycles between the last run's done request and the ring's synchronised
  sample of it cancels the request, so the ring keeps the previous records; ABORT is set (from
  release 2.3);
- a core reset after the ring has sampled the last request does not set ABORT: the records were
  copied, COPIES moved and RECORD holds them;
- a ring reset clears the ring's copy of the records with its flags. If it ends before busy falls
  and the last request has already been copied, ABORT is set at the fall (from release 2.3). If the
  last request is still high when it ends, the ring copies it after the reset; should busy be seen
  falling in the first two ring cycles after the reset, before the copy, ABORT is set and the copy
  follows, so that COPIES moves with ABORT set. A ring reset held across the fall of busy sets no
  flag.

A start that ends with ABORT clear and RECORDS_VALID set has therefore left its last run's
records in RECORD. One that ends with ABORT set may, in the ring-reset case above or when the synchronisers resolve a ring
cycle apart, still have copied them: restart it, or compare COPIES with the value that you read
before the start.

Firmware notes on ABORT by release:

============================================ ================= =================
Case                                         1.0 to 2.2        2.3 and 2.4
============================================ ================= =================
core reset in a run before the last          ABORT             ABORT
core reset after the last request, before    no flag, previous ABORT, previous
the ring samples it                          records           records
core reset after the ring sampled the last   no flag, copied   no flag, copied
request
ring reset after the last copy, before busy  no flag, records  ABORT, records
falls                                        cleared           cleared
ring reset ending with the last request      no flag, copied   ABORT, copied
pending, busy seen falling within two ring
cycles of its end
============================================ ================= =================

With release 2.2 or earlier, read STATUS before the start and again after BUSY falls, and take
RECORD as the start's only if COPIES moved by the start's number of runs (RUNS + 1, modulo 256),
with no ring reset in between. From release 2.3 the same check stays valid, and ERROR clear with
RECORDS_VALID set is enough.

Requests that meet
------------------

======================================= =====================================================
Case                                    Outcome
======================================= =====================================================
config or pilot write while PENDING     refused, ``ERROR.REFUSED``, REFUSED in the response
or BUSY
start while PENDING or BUSY             refused, ``ERROR.START_IGNORED``, REFUSED in response
``spec_sof`` before beat 255            the frame restarts at beat 0 with this beat
``spec_sof`` while capture is not       ignored
armed
result queue full                       sweeps wait, see `Result records`_
ring read of RECORD while the ring      the read returns the old or the new word, decided
copies new records                      by which ring cycle the copy falls in; use COPIES
core and ring resets at once            each domain acts as described above
ring reset while a start is PENDING     the start is withdrawn, or, if the core took it
                                        first, runs with the configuration written for it.
                                        Releases 2.2 and 2.3 can also run it with the
                                        registers' defaults when the core leaves its
                                        64-cycle pause as the reset acts
======================================= =====================================================
