Routing: fence members and global-route overflow
================================================

The ring node is placed in an exclusive region in the north-west corner, between the west pins
and the pilot memory (x 21.08 to 29.44 um, y 86.6 to 114.6 um), whose pins face it. The memory
blocks M1 to M4, so M6 is the only horizontal layer that crosses it. On the layout of commit
4b2e346 the first global route of the route stage ended 160 tracks over on 145 gcell edges, and
the route after the routed repair 125 tracks over on 120 edges. Detailed routing still ended
with no marker.

Congestion map
--------------

The overflowing edges of the first route lay between x = 19.95 and 23.37 um (one at 29.07 um),
from y = 86 um up to the die edge, with 90 tracks beside and over the memory and 70 in the strip
above it. All but one were horizontal. By layer, 113 tracks were on M6, 28 on M2, 18 on M4 and 1
on M3. Over the memory a gcell has 6 tracks of M6 after the adjustment, and 40 edges there
carried 7 or 8 routes. The spectra pins east of x = 23.4 um had no overflow, so the 0.384 um pin
pitch, the input registers behind the pins and the straps under them were ruled out. Two lines of
the report::

    violation type: Horizontal congestion
        srcs: net:_000839_ ... net:clk net:clknet_leaf_11_ring_clk ... net:ring_in_data[0] ... net:rst_n net:spec_valid
        comment: capacity:45 usage:50 congestion:5
        bbox = (20.5200, 119.1300) - (21.0900, 120.1500) on Layer -
    violation type: Horizontal congestion
        srcs: net:_000884_ net:_000900_ net:_024500_ net:_024514_ net:_024709_ net:net3264 net:net3265 net:net3268
        comment: capacity:6 usage:8 congestion:2
        bbox = (20.5200, 107.1600) - (21.0900, 107.7300) on Layer -

Cause
-----

The ring's group held its registers and the logic that feeds only them. A region keeps every
other cell out, and the nearest free rows outside this one are east of the memory (from
x = 31.4 um) or in the strip above it. These cells of the ring were legalized there:

- the buffers of its ports on the west edge, added at the clock tree stage;
- the whole ``ring_clk`` tree;
- the inverters on the QN outputs of ring registers that also feed another unit, and those that
  drive the memory's write data and address, with the tie cells of its write mask;
- hold and repair buffers on ring nets.

Each of them took one or two wires across the memory or through the strip. With them inside the
fence, the nets that join the ring area to cells east of the memory fell from 520 to 361. The
picture shows the corner at the clock tree stage before (left) and after (right) the fix: the
column of cells along the memory's east keep-out and most of the cells above it are gone. An
inclusive region did not help (214 tracks), because the cells were still put outside it.

.. figure:: route_overflow.png

   Placement at the clock tree stage, x 0 to 45 um and y 75 to 120 um, before and after.

Fix
---

A procedure of the stage set-up, ``fence_free_cells``, adds a free cell to the group that holds
more than half of the pins that drive it and that it drives. A macro pin counts for the group
whose region it touches, so the pilot memory's pins count for the ring. It runs before global
placement and before every later legalization, so port buffers, clock buffers and repair
buffers follow their unit. In the ECO stage the unchanged cells are locked, so only new and
resized cells can join. In this run it added 516 cells to the two groups before placement and
492 more up to the routed repair, and the ring's group held 2,330 cells after the clock tree
against 1,747 before.

With only this change the first route ended 25 tracks over, 4 at the memory and 21 in the lanes,
each on a column of slice registers. A scan flop draws its own wiring and pins on most of the M2
tracks of its row, so flops stacked at one x leave only M4 and M6 to the horizontal routes
there. The worst is lane 5's west register column at x = 156.45 um, 2 um east of group 1's B1
column, between y = 85 and 98 um, where the held records from the result queue to the ring node,
the broadcast to group 0 and the B1 outputs to lanes 4 and 5 cross it. The old flow with a
second placement seed overflowed there too (10 tracks), so the spot comes from the slice
placement and not from the fence.

