Protocol models
===============

Coherence is a main job of rwc, so the message protocol and the bank's
snoop-filter pipeline are model-checked in Murphi before the bank, tracker
and miss engine RTL is written. There are two models in ``model/murphi``:

- ``rwc_messages.m`` holds the messages between two hosts, their channel
  partitions, one bank (the ordering point for its lines), the miss engine
  with one miss register, the put engine, the configuration decoder and the
  router. Any message that its receiver does not expect in its current state
  is an error.
- ``rwc_sf_pipeline.m`` holds the snoop-filter read-modify-write of one bank,
  one rule per ``fab_clk`` cycle, with the single-port macro, correction,
  merge, the one-cycle forward and the two-entry write-back buffer.

``make model`` runs both with rumur (Debian package ``rumur``) through
``model/murphi/run.sh``. The script sets each size by rewriting the
constants at the top of a model, generates the verifier with
``--deadlock-detection stuck`` on 2 threads, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 5 minutes. It prints one line
per run and exits non-zero if any run fails, errors or times out. It is not
part of CI.

Message model
-------------

Each host sees one or two lines of one window page, all in one bank. A host
has at most ``HOST_REQUESTS`` requests outstanding and at most one READ and
one WRITE per line, which it may send in either order.
It may drop a shared copy at any time, so stale presence bits occur. The
parts and the rules that they carry are:

========================  ==================================================================
part                      what the model does
========================  ==================================================================
host                      READ only without a copy, WRITE after dropping its own copy,
                          also while its READ of the line is open, answers every SNOOP,
                          caches DATA only for its own READ
rx wide path              one queue per host for link, rx FIFO and bank input. The bank
                          serves the head only, so a waiting request blocks the ones behind
narrow path               each snoop of one line to one host has its own slot from the
                          partition to the host and back to the bank, never behind wide
                          traffic (R1)
tracker                   counts issued requests and holds a snoop while DATA for its line
                          is in the tx wide FIFO
bank                      NIC copy, presence bits, one write or invalidation per line in
                          progress, which snoops every present host, the writer too,
                          snoop queue, one output queue for data and snoops in bank
                          order (R9)
miss register             set at the READ's lookup with the requester's presence bit. A
                          WRITE or invalidation of its line clears its install bit (R8),
                          and a snoop to its requester waits until its fill is in the bank
                          output
put engine                translates and sends the PUT after the bank has started the WRITE
router                    serves GETs and PUTs in any order, but never a GET ahead of an
                          earlier PUT to the same remote line
configuration             one remap (page A to page B) or unmap, with the three steps of the
                          interface specification (R5)
link reset                one link reset of either host (R3), described below
========================  ==================================================================

Data are versions. A write takes a version that no copy, message or memory
holds for its line, and the check fails if a host that may write finds none.
The model keeps the version of the last completed write of each line as the
reference, and, per remote page, the version that its last completed write
left there. At a remap the reference takes the new page's version.

A link reset of host h drops its copies and the requests that the partition
has not issued. Issued requests drain and their answers are dropped. The
partition answers every snoop that it holds or has sent to the host and
whose response it has not forwarded, and it answers at once every snoop that
arrives while the link is down. The bank takes a snoop that it has not yet
sent to a down host as answered. The link comes back when no issued request
is left.

Snoop-filter pipeline model
---------------------------

A lookup is a READ (a hit adds the host, a miss allocates or replaces way 0)
or a WRITE (a hit clears the entry) from one host to one set. The pipeline
has three stages:

=====  ======================================================================
stage  cycle
=====  ======================================================================
S0     the lookup reads its word from the macro, unless the write-back buffer
       is full, in which case it stalls for this cycle
S1     the macro data is corrected, unless the buffer holds the set, in which
       case the buffer entry replaces the data
S2     the merged entry of the lookup one cycle ahead replaces the data if it
       is of the same set, then tag compare and merge. The result is forwarded
       to the next lookup and, if it changed or was corrected, written into
       the buffer, merging with an entry of the same set
