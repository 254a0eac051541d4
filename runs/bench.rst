Bench runs on the RTL
=====================

Each row is one ``signoff run --only bench`` of the top (nine runs), with the
figures that the bench printed.

=========================================  ==========  ==========  ======  ======  =====================================
RTL                                        read_gbps   random      hit     hit     result
                                                                   full    half
=========================================  ==========  ==========  ======  ======  =====================================
first top, PUTs pushed in arrival order    120.45      77.06       17      22      races, mixed, reset_link fail
write data pulled in bank order, tx skid   85.33       77.38       17      22      all pass
banks serve channels round-robin           128.00      97.44       17      22      all pass
=========================================  ==========  ==========  ======  ======  =====================================

The first run's failures were one fault: two WRITEs of one line from two hosts
left as PUTs in the order their data reached the top, so the remote line kept
the older data::

    ERROR at 2770.930 ns: host 3: write 1000cf of line 0000c202 (PUT 6)
    completed 76.2 ns after write 1000c9 (PUT 7)

The bank now reports each WRITE as it orders it, and the put engine pulls
that WRITE's data from its channel. The same change set added a skid in front
of the tx wide FIFO, because the 16-slot reservation loop took 17 cycles (one
lost tx cycle in 17, 120.45 GB/s), and brought in the bank whose response path
reads data on departure. With it the rate fell to 85.33: every bank had
``out_valid`` high in all 2,000 cycles of the window but ``out_ready`` in about
1,333, because two banks' heads often wanted the same channel and the loser
waited. The bank's reader now serves channels in rotation and the crossbar
pops on a registered grant, which gives 2,000 flits per channel in 2,000 ns.

Random lines give 97.44 GB/s; they are recorded, not a target.
