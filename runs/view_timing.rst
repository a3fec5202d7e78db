Port timing of the hand-off models
==================================

Layout: commit 8beb83d. Each timing model (``build/flow/views/cde_slow.lib`` and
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
spec_* setup                    -54.6    -54.5     -0.1
spec_* hold                     198.8    198.7     +0.1
spec_* setup slack              294.1    294.0     +0.1
spec_* hold slack                73.7     73.8     -0.1
res_ready setup                 138.0    138.1     -0.1
res_ready hold                  183.5    183.5     +0.1
res_ready setup slack            51.5     51.4     +0.1
res_ready hold slack             89.0     89.0     -0.1
res_* latest                    589.2    589.1     +0.1
res_* earliest                  375.0    375.1     -0.1
res_* setup slack               161.3    161.4     -0.1
res_* hold slack                 86.5     86.6     -0.1
ring_in_* setup                 316.2    316.4     -0.2
ring_in_* hold                   64.1     63.9     +0.2
ring_in_* setup slack          5537.0   5536.8     +0.2
ring_in_* hold slack             44.6     44.9     -0.2
ring_out_* latest               695.8    695.3     +0.5
ring_out_* earliest             203.4    203.4     +0.0
ring_out_* setup slack         5391.0   5391.5     -0.5
ring_out_* hold slack            78.6     78.6     +0.0
============================ ======== ======== ========

============================ ======== ======== ========
Figure (fast, ps)               Model   Layout   Change
============================ ======== ======== ========
spec_* setup                    -47.2    -47.1     -0.1
spec_* hold                     121.5    121.4     +0.1
spec_* setup slack              404.8    404.7     +0.1
spec_* hold slack                32.9     33.0     -0.1
res_ready setup                  69.0     69.0     -0.0
res_ready hold                  117.7    117.6     +0.1
res_ready setup slack           238.6    238.6     +0.0
res_ready hold slack             36.7     36.8     -0.1
res_* latest                    329.2    329.1     +0.2
res_* earliest                  216.1    216.2     -0.1
res_* setup slack               303.2    303.3     -0.2
res_* hold slack                 45.7     45.8     -0.1
ring_in_* setup                 162.1    162.3     -0.2
ring_in_* hold                   40.8     40.5     +0.3
ring_in_* setup slack          5742.4   5742.3     +0.2
ring_in_* hold slack             16.6     16.9     -0.3
ring_out_* latest               385.8    385.2     +0.6
ring_out_* earliest             111.7    111.5     +0.1
ring_out_* setup slack         5649.6   5650.2     -0.6
ring_out_* hold slack            38.2     38.1     +0.1
============================ ======== ======== ========

Clock-to-output arcs carry no derate
------------------------------------

The first wrapper session set no derate, on the reasoning that the models were written from derated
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
shared clock path removed, and it extracts the layout afresh (mean arrival 280.5 ps at SS, the
same as from the flow's SPEF). Its port slacks on the same layout therefore lie up to 38 ps from
the ones above, lower at the ``clk`` inputs and higher at the outputs, mostly because the reference
register's derated arrival is not the mean (304.7 ps for setup at SS, 24 ps after it). The worst
of them, from ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` of the whole sign-off run
on commit 8beb83d:

=============== ======== ======== ======== ========
Ports (ps)      SS setup SS hold  FF setup FF hold
=============== ======== ======== ======== ========
spec_*          267.1    47.7     390.5    18.8
res_ready       31.6     69.8     228.5    26.3
res_*           199.5    108.0    323.3    57.6
ring_in_*       5539.7   34.9     5742.9   11.7
ring_out_*      5409.6   87.5     5659.3   42.8
=============== ======== ======== ======== ========

The Liberty session of the fast model, which reads the constraints without the port drivers,
reports a worst ring input hold slack of 5.2 ps, at ``u_ring.access_active`` against the
reference register. With the BUFx2 driver sign-off finds 11.7 ps there (from ``ring_in_valid``),
the worst of the ring inputs, so a ring input driven much harder than by a BUFx2 through 4 fF has
only about 5 ps of hold margin left at FF, as *Clevedon-CDE integration notes* warns.

Clock insertion
---------------

The layout session also measures the insertion delay to the port registers, from the input of
the root clock buffer, whose own arrival (the BUFx2 driver and the wire from the pin) is given as
*Root*. Early and late carry the derates, the mean lies midway between them, and *All registers*
is the mean over every register, from which the budgets count.

======== ====== ========= ======= ======= ======= ======= ============= ========
Clock    Corner Registers   Early    Mean    Late  Spread All registers     Root
======== ====== ========= ======= ======= ======= ======= ============= ========
clk      slow         329   230.4   257.7   281.8    12.7         258.4     22.1
ring_clk slow          49    79.2    90.7   101.1     7.4          89.8     26.9
clk      fast         329   137.7   153.8   169.5     9.8         151.2     11.2
ring_clk fast          49    45.7    52.2    58.0     4.7          51.2     14.3
======== ====== ========= ======= ======= ======= ======= ============= ========

Not checked
-----------

The shift mode was not timed through the models, which are written from the functional
constraints with ``scan_en`` held low, and the scan ports were left out of the wrapper. The fast model rests on the same extraction as the slow one, since the
kit has one set of RC rules.
