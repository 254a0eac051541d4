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

Mutant survivors
----------------

The mutants check of both levels passed its bars but left survivors. The
partition caught 29 of the 30 mutants drawn over all modules and 19 of the 20
drawn in control logic, and the top 26 of 30 and 17 of 20. We took each
survivor back to the Interface document and the plan and asked what a port
would show. Two of them change a port in operation that no run exercised, and
the bench now has a check for each. The others change nothing that the
specification defines, or only under inputs that it rules out.

Top mutant 8 holds one of channel 2's four snoop slots whenever tracker entry
9 has data in the tx wide FIFO, also data that arrived after the snoop. In the
earlier cases a held snoop was let go together with all the wide data queued
behind it, so no run could tell. The races run now ends each host's
withheld-credit sweep with four reads of new lines, whose snoops fill the four
slots behind their own data, and six hits queued after them in entries 4 to 9.
Eight credits let the four lines go, and the four snoops must then reach the
host while the hits' data still waits (the Plan, Channel partition, and "a
narrow message never waits behind a wide one" in the Interface document, Host
link)::

    ERROR at 18658.500 ns: host 2 withholds credits, hits queued after its
    snoops: the SNOOP of line 00008331 still waits after the line's data has left

Top mutant 90 makes the head of bank 1's victim ring skip entries, so retired
victims stay counted and the ring fills after a handful of victims. The nine
runs made at most ten victims in any bank and five in bank 1. The directed
run now reads twelve lines of one snoop-filter set in each bank, and at the end
no more than two lines of a set may still be held by the hosts, because a
victim's holders are snooped (Interface document, Where requests meet). With
the mutant the reads of bank 1 stop::

    ERROR at 24878.710 ns: host 2: request tag 5a (op 1, line 0001d741)
    unanswered after 6596 ns

