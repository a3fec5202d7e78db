Scan: chain end on a synchroniser stage
=======================================

Sign-off's crossing check failed on the core reset synchroniser. Chain 7 ended on the middle stage
of ``u_rst_sync``, so that stage drove ``scan_out[7]`` as well as the last stage. The stitching kept
only the first stage of each crossing off the chain ends, since those are the flops that a reset
port or the other clock reaches through logic.

The stitching now follows each marked flop through the later stages of its synchroniser. A flop
whose output reaches exactly one flop, through buffers and inverters alone, is not the last stage,
so that flop is marked too, and no chain ends on any of them.

========================================== ======== =========
Item                                       Before   After
========================================== ======== =========
crossings, ``reset/rst_n``                 fail     pass
crossings, all items                       7 of 8   8 of 8
========================================== ======== =========

Report line of the failing run::

    fail reset/rst_n: rst_n to u_rst_sync.stage[0]: stage 2 of 3 (u_rst_sync.stage[1]) must feed
    one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_rst_sync.stage[2]

The crossing entries were written in the same run, from the check's drafts: two resets, two groups
of level synchronisers and the two held-data crossings (configuration and records) as qualified.
Shift mode is not searched by the check, and the flush of the chains is not simulated here.
