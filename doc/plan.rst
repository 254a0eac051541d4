Plan
====

rwc caches lines of a remote-memory window for one NIC and keeps them coherent
with four host caching agents, one behind each host-link channel. A host READ
that hits is answered from the cache. A miss becomes a GET to the NIC router,
and the returned line is installed and forwarded. A host WRITE invalidates the
NIC copy and every host copy, the writer's too, then leaves as a PUT. The
ports, messages and ordering rules are in the Interface document, which this
plan builds on.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C, 5% OCV, hold also at
FF) with Yosys and OpenROAD. It has two levels: a channel partition that is
hardened once and placed four times along the north edge, and a shared top
that holds the banks, the crossbars, the miss and fill engine, translation and
configuration.

Levels
------

=========  ===============  ================================  =================  ========  ===========
level      module           instances                         cells (estimate)   layers    utilization
=========  ===============  ================================  =================  ========  ===========
partition  ``rwc_channel``  ``u_channel0`` to ``u_channel3``  23,000 each        M1 to M6  60%
top        ``rwc_top``      one                               18,000 of its own  M1 to M7  52%
=========  ===============  ================================  =================  ========  ===========

The partitions are placed west to east in channel order, all in orientation R0,
so every copy has the same pins and the same clock tree. Utilization counts
placed standard cells and taps (no fill) plus macros over the core area. At the
top the SRAMs and the four partition outlines count as macros.

The partition has one sizing parameter, ``TRACKER_ENTRIES``, set to 20 (12 to
24 accepted). Function sets the lower end. A channel needs about eight READs in
flight to keep its tx wide FIFO full (16 slots, two per READ, over a slot loop
of 12 to 15 cycles), plus room for WRITEs that wait for their snoops and their
PUT_ACK, so 12 is the least we accept. A link slower than ``fab_clk`` also
needs READs waiting in every bank list, and 16 entries proved too few for that
(see Throughput), so the parameter is 20 and the partition's cell count
follows from it.

Units
-----

Channel partition
~~~~~~~~~~~~~~~~~

The link side sits under the north pins and runs on the output of the rate mux.
The fab side sits along the south edge and runs on ``fab_clk``. Four
asynchronous FIFOs between them carry everything that crosses.

=====================  ============  ======================================================
unit                   clock         function
=====================  ============  ======================================================
``rwc_link_rx``        link          port registers, class split into the rx FIFOs, credit
                                     return, credits held during a rate switch
``rwc_link_tx``        link          narrow-first class arbitration, tx credit counters,
                                     output registers
``rwc_async_fifo``     both          rx wide 8 x 258 bits, rx narrow 8 x 30, tx wide
                                     16 x 266 (flit, type, tag), tx narrow 8 x 30, with
                                     Gray pointers and clock-gated storage
``rwc_fifo_reset``     both          one side of the FIFO reset handshake
``rwc_tracker``        fab           ``TRACKER_ENTRIES`` host requests in per-bank lists,
                                     slot reservation in the tx wide FIFO, drain after a
                                     link reset
``rwc_wdata_buf``      fab           data of up to four WRITEs, sent on ``wd_*`` as four
                                     128-bit beats
``rwc_snoop_queue``    fab           a count of held snoops on each tracker entry, and four
                                     snoop slots for snoops that wait only for the tx
                                     narrow FIFO
``rwc_clk_ratemux``    link sources  glitch-free mux between ``lnk_full`` and ``lnk_half``,
                                     then the test mux
=====================  ============  ======================================================

The tracker keeps one list per bank. A line maps to exactly one bank, so the
lists keep the order of requests to a line while the four list heads issue
out of order across banks, in the order of the banks' slots for the channel
(Throughput). Before a READ issues, the tracker
reserves two slots in the tx wide FIFO, and one for a WRITE, so ``rsp_*``
never needs back-pressure. A snoop that arrives while data for its line is
still in the tx wide FIFO waits behind that data. Data that arrives after the
snoop never holds it back, because that data may belong to a READ ordered
after the WRITE that sent the snoop (R9).