The two checks lengthen the races and directed runs. To keep the nine runs
under 40 s of processor time we shortened the windows of the credit probes
that close every run from 400 and 600 fab cycles to 250 and 350, after
measuring that the counts settle within 133 and 162 cycles. The nine runs now
simulate 113.8 us against 116.0 us before.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - mutant
     - what it changes
     - test that catches it, or why none can
   * - partition 2, ``u_link_reset`` hold
     - The link side lets go of its hold while it still waits for the fab
       side's acknowledge after its own reset has ended.
     - None. That state needs a link reset that ends before the acknowledge
       returns, about five link cycles after the link side enters reset. The
       Interface document (Resets) asks for at least 32 ns with both clocks
       running, 16 link cycles even at half rate. A temporary monitor saw no
       link side in that state in the nine runs.
   * - partition 96, tracker ``rr``
     - The bank lists' issue pointer moves only in cycles in which no list
       can issue, so busy lists are served by priority instead of in turn.
     - None. Two request credits per bank and two tx slots per READ keep any
       list from issuing in every cycle, so the others still issue within a
       few cycles. Only the order of answers to different lines changes,
       which the Interface document (Where requests meet) leaves free.
   * - top 8, ``u_channel2`` snoop slot
     - A snoop also waits for tracker entry 9's data that came after it.
     - races run, the snoops after each withheld-credit sweep.
   * - top 9, bank 0 snoop-response arbiter
     - Channel 0's snoop responses always win at bank 0.
     - None. The bank takes a response in every cycle and each channel has
       two slots per bank, so another channel's response waits a cycle or two
       at most. Only the time of a WR_CMP moves, and no order of snoop
       responses is specified.
   * - top 10, bank 2 early acknowledgements
     - The error bit of channel 0, entry 2 in the store for acknowledgements
       that arrive before their WRITE is lost.
     - None. The put engine starts a WRITE only after its bank has ordered it
       and made its table entry, and the router answers each PUT once, so
       every acknowledgement finds its entry. A temporary monitor saw the
       store written in none of the nine runs.
   * - top 14, bank 2 way 1 SEC-DED
     - A single error in data bit 15 is not corrected, and one in data bit 23
       also flips bit 15.
     - None. INJECT flips only data bit 0, or bits 0 and 1 (Interface
       document, Configuration), and the SRAM models make no errors. Section
       13 of the directed cases corrects bit 0 in way 1 of every bank.
   * - top 90, bank 1 victim ring head
     - The ring's head skips entries and the ring fills.
     - directed run, twelve victims in each bank.
   * - top 96, ``u_channel1`` write data
     - While a beat is held with ``wd_ready`` low, ``wd_data`` moves on to
       the next beat.
     - None at the top. The put engine keeps ``wd_ready`` high for the pulled
       channel from the pull to the fourth beat. The only held beat in the
       nine runs was cut off by a fab reset, which also resets the buffer.
   * - top 101, ``u_channel0`` ``cur_valid``
     - The tracker takes every data flit as part of a WRITE while it runs.
     - None. The link side marks a flit as data only when it is one of the two
       flits after a WRITE header, and the tracker takes that header first. A
       temporary monitor saw no data flit without its WRITE in the nine runs.
   * - rewrite, partition 1, snoop queue line
     - The line of a leaving snoop also takes address bit 35 of the last line
       held in slot 0, whichever slot the snoop leaves from.
     - races run, the held-credit sweep with the hit lines at the top of the
       window.
   * - rewrite, partition 3, ``u_link_reset`` hold
     - Repeats partition 2.
     - None, as for partition 2.
   * - rewrite, partition 16, snoop slot 3
     - A snoop that lands in slot 3 ignores its line's data in tracker entry
       12 and waits instead for whatever data entry 12 has in the tx wide
       FIFO.
     - races run, sweep depth 11 of host 0, whose swept line has its data in
       entry 12 and its snoop in slot 3.
   * - rewrite, top 8, bank 0 snoop-response arbiter
     - Repeats top 9.
     - None, as for top 9.
   * - rewrite, top 9, bank 2 early acknowledgements
     - Repeats top 10 (channel 0, entry 2).
     - None, as for top 10.
   * - rewrite, top 13, bank 2 way 1 SEC-DED
     - A single error in data bit 15 of a snoop-filter entry is not
       corrected. Top 14 hit the same comparator.
     - None, as for top 14.
   * - rewrite, top 96, ``u_channel1`` write data
     - Repeats top 96.
     - None, as for top 96.
   * - rewrite, top 101, ``u_channel0`` ``cur_valid``
     - Repeats top 101.
     - None, as for top 101.
   * - rewrite, top 105, ``u_channel2`` same-line record
     - A snoop forgets one cycle after it arrives that slot 0 holds an older
       snoop of its line. If slot 0 has just left and is refilled in that
       cycle, the snoop instead waits one cycle for the new, younger snoop.
     - None. A later snoop of a line is held by every entry that still has
       data of that line in the tx wide FIFO, so it can never go before an
       older snoop of the line, and the record only repeats that order. What
       is left is a delay of one cycle that can let a snoop of another line
       go first, and the Interface document orders a snoop only against data
       of its own line (Where requests meet). A temporary monitor saw no two
       snoops of one line in any snoop queue in the nine runs.

The monitors were bound into the RTL for one set of runs only and are not
part of the bench, which must not reach inside the design.

With these checks both levels were run again (``signoff run --only
bench,coverage`` and ``--only mutants``, default draw). The draw did not move,
and every mutant caught before is still caught.

=========  =============  ================  ================
level      mutants        before            after
=========  =============  ================  ================
partition  all modules    29 of 30 (96.7%)  29 of 30 (96.7%)
partition  control logic  19 of 20 (95%)    19 of 20 (95%)
top        all modules    26 of 30 (86.7%)  27 of 30 (90%)
top        control logic  17 of 20 (85%)    18 of 20 (90%)
=========  =============  ================  ================

