Lane count from trial synthesis
===============================

The hand-off sheet plans 8 lanes and accepts 6 to 10, set from the cell count at trial
synthesis so that the block comes nearest 50,000 cells. Both counts below come from the
project's synthesis script at the SS corner on the RTL of commit f6c93b4, with only LANES
changed (``build/size/``).

====== ======== ========== ============ ====================
LANES  Cells    Registers  Area (um2)   Distance from 50,000
====== ======== ========== ============ ====================
8      47,633   11,848     12,951       -2,367
9      51,675   13,052     13,629       +1,675
====== ======== ========== ============ ====================

A lane adds about 3,200 cells. At 9 lanes there are three lane groups, the last of one lane,
and the third B1 copy adds about 850 cells. LANES is therefore 9. A CD sweep then takes
ceil(512 / 9) = 57 passes and a DGD sweep ceil(64 / 9) = 8, and the last passes discard 1
and 8 hypotheses.

The first synthesis, on the RTL of commit 6f30576 at 8 lanes, gave 47,323 cells.

With 9 lanes the workload run of the bench gave a CD sweep of 14,633 cycles (57 passes,
overhead 41 cycles) and a DGD sweep of 2,115 cycles (8 passes, overhead 67 cycles), both
within the limit of 116.
