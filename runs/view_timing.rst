Port timing of the hand-off models
==================================

Layout: commit cc5734b, the gated layout of release 1.1 (release 1.0's figures, from the layout of
commit 8beb83d, are in the history of this file). Each timing model (``build/flow/views/cde_slow.lib`` and
``cde_fast.lib``, equal to the copies in ``views/``) was read with the abstract in a fresh
session, as an instance in a wrapper netlist (``flow/view_wrapper.v``), and timed with the clocks,
drivers, loads and uncertainties of the block's own constraints and a 5% derate on cell and wire
delays. The same figures were measured on the final database with the SPEF of the same corner
and the sign-off constraints, one corner to a session. Both come from ``make view-timing``, which
writes the tables below to ``build/flow/view_timing/``.

Every figure counts from the clock edge at the block's clock port, ahead of the BUFx2 driver that
the constraints put there. An input's setup figure is how long before that edge its data must
reach the driver (a negative one allows data after the edge), and its hold figure how long after
the edge the data must stay. An output's figures are its latest and earliest change after the
edge. The slacks against the budgets count from the layout's mean clock arrival at its registers,
where the chip is to clock its own registers on these ports.

Model against layout
--------------------

The models agree with the layout within 0.6 ps at both corners.

============================ ======== ======== ========
Figure (slow, ps)               Model   Layout   Change
============================ ======== ======== ========
spec_* setup                    -47.4    -47.2     -0.2
spec_* hold                     207.4    207.3     +0.1
spec_* setup slack              270.9    270.8     +0.2
spec_* hold slack                81.0     81.1     -0.1
res_ready setup                  67.7     67.8     -0.0
res_ready hold                  221.7    221.7     +0.0
res_ready setup slack           105.9    105.8     +0.0
res_ready hold slack             66.7     66.7     -0.0
res_* latest                    538.0    537.6     +0.5
res_* earliest                  382.1    382.3     -0.2
res_* setup slack               228.4    228.9     -0.5
res_* hold slack                 77.7     77.9     -0.2
ring_in_* setup                 358.5    358.8     -0.2
ring_in_* hold                   58.8     58.5     +0.2
ring_in_* setup slack          5499.2   5499.0     +0.2
ring_in_* hold slack             45.4     45.7     -0.2
ring_out_* latest               359.3    358.7     +0.6
ring_out_* earliest             198.5    198.5     +0.0
ring_out_* setup slack         5722.9   5723.5     -0.6
ring_out_* hold slack            78.3     78.3     +0.0
============================ ======== ======== ========

============================ ======== ======== ========
Figure (fast, ps)               Model   Layout   Change
============================ ======== ======== ========
spec_* setup                    -46.0    -45.9     -0.1
spec_* hold                     129.6    129.4     +0.2
spec_* setup slack              394.1    394.0     +0.1
spec_* hold slack                34.3     34.4     -0.2
res_ready setup                  35.9     35.8     +0.1
res_ready hold                  128.1    128.1     +0.0
res_ready setup slack           262.3    262.3     -0.1
res_ready hold slack             35.7     35.7     -0.0
res_* latest                    299.8    299.5     +0.3
res_* earliest                  214.3    214.3     -0.0
res_* setup slack               342.0    342.3     -0.3
res_* hold slack                 34.5     34.5     -0.0
ring_in_* setup                 186.0    186.3     -0.2
ring_in_* hold                   38.5     38.2     +0.3
ring_in_* setup slack          5720.7   5720.5     +0.2
ring_in_* hold slack             16.8     17.1     -0.3
ring_out_* latest               201.4    201.0     +0.4
ring_out_* earliest             109.2    109.1     +0.1
ring_out_* setup slack         5831.8   5832.3     -0.4
ring_out_* hold slack            37.9     37.8     +0.1
============================ ======== ======== ========

Clock-to-output arcs carry no derate
------------------------------------

