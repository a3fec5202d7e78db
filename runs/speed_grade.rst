Release 2.0: closing the 1.1 GHz grade
======================================

Release 2.0 must close at 909 ps in release 1.2's slot, with release 1.2's function, and the
same layout must still pass at 1,000 ps. This record starts with the merged design measured
before any RTL change, then keeps every attempt that followed, failed ones too.

Measurement before any RTL change
---------------------------------

The design measured here is release 1.2's function merged into the source (commit a213324),
with the constraints of commit ebf152a, which take the clock period from the grade. The flow
ran from synthesis to the final layout at ``CLK_PERIOD = 909`` on 8 threads (run
``merged_909``). Endpoints are counted by ``make slack-classes`` at the slow corner: after
global placement with ideal clocks, after the clock tree and its repair, and on the final
layout with the flow's own parasitics. "Under 91 ps" counts the endpoints that have less than
the 91 ps that the 1.1 GHz grade takes from the 1.0 GHz one.

=============================== ========== ============ ========== ============ ========== ============
Class                           Placed     Placed       Tree       Tree         Final      Final
                                failing    under 91 ps  failing    under 91 ps  failing    under 91 ps
=============================== ========== ============ ========== ============ ========== ============
lane phase index (``angle``)    0          104 (+6.4)   0          103 (+23.7)  0          86 (+16.3)
lane Re/Im and products         0          346 (+19.5)  0          466 (+25.3)  0          141 (+42.1)
lane ``hold``                   0          94 (+25.6)   0          125 (+27.2)  0          75 (+25.6)
lane ``slope_next``             0          29 (+28.6)   0          39 (+22.5)   0          38 (+18.2)
lane accumulator                0          15 (+62.3)   0          24 (+64.1)   0          6 (+79.1)
broadcast B0                    0          34 (+0.2)    0          52 (+26.2)   0          24 (+49.3)
broadcast, other                0          8 (+48.1)    0          18 (+51.6)   0          0
strip narrowing                 0          54 (+21.8)   0          94 (+24.8)   0          13 (+39.6)
``res_ready`` into head         0          64 (+3.0)    0          64 (+24.0)   0          64 (+17.9)
result queue, other             0          1 (+90.9)    0          1 (+56.1)    0          0
sequencer                       0          2 (+83.3)    0          0            0          0
clock-gate enables              0          0            0          0            0          0
output ports                    0          1 (+22.3)    0          0            0          0
=============================== ========== ============ ========== ============ ========== ============

Worst slack of each class in parentheses, in ps. The flow's timing repair closes 909 ps at
every stage: before its repair the tree stage saw 80 failing endpoints (worst -48.9 ps at
``res_valid``), and the repair resized 9,422 cells (5,974 of them to another threshold
flavour) and inserted about 4,100 hold buffers. The classes are those of the plan, and every
near-critical endpoint falls in one of them.

Sign-off, run with ``--only timing,power`` on that layout, gave at 909 ps::

    PASS  slack        36 of 36 items passed
    figures: period_ns=0.909 setup_slack_ns=0.019035 hold_slack_ns=0.009519

and the constraints as read show the crossing and reset bounds at 909 ps in the functional mode
and at 10 ns in shift, where ``clk`` is 10 ns::

    set_max_delay -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {ring_clk}] 0.909000
    set_max_delay -ignore_clock_latency -from [list [get_ports {ring_rst_n}] [get_ports {rst_n}]] 0.909000

The power check failed at first, because the bench ran the workload at the 1.0 GHz grade's
period::

    fail period/clk: the workload +test=workload +case=workload runs clk at 1 ns, and the mode func
    signs it off at 0.909 ns; pass the bench that period in power.workload

Sign-off passes the bench the first clock's period of the design file, so the 1.1 GHz grade got
its own design file (``design_1100.json``, commit ed08a26), which differs from ``design.json``
only in that period (``make grades`` checks it). Power of the same layout on the workload at TT:

