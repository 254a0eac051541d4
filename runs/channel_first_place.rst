Partition, first placement
==========================

The first synthesis of ``rwc_channel`` at ``TRACKER_ENTRIES`` = 16 gave 26,073
cells (24,374 without buffers, 11,242 flops, 66 clock gates, 6.5% SLVT). The
plan estimated 23,000. The parameter was left at 16: at 12 the trial map gave
about 1,000 fewer cells, still 13% over, and 12 is the least that keeps eight
READs in flight, so the estimate is what is off (the tx wide FIFO alone is
6,700 cells).

The partition was placed in a 148.5 x 69.1 um die (core 9,799 um2) at 59%
utilization after legalization. Placed timing in mode ``full`` read::

    wns max -453.29
    tns max -187020.39

Every one of the worst paths started at ``fab_rst_n``::

    Startpoint: fab_rst_n (input port clocked by fab_clk)
    Endpoint: u_tracker/list_head[0][2]$_DFFE_PP_
                            -453.3   slack (VIOLATED)

The synchronized fab reset enters the partition with the south ports' 500 ps
input budget and then fans out to about 11,000 flops through a buffer tree, so
the port-to-register path cannot fit in the rest of the cycle. The reset is now
registered once at the partition's edge, so the tree starts at a local flop
and has a whole cycle. Placement has not yet been repeated with that change.

Scan stitching made 8 chains of 1,374 to 1,483 flops, six on the fab tree and
two on the link tree. The plan asks for about 1,000 flops a chain, which 8
chains cannot give for 11,242 flops; this is listed as open.