=====  ======================================================================

The buffer writes its oldest entry back in any cycle without a read. An
upset is a flag on a stored entry: a single-bit upset is corrected, a
double-bit upset drops the entry. The model injects at most one of each
per run, and only into a word that no buffer entry or lookup in flight
covers, so that the reference (a sequential snoop filter) can drop the same
entry at the same point.

Sizes
-----

Neither model finishes in five minutes at its largest size. Two lines with a
remap was stopped after five minutes and 24 million states, and two ways per
set after four minutes and 8 million states. Each model is checked at the
sizes below instead.

The writer's own snoop multiplies the message model's states by about ten,
because a host that wrote a line after dropping its copy still has its
presence bit. With it, two lines at two requests per host were stopped after
five minutes and 10.5 million states, and two lines with a link reset after
three minutes and 1.2 million states, still in the liveness check. These two
runs leave the writer's snoop out (``WRITER_SNOOPED`` at 0). The model allows
that only where no host writes a line while its own READ of it is open, so
the writer has no copy and no data on its way, and its snoop would find
nothing to invalidate. ``messages_own_line`` and ``messages_remap`` keep it.

====================  ==========================================================  =====================================
run                   size                                                        covers
====================  ==========================================================  =====================================
messages_two_lines    2 hosts, 2 lines, 2 requests per host, 1 per line, no       crossed reads and writes, R1, R8, R9
                      snoop of the writer
messages_own_line     2 hosts, 1 line, 2 requests per host, both on the line,     a READ and a WRITE of one line from
                      one link reset, one remap or unmap                          one host, with R3 and R5
messages_link_reset   2 hosts, 2 lines, 1 request per host, one link reset, no    R3 with traffic on a second line
                      snoop of the writer
messages_remap        2 hosts, 1 line, 1 request per host, one link reset, one    R5, and R3 during a remap
                      remap or unmap
sf_single_upset       2 hosts, 2 sets, 1 way, 2 tags, one single-bit upset        forward, buffer, correction
sf_double_upset       2 hosts, 2 sets, 1 way, 2 tags, one double-bit upset        forward, buffer, dropped entry
sf_three_sets         1 host, 3 sets, 1 way, 2 tags, one upset of each kind       full buffer, stall, overflow
====================  ==========================================================  =====================================

Properties
----------

Message model:

- The NIC copy holds the version of the last completed write, and every host
  copy holds it too, or is a copy from before the write in progress that holds
  that write's version (see the decisions). Both are skipped while a remap is
  in progress.
- No host copy from before a write survives that write's completion, and no
  data ordered before a write is still on its way to a host when the write
  completes.
- A snoop never reaches a host ahead of data for its line that was ordered
  before it.
- The remote line holds the version of the last completed write to it, except
  while a PUT to it is outstanding.
- Every message is one that its receiver expects, and no queue overflows.
- No state is without an enabled rule (deadlock), and from every state a
  state is reachable in which every request and the configuration have been
  answered (liveness).

Pipeline model:

- Each lookup sees, at S2, the entry that the reference holds for its set
  after every earlier lookup. This also rules out a lost update.
- When the pipeline and buffer are empty the macro holds the reference.
- Each upset is counted exactly once.
- The buffer never overflows and is never full for more than 3 cycles in a
  row (a limit of 2 fails).

Results
-------

``make model`` on 2 threads, all runs passing:

====================  ==========  =======
run                   states      seconds
====================  ==========  =======
messages_two_lines       851,035      115
messages_own_line        583,478       87
messages_link_reset      104,789       12
messages_remap            54,427        6
sf_single_upset        1,081,548       72
sf_double_upset        1,090,179       71
sf_three_sets            817,355       40
====================  ==========  =======

The whole target takes about 10 minutes, including the generation and
compilation of the verifiers.

Decisions
---------