Such a held snoop takes no snoop slot. It is counted on the tracker entry
whose data of that line arrived last, and so leaves the tx wide FIFO last,
and its credit goes back to the top at once. Each entry keeps a bit that
marks it as the newest of its line, set when its data arrives and cleared
on every other entry of that line in the same cycle. When the entry's data
has left, its snoops go into the tx narrow FIFO one per cycle, and the entry
is not freed while its count is non-zero. A later snoop of the same line
joins that count, so one line's snoops keep their order. Every other snoop
waits in one of the four slots only for room in the tx narrow FIFO, so a
snoop never waits behind data of another line, however many snoops are
held. A bank has at most one write or invalidation and four victims of a
line open, each with one snoop per channel, so five snoops can be held on an
entry, and the count has three bits.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``rwc_req_xbar``
     - Registers each partition's requests and snoop responses in the spine
       next to it and queues them at every bank, with two request and two
       snoop-response slots per partition and bank. Each bank takes one
       request per cycle, round-robin, with the configuration decoder as a
       fifth requester. A READ that meets its channel's slot at the bank
       goes first, unless the round-robin's choice was passed over twice
       running.
   * - ``rwc_rd_xbar``
     - Gives each partition one wide flit and one snoop per cycle. A launch
       register by each bank and a register by each partition put every bus
       between two registers. Each partition has four snoop credits.
   * - ``rwc_bank``
     - Four instances. Tag lookup, half-line reads, snoop-filter
       read-modify-write with SEC-DED, write and victim tables, parked
       lookups and the response queue.
   * - ``rwc_miss_engine``
     - Four miss registers per bank, GETs and fills into the banks.
   * - ``rwc_miss_put``
     - Put engine. One WRITE at a time leaves as a PUT and its two data flits.
   * - ``rwc_xlat``
     - Window translation, 4 KB pages, 256 sets of two ways.
   * - ``rwc_cfg_decode``
     - MAP, UNMAP, READ_MAP, READ_ERRORS and INJECT, and the invalidation of
       a remapped page through the banks.
   * - ``rwc_fabric_port``
     - A 4-flit wide and a 4-entry narrow receive FIFO, credits and
       ``rtr_ready``.
   * - ``rwc_clk_root``
     - The ``fab_clk`` root and its test mux, at the SW corner.

A bank holds 256 lines (128 sets of two ways) and is the ordering point for
every line it owns. A lookup reads the tag and snoop-filter words in L0. In L1
the tags are compared, the snoop-filter word is corrected and the hitting way's
first half is read. In L2 the snoop-filter entry is merged and the second half
is read. The first macro pair holds every line's first half and the second
pair every second half, both at address {set, way}, so each pair is busy one
cycle per hit and a bank can start a hit in every cycle.

Lookups to one snoop-filter set can arrive in every cycle. The second lookup
then takes the merged entry forwarded from the first, and the tag compare and
presence merge on that entry fit in one cycle because the forwarded entry is
already corrected. An entry is written back only when it changed or was
corrected, through a two-entry buffer that merges by set, is forwarded to
reads, and writes the single-port macro in a cycle without a read. A full
buffer stalls the lookup for one cycle.

Some decisions are made a cycle ahead, so that the merge and the macro
controls start from registers. L1 compares the line with the miss and victim
tables as they will be in L2. The forced write-back of a full buffer is a
register, set in L2 when the merge finds that its entry changes and the buffer
will be full without its set. A victim that the merge evicts is held in a
register (L3) and enters the victim table a cycle later, so a WRITE of that
line in L2 checks the register as well, and a READ counts the held victim
when it reserves its own victim entry in L0. A read that finds the response
path idle reads its first half in L1 while the tags are compared, and only
the capture of that half waits for the hit.

A READ that misses sets its requester's presence bit when its miss register is
allocated. A WRITE that meets an open miss register for its line clears that
fill's install bit, so the fill still answers its READ but is not installed,
and the requester is snooped (R8). That snoop must not overtake the fill. The
bank keeps a host's snoop for a line back while its own miss table still holds
that host's miss of the line (S1). The entry leaves the table only in the cycle
that queues the fill's first beat, so from then on the data and the snoop leave
the bank in order over the same read-data path. The snoop choice is a register,
made a cycle ahead, and a miss that enters the table in that cycle already
holds its host, so the choice is never stale in the unsafe direction.

Memories
--------

Every SRAM is in the top, behind the project's wrappers. Sizes are from the
kit's LEF views. Each macro has its signal pins on M4 along its west edge and
blocks M1 to M4 over its whole area.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 14 12 32

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
     - organization
   * - data
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - 22,471.7
     - Four per bank. Two macros side by side form one 256-bit half line.
       One pair holds first halves and the other second halves, at
       {set, way}.
   * - tags
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - 1,444.6
     - One per bank, one set per word, two 32-bit ways.
   * - snoop filter
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,808.9
     - One per bank, two 32-bit entries per word (26 data bits and 6 check
       bits).
   * - translation
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
     - One per way.
   * - total
     -
     - 26
     -
     - 28,129.7
     -

The kit's models are typical only, with a clock-to-output of 218 ps and a setup
of 50 ps. Every figure on an SRAM path is therefore an estimate, and the
10% derate for typical-only views applies. ``fakeram7_128x64`` ships no
simulation model, and the others OR each write into the stored word. We use our
own overwriting model for every macro in every simulation. For IR analysis a
256x128 macro draws 3 mW and every other macro 1.5 mW, so the SRAMs draw
63 mW in all.

Clocks and modes
----------------

==========================  ===================================  ===========  ==============================================
clock                       pin                                  period (ns)  reaches
==========================  ===================================  ===========  ==============================================
``fab_clk``                 ``fab_clk``, SW corner               1.0          every top register and SRAM, and the fab side
                                                                              of every partition
