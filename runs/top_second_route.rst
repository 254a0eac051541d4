Top, second route: clock wire estimate, hold left out, memory
=============================================================

The first routed attempt of the top (runs/top_first_route.rst) put 17,329 hold
buffers at 5,331 endpoints after the tree, and global route then overflowed.
This pass took the top's saved tree of that landing (RTL of commit 6ec5e17,
the partition's views of its first route) on to detailed route.

Where the hold misses came from
-------------------------------

A session on the tree at FF, endpoints grouped by unit:

=======================  ================  ==================  =================
unit                     platform clock    M5 clock wires      M5 clock wires,
                         wires, FF         FF                  SS
=======================  ================  ==================  =================
``u_fabric_port``        1,594             1,235               798
``u_channelN`` pins      4 x 260           4 x 260             4 x 260
``u_miss_engine``        589               43                  4
``u_req_xbar``           337               122                 9
banks                    614               272                 289
=======================  ================  ==================  =================

The repair stages estimated clock wires with the platform's 51 ohm/um, while
the tree builder used M5 (19 ohm/um). A 110 um step of the trunk read 47 ps
at FF, and taps that the trunk script had aimed alike drifted apart, so most
misses outside the fabric port and the partitions were the estimate's. Every
stage now estimates clock wires at M5.

Two groups are real. The fabric port's registers hang on a tap that the
trunk reaches from the spine down to the south edge, and sit about 240 ps
behind the mean arrival of the top's registers at FF::

    fab_trunk_we_register_e0_0_tap/Y   614.65
    u_fabric_port/in_flit[2]$_DFF_P_/CLK   690.78    slack -156.39 (VIOLATED)

Their ports' budgets count from that mean, so the trunk needs a branch that
reaches the south centre early (from the SW corner along the south edge)
rather than more hold buffers. The north inputs miss by about 135 ps at FF
(``ch0_rx_flit[5]``: library hold time 120.2 ps at the partition's pin), since
the top has no link registers and its north budgets count from the pin; the
partition now holds them itself (runs/channel_second_route.rst).

This pass therefore repairs no hold at the top (``repair_hold 0``): the
partition's views of this pass were written before it held its inputs, and
the fabric port needs the trunk change.

Route
-----

With no hold repair global route ended without overflow (21.8% usage) at
-496 ps setup. The first detailed route ran 61 minutes on 6 threads and was
then killed for memory (``Out of memory: Killed process 32154 (openroad.bin)
... anon-rss:31910640kB``) beside the partition's detailed route (15.7 GB).
The two levels now route one after the other, the top on 8 threads.

The second detailed route ran alone on 8 threads and ended clean after 2 h
35 min, with a peak of 33.9 GB::

    [INFO DRT-0199]   Number of violations = 44857.
    ... 7270, 4966, 170, 14
    [INFO DRT-0199]   Number of violations = 0.

The ECO rounds copy the database at this level (no hold repair), so the
final database, netlist and GDS were written from the routed one directly.

Sign-off
--------

The first sign-off runs read the written netlist with Yosys and stopped::

    final.v:105745: ERROR: Cannot add cell `\fab_trunk_0' because a signal
    with the same name was already created

The trunk script names each buffer's output net after the buffer. The finish
stage now gives any net that shares an instance's name a suffix (288 nets
here); only names change, so the GDS was kept.

Four partial runs were then started side by side (``--only``, each with its
own output folder): logic, layout, timing, and the decks. What had finished
when this landed:

=============  ======================================================================
check          result
=============  ======================================================================
equiv          pass (the routed netlist against the RTL of commit 01b2e6c)
structure      pass
lvs            pass (the kit has no LVS deck; metal traced to cell pins)
grid           pass
placement      pass
antenna        pass (the kit has no antenna rules)
size           open: 79,140 cells without buffers against 54,000
crossings      open: 9 asynchronous inputs without a [[crossing]] entry
rtl            open: 1,997 of 20,044 registers' next states differ from the RTL
               (first ``u_bank0.u_replay.wait_miss``), not traced yet
power, ir      stopped on the netlist name clash, not run again
timing, drc    not finished
=============  ======================================================================

The timing run had written its reports for modes ``full`` and ``half`` and
part of ``shift`` (extracted parasitics, the partition's new views) but not
its verdict. From those reports: setup -470.3 ps at SS, on the old RTL's
victim allocation (``u_bank3/l2_line[16]`` to ``u_snoop/v_pending[0][0]``),
which the bank change removes; hold -99.4 ps at FF inside a bank
(``u_bank2/l1_replay`` to ``l2_replay``, taps of the trunk apart); hold
-103.4 ps at SS in mode ``shift``. No link clock group is among the worst
hold paths, so the partition's held north inputs serve the top as intended,
though that is read from the reports, not from a finished check.

The routed top carries no hold repair and the RTL before the bank pipeline
change, so its timing is known to fail: -496 ps setup and -275 ps hold at
global route. Next: the trunk branch to the south centre, hold repair in
every mode on the partition's new views, the current RTL, and a whole run.