The plan and the interface specification left these rules open, and the
models fix them. Where a case is named, removing the rule from the model
gives that counterexample.

- A WRITE waits at the bank while an earlier WRITE or invalidation of its
  line is in progress, and its PUT leaves only after the bank has started
  it. The router may reorder two PUTs to one line, and a PUT sent before the
  bank orders the WRITE can land in the other order (case 9). The write
  data can still be taken before the header.
- A READ that reached the bank before a WRITE and missed can return the
  WRITE's data, when the router reads its GET after the PUT. The fill is not
  installed, and the host is snooped after it, so coherence holds. The
  interface specification says that such a READ returns old data.
- A WRITE snoops the writer too when its presence bit is set. The writer
  dropped its copy before it sent the WRITE, but a READ of the line that it
  sent just before can still bring the old data back. The snoop then
  follows that data like any other (case 15).
- At a link reset the partition answers no snoop. While ``lnk_up`` is low,
  the bank takes every snoop that it has outstanding to the channel as
  answered, sent or not, and sends it no new one, and the partition drops
  the snoops that still reach it. The message model checks another rule,
  given under what the models leave out.
- An invalidation of step 2 of a remap clears the install bit of a miss to
  its line, like a WRITE. The mark of step 1 is then not needed for the get
  in flight, and the model passes without it. The model keeps both.
- A waiting request stays at the head of its channel's bank queue. The model
  shows that this head-of-line blocking cannot deadlock.
- The buffer is compared at S1, in the cycle in which the macro data arrives.
  An entry written back in that cycle still matches. A compare at S2 misses
  an entry written back between the lookup's read and its S2 (case 11).
- Upsets are counted at S2, and only when the corrected macro data is used.
  A lookup that takes the forwarded entry does not count them again, because
  the lookup ahead of it read the same word and counted them.
- A full buffer stalls S0 in every cycle in which it is full. The two lookups
  in S1 and S2 can each refill it, so a lookup can wait up to three cycles.

The interface specification (Where requests meet) says that a READ that
reached the bank before a WRITE of its line returns old data, and the model
shows that it can return either. Its outcome for two WRITEs of one line
holds only with the first decision above, which it does not state.

What the models leave out
-------------------------

- Four hosts and four banks, 16 miss registers and 16 tracker entries. The
  model has two hosts, one bank, one miss register and at most two requests
  per host.
- Snoop-filter capacity and victims in the message model (every line has an
  entry), and so the victim table. The pipeline model replaces way 0 but
  sends no victim snoops.
- Two-entry sets in the pipeline model (1 way), and more than 3 sets.
- Flits. DATA0 and DATA1 are one message, a WRITE carries its data, and the
  narrow class has a slot per snoop, so its credits never run out. Request
  tags are the line and whether the request is a WRITE.
- Configuration beyond one remap or unmap (MAP of an unmapped page,
  READ_MAP, READ_ERRORS, INJECT), fab reset, rate switch and the FIFO pointer
  handshake (R2, R4).
- Snoop-filter errors in the message model. A dropped entry stops snoops of
  its line, which the interface specification reports rather than hides.
- The two lines of the message model are never checked together with a link
  reset at two requests per host, nor with a remap, nor with a READ and a
  WRITE of one line open in one host, nor with the writer's own snoop.
- The design's rule for snoops at a link reset. The message model instead
  has the partition answer every snoop in its slots, and at once every snoop
  that arrives while the link is down, while the bank takes as answered only
  the snoops that it has not yet sent (case 8). It does not check that the
  bank takes its sent snoops as answered, nor that no SNOOP_RSP still in
  flight reaches the bank after ``lnk_up`` rises.

Counterexamples
---------------

Each case was found by removing one rule from a copy of a model and running
it at a small size on one thread, which gives the shortest trace. Hosts are
numbered as in the traces. Each case becomes a testbench test with the rule
in place, and its checks are the outcome that the model requires.