``lnk_full0`` to ``3``      ``lnk_full[I]``, north over          1.0          partition I's link side in mode ``full``
                            partition I
``lnk_half0`` to ``3``      ``lnk_half[I]``, north               2.0          partition I's link side in mode ``half``
``scan_clk``                ``scan_clk``, SW corner              10.0         every scanned register in mode ``shift``
==========================  ===================================  ===========  ==============================================

``fab_clk`` comes from the NIC clock generator and each channel's link clocks
from its host PHY, so ``fab_clk`` and the four channels are asynchronous to
each other. ``lnk_half`` is the PHY's divided output, and in mode ``half`` the
channel's ports are timed to it at the pins. Inside a partition the clock
ports are ``fab_clk``, ``lnk_full``, ``lnk_half`` and ``scan_clk``, and the SDC
names are the same.

=========  =================================  ===========================
mode       case analysis                      clock at the link registers
=========  =================================  ===========================
``full``   ``test_mode`` 0, ``scan_en`` 0     ``lnk_full``
``half``   ``test_mode`` 0, ``scan_en`` 0     ``lnk_half``
``shift``  ``test_mode`` 1, ``scan_en`` 1     ``scan_clk``
=========  =================================  ===========================

All three modes are signed off from one routed database.

Rate mux
~~~~~~~~

``rwc_clk_ratemux`` sits at the centre of the partition's north edge, next to
the clock pins. Each source clock has its own ICG, the two gated clocks meet in
one OR cell, and a clock mux after it selects ``scan_clk`` when ``test_mode``
is 1. The ``lnk_full`` side owns a switch. It turns its own enable off, asks
the ``lnk_half`` side through a synchronizer to turn on, and waits until that
enable has come back, so the two gated clocks are never on together. A switch
that has started always completes, and a request that changed back meanwhile
gets a second switch afterwards. The output stops for about 5 to 10 ns during
a switch (two or three cycles of each source), and no output phase is shorter
than the sources' own, which for a 50% duty cycle is 500 ps.

``chI_rate_now`` reports the running rate in the link domain. Around a switch
the partition drives ``tx_valid`` and ``rx_credit`` low from one link cycle
before the old clock stops (``stop_soon``) until ``chI_rate_now`` changes.

Constraints
~~~~~~~~~~~

Both link clocks of every channel are created at their pins in every mode,
because the mux's own control registers run on the raw sources. In mode
``full`` the half clock is stopped at the OR cell's half-side input with a
clock-sense stop, and in mode ``half`` the full clock is stopped at the other
input, so only the mode's clock reaches the link registers. We never hold an
ICG enable with case analysis. ``test_mode`` and ``scan_en`` are set by case
analysis on their ports, which selects the functional or scan input of the
``fab_clk`` root mux and of each partition's test mux.

No clock groups are declared between asynchronous clocks. Every path between
``fab_clk`` and a link clock, and between the two sources inside the rate mux,
gets ``set_max_delay -ignore_clock_latency 1.0`` with ``set_false_path -hold``
in every mode. A clock group would remove that bound. The bound is no longer
than the shorter of the two periods, so the bits of a Gray pointer never arrive
more than one step apart, also at half rate where the fab side steps twice per
link cycle (R15). It covers the pointer synchronizers, the FIFO storage read
paths, the reset handshake and the ``ready`` status. The asynchronous inputs
(``chI_rate_half``, ``lnk_rst_n``, ``fab_rst_n``) get the same bound to their
first synchronizer stage.

The idle side's enables of the rate mux (``half_on`` and ``half_pre`` in mode
``full``, ``full_en`` and ``full_pre`` in mode ``half``) are the exception.
They feed ``stop_soon`` and ``rate_now``, and in the other mode the same path
lies within one clock, from the raw source near the pins to registers about
400 ps down the tree (SS), so it carries that much hold delay. An idle enable
only moves while the running side's gated clock is stopped, and the first
edge after it moves comes at least four cycles of that clock later (two
synchronizer stages and two enable registers). These paths get a bound of
2.0 ns instead.

Every crossing is a two-stage ``rwc_sync``. The chance that a flop is still
undecided falls exponentially with the time it is given to resolve (A New
Mesochronous Clocking Scheme for Synchronization in System-on-Chip, section
2.2), and two stages give it almost a full period. The link clocks and
``fab_clk`` come from different sources and drift against each other, so a
phase-selection scheme for mesochronous clocks like the one in that work
(section 3) does not apply.

Clock targets
~~~~~~~~~~~~~

============  =======================================  ======  ========
tree          insertion from                           max     skew max
============  =======================================  ======  ========
``fab_clk``   the SW corner pin to every ``fab_clk``   600 ps  100 ps
              register and SRAM, at every level
link          the top's ``lnk_full[I]`` and            420 ps  80 ps
              ``lnk_half[I]`` pins, through the mux,
              at both rates, at SS and FF
============  =======================================  ======  ========

