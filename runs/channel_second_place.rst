Partition, second placement
===========================

Between the first and this placement the RTL changed in three ways: the fab
reset is registered once at the partition's edge, write data is pulled by the
top (``wd_pull``), and a 4-entry skid stands in front of the tx wide FIFO. The
synthesis gave 29,379 cells (27,386 without buffers, 12,191 flops, 70 clock
gates, 6.4% SLVT) at ``TRACKER_ENTRIES`` = 16. The die grew from 69.12 to
74.25 um in height to keep utilization near the plan's 60%; it read 65% after
detailed placement.

Placed timing at SS with scan flops, clock gates, 5% derates and the
uncertainties, ideal clocks:

=====================  ========  ===========
mode                   WNS (ps)  TNS (ps)
=====================  ========  ===========
full, first placement  -453      -187,020
full, this placement   -38       -3,944
half, this placement   -38       -3,944
=====================  ========  ===========

The reset paths are gone. The worst paths now start at ``rsp_id`` with the
south ports' input budget and end in the tx wide FIFO's storage, through the
skid's select and the FIFO write decode::

    Startpoint: rsp_id[0] (input port clocked by fab_clk)
    Endpoint: u_tx_wide/g_entry[1].word[256]$_DFF_P_
                            -38.2   slack (VIOLATED)

Half rate reads the same because the worst path is in the fab domain. The
crossings (1.0 ns maximum delay) keep about 100 ps. A register on the
``rsp_*`` inputs at the partition edge would clear the rest at the cost of a
cycle of latency, which the read-hit budget (17 ns against 18) can carry; it is
not made yet. Clock trees are not built, so these figures use ideal clocks.