====  =====================================  ============================  ======================================================  =======
case  rule removed                           size                          failure reported                                        states
====  =====================================  ============================  ======================================================  =======
1     install bit cleared by a WRITE (R8)    1 line                        NIC copy holds the last completed write                 116
2     snoop held behind its fill             1 line                        snoop reached the host ahead of data ordered before it  100
3     partition answers at link reset (R3)   1 line, link reset            deadlock                                                1,154
4     tracker holds snoop behind tx data     1 line                        snoop reached the host ahead of data ordered before it  210
5     snoop held only behind sent data (R9)  1 line                        deadlock                                                344
6     separate narrow class (R1)             2 lines, 2 requests per host  deadlock                                                792,151
7     both install marks of a remap (R5)     1 line, remap                 NIC copy holds the last completed write                 4,580
8     bank answers only unsent snoops        1 line, link reset            snoop response that the write does not wait for         812
9     PUT after the bank orders the WRITE    1 line                        remote line holds the last completed write              291
10    forward to a back-to-back lookup       2 sets                        lookup saw an entry that differs from the reference     399
11    buffer compared at S1                  2 sets                        lookup saw an entry that differs from the reference     2,792
12    buffer forwarded to reads              2 sets                        lookup saw an entry that differs from the reference     2,776
13    write-back of a corrected entry        2 sets, single-bit upset      single-bit upset counted twice                          20,308
14    stall on a full buffer                 3 sets                        write-back buffer overflow                              8,213
15    writer snooped by its own WRITE        1 line, 2 requests per host   write completed with older data still on its way to a   507
                                                                           host
====  =====================================  ============================  ======================================================  =======

Cases 1 to 4, 10 and 15 also fail at the sizes of ``make model``.

1. **Fill installed during a write (R8).** Host 1 READs X, which misses.
   Host 0 WRITEs X before the fill returns. The PUT reaches the router ahead
   of the GET, so the fill carries the new data, and it is installed while
   the WRITE is still waiting for host 1's answer. With the GET answered
   first, the same fault installs the old data after the WRITE. Checks: the
   fill answers host 1's READ but is not installed, host 1 gets SNOOP X after
   its DATA1, and a READ of X after WR_CMP misses and returns the new data.
   Run it with the router answering the GET before and after the PUT.
2. **Snoop ahead of the fill.** Same start as case 1, but the snoop to host 1
   leaves the bank while the fill is still in the miss engine. Host 1
   answers it before its data arrives and then caches the old line. Checks:
   with the GET answer delayed by a few hundred cycles, SNOOP X to host 1 is
   presented only after DATA1 of its READ, and WR_CMP follows host 1's
   SNOOP_RSP.
3. **Snoop lost at link reset (R3).** Host 1 READs X and gets its data.
   Host 0 WRITEs X, and host 1 then WRITEs X too, which waits at the bank.
   Link 1 is reset while the snoop to host 1 is on its way to channel 1. If
   the partition drops it, host 0's WRITE never completes and host 1's
   waits behind it (deadlock). Checks: WR_CMP reaches host 0, and after
   ``ch1_ready`` rises a READ of X from host 1 returns host 0's data or
   host 1's, whichever the bank completed last. Repeat with the reset
   asserted while the snoop is in the crossbar, in the tx narrow FIFO, on
   the link, and after the SNOOP_RSP is in the rx narrow FIFO.
4. **Snoop overtakes data in the partition.** Host 1's READ of X is answered,
   and its DATA is still in the tx wide FIFO when host 0's WRITE of X sends
   the snoop. Without the tracker hold the snoop passes the data and host 1
   keeps the old line. Checks: SNOOP X to host 1 is presented after DATA1 of
   its READ, with host 1 holding back tx wide credits so that the data
   waits.
5. **Snoop held behind a later read (R9).** Host 1 reads X and drops it, so
   its presence bit is stale. Host 1 READs X again while host 0's WRITE of X
   is in progress, so the READ waits at the bank. If the partition held the
   snoop while host 1 has a READ of X outstanding, neither would finish.
   Checks: both complete, the SNOOP comes first and host 1 gets the new
   line.
