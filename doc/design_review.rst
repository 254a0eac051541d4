Design review
=============

Every fault below was shown with a concrete case worked through the plan. Rows
R1 to R16 come from the review of the architecture plan, and rows S1 to S6 from
the review of the interface that followed it. The fixes are in the plan and the
Interface document, and every serious fault has a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Requests and snoop responses shared one FIFO in each direction. Two
       hosts that each hold lines the other writes fill the tracker with
       WRITEs and the rx FIFO with more WRITE headers, and each host's snoop
       response queues behind them. Nothing moves although credits are free.
       The tx side has the mirror case.
     - serious
     - A narrow class with its own storage and credits in each direction, and
       its own slot through ``req_*``, ``rsp_*`` and both crossbars.
     - Murphi message model with two hosts. Bench run coherence: crossed
       WRITEs with request credits used up.
   * - R2
     - A domain reset cleared its FIFO pointer at once (5 to 0 changes three
       Gray bits). The other side saw 11 entries, read consumed flits again
       or returned 11 credits for 8 slots.
     - serious
     - The side in reset holds its pointers, and both sides clear together
       after a request and acknowledge through synchronizers. The minimum
       reset length covers the handshake.
     - Bench run resets: each domain alone at minimum length, in each cycle
       of a transfer, with the FIFO not empty and pointers away from zero.
   * - R3
     - A link reset lost a snoop in flight. The WRITE that sent it never
       completed, and every later access to the line hung.
     - serious
     - The fab side treats every snoop outstanding to the reset host as
       answered and drops the answers to that host's requests.
     - Bench run resets: link reset of a snooped host while its snoop is
       outstanding, after which the WRITE completes.
   * - R4
     - The mux output stopped for several ns during a rate switch while
       ``tx_valid`` and ``rx_credit`` stayed at 1. The controller took the
       same flit and credit several times and overran the rx FIFO.
     - serious
     - Both outputs are low from one link cycle before the old clock stops
       until ``chI_rate_now`` changes, and the controller sends nothing in
       that window.
     - Bench run rate_switch. Rate-switch netlist simulation in both
       directions under traffic, counting flits and credits, with every mux
       output phase at least 500 ps.
   * - R5
     - A configuration packet remapped a page while a GET to the old mapping
       was in flight. The fill was installed, and a later hit returned the
       old page's data, or data where an error was due.
     - serious
     - A MAP that changes a mapping, or an UNMAP, is answered only after the
       page's GETs are marked not to install, its 64 lines are invalidated
       and every host that held one has answered its snoop.
     - Bench run config: remap and unmap with a miss in flight and lines
       held in the NIC and in hosts.
   * - R6
     - Each partition issued in order, and a hit held a bank's data macros
       for two cycles, so bank capacity equalled demand. With head-of-line
       blocking a cycle model reached 84 GB/s against 128.
     - serious
     - Per-bank lists in the tracker (out of order across banks, in order per
       line). One macro pair holds first halves and the other second halves,
       so a bank starts a hit every cycle. The throughput workload is
       defined.
     - Bench run workload, ``read_gbps``, and its random-line figure.
   * - R7
     - An 8-deep tx wide FIFO against a slot loop of about 12 cycles allowed
       8/12 flit per cycle, about 85 GB/s in all.
     - serious
     - The tx wide FIFO is 16 deep, counted in the partition's area.
     - Bench run workload.
   * - R8
     - Host 0 missed on X and host 1 wrote X before the fill returned. The
       old fill was installed, and host 2 then hit on old data after the
       WRITE had completed.
     - serious
     - A READ miss sets its presence bit when its miss register is
       allocated. A WRITE that finds a miss register for its line marks the
       fill not to install and snoops the requester.
     - Murphi message model. Bench run coherence, with the model's
       counterexample as a case.
   * - R9
     - A tracker rule that also held data behind an earlier snoop deadlocks
       when that data answers a READ ordered after the WRITE that sent the
       snoop.
     - serious
     - Data and snoops for one partition leave a bank over one path in bank
       order. Only a snoop is held, and only behind data to its line that
       was there before it.
     - Murphi message model. Bench run coherence, race case.
   * - R10
     - The read-hit count left out the spine registers and the rx port
       stage. Counted again it reached 18 ns, with no margin.
     - serious
     - Counted as 6 link and 11 fab cycles, 17 ns at full rate and 23 ns at
       half. Spine registers only where timing needs them.
     - Bench run latency, ``hit_full_ns`` and ``hit_half_ns``, worst over
       relative clock phases.
   * - R11
     - The macro grid (M5) and the top's straps (M7) both run vertically. No
       via joined them, and all 26 SRAMs were unpowered.
     - serious
     - M6 straps across the macro grid, joined to M7.
     - Floorplan check for unconnected supplies in CI. Sign-off grid and IR
       at the top.
   * - R12
     - About 1,740 horizontal wires crossed a cut through bank 1 against
       about 1,515 usable tracks in a 25 um spine and over the SRAM row.
     - serious
     - Requests carry headers only, write data goes to the put engine on one
       128-bit path per side, the spine is about 63 um tall with a cell-free
       band, and the die is 620 um wide.
     - Global route of the top at the first netlist without overflow, with
       its congestion map in the run records.
   * - R13
     - Every lookup wrote the single-port snoop-filter macro back, so a
       stream of lookups stalled every second cycle.
     - moderate
     - Only changed or corrected entries are written back, merged by set in
       a two-entry buffer.
     - Bench run workload: lookups every cycle to one set and to many sets,
       with the lookup rate measured.
   * - R14
     - The kit's SRAM models OR each write into the stored word. A fill over
       a valid line stored a mix of both lines, and a snoop-filter update
       left a bad codeword.
     - moderate
     - Our own overwriting model for every macro, used in all simulations.
     - Bench run coherence: a fill over a valid line, then a hit.
   * - R15
     - A pointer bound of one destination period allowed 2 ns of skew at
       half rate while the fab side stepped every 1 ns, so a pointer could
       be torn across two steps.
     - moderate
     - ``set_max_delay 1.0`` on every crossing in every mode.
     - Sign-off timing in mode ``half``.
   * - R16
     - ``rtr_out`` seemed to miss its 550 ps budget once 600 ps of
       ``fab_clk`` insertion was counted.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       registers, which is what the router's matched insertion means, and
       the port registers stay near that mean.
     - Sign-off timing and clock checks at the top.
   * - S1
     - Host 0 misses on X, then host 1 writes X. The snoop to host 0 leaves
       at once while the fill is still on the fabric, and host 0 answers
       that it holds no copy. The fill then arrives, and host 0 keeps the
       old line.
     - serious
     - The bank holds a snoop to a channel while its miss table still holds
       that channel's miss of the line, and sends it behind the data.
     - Murphi message model. Bench run coherence, race case.
   * - S2
     - Read data and fills carried no request tag or message type. A miss
       followed by a hit could return data in the other order, and a
       completion could not be told from data.
     - serious
     - Sidebands ``chI_tx_type`` and ``chI_tx_tag``, and ``rtr_in_type`` and
       ``rtr_in_tag``, beside the flits and carried through the FIFOs.
     - Every bench run, because the scoreboard matches by tag.
   * - S3
     - A fab reset alone cleared the snoop filter while the hosts kept their
       copies, so later WRITEs did not snoop them.
     - serious
     - The fall of ``chI_ready`` tells the host that the block has forgotten
       its copies, and the host drops them. A fab reset drops every
       ``chI_ready``.
     - Bench run resets: fab reset while hosts hold copies.
   * - S4
     - Neighbours could send into a reset with credits they still held, and
       the credit counts did not recover afterwards.
     - serious
     - A ``ready`` output per channel and for the fabric port. Its fall
       cancels credits and unfinished messages on both sides, and its rise
       starts a new grant.
     - Bench run resets, counting credits.
   * - S5
     - One tag word holds both ways of a cache set. A WRITE that invalidates
       one way writes the word in L1 while the next lookup reads it in L0, so
       a WRITE of the other way in the next bank cycle wrote the old word
       back and revived the first way. A READ then hit old data after the
       first WRITE had completed. A fill that installs a way loses an
       invalidation of the other way in the same manner.
     - serious
     - A WRITE in L1 holds the next lookup's tag read for a cycle, and a
       fill holds lookups during its steps.
     - Bench run directed: WRITEs of both ways of one set in consecutive
       bank cycles from two channels and from one, and a fill beside a
       WRITE of the other way, each followed by READs of the new data.
   * - S6
     - The controller was quiet only from the fall of ``chI_tx_valid`` and
       ``chI_rx_credit`` until ``chI_rate_now`` changed, a window that it
       cannot see begin. A flit or credit sent just before the old clock
       stopped was lost, or was taken again while the clock stood.
     - serious
     - The controller stops at its own change of ``chI_rate_half`` and sends
       nothing until ``chI_rate_now`` equals it. The block takes everything
       sent up to that link cycle and holds the credits that fall due.
     - Bench run rate: switches in both directions right behind the
       controller's last wide flit and credit, in half of them a WRITE
       header whose data follows the switch, with every request answered
       and every credit counted.
