First placement at full size
============================

Run: ``make place`` on commit b5e447b (RTL of commit 6f30576), LANES = 8, 8 threads.

The first synthesis at the SS corner gave 47,323 cells, 11,366 of them registers, and
12,810 um2 with the macros. The lanes take about half of the cells.

============================ ======== ========
Unit                         Cells    Flops
============================ ======== ========
``cde_lane``, 8 copies       25,648   5,712
``cde_strip``                6,888    1,523
``cde_bcast``                5,076    1,810
``cde_result``               2,302    775
``cde_ring``                 1,678    479
``cde_peak``                 1,059    320
``cde_capture``              847      535
``cde_seq``                  752      195
top, wrappers, gates         2,572    15
============================ ======== ========

The floorplan is 232.2 x 117.18 um (core 230.04 x 115.02 um) at 52.6% utilization after
the scan swap. After global placement WNS was -20.9 ps and TNS -30.5 ps at SS with ideal
clocks, and the worst hold slack +1.9 ps.

=========== ================================ ================================
Slack (ps)  Start                            End
=========== ================================ ================================
-20.9       ``u_strip.early[2]``             ``u_strip.c_iq[18]``
-9.5        ``u_strip.early[2]``             ``u_strip.c_ii[18]``
+4.0        ``u_bcast.term_delay[17]``       ``u_bcast.b0[106]``
+10.8       ``u_lane_gen[5].u_lane.slope``   ``u_lane_gen[5].u_lane.angle``
=========== ================================ ================================

Causes and fixes:

* The strip's 10 x 10 products were each built as one ripple of about 20 full adders in
  one cycle. The product stage now registers two partial products, split at bit 5 of the
  late factor, and the sum stage adds them.
* In the term select all the constant products' shift-adds and the rounding sat between a
  plain delay register and B0. The first adders move into that stage.
* Before a 5% late derate was added in synthesis, lane 0's hold register into the peak
  unit's absolute value missed by 21 to 59 ps, since the bit-slice placement spreads that
  register over the core height. The peak unit now registers its input first.
* Without fences the placer left the peak and result column empty and pulled the ring node
  to mid-die. Exclusive regions for the ring node and for the peak and result units took
  WNS from -24.8 to -10.6 ps on the same netlist.

Placed density by region: strip 25%, term select 44%, upper band 24%, lanes 48%, peak and
result 39%. SLVT cells were 9.1% of the total. The equivalence check of the stitched netlist
against the RTL passed with ``scan_en`` held at 0.