=========== ======== ======= ============
Grade       Power    Limit   Margin left
=========== ======== ======= ============
1.1 GHz     65.39 mW 71.5 mW 6.11 mW
1.0 GHz     60.03 mW 65 mW   4.97 mW
=========== ======== ======= ============

Release 1.2 measured 59.28 mW at 1.0 GHz. ``make power-breakdown`` on the 1.0 GHz run splits
the 60.03 mW into SRAM Liberty 10.24, SRAM sheet figures 19.00, flops 16.01 (13,053), clock
tree 4.17 (512 buffers), clock gates 0.06 and other logic 10.56 mW, of which the repair and hold
buffers take 1.38 mW. The 1.0 GHz grade binds, as the plan expects: every new pipeline flop of a
lane costs about 1.6 uW there, so 2,000 flops would take about 3.2 mW of the 4.97 mW left.

The merged design therefore already met 909 ps by the flow's repair, with 19 ps of setup slack at
sign-off. The RTL changes of the plan serve to widen that margin where the repair now spends
threshold swaps and upsizing, within the power left.

RTL changes
-----------

Each change was measured on its own, in order, from synthesis to the final layout at 909 ps on 4
threads (the flow of commit 05f8a09, before the layout changes below), with the classes of
``make slack-classes`` and sign-off's power check of the 1.0 GHz grade. TNS was 0 at every
step, so the figures are the flow's worst slack, the endpoints within 91 ps of failing in each
class (count and worst slack), the SLVT cells and the power that each change cost.

===== ============================= ======= ======= ============== ============== ========
Step  Change                        Flops   Cells   Cell area um2  WNS ps         Power mW
                                    added           tree / final   tree / final   1.0 GHz
===== ============================= ======= ======= ============== ============== ========
base  merged RTL                    --      52,536  9,629 / 9,853  22.5 / 16.3    60.03
A     phase index a cycle ahead     +222    51,501  9,556 / 9,751  24.1 / 34.3    59.96
B     ``hold`` from the             +29     51,477  9,607 / 9,806  17.1 / 21.1    60.17
      accumulator, stride register
C     B0 split at the rounding      +428    52,484  9,807 / 9,989  24.5 / 35.0    60.90
D     Re/Im sums registered         +1,206  51,120  10,163 /       15.9 / 17.4    63.15
                                                    10,365
E     result queue next record      +64     51,467  10,113 /       15.7 / 28.4    63.19
                                                    10,327
===== ============================= ======= ======= ============== ============== ========

Endpoints within 91 ps of failing at the final stage (count / worst ps, -- for none):

============================= ========= ========= ========= ========= ========= =========
Class                         base      A         B         C         D         E
============================= ========= ========= ========= ========= ========= =========
phase index, then slope and   86 / 16.3 27 / 34.3 38 / 23.6 29 / 35.2 36 / 17.4 27 / 38.5
phase counter
``hold``                      75 / 25.6 88 / 34.4 --        --        --        --
``slope_next``                38 / 18.2 20 / 51.0 --        4 / 72.0  --        2 / 85.5
Re/Im and products            141 /     204 /     152 /     368 /     284 /     127 /
                              42.1      54.1      42.0      41.7      27.3      46.2
accumulator                   6 / 79.1  --        155 /     126 /     170 /     162 /
                                                  35.7      51.5      20.1      46.7
B0                            24 / 49.3 39 / 52.0 21 / 56.0 58 / 43.6 13 / 69.3 18 / 55.6
strip (RTL unchanged)         13 / 39.6 69 / 39.8 12 / 21.1 84 / 35.0 27 / 18.9 82 / 28.4
``res_ready`` into head       64 / 17.9 64 / 55.7 64 / 23.1 64 / 41.2 64 / 23.1 57 / 72.9
result queue, other           --        1 / 87.2  1 / 79.5  --        1 / 83.4  65 / 31.8
============================= ========= ========= ========= ========= ========= =========

What each change did:

* A: the phase index leaves the critical classes. After the tree the angle class went from 103
  endpoints to none, and the near-critical phase paths left are the counter's own adds.