The link tree is built once behind the mux and must meet skew and hold at both
rates. Its two source pins sit side by side with their ICGs next to them, so
the two paths into the OR cell differ by a few picoseconds only. The tree spans
the north half of the partition (about 145 x 30 um), and we expect about
250 ps of insertion. Our own scripts measure insertion and skew on flat timing,
because the sign-off's figures at the top count only the top's registers.

Resets
------

Each clock domain has its own reset, synchronized in its domain by
``rwc_rst_sync`` (three flops, sampled like data) and used synchronously.
``test_mode`` holds every synchronized reset inactive, so a shift is never
disturbed. ``fab_rst_n`` is synchronized once at the top's clock root and
reaches the partitions already synchronized. ``lnk_rst_n[I]`` is synchronized
on partition I's link clock, and separately on ``lnk_full`` for the rate mux.

A domain in reset returns no credits and accepts no transfer. Its FIFO pointers
are held, not cleared. The side in reset raises a request through a
synchronizer, the other side holds its pointers too and answers with an
acknowledge, and only then do both sides clear theirs. The request stays up two
cycles after the clear, so the peer sees settled pointers before it lets go. No
pointer therefore moves by more than one Gray step as the other side sees it
(R2).

The minimum reset lengths, the effect on traffic in flight and the rules for
``chI_ready`` and ``rtr_ready`` are given in the Interface document (section
Resets). Behind those rules are three decisions. A link reset means that the
host has lost its copies, so the fab side treats every snoop outstanding to
that host as answered (``lnk_up`` low), drops the answers to its requests and
keeps its presence bits, because a stale presence bit costs only a snoop (R3).
A fab reset clears the snoop filter while the hosts may still hold lines, so it
drops every ``chI_ready``, and the fall of ``ready`` tells a host to drop its
copies (S3). The fall of a ``ready`` also cancels the credits that both sides
hold, and its rise starts a new grant, so no neighbour sends into a reset with
old credits (S4).

The 32 ns minimum also covers a reset that meets a rate switch. The handshake
needs about 18 ns at the slowest link clock, and a switch in progress can stop
the link clock for up to about 10 ns more, which still fits. After a link reset
the rate mux waits 12 ``lnk_full`` cycles before it trusts a low acknowledge
from the half side, because a request to that side may still be in flight.

Floorplan
---------

The partitions stand in a row along the north edge, directly under their
ports. The SRAMs stand in one row along the south edge. Between them a spine
holds the crossbars' registers, the banks' control logic and the ``fab_clk``
trunk. The miss engine, the put engine, the translation macros, the
configuration decoder and the fabric port sit at the south centre, above the
fabric pins.

.. code-block:: text

   +--------------------------------------------------------------------+ 269.73
   |  [ channel 0 ]    [ channel 1 ]    [ channel 2 ]    [ channel 3 ]  |
   |                                                                    | 189
   |  spine: request and read-data crossbars, bank control, fab_clk     |
   |  ======== cell-free band for the buses ===========================  |
   |                                                                    |  88
   |  [ bank 0 ]       [ bank 1 ]  [ centre ]  [ bank 2 ]    [ bank 3 ]  |
   +--------------------------------------------------------------------+   0
   0  fab_clk, resets, test          fabric port                       620

Partition outline
~~~~~~~~~~~~~~~~~

The partition's width is set by its long edges. Its north edge carries 537
signals (rx 260, tx 271, rate and ready 3, clocks and reset 3), each one under
the matching top port. Its south edge carries 562 (requests 76, write data
167, responses 296, clock, reset and status 4, test 19). Pins are on M5
(vertical, 48 nm pitch) at least five tracks apart (0.240 um), which leaves
every pin free tracks for access. At that pitch the north pins need 128.9 um and the south
pins 134.9 um. We take 145.152 um (336 times 0.432 um, the common multiple of
the 54 nm site and the M5 pitch), which spreads the pins at about 0.25 um with
2 um clear at each corner. The partition's M5 straps end at its core edge, so
they never meet a pin.

The height follows from the area. The partition holds about 10,800 flops (the
four FIFOs 6,800 bits, the write-data buffer 2,048, port and boundary
registers about 800, the tracker and the rest about 1,100). At 0.36 um2 for a
scan flop and about 0.09 um2 for each of the other 12,200 cells, that is about
5,000 um2, or 0.22 um2 per cell. With a core margin of 1.08 um on every side,
an outline of 145.152 x 60.48 um gives a core of 142.99 x 58.32 um (216 rows,
8,339 um2), which holds this estimate at 60.4%. The first synthesis sets the
cell area and with it the height. The width stays.

Die and core
~~~~~~~~~~~~

The die width comes from the partitions: four outlines of 145.152 um, three
plain channels of 8.64 um between them and about 6.7 um at each end, which
gives 620 um. Partition origins lie on the 0.432 um grid, so their M5 tracks
line up with the top's and each top port sits exactly above its partition pin.

The height comes from the top's utilization target. The macros and the
partitions at the top are:

