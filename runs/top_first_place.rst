Top, first placement and global route
=====================================

The top was synthesized with the four partitions as black boxes: 92,267 cells,
85,056 without buffers, 21,976 flops, 241 clock gates, 9.3% SLVT, and the 26
SRAMs. The plan expected 18,000 cells of its own; the four banks are about
11,000 each and the crossbars, queues and engines about 23,000. The die was
made 620 x 264 um to hold this at 52%, which leaves the outline at 2.3:1
against the plan's 3:1.

The picture (runs/rwc_top_place.png) shows the partitions along the north
edge, the spine with its cell-free band, and the SRAM row on the south edge
with bank 0 to bank 3 west to east and the centre gap above the fabric pins.

Global route finished with no overflow::

    Total         15059202       3060606           20.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1988419 um

Placed timing in mode ``full`` is far from closed::

    wns max -969.63
    tns max -1020001.50

    Startpoint: u_miss_engine/u_put/state[4]$_DFF_P_
    Endpoint: u_channel0 (rising edge-triggered flip-flop clocked by fab_clk)
                            -969.6   slack (VIOLATED)

The worst paths leave the put engine's state register and reach the
partitions' ``wd_pull`` inputs across the die, where the partition's view
asks for the south input budget. ``wd_pull`` is formed from the put engine's
grant combinationally and then crosses up to 450 um of spine. The fix is a
register on ``wd_pull`` and ``wd_pull_id`` at the spine, as the other
crossbar signals have; it is not made yet. Timing was not judged further at
this run.