* B: ``hold`` leaves the classes and ``slope_next`` falls from 39 endpoints after the tree to 6
  (worst 57.1 ps). The accumulator class grows, since its adder no longer feeds ``hold`` and
  synthesis builds it smaller and slower. The sweeps take one cycle more (overheads 42 and 69).
* C: the low half of the products has 480 ps to spare, while B0's 15-bit high add still fills
  its cycle. SLVT cells at the final stage fell from 8,214 to 6,106.
* D: no product endpoint is left near-critical after the tree (about 200 before). The Re/Im
  class still counts 436 endpoints after the tree, worst 19.9 ps, because the sum, the negation
  and the pair adds each fill their cycle. It costs 2.25 mW: 2.1 mW in the new registers and
  1.0 mW in the tree and buffers, against 1.0 mW less in logic.
* E: ``res_ready`` reaches the head, the next register and the pointers through one 2:1 select
  each. The head class's worst slack rose from 23.1 to 72.9 ps.

The layout noise is large: the strip's RTL never changed, yet its class moved between 12 and 84
endpoints. Synthesis sizes every adder just to meet the clock, so a stage that holds an add stays
near-critical, and the gain shows mostly as fewer SLVT cells (9,937 at the base, 6,838 after E)
and less repair.

A variant of D that folds the quarter negation into the pair adders and keeps the pipeline at
eleven cycles (run ``rtl_x``, not committed) added no lane registers and gave 17.2 ps at the final
stage and 60.89 mW. The twelfth cycle thus bought no measurable slack for about 2.3 mW. D was kept,
since the plan gives both spare cycles to B0 and Re/Im and the block stays within its power limit
with it, but the variant is the way back if power must be recovered.

Layout changes
--------------

Measured on the merged RTL before the changes above (commit 05f8a09 and after), at 909 ps on 4
threads. Sign-off figures come from ``--only`` runs of the timing and power checks.

=========================================== ============ ============ ============ ============
Figure                                      Base         SRAM gates   + chains by  + M6 held
                                                         as sinks     gate         10%
=========================================== ============ ============ ============ ============
Setup at SS, flow                           +16.3        +30.0        +27.5        +29.1
Setup at SS, sign-off 1.1 / 1.0 GHz         +19.0 / --   --           --           +37.3 /
                                                                                   +128.3
Hold at FF, flow / sign-off                 +10.0 / +9.5 +10.2 / --   +10.0 / --   +10.1 / +9.3
Hold buffers                                6,538        5,965        4,842        4,888
SLVT share                                  16.0%        11.5%        11.8%        11.8%
Cell area um2                               9,853.2      9,797.2      9,694.9      9,697.9
Power at 1.0 GHz (mW)                       60.03        59.65        59.58        59.59
Clock tree buffers                          512          419          410          410
Port skew at SS, port-skew / sign-off (ps)  20.5 / 20.1  9.9 / --     9.9 / --     8.6 / 8.8
First global route overflow (tracks)        1            1            2            0
=========================================== ============ ============ ============ ============

* SRAM clock gates as sinks of the tree (b1b915a). In release 1.1 the seven SRAM clock gates were
  hung on the tree's branch nets after it was built, and the capture beat registers under the two
  loaded branches arrived late (``runs/port_skew.rst``). The gates now stay on the clock net while
  the tree is built, placed beside their macros, and the macro pins go back on the gates' outputs
  after it. Each macro is then clocked one gate delay after the registers (+41 to +51 ps at SS),
  with at least 250 ps of setup left at the SRAM inputs. Keeping the macro pins on the gates during
  the build clocked the macros at the mean (5.4 ps of port skew) but took 311 more tree buffers and
  0.5 mW, and was not kept.
* Tree skew limit 55 ps (f46a0b3). The tree builder keeps a reserve of about 45 ps for
  legalizing and routing, so at 30 ps three placements of one netlist gave trees of 386, 636 and
  703 buffers. At 55 ps they gave 386, 379 and 443, with 11 to 16 ps of skew.