=========================================  ==========
item                                       area (um2)
=========================================  ==========
SRAMs                                      28,130
four partition outlines (145.152 x 60.48)  35,115
top cells (18,000 at about 0.22 um2)       3,960
taps and end caps (about 24,000)           700
total                                      67,905
=========================================  ==========

At 52% the core must be 130,590 um2. The core is 617.84 um wide (1.08 um
margin), so it must be 211.4 um tall, which gives a die of 620 x 214 um
(2.9 to 1). A die of 620 x 205 um would put the same content at 54.2%. The
top's cells take far more area than this estimate, and the layout's die is
620 x 269.73 um (2.30 to 1), with a core of 615.68 x 265.41 um (2.16 um
margin).

From north to south the height is divided as follows: 6.48 um from the edge to
the partitions (the stubs from the top's pins to the partition pins run there
on M5), 74.25 um of partition, a spine of about 101 um, a 2 um halo, 84 um of
SRAM row and 2.16 um to the south edge.

SRAM row
~~~~~~~~

The row is 84 um tall. Banks 0 and 1 fill the west part and banks 2 and 3 the
east part, each 128.46 um wide. The centre region between them is 104 um wide,
which is enough for the 532 fabric pins at 0.192 um (four M5 tracks).

Each bank has five macro columns and three logic channels. West to east: a
first-half macro mirrored (MY, pins east), a 12 um channel, the second
first-half macro (R0, pins west), a second-half macro (MY), a 12 um channel,
the second second-half macro (R0), then the tag macro over the snoop-filter
macro (MY), and a 20.9 um channel. Macros that share a channel face it with
their pins, and the others stand back to back. The channels hold the registers
next to the macro pins, and the rest of the bank's logic is in the spine above
it. These channels carry logic, so the 12 um limit for plain channels does not
apply to them. The translation macros stand side by side in the north half of
the centre region, so the fabric port's registers sit directly above its pins.
``fab_clk``, ``fab_rst_n`` and the test pins are on M4 on the west edge, next
to the SW corner.

Wiring across a vertical cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Horizontal wiring is the scarce resource. The macros block M1 to M4, and over
the partitions the top has only M7, which runs vertically. Across a vertical
cut, horizontal wires can use M4 and M6 in the spine and M6 over the SRAM row.
The tracks are from the kit's technology LEF and track script: M4 horizontal at
48 nm, M5 vertical at 48 nm, M6 horizontal at 64 nm, M7 vertical at 64 nm.

The worst cut is beside the centre region, where the control of the two banks
on that side also crosses:

=============================================================  =====
wires crossing                                                 count
=============================================================  =====
read data, four bank buses (data 256, type 2, id 5), selects   1,110
requests and snoop responses of four partitions, credits       320
control of two banks to the centre (miss, ack, fill)           215
fill data from the centre to the banks                         256
write data of one side (beat, data 128, line, id)              169
clock, reset, status and scan                                  50
total                                                          2,120
=============================================================  =====

The request row includes the configuration decoder's invalidations, and the
bank control row the write lines that the miss engine watches.

===================================  ======  ======
tracks                               M4      M6
===================================  ======  ======
spine, 63.2 um                       1,316   987
SRAM row, 84 um                      none    1,312
power straps                                 -132
available                            1,316   2,167
===================================  ======  ======

The demand is 2,120 of 3,483 tracks (61%). With the usable share taken at
about 68%, as in R12, that leaves about 7% in hand. The write data of
partitions 0 and 1 is merged onto one path in the spine under partition 1 (and
2 and 3 under partition 2) before it reaches the put engine. Four separate
write buses would add 167 wires at this cut and use up the margin. In the
middle of the spine a 20 um band is kept free of cells, so the long buses there
do not compete with pin access. The global route of the top at the first
netlist, without overflow, decides whether this holds.

fab_clk trunk
~~~~~~~~~~~~~

The trunk leaves the SW pin north on M7 over the first macro column of bank 0,
turns east in the spine and runs along it on M6 and M7 with a double-width,
double-spacing rule. It is placed by script and tapped at each bank and at each
partition's ``fab_clk`` pin, which is at the centre of the partition's south
edge. To the northeast partition the trunk is about 690 um long (117 um north,
541 um east, 31 um north), and that partition's own tree adds about 130 um. At
about 45 ps per 100 um of buffered trunk at the slow corner, an estimate that
clock tree synthesis replaces, the trunk costs about 310 ps. That leaves about
290 ps of the 600 ps for the root mux and the partition's tree.

Power
-----

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 2.5% at the top and 0.5% in the partition. At the typical
corner (0.70 V) that is 17.5 mV and 3.5 mV.

