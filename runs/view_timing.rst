Port timing of the hand-off models
==================================

Layout: current build. Each timing model (``build/flow/views/cde_slow.lib`` and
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

The models agree with the layout within 0.8 ps at both corners.

============================ ======== ======== ========
Figure (slow, ps)               Model   Layout   Change
============================ ======== ======== ========
spec_* setup                    -44.9    -44.9     -0.1
spec_* hold                     191.6    191.5     +0.1
spec_* setup slack              279.1    279.0     +0.1
spec_* hold slack                86.2     86.3     -0.1
res_ready setup                 115.5    115.6     -0.1
res_ready hold                  203.1    203.1     +0.0
res_ready setup slack            68.6     68.5     +0.1
res_ready hold slack             74.7     74.7     -0.0
res_* latest                    559.7    559.5     +0.2
res_* earliest                  393.5    393.6     -0.1
res_* setup slack               196.1    196.3     -0.2
res_* hold slack                 99.6     99.7     -0.1
ring_in_* setup                 325.9    326.0     -0.1
ring_in_* hold                   92.6     92.7     -0.1
ring_in_* setup slack          5493.3   5493.2     +0.1
ring_in_* hold slack             50.1     50.1     +0.1
ring_out_* latest               510.4    509.8     +0.6
ring_out_* earliest             293.8    293.7     +0.1
ring_out_* setup slack         5610.3   5610.9     -0.6
ring_out_* hold slack           135.1    135.0     +0.1
============================ ======== ======== ========

============================ ======== ======== ========
Figure (fast, ps)               Model   Layout   Change
============================ ======== ======== ========
spec_* setup                    -42.2    -42.1     -0.1
spec_* hold                     119.9    119.8     +0.2
spec_* setup slack              396.6    396.5     +0.1
spec_* hold slack                37.7     37.9     -0.2
res_ready setup                  60.6     60.7     -0.1
res_ready hold                  120.2    120.1     +0.1
res_ready setup slack           243.8    243.7     +0.1
res_ready hold slack             37.5     37.6     -0.1
res_* latest                    305.0    304.7     +0.3
res_* earliest                  223.1    223.1     -0.1
res_* setup slack               330.7    331.0     -0.3
res_* hold slack                 49.4     49.5     -0.1
ring_in_* setup                 166.4    166.6     -0.2
ring_in_* hold                   54.7     54.6     +0.0
ring_in_* setup slack          5721.0   5720.7     +0.2
ring_in_* hold slack             20.0     20.0     -0.0
ring_out_* latest               275.5    274.7     +0.8
ring_out_* earliest             158.4    158.0     +0.3
ring_out_* setup slack         5777.1   5778.0     -0.8
ring_out_* hold slack            67.7     67.4     +0.3
============================ ======== ======== ========

Clock-to-output arcs carry no derate
------------------------------------

The first wrapper session set no derate, on the reasoning that the models were written from
derated constraints. The outputs then came out early at the latest and late at the earliest. A
model written without the derates had the same clock-to-output tables, byte for byte, while its
setup and hold tables moved (by 20 ps on the spectra inputs at SS), so the writer derates the
checks and not the delay arcs. A delay derate leaves the checks alone, so the chip's usual 5% on cell delays gives the
arcs exactly what they lack, and the wrapper now sets it.

========================== ============ ============ ========
res_* figure (slow, ps)    No derate    5% derate    Layout
========================== ============ ============ ========
latest                     533.1        559.7        559.5
earliest                   414.2        393.5        393.6
========================== ============ ============ ========

At the fast corner the same change moved the latest from 290.4 to 305.0 ps (layout 304.7) and the
earliest from 234.8 to 223.1 ps (layout 223.1). The input figures moved by 3 ps or less, which
is the derate on the BUFx2 driver.

Port loads
----------

A model's input capacitance covers the block's own wire and first cell, 5.3 fF at ``clk``. The
block's constraints add 4 fF outside every port, which the layout session counts and a wrapper
without it does not. With the 4 fF on the outputs only, the driver of ``clk`` saw 5.3 fF instead
of 9.3 fF, the clock reached the model 11 ps sooner with a sharper edge, and the outputs came out
14 ps early at SS (6 ps at FF). The wrapper now loads every port with 4 fF, as the constraints
do.

Sign-off's own port slacks
--------------------------

Sign-off counts each budget from the register that its constraints take as the reference, at
that register's late arrival for setup and early arrival for hold, with the pessimism of the
shared clock path removed, and it extracts the layout afresh (mean arrival 287.4 ps at SS against
285.9 ps from the flow's SPEF). Its port slacks on the same layout therefore lie up to 27 ps from
the ones above, lower at the ``clk`` inputs and higher at the outputs, mostly by the 5% derate on
the reference register's arrival. The worst of them, from ``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv`` of the sign-off run:

=============== ======== ======== ======== ========
Ports (ps)      SS setup SS hold  FF setup FF hold
=============== ======== ======== ======== ========
spec_*          257.3    59.3     383.7    22.1
res_ready       55.0     56.8     236.2    25.5
res_*           223.0    117.6    346.0    60.9
ring_in_*       5496.2   35.6     5721.7   12.7
ring_out_*      5629.4   142.5    5787.2   71.3
=============== ======== ======== ======== ========

The Liberty session of the fast model, which reads the constraints without the port drivers,
reports a hold slack of -0.29 ps at ``u_ring.in_data[12]`` against the reference register. With
the BUFx2 driver sign-off finds 13.1 ps there (12.7 ps at ``in_data[13]``), so a ring input driven
much harder than by a BUFx2 through 4 fF has no hold margin left at FF, as *Clevedon-CDE
integration notes* warns.

Clock insertion
---------------

The layout session also measures the insertion delay to the port registers, from the input of
the root clock buffer, whose own arrival (the BUFx2 driver and the wire from the pin) is given as
*Root*. Early and late carry the derates, the mean lies midway between them, and *All registers*
is the mean over every register, from which the budgets count.

======== ====== ========= ======= ======= ======= ======= ============= ========
Clock    Corner Registers   Early    Mean    Late  Spread All registers     Root
======== ====== ========= ======= ======= ======= ======= ============= ========
clk      slow         329   234.0   257.3   282.3     8.5         260.2     25.7
ring_clk slow          49   100.1   115.3   126.8     9.2         116.0     34.8
clk      fast         329   138.4   153.4   167.5     7.1         152.3     13.3
ring_clk fast          49    57.2    64.9    70.9     4.4          64.8     17.9
======== ====== ========= ======= ======= ======= ======= ============= ========

Not checked
-----------

The shift mode was not timed through the models, which are written from the functional
constraints with ``scan_en`` held low, and the scan ports were left out of the wrapper. The fast model rests on the same extraction as the slow one, since the
kit has one set of RC rules.