On the layout of release 1.0 (commit 8beb83d), the first wrapper session set no derate, on the reasoning that the models were written from derated
constraints. The outputs then came out early at the latest and late at the earliest. A model written
without the derates had the same clock-to-output tables, byte for byte, while its setup and hold
tables moved (by 20 to 25 ps on the spectra inputs at SS), so the writer derates the checks and not
the delay arcs. A delay derate leaves the checks alone, so the chip's usual 5% on cell delays gives
the arcs exactly what they lack, and the wrapper now sets it.

========================== ============ ============ ========
res_* figure (slow, ps)    No derate    5% derate    Layout
========================== ============ ============ ========
latest                     561.2        589.2        589.1
earliest                   394.7        375.0        375.1
========================== ============ ============ ========

At the fast corner the same change moved the latest from 313.6 to 329.2 ps (layout 329.1) and the
earliest from 227.5 to 216.1 ps (layout 216.2). The input figures moved by 2 ps or less, which
is the derate on the BUFx2 driver.

Port loads
----------

A model's input capacitance covers the block's own wire and first cell, 3.9 fF at ``clk``. The
block's constraints add 4 fF outside every port, which the layout session counts and a wrapper
without it does not. With the 4 fF on the outputs only, the driver of ``clk`` saw 3.9 fF instead of
7.9 fF, the clock reached the model 11 ps sooner with a sharper edge, and the outputs came out
14 to 15 ps early at SS (6 to 7 ps at FF). The wrapper now loads every port with 4 fF, as the
constraints do.

Sign-off's own port slacks
--------------------------

Sign-off counts each budget from the register that its constraints take as the reference, at
that register's late arrival for setup and early arrival for hold, with the pessimism of the
shared clock path removed, and it extracts the layout afresh (reference arrival 296.8 ps at SS).
Its port slacks on the same layout therefore differ from the ones above, lower at most ``clk``
inputs and higher at the outputs, mostly because the reference register's derated arrival is not
the mean. The worst of them, from ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` of
the whole sign-off run ``so_11c`` on the same layout (``runs/signoff_03.rst``):

=============== ======== ======== ======== ========
Ports (ps)      SS setup SS hold  FF setup FF hold
=============== ======== ======== ======== ========
spec_*          249.1    54.2     383.9    22.7
res_ready       91.3     42.9     251.8    24.0
res_*           256.3    99.6     354.7    45.1
ring_in_*       5503.1   35.7     5723.0   12.0
ring_out_*      5735.1   87.7     5838.0   42.7
=============== ======== ======== ======== ========

The Liberty session of the fast model, which reads the constraints without the port drivers,
reports a worst ring input hold slack of 5.2 ps, at ``u_ring.in_sop``. With the BUFx2 driver
sign-off finds 12.0 ps for the ring inputs, so a ring input driven much harder than by a BUFx2
through 4 fF has only about 5 ps of hold margin left at FF, as *Clevedon-CDE integration notes*
warns.

Clock insertion
---------------

The layout session also measures the insertion delay to the port registers, from the input of
the root clock buffer, whose own arrival (the BUFx2 driver and the wire from the pin) is given as
*Root*. Early and late carry the derates, the mean lies midway between them, and *All registers*
is the mean over every register, from which the budgets count.

======== ====== ========= ======= ======= ======= ======= ============= ========
Clock    Corner Registers   Early    Mean    Late  Spread All registers     Root
======== ====== ========= ======= ======= ======= ======= ============= ========
clk      slow         329   242.9   279.9   313.4    27.3         271.7     24.7
ring_clk slow          49    75.0    85.7    96.5     6.9          85.4     26.8
clk      fast         329   141.5   165.8   187.4    21.8         158.9     12.9
ring_clk fast          49    43.9    49.5    55.3     3.7          49.1     14.2
======== ====== ========= ======= ======= ======= ======= ============= ========

Not checked
-----------

The shift mode was not timed through the models, which are written from the functional
constraints with ``scan_en`` held low, and the scan ports were left out of the wrapper. The fast model rests on the same extraction as the slow one, since the
kit has one set of RC rules.
