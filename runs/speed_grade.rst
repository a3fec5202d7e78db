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