6. **Snoop response behind requests (R1).** Host 0 and host 1 each hold the
   line that the other writes, and each has a second WRITE queued behind its
   first. With the snoop responses in the wide class both first WRITEs wait
   forever. Checks: with rx wide credits exhausted on both channels, all
   writes complete.
7. **Remap with a fill in flight (R5).** Host 1 READs X, which misses, and the
   router answers the GET from page A. The page is then remapped to B. With
   neither mark (step 1, and the invalidation of step 2) the fill is
   installed after the invalidation, and after CFG_RSP the NIC holds page
   A's data. Checks: after CFG_RSP a READ of X returns page B's data, for a
   remap and for an unmap (ERR_CMP), with the fill handed to the bank before
   and after the invalidation.
8. **Bank and partition both answer at link reset.** Host 1 READs X and host 0
   WRITEs X. The snoop to host 1 is in the crossbar when link 1 is reset. If
   the bank takes every snoop to channel 1 as answered, the partition's
   answer arrives for a snoop that the write no longer waits for. Checks:
   the write completes once, and a second WRITE of X started right after it
   does not complete before its own snoops are answered.
9. **PUT before the bank orders the write.** Host 1 and host 0 WRITE X. Both
   PUTs leave before the bank sees the headers, the router performs host 1's
   then host 0's, and the bank orders host 0's WRITE first. After both
   WR_CMPs the remote line holds host 0's data. Checks: two WRITEs of X from
   two channels with the data beats ahead of the headers, then a READ from a
   third channel returns the data of the WRITE completed last.
10. **No forward to a back-to-back lookup.** Two lookups of one line in
    consecutive cycles: the first allocates the entry, and the second reads
    the old word from the macro and sees none. Checks: host 0 READs X, which
    misses, and host 1 WRITEs X in the next bank cycle, which must snoop
    host 0. Also two READs of one line from two channels in consecutive
    cycles, then a WRITE from a third, which must snoop both.
11. **Buffer compared at S2.** Lookups to sets S, T and S in cycles 1 to 3,
    then an idle cycle 4. The first lookup's entry enters the buffer at the
    end of cycle 3 and is written back in cycle 4. The third lookup read S
    in cycle 3 and finds the buffer empty at S2 in cycle 5. Checks: the same
    pattern with READs that change presence bits, where the third lookup
    must see the first one's update.
12. **No buffer forward.** Lookups to sets S, T and S in consecutive cycles:
    the third reads S before the first one's update is written back, and the
    forward does not cover it because T came between. Checks: the third
    lookup sees the first one's presence bits.
13. **Corrected entry not written back.** A single-bit upset in set S, then a
    WRITE that misses in S (so the entry does not change), a lookup to T and
    a lookup to S. Without the write-back of the corrected entry the error
    is counted twice. Checks: with INJECT, READ_ERRORS reports one corrected
    error.
14. **Full buffer not stalled.** Changing lookups to sets S, T and U in
    consecutive cycles, with no idle cycle, overflow the two-entry buffer.
    Checks: lookups to three sets in every cycle, counting that no lookup
    waits more than three cycles.
15. **Writer not snooped.** Host 1 READs X, which misses, and WRITEs X
    right after it. The WRITE clears host 1's presence bit without a snoop,
    and it completes while the READ's fill is still in the miss engine. The
    fill brings the old line, which host 1 keeps, and a later WRITE of X by
    host 0 finds no presence bit and does not snoop it either. Checks: host 0
    sends READ X and then WRITE X one link cycle later, with X cached in the
    NIC and with a miss whose GET is answered before and after the PUT.
    SNOOP X to host 0 is presented after DATA1 of the READ and before
    WR_CMP, and a WRITE of X by host 1 after that WR_CMP leaves host 0
    without a copy.