=========  ======================  =====================================  ==========  =============
level      layer                   use                                    width (um)  pitch (um)
=========  ======================  =====================================  ==========  =============
both       M1, M2                  rails on every row                     0.018       0.54
partition  M5                      straps, ending at the core edge        0.12        5.4 per pair
partition  M6                      straps, which are the supply pins      0.288       5.4 per pair
top        M5                      straps in the cell areas               0.12        5.4 per pair
top        M6                      straps in the cell areas               0.288       5.4 per pair
top        M5 over each SRAM       straps on its M4 pins                  0.12        2.7 per pair
top        M6 over the SRAM row    straps across the macro straps         0.288       5.4 per pair
top        M7                      straps over the whole die, which are   0.544       10.8 per pair
                                   the supply pins
=========  ======================  =====================================  ==========  =============

M5 and M7 both run vertically, so the M6 straps over the SRAM row are what
join each macro's grid to M7 (R11). Over the partitions the top's M7 straps
land on the partitions' M6 supply pins.

For the partition the drop is mostly in the vias. At an estimated 20 mW per
partition (28.6 mA at 0.70 V) and the kit's layer resistances, the rails
between straps lose about 0.1 mV, the M2 to M5 via stacks about 0.2 mV, the M5
straps about 0.1 mV and the M5 to M6 vias about 0.3 mV, about 0.8 mV in all
against 3.5 mV. At the top the SRAMs (63 mW), the partitions (their own runs)
and the top's logic draw an estimated 165 mW. The workload's power run sets
both figures, and the sign-off IR check at each level measures the drop.

Timing budget
-------------

=======================  ===========================================================
item                     value
=======================  ===========================================================
setup uncertainty        30 ps (``fab_clk``, ``lnk_full``), 60 ps (``lnk_half``),
                         300 ps (``scan_clk``)
hold uncertainty         10 ps
derate                   5% early and late on cells and nets, 10% on the
                         typical-only SRAMs
corners                  setup and hold at SS (0.63 V, 100 C), hold at FF (0.77 V),
                         power and IR at TT (0.70 V)
crossings                ``set_max_delay 1.0`` with the hold check removed, every mode;
                         2.0 ns on the idle side's rate-mux enables (see below)
SLVT                     at most 25% of cells at each level
=======================  ===========================================================

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, which is how
a neighbour with matched insertion sees the block (R16). Port registers are
kept close to that mean. Minimum delays are 0. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, clocks included.

=====================================  ==================  ===========  ============  ==========
ports                                  clock               input (ns)   output (ns)   counted from
=====================================  ==================  ===========  ============  ==========
``chI_*`` at the top                   ``lnk_fullI``       0.40         0.40          mean (pin)
``chI_*`` at the top                   ``lnk_halfI``       0.80         0.80          mean (pin)
``rtr_*``                              ``fab_clk``         0.50         0.55          mean
every port, mode ``shift``             ``scan_clk``        3.0          3.0           mean
partition north ports                  ``lnk_full``        0.43         0.43          pin
partition north ports                  ``lnk_half``        0.83         0.83          pin
partition south ports                  ``fab_clk``         0.50         0.50          mean
=====================================  ==================  ===========  ============  ==========

The link clocks reach no register of the top's own, only the partitions'
registers behind their rate muxes. So at the top the mean arrival of a link
clock is its pin, and the north budgets count from the pin edge. The
partition's north pins sit a few um under the top ports, behind the top's
port buffer and a short M5 wire (about 30 ps at SS), so the partition takes
the top's budgets less 30 ps and times its north ports against the clock at
its own pin as well. Its link registers sit about 400 ps (SS) and 230 ps (FF)
behind that pin. Each north input is therefore held inside the partition by
delay cells worth about 230 ps at FF, and each north output must reach its
pin within 540 ps of the pin edge at SS.