* Scan chains stitched gate by gate (a12dbef). Of the 1,911 endpoints under the hold margin at FF
  before repair, 995 were shift paths, 849 of them between registers behind different clock gates,
  since chains stitched by location alone changed gate at 1,054 of 13,044 steps. Stitched gate by
  gate within each band they change at 52. The SRAM inputs hold the largest group (639 endpoints,
  about 3,800 of the hold buffers), because the memory model's hold time is 50 ps. All the hold
  buffers together take only 0.20 mW.
* M6 held back 10% in global routing (8f4fb51). The overflow sat at the pilot memory's west edge,
  where M6 is the only horizontal layer over the memory and the ring's nets cross it. The placer
  keeps 15%. The first global route then ends with no overflow, and the tightest area, over the
  memory, is at 119% of what detailed routing can fill.

A hold margin of 8 ps instead of 10 ps saved only about 70 buffers and would leave about 7.3 ps
of hold slack at sign-off, so it was not taken. Skipping the tree stage's threshold
swaps made the SLVT share, setup and hold buffers worse, and repairing only failing paths left
setup at -45 ps.

Before and after
----------------

"Before" is the merged design of the first section, on the flow of commit c779abf (run
``merged_909``; the 1.0 GHz slack from ``--only slack`` and the drop from ``--only ir`` on that
layout, rebuilt in a clean folder). "After" is release 2.0, from the whole sign-off runs
``release_2_0_b`` (1.1 GHz) and ``release_2_0_b_1000`` (1.0 GHz) on the layout built at commit
07fdc10, which a clean checkout of 4c2956a rebuilt byte for byte. Endpoint classes are the flow's
(``make slack-classes``) at the final stage and at 909 ps.

================================================ ======================== ========================
Figure                                           Before                   After
================================================ ======================== ========================
Setup WNS / TNS at SS, 1.1 GHz (sign-off)        +19.0 / 0 ps             +21.7 / 0 ps
Setup WNS / TNS at SS, 1.0 GHz (sign-off)        +110.0 / 0 ps            +112.7 / 0 ps
Hold at FF (sign-off, both modes)                +9.5 ps                  +9.8 ps
Endpoints within 91 ps at 909 ps (flow, final)   447                      546
  phase index, slope and phase                   86 (+16.3)               27 (+16.8)
  ``hold`` and ``slope_next``                    113 (+18.2)              0
  Re/Im and products                             141 (+42.1)              191 (+33.0)
  accumulator                                    6 (+79.1)                147 (+28.4)
  B0 and broadcast                               24 (+49.3)               14 (+52.0)
  strip                                          13 (+39.6)               51 (+20.4)
  ``res_ready`` into head, result queue          64 (+17.9)               115 (+19.7)
SLVT share                                       16.0%                    11.2%
Cells after synthesis / in the layout            52,536 / 62,254          51,467 / 60,565
Flops                                            13,053                   15,002
Cell area (sign-off)                             9,853 um2 (flow)         10,236 um2
Power at 1.1 GHz / 1.0 GHz                       65.39 / 60.03 mW         68.69 / 63.06 mW
Drop VDD / VSS at 1.1 GHz                        1.75% / 1.91%            1.78% / 1.97%
Drop VDD / VSS at 1.0 GHz                        1.61% / 1.75%            1.63% / 1.81%
Port-register skew on ``clk`` at SS (sign-off)   20.1 ps                  4.8 ps
Clock slew at TT (sign-off)                      37.0 ps                  37.6 ps
First global route overflow                      1 track                  0
DRC (router / sign-off deck)                     0 / not run              0 / pass
================================================ ======================== ========================

The release moved the near-critical endpoints from the plan's classes into the adders that each
stage keeps (the accumulator, the Re/Im sums and the pair adds), which synthesis sizes just to
meet the clock, and spent fewer SLVT cells doing it. The setup slack at 1.1 GHz rose by only 2.7
ps, while the 1.0 GHz grade, which binds on power, has 1.94 mW left. The layout of release 2.0 is
the picture at the top of the README (``doc/layout.png``): the SRAM clock gates now stand beside
their macros' clock pins.