All nine runs pass at both levels. The top's runs took 25.5 s of processor
time and the partition's 36.5 s, on a shared machine. Coverage is 99.88% of
lines and 99.57% of branches at the top, and 100% of both at the partition.
The bench has not yet been run on the netlists (gatesim) with these changes.

After the snoop queue rewrite
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rewritten snoop queue fills the lowest free slot, and a snoop that is not
held leaves at once. The held-credit sweep of the races run therefore put
nearly every swept snoop in slot 0, and no longer walked through the slots as
it did with the old ring. Both levels were checked again with the default
draw (rows marked "rewrite" in the table above). Because every run must pass
with no mutant on, this was done on a copy of the bench whose workload figure
leaves out the set with links at 1001 ps, the known miss of the design. The
partition caught 27 of 30 mutants and 20 of 20 in control logic, the top 27 of
30 and 17 of 20. Six of the nine survivors repeat earlier ones, one of them
as a different fault on the same comparator, and the answers given above
still hold for them.

The sweep now queues ``depth % 4`` snoops of hit lines whose data still waits
ahead of the swept line's snoop, so the swept snoop lands in slot ``depth %
4`` while its data moves through the tracker entries. At the shallow depths
fewer hits wait and the snoop lands lower. Slot 3 is reached with the data in
entries 8 and 12, as well as in entry 3 by the sweep's last step. The hit lines were moved to the top of the
window (address bit 35 set) while the swept lines stay at the bottom, so a
snoop that picks up another slot's address bit reaches the host with the
wrong address. The two partition survivors fail in the races run::

    partition 1:  ERROR at 8495.470 ns: host 1: request tag 06 (op 2, line
                  00008213) unanswered after 6062 ns
    partition 16: ERROR at 6006.500 ns: host 0 withholds credits, 12 requests
                  ahead: the host got the SNOOP of line 0000821c while its
                  data waits for a credit

These runs were repeated from their command files with the new bench and the
mutant on. The mutants check itself has not been run again.

On the committed RTL (``signoff run --only bench``) 20 of 21 items pass, and
the one failure is the workload run's known miss (127.62 GB/s). The nine runs
took 41.4 s of processor time, 13.2 s of it in the races run. The extra
snoops cost the races run about 0.9 s, measured as 8.5 s against 9.4 s with
the same hand-built bench before and after the change.


After the held-snoop and slot-order mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only bench,mutants,coverage`` at both levels on commit
394d1b5. Every bench run passes (11 runs, 23 of 24 items at the top, the
one failure being the pending rows that this commit removes)::

    bench_read_gbps=128 bench_read_random_gbps=101.31 bench_read_drift_gbps=128
    bench_hit_full_ns=17 bench_hit_half_ns=22 bench_sf_one_set_gbps=32

    top        mutants all 26 of 30, control 18 of 20; lines 99.653%, branches 99.174%
    partition  mutants all 27 of 30, control 20 of 20; lines 99.147%, branches 99.01%

The top's survivors 9, 10 and 14 (all) and 96 and 101 (control) are the
mutants answered in the table above. Three are new:

- top 3, ``u_bank3.u_snoop.miss_chans[6]`` stuck at 0: a snoop is held for
  the wrong channel while the fourth miss entry of bank 3 has a fill in
  flight, so it can reach the requester before its fill;
- partition 1, ``u_snoop.arrive_newest[2]`` stuck at 0: a snoop of a line
  whose data two tracker entries hold is counted on the older entry and can
  leave before the newer entry's data. No run holds two entries' data of one
  line when a snoop of it arrives;
- partition 20, ``u_tracker.last_grant`` stuck at 0: the tracker may grant
  one bank twice in one slot. This costs flits only with a link faster than
  ``fab_clk``, and the drift run's links are at 1000 to 1003 ps.

Coverage misses the release of held snoops behind snoops already queued
(rwc_snoop_queue, ``release_wait``), as the Open items of the README list.