On the south edge both sides of every path are registers (the partition's
boundary registers and the top's spine registers), and we split the cycle
evenly between the two levels. Our flat timing checks the whole path, because
the sign-off at the top times a partition only through its Liberty view.

Read-hit latency
~~~~~~~~~~~~~~~~

Read-hit latency runs from the link clock edge at which the block samples the
READ at its pins to the link clock edge at which it launches DATA1 onto its
pins, with no other traffic, taken as the worst over the relative phases of the
clocks. The testbench measures it this way and prints ``hit_full_ns`` and
``hit_half_ns``.

==================================================  ====  ====
stage                                               link  fab
==================================================  ====  ====
port register writes the rx FIFO                    1
write pointer synchronized to the fab side                3
FIFO read, tracker issue, request register                1
spine register next to the partition                      1
bank L0 with the tag read                                 1
L1, tag compare and first-half read                       1
L2, first half into the response queue                    1
launch register by the bank                               1
register by the partition                                 1
tx FIFO write                                             1
write pointer synchronized to the link side         3
output register launches DATA0                      1
DATA1 follows, its half one fab cycle behind        1
total                                               6     11
==================================================  ====  ====

That is 17 ns at full rate against 18 ns, and 23 ns at half rate against
26 ns. The count relies on the bank taking a request straight from the spine
register into L0 when its queue is empty. Without that bypass the hit takes one
more fab cycle, 18 ns at full rate, which still meets the target but with
nothing in hand.

Throughput
----------

The links take 128 GB/s in all at full rate, one 32-byte flit per cycle on each
of four links. Each bank can start a hit in every cycle, and a hit holds each
macro pair for one cycle, so the lookups and the macros could deliver twice
that (R6). From the response queues onwards there is no such surplus. A bank
launches one flit per cycle and a partition takes one flit per cycle, so the
read-data crossbar must form a full match between banks and partitions in
every cycle. A cycle in which two banks want one partition is lost for good
by the bank that waits, and its lines hold their tx slots longer. With
round-robin banks and a round-robin crossbar the banks could settle into a
pattern that repeats such a collision, and the tracker, short of slots, then
issued at a pace that kept the pattern going.

The banks therefore send on a fixed schedule while they are busy. Every bank
counts cycles from reset in the same way, and each pair of cycles is a slot.
In slot s bank b may start a line, or any other wide message, only for
channel (b - s) mod 4, and only in the first cycle of the slot. In every slot
the busy banks address different partitions, so a scheduled flit never waits
in the crossbar. For example, in slot 0 banks 0 to 3 send to channels 0, 1, 2
and 3, and in slot 1 to channels 3, 0, 1 and 2. Snoops may go in any cycle
because they have their own path. A bank counts as busy for eight cycles after
it issued a flit. An idle bank sends at once, so the read-hit latency does not
change. The crossbar gives each partition first to the bank that owns it in
the current slot, so a flit sent off the schedule (a hit taken from L1 just as
its bank becomes busy) is the one that waits.

The schedule costs a wait at the bank instead, unless each channel asks its
banks in the order in which its slots come round. The tracker therefore
issues first to the bank whose slot for its channel begins as the request
gets there. Seven registers lie between the tracker's grant and the bank's
L2 stage (the tracker's select and request registers, the spine register,
the bank queue, L0, L1 and L2). The read-data crossbar counts slots as the
banks do and sends each partition on ``req_slot_bank`` the bank whose slot
for it is seven cycles ahead, through two registers of its own, so the count
that it sends leads by ten cycles, since its own count trails the banks' by
one. The tracker searches its list heads from that bank, and from the next
one when its last grant already took that bank's slot, because a bank starts
one line a slot. A hit that reaches L2 in the first cycle of its slot issues
as it is pushed, and one that reaches it a cycle later has already issued
from L1 in that first cycle, so a channel meets its slot at either parity.

For example, channel 0 reading lines 0, 1, 2 and 3 asks banks 0 to 3 two
cycles apart, and each request reaches its bank just as the bank's slot for
channel 0 begins. When a link's phase drifts and the host's READs come a
cycle late, the next grant simply goes to the bank whose slot comes next.

A link slower than ``fab_clk`` takes lines less often than its slots come,
so the tracker's entries stay in use and a host's READ enters in the cycle in
which an entry frees. The slot loop, from issue to the return of the freed
slot, is about 15 cycles, against the tracker's 20 tx slots (R7), and a READ
entry is freed in the cycle in which its data leaves the tx wide FIFO, so
about ten entries are on the loop and the rest wait in the bank lists. With
16 entries the lists held one or two READs, and after a slip of the link the
list of the bank whose slot came next could be empty. That line then waited
a round, the tx wide FIFO ran dry, and each idle link cycle freed no tx slot
for the slots that followed, so a 1001 ps link lost two to six flits in a
1-us window at about two starting phases in 100. With 20 entries four more
READs wait, one for each bank in a stream of consecutive lines, and the
drift sweep finds no short window. That holds up to 0.3% (1003 ps), the
drift run's range. Links slower still lose flits at most starting phases
(1004 to 1008 ps: up to 11 flits in a window of 996 link cycles; 1040 ps:
about 1.4%). The link clocks run nominally at fab_clk's frequency, and the
design is not built for a larger offset.

Requests of other channels reach the bank as well. A channel whose link is
faster than ``fab_clk`` has tx slots to spare, so when the bank whose slot
comes next has nothing for it, its tracker issues to another bank. There its
READ can reach the queue heads in the same cycle as the READ of the channel
whose slot is about to start. If the bank's round-robin took the first one,
the slot owner's READ would reach L1 and L2 after its slot's first cycle,
wait a round in the response queue and then take the channel's next slot at
that bank, so that every later line of the channel there would leave a round
late for as long as the stream lasts. The request crossbar therefore counts
slots as the banks do. A READ granted in a bank's request arbiter is in L1
two cycles later and in L2 three cycles later, so in every pair of cycles one
channel's slot at that bank starts as its READ reaches L1 or L2, and that
channel's READ at the head of its queue is granted ahead of the round-robin.
A bank full of slot owners' READs would then never serve an INVAL, so the
round-robin's choice is passed over at most twice running and then granted.
An INVAL is thus granted within 15 requests that the bank takes.

A bank whose queue holds two or more entries, all for one channel, serves
them at once, off the schedule, so that a host streaming from one bank keeps
its pace while the other banks are busy.

The throughput workload lets each channel read consecutive lines, each channel
starting at a different bank, with hosts that send a READ in every cycle in
which they hold a wide credit. 128 GB/s must hold for it at every relative
phase of the link clocks to ``fab_clk``, including phases that move. The
testbench measures the data flits per link cycle at the tx pins. The workload
run prints ``read_gbps``, the worst of eight fixed phase sets, among them
link edges 145, 95, 309 and 192 ps after ``fab_clk``'s. The drift run runs
the links at 1000, 1001, 1002 and 1003 ps at once, needs a data flit in
every link cycle of four 1-us windows a link, and prints ``read_drift_gbps``
from the worst link. The target of both is 128 GB/s, which is data in every
link cycle. A link faster than ``fab_clk`` can carry at most one flit per
``fab_clk`` cycle, so a faster link needs that many in each window, less one
flit for each window edge. The drift run's other sets run every link at 996
to 999 ps, faster and slower links at once (997, 1001, 1002 and 1003 ps,
and 999, 1001, 997 and 1003 ps), and every link at 1001 ps. It then starts
three sets again from fixed link edges at which 16 tracker entries lost
flits, each with 3 us of settling and two windows, and a sixth set (998,
994 and 999 ps against channel 3 at 1001 ps) from edges at which channel 3
loses flits at bank 1 without the slot precedence. A loss shows at only a
few starting phases, so the drift sweep (``make drift-sweep``) runs the
five sets with a slower link from 200 starting phases each, every phase
with 3 us of settling and 20 windows. The workload run also prints the figure for
random lines, which is recorded beside it without a target. The directed run
maps and unmaps a page while every host reads lines of that page in one
bank, and each command must be answered within 2 us.

Test
----

Every register is scanned except the rate mux's control registers, which run
on the raw link sources. Their clocks stay defined in mode ``shift`` so that
they are still timed. Scan flops use the synchronous resets like any other
flop. ICG cells take ``scan_en`` on their test enable, so every gated clock
runs in shift.

Each partition has 8 chains and the top 8, 40 in all, brought to ``scan_in``
and ``scan_out`` at the SW corner (chains 8I to 8I+7 for channel I, 32 to 39
for the top). A chain stays inside one clock tree (a partition's link tree, a
partition's fab tree, or the top's tree) and never ends on a synchronizer's
first stage. The split of a partition's eight chains between its two trees is
chosen after synthesis to make the longest chain as short as possible. With
about 10,800 flops per partition, of which about 2,900 are on the link side,
two link chains and six fab chains give about 1,450 and 1,320 flops, where
three and five would give 970 and 1,580. The first synthesis sets these
lengths. At 100 MHz a 1,450-flop chain shifts in 14.5 us.

Verification
------------

The testbench and its reference model are written from the Interface document,
not from the RTL. The scoreboard matches every answer to its request by tag, so
every run also checks the type and tag sidebands. The message protocol and the
bank's snoop-filter pipeline are model-checked with Murphi before the bank,
tracker and miss engine RTL is written, and each counterexample becomes a
bench case. The models, their sizes and what they leave out are described in
the protocol model document.

=================================  ===========================================================  ==========================
check                              what it covers                                               figure or pass
=================================  ===========================================================  ==========================
bench run workload                 consecutive-line reads from four channels at full rate, a    ``read_gbps`` at least 128,
                                   random-line run, lookups to one set and to many sets,        activity for power
                                   the power workload
bench run latency                  one READ hit in an idle block at both rates, over relative   ``hit_full_ns`` at most
                                   clock phases                                                 18, ``hit_half_ns`` at
                                                                                                most 26
bench run coherence                crossed WRITEs with credits exhausted, a WRITE during a      scoreboard and reference
                                   miss, snoop and fill races, victims, a fill over a valid     model agree
                                   line, SEC-DED errors
bench run config                   MAP, UNMAP and remap with misses in flight and lines held    scoreboard
                                   in the NIC and in hosts, READ_MAP, READ_ERRORS, INJECT
bench run resets                   each reset alone and together, in mid-traffic, at minimum    credits and messages
                                   length, from a random start state, in each cycle of a        counted, no hang
                                   transfer between clocks, an access in the first cycle
                                   after release, a fab reset while hosts hold copies
bench run rate_switch              switches in both directions under traffic                    flits and credits counted
rate-switch netlist simulation     the same on the routed netlist with delays                   no mux output phase below
                                                                                                500 ps, nothing lost
scan shift simulation              a pattern through every chain of the netlist                 every chain shifts
four-state simulation (Icarus)     reset from an unknown state                                  no control output unknown
flat timing                        all levels linked with their parasitics                      insertion, skew and the
                                                                                                paths between levels
Murphi models                      ownership, data, order and deadlock                          no error state
sign-off                           each level in all three modes from one database              PASS at every level
=================================  ===========================================================  ==========================