The adjustment is therefore set by layer: 25% of the tracks are held back on M2 and M3 and 15% on
M4 to M7. Over the memory, the first run's detailed routing cleared M6 edges that carried 7
routes on 8 or 9 tracks, and its first pass put 89% of its markers on M2 and 7% on M4 to M7 and
their vias. The placer gets the same adjustment before global placement, since it judges
congestion by global routes.

========================================= =================== ================================
First global route                        Tracks over (edges) Where
========================================= =================== ================================
Old flow                                  160 (145)           ring corner
Fence members, 25% on every layer         25 (25)             4 at the memory, 21 lane columns
and 15% on M4 to M7 in the route stage    5 (5)               1 at the memory, 4 in lane 5
and the same adjustment for the placer    1 (1)               lane 5, on M2
15% on M4 to M7 alone, old fence          46 (45)             ring corner
Inclusive region, old fence               214 (188)           ring corner
========================================= =================== ================================

The fourth row is the changed flow. The others are trial runs of the later stages outside the
build, from the old build's slice or clock tree database.

Results
-------

Before is the layout of commit 4b2e346, with the whole sign-off of that commit. After is
``make final check views`` on the changed flow, with sign-off run for slack, electrical and
routing only. The old scripts, run again from the old build's slice database, gave the before
figures of the route, ECO and final stages exactly.

=================================================== =========== =============== ===============
Figure                                              Stage       Before          After
=================================================== =========== =============== ===============
Global-route overflow, first route, tracks (edges)  route       160 (145)       1 (1)
Global-route overflow after the repair, tracks      route       125 (120)       0
Router markers                                      route, ECO  0, 0            0, 0
Router violations                                   sign-off    0               0
Setup WNS at SS (ps)                                route       +30.4           +25.8
Setup WNS at SS (ps)                                final       +30.4           +30.5
Setup WNS at SS (ps)                                sign-off    +36.6           +31.6
Hold WNS at FF (ps)                                 route       +7.6            +7.2
Hold WNS at FF (ps)                                 final       +10.2           +10.0
Hold WNS at FF (ps)                                 sign-off    +9.7            +9.4
Global-route wire length (um)                       route       661,556         640,680
Routed wire length (um)                             route       540,961         522,461
Routed wire length (um)                             sign-off    542,170         523,305
Cells, without taps, fill and macros                route       58,609          58,815
Cells, without taps, fill and macros                final       59,825          59,687
Cell area (um2)                                     route       9,520.2         9,545.0
Cell area (um2)                                     final       9,611.0         9,611.8
Worst clock slew at SS (ps)                         final       50.0            55.4
=================================================== =========== =============== ===============

Route-stage timing is from the routed extraction at both corners, before the routed repair.

The route and ECO stages now extract without accepting connection faults. Both extractions of
this run passed, and a wiring check of both routed databases found 0 faults.

Open points
-----------

- The first global route still ends one track over, on M2 at (156.75, 94.05) to (157.32, 94.62)
  um on lane 5's west register column, with 18 routes on an edge of 17. The route after the
  routed repair, from which detailed routing starts, ends with none. The router keeps that track
  for the slack of the lane nets there: with its timing weights off, and in the changed flow
  with a second placement seed, it ended with none. Neither is in the flow.
- The global router's estimate puts 0.4% of the die above what detailed routing can fill,
  against 0.1% before, and its tightest area moved from the ring corner (112%) to group 0's B1
  column at (197.2, 41.0) um (107%). Detailed routing ended clean in the same number of passes
  as before, in 6.4 s against 5.7 s.
- The worst clock slew of the flow at SS rose from 50.0 to 55.4 ps, at
  ``u_bcast.g_group[1].b1[219]``, and setup slack at sign-off fell by 5 ps. Sign-off's clock
  checks, the whole sign-off, the equivalence check and the testbench were not run.