The three new survivors now fail runs of the bench (commit a3ff658): the
races run holds a line's data from two READs in tracker entries k-1 and k
for every k, the drift run adds a set with every link faster than
``fab_clk``, and the directed run fills all four miss registers of every
bank from each channel with the router's GETs held 400 cycles while other
hosts write the lines. ``signoff run --only bench,mutants,coverage`` on
commit aab2188::

    top        bench 23 of 23; mutants all 27 of 30, control 18 of 20; lines 99.653%, branches 99.174%
    partition  bench 17 of 17; mutants all 29 of 30, control 20 of 20; lines 99.147%, branches 99.01%
    note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

The survivors left are top 9, 10 and 14 and control 96, and partition 3 (the
link reset hold), all answered in the tables above. The 44 s was measured
with the partition's detailed route running on eight threads beside it; the
same runs took 41.4 s of processor time in a hand-built bench.


After the slot precedence and the tracker's 20 entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only lock,design,bench,mutants,coverage`` at the top, on
commit e109750 (slot precedence) and on commit 526b45d (20 tracker entries,
the drift run's fifth set and fixed starting phases)::

    e109750  bench 23 of 23; mutants all 26 of 30, control 18 of 20; lines 99.656%, branches 99.184%
    526b45d  bench 23 of 23; mutants all 26 of 30, control 18 of 20; lines 99.656%, branches 99.184%
             read_gbps 128, read_random_gbps 105.57 (96.70 on e109750), read_drift_gbps 128,
             hit_full_ns 17, hit_half_ns 22
    note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

The drift run now takes about 12 s of the 57, against 4 s before, for its
fifth set and its three fixed starting phases; the machine was loaded by a
detailed route on eight threads at the time.

The survivors are top 9, 10 and 15 and control 96 and 102, which repeat
top 9, 10 and 14 and control 96 and 101 of the table above (15 hits the
same SEC-DED comparator as 14, in bank 2's decoder for way 1), and one new
survivor:

- top 13, ``u_req_xbar.slot_turn[7]`` stuck at 0: bank 1 never gives
  channel 3's READ the slot precedence, so a READ of a faster link issued
  out of slot order can push channel 3's line there a round late.

The drift sweep on commit 526b45d (``make drift-sweep``, four sets, 200
starting phases each, 20 windows of 1 us after 3 us of settling, four jobs)
read no short window in 1,383 s; on the RTL of e109750 the same sweep read
23 short windows at 19 phases::

    set   links (ps)              e109750                 526b45d
    0     1000/1001/1002/1003     3 windows, 3 phases     0
    2     997/1001/1002/1003      5 windows, 5 phases     0
    3     999/1001/997/1003       4 windows, 4 phases     0
    4     1001 on every link      11 windows, 7 phases    0

Survivor 13 now fails the drift run's sixth set (commit e76ce42): links at
998, 994 and 999 ps against channel 3 at 1001 ps, started from edges
915/298/17/97 ps after ``fab_clk``'s, where the mutant's channel 3 carries
996 data flits in 999 link cycles in the first window and the RTL 999. The
same run on commit e76ce42::

    top  bench 23 of 23; mutants all 27 of 30 (90%), control 18 of 20; lines 99.656%, branches 99.184%
    note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow

The survivors left are top 9, 10 and 15 and control 96 and 102, answered
above.

The partition's own check on commit 9ea43ba (20 tracker entries)::

    partition  bench 17 of 17; mutants all 28 of 30 (93.3%), control 20 of 20; lines 99.147%, branches 99.01%
    note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow

Survivor 3 (``u_link_reset.phase[0]``) repeats the link-reset hold answered
above. Survivor 28 is new in this draw: bit 3 of ``u_tracker.wd_release``
stuck at 0, so write-data slot 3 never comes back once used and a channel
holds the data of three WRITEs at once instead of four. Every WRITE still
completes, and no run checks that four WRITEs of one channel wait together.
