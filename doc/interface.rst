Interface
=========

rwc is the remote-memory window cache of one NIC. Four host caching agents
reach it over four host-link channels on the north edge, and the NIC router
reaches it over the fabric port on the south edge. This document gives what is
seen at the ports of both levels (``rwc_top`` and the channel partition
``rwc_channel``), the message formats, the credits, the resets, the rate switch,
the configuration registers and the outcome wherever requests meet on one line
or one resource. Everything that the testbench and the reference model check is
stated here.

Addresses
---------

The host sees a window of 64 GB: a host address is 36 bits, and a line is 64
bytes, so a line address (``line``) is address bits [35:6], 30 bits.

========================  ================  ========================================
field                     address bits      use
========================  ================  ========================================
byte in line              [5:0]             ignored; every access is a whole line
bank                      [7:6]             one of four banks
cache set                 [14:8]            128 sets of two ways in each bank
cache tag                 [35:15]           21 bits
snoop-filter set          [15:8]            256 sets of two entries in each bank
snoop-filter tag          [35:16]           20 bits
window page               [35:12]           24 bits, 4 KB pages
translation set           [19:12]           256 sets of two ways
translation tag           [35:20]           16 bits
========================  ================  ========================================

A window page maps to a remote page of a 48-bit remote address space, so a
remote page number is 36 bits. The remote address of a line is
``{remote_page, address[11:6], 6'b0}``.

Top-level ports
---------------

Every ``chI_`` port (I = 0 to 3) is timed to the link clock of channel I, which
is ``lnk_full[I]`` in mode ``full`` and ``lnk_half[I]`` in mode ``half``. Every
``rtr_`` port is timed to ``fab_clk``. All signals are active high unless the
name ends in ``_n``.

=========================  ====  =====  ==========================================
port                       dir   width  function
=========================  ====  =====  ==========================================
``chI_rx_flit``            in    256    flit from host I
``chI_rx_valid``           in    1      a flit is presented in this link cycle
``chI_rx_vc``              in    1      its class: 0 wide, 1 narrow
``chI_rx_credit``          out   2      credit return, one pulse per slot, bit 0 wide, bit 1 narrow
``chI_tx_flit``            out   256    flit to host I
``chI_tx_valid``           out   1      a flit is presented in this link cycle
``chI_tx_vc``              out   1      its class: 0 wide, 1 narrow
``chI_tx_type``            out   3      message type of the flit (table below)
``chI_tx_tag``             out   8      the request tag that the flit answers
``chI_tx_credit``          in    2      credit grant from host I, one pulse per slot
``chI_rate_half``          in    1      rate request: 1 for half rate; asynchronous
``chI_rate_now``           out   1      rate that channel I runs at: 1 for half
``chI_ready``              out   1      channel I accepts traffic (see Resets)
``lnk_full``               in    4      1.0 GHz link clock of each channel
``lnk_half``               in    4      500 MHz link clock of each channel
``lnk_rst_n``              in    4      reset of each channel's link side; asynchronous
``rtr_in_flit``            in    256    flit from the router
``rtr_in_valid``           in    1      a flit is presented in this cycle
``rtr_in_vc``              in    1      its class: 0 wide, 1 narrow
``rtr_in_type``            in    3      message type of the flit
``rtr_in_tag``             in    8      tag of the get, put or configuration packet
``rtr_in_credit``          out   2      credit return to the router
``rtr_out_flit``           out   256    flit to the router
``rtr_out_valid``          out   1      a flit is presented in this cycle
``rtr_out_vc``             out   1      its class
``rtr_out_credit``         in    2      credit grant from the router
``rtr_ready``              out   1      the fabric port accepts traffic
``fab_clk``                in    1      1.0 GHz fabric clock
``fab_rst_n``              in    1      reset of the whole ``fab_clk`` domain; asynchronous
``scan_clk``               in    1      100 MHz scan shift clock
``scan_en``                in    1      scan shift enable
``test_mode``              in    1      selects ``scan_clk`` for every register
``scan_in``                in    40     scan chain inputs
``scan_out``               out   40     scan chain outputs
=========================  ====  =====  ==========================================

Chains 8I to 8I+7 belong to channel I, and chains 32 to 39 to the top.

Host link
---------

A flit is transferred on a rising link-clock edge at which ``valid`` is 1. The
sender must hold a credit of the flit's class. Each direction has two classes
with separate storage and separate credits: the wide class carries requests,
data and completions, and the narrow class carries back-invalidation snoops and
their responses. A narrow message never waits behind a wide one.

Host to block (``chI_rx_*``). Header flits carry their fields in the flit.

======  ==========  ======  ===================================================
class   message     flits   contents
======  ==========  ======  ===================================================
wide    READ        1       header: ``[3:0]`` = 1, ``[15:8]`` tag, ``[51:16]`` address
wide    WRITE       3       header with ``[3:0]`` = 2, then the first half
                            (bytes 0 to 31) and the second half (bytes 32 to 63)
narrow  SNOOP_RSP   1       ``[3:0]`` = 3, ``[51:16]`` the snooped address
======  ==========  ======  ===================================================

The two data flits of a WRITE are the next two wide flits after its header.
Unused header bits are 0. An opcode other than these, in either class, is
dropped and its credit returned.

Block to host (``chI_tx_*``). Every flit carries its type and tag on
``chI_tx_type`` and ``chI_tx_tag``, so a 64-byte line still takes exactly two
flits.

======  ==========  ====  =====================================================
class   message     type  contents
======  ==========  ====  =====================================================
wide    DATA0       0     first half of the line (bytes 0 to 31); tag of the READ
wide    DATA1       1     second half of the line; tag of the READ
wide    WR_CMP      2     the WRITE with this tag has completed; flit is 0
wide    ERR_CMP     3     the READ or WRITE with this tag is refused (unmapped page); flit is 0
narrow  SNOOP       4     invalidate the line at ``[51:16]``; tag is 0
======  ==========  ====  =====================================================

A READ is answered by DATA0 and DATA1 (in that order, possibly with flits of
other responses between them) or by one ERR_CMP. A WRITE is answered by one
WR_CMP or one ERR_CMP, and only after both its data flits have been received.
Tags are the host's own: the block never compares them, and a host may reuse a
tag once its answer has been presented.

Credits. The block returns one credit per pulse of ``chI_rx_credit[c]``. After
``chI_ready`` rises it grants 8 wide and 8 narrow credits, one pulse per cycle
and class, and then returns each slot as it frees. The host grants tx credits
the same way after it sees ``chI_ready`` rise, at most 31 per class. The block
starts with none.

Host obligations, which the block relies on:

- A host answers every SNOOP with one SNOOP_RSP for the same address, whatever
  else it is waiting for, after it has invalidated its copy.
- A host that sends a WRITE has invalidated its own copy of the line first. The
  block still snoops the writer if its presence bit is set, because a READ of
  the line that the writer sent earlier can bring the old data back after
  the WRITE. That SNOOP is presented after the READ's data.
- A host may drop a shared copy at any time without telling the block. The
  presence bit that stays costs only a snoop.
- A host caches a line only from DATA0 and DATA1 that it receives, and only as
  shared. Data received after a SNOOP for its line is a valid copy; a copy
  received before the SNOOP is invalidated by it.

Fabric port
-----------

The router side follows the same rules: two classes with their own credits, a
transfer on a ``fab_clk`` edge with ``valid`` at 1, and one credit per pulse.
The block grants 4 wide and 4 narrow ``rtr_in`` credits after ``rtr_ready``
rises. The router grants ``rtr_out`` credits after it sees ``rtr_ready`` rise,
at most 31 per class.

Block to router (``rtr_out_*``). Fields are in the flit.

======  ==========  ======  ===================================================
class   message     flits   contents
======  ==========  ======  ===================================================
wide    GET         1       ``[3:0]`` = 1, ``[15:8]`` miss tag, ``[111:64]`` remote address
wide    PUT         3       ``[3:0]`` = 2, ``[15:8]`` put tag, ``[111:64]`` remote
                            address, then its two data flits (first half first),
                            which are the next two wide flits after the header
narrow  CFG_RSP     1       ``[3:0]`` = 3, ``[15:8]`` configuration tag,
                            ``[23:16]`` status, ``[63:32]`` read data
======  ==========  ======  ===================================================

Router to block (``rtr_in_*``), typed by ``rtr_in_type``.

======  ==========  ====  =====================================================
class   message     type  contents
======  ==========  ====  =====================================================
wide    DATA0       0     first half of the line asked for by the GET with this tag
wide    DATA1       1     second half; the next wide flit after its DATA0
narrow  PUT_ACK     2     the PUT with this tag is written; flit is 0
narrow  CFG         3     configuration packet (next section); tag is echoed
======  ==========  ====  =====================================================

The router has at most one configuration packet outstanding: it sends the next
only after the CFG_RSP of the last. It answers every GET and every PUT exactly
once, keeps a PUT ahead of a later GET to the same remote line, and otherwise
in any order.

Configuration
-------------

A CFG packet holds an operation in ``[3:0]``, a window page in ``[39:16]``, a
remote page in ``[99:64]`` and the fields of INJECT in ``[43:40]``. Bits of a
CFG packet outside these fields are ignored. Each packet is answered by one
CFG_RSP with the same tag.

====  ===========  ============================================================
op    name         action
====  ===========  ============================================================
1     MAP          maps the window page to the remote page
2     UNMAP        removes the window page's mapping
3     READ_MAP     returns the mapping: read data ``[31]`` valid, ``[27:0]`` the
                   low 28 bits of the remote page
4     READ_ERRORS  returns the snoop-filter error counters: read data ``[15:0]``
                   corrected errors, ``[31:16]`` uncorrectable errors, each
                   saturating at 65,535 and cleared by fab reset
5     INJECT       arms error injection in bank ``[41:40]``: the next
                   snoop-filter write in that bank flips data bit 0 (``[43:42]``
                   = 1) or data bits 0 and 1 (``[43:42]`` = 2) of the entry it
                   writes, and 0 disarms. ``[43:42]`` = 3 is an unknown
                   operation (status 2) and changes nothing
====  ===========  ============================================================

Status is 0 for done, 1 when MAP finds both ways of the translation set holding
other pages (nothing changes), and 2 for an unknown operation.

A remote page may be mapped to only one window page at a time, because the
block keeps no coherence between two window pages on one remote page.

A MAP of an unmapped page takes effect at once. A MAP that changes a mapping,
or an UNMAP, is answered only after this sequence, so no read that follows the
CFG_RSP can return data of the old mapping:

1. The translation entry is written, and every get in flight to that window
   page is marked not to be installed.
2. The 64 lines of the page are invalidated in the banks, and every host that
   holds one of them is snooped.
3. When every such snoop is answered, the CFG_RSP is sent.

Reads of the page during the sequence return either old or new data. After the
CFG_RSP, a read of an unmapped page gets ERR_CMP, and a read of a remapped page
returns data from the new remote page.

Snoop filter errors
-------------------

Each snoop-filter entry is 26 data bits (tag 20, presence 4, state 2) with 6
check bits of an extended Hamming code (SEC-DED). On every lookup:

- A correctable error (one bit) is corrected, the corrected and merged entry is
  written back, and the corrected-error counter increments.
- An uncorrectable error (two bits) drops the entry: it is written back as
  invalid and the uncorrectable-error counter increments. The entry reads as
  invalid to the lookup that found it, which then goes on as for a line
  without an entry. The line that it tracked is then no longer snooped on a
  write. This is reported, not hidden: software reads the counter and must
  treat the window as suspect.

Resets
------

Each clock domain has its own reset, and each is synchronized in its domain and
acts synchronously.

================  =================================  =================  ============================================
reset             clears                             minimum low        outcome for traffic in flight
================  =================================  =================  ============================================
``fab_rst_n``     every ``fab_clk`` register, the    32 ns              every channel and the fabric port drop
                  fab sides of all four channels;                       ``ready``; all messages, credits and copies
                  the link sides of all channels                        are cancelled; after release the tags,
                  follow through the FIFO handshake                     snoop filter and translation are cleared
                                                                        (256 cycles) before ``ready`` rises
``lnk_rst_n[I]``  channel I's link side, and its     32 ns              channel I drops ``chI_ready``; host I has
                  four FIFOs through the handshake                      lost its copies, so the fab side answers
                                                                        host I's outstanding snoops itself and drops
                                                                        the responses to host I's requests; other
                                                                        channels are not disturbed
================  =================================  =================  ============================================

Both clocks of a channel must run during a reset and until ``ready`` rises.
Until its link clocks have run through a link reset, a channel's ``chI_ready``,
``chI_tx_valid`` and ``chI_rx_credit`` are undefined, and the controller
ignores them. The minimum length covers the reset synchronizer (3 cycles) and
the FIFO pointer handshake (request, acknowledge and clear through two-stage
synchronizers, 3 cycles of each clock each way), at the slowest link clock of
2 ns: about 18 ns, taken up to 32 ns.

``ready``. ``chI_ready`` is low while channel I's link side or fab side is in
reset, while the top is in reset or clearing its tables, and while channel I
drains requests that were in flight when its link reset came. ``rtr_ready`` is
low while the ``fab_clk`` domain is in reset or clearing. While ``ready`` is
low, the port accepts no flit and no credit, presents no flit and returns no
credit. The fall of ``ready`` cancels every credit and every unfinished message
on both sides, and tells the host that the block has forgotten which lines it
holds: the host drops its copies of window lines. The rise starts a new credit
grant. A flit or credit presented in the first cycle in which ``ready`` reads
1 is accepted as normal.

Snoops at a link reset. The partition answers no snoop itself. While
``lnk_up`` is low, every bank takes each snoop that it has outstanding to that
channel as answered and sends it no new one, and the partition drops the
snoops that still reach it. ``lnk_up`` rises at least 16 ``fab_clk`` cycles
after the cycle in which ``rsp_*`` carried the channel's last answer, so no
SNOOP_RSP still in flight reaches a bank once the channel is up again.

FIFO pointers. A side in reset holds its FIFO pointers. It raises a reset
request through a synchronizer to the other side, which enters reset too and
acknowledges through a synchronizer. Only then do both sides clear their
pointers, so neither sees the other's pointer move by more than one Gray step
outside reset.

Rate switch
-----------

Each channel's link side runs on the output of its glitch-free rate mux. A
change of ``chI_rate_half`` (asynchronous) starts a switch:

1. The controller sends nothing, flits or credits, while ``chI_rate_now``
   differs from ``chI_rate_half``. After a link reset the mux starts at full
   rate and switches by itself if ``chI_rate_half`` is 1, and ``chI_ready``
   stays low until the switch has ended.
2. The block drives ``chI_tx_valid`` and ``chI_rx_credit`` low from one link
   cycle before the old clock stops. Credits and flits that were due are held,
   not lost.
3. The old clock's enable falls (synchronized to the old clock), then the new
   clock's enable rises (synchronized to the new clock). The mux output stops
   for a few cycles of each clock and never has a phase shorter than 500 ps.
4. ``chI_rate_now`` changes in the new clock's domain, and traffic resumes.

The controller holds ``chI_rate_half`` steady until ``chI_rate_now`` equals
it. A request that changes back before then is still served, by a second
switch after the first, but the controller cannot tell the two switches apart
at the pins and may send into a stopped clock.

Where requests meet
-------------------

The bank that owns a line is the ordering point for it. For requests that meet:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two READs of one line, any hosts
     - both are answered with the line's data; order is free
   * - READ and WRITE of one line, other host
     - a READ that reaches the bank after the WRITE waits until the WRITE completes and returns new data; one that reached it before returns old data, or the data of that WRITE or of a later one if it missed and the router read its GET after their PUTs (its fill is then not installed, and its requester is snooped behind the data)
   * - READ and WRITE of one line, same host
     - both reach the bank in the order in which the host sent them. A READ sent first returns old data, or the data of that WRITE or of a later one if it missed and the router read its GET after their PUTs, and the host is snooped after that data. A READ sent after the WRITE waits until the WRITE completes and returns new data
   * - READ after own WR_CMP
     - returns the new data
   * - two WRITEs of one line
     - completed in the order in which they reached the bank; the remote line holds the last one's data, because a WRITE waits at the bank while an earlier WRITE or invalidation of its line is in progress, and its PUT leaves only after the bank has started it
   * - WRITE while a miss to the line is in flight
     - the fill still answers its READ but is not installed, and its requester is snooped behind the fill data
   * - SNOOP and data to one host, one line
     - the snoop is presented after data that the bank sent before it, and never while the requester's fill is still in flight
   * - snoop-filter set full on a READ
     - a victim entry is chosen, its hosts are snooped, and a WRITE to the victim's line waits for those answers too. The READ does not wait for them
   * - lookups to one set in every cycle
     - accepted one per cycle per bank, the second taking the entry merged by the first
   * - READ of an unmapped page
     - ERR_CMP; nothing is cached
   * - WRITE of an unmapped page
     - the NIC and host copies are invalidated as usual, no PUT leaves, and the answer is ERR_CMP
   * - READ or WRITE during a remap
     - old or new mapping until the CFG_RSP, new after it
   * - requests to one bank from several channels
     - one lookup per cycle, round-robin between channels; the order between different lines is free
   * - a READ that misses while the miss registers hold its line
     - waits at the bank until that fill has been handled, then is looked up again: it hits if the fill was installed, and misses again (or waits for the WRITE) if it was not

The NIC cache holds clean lines only and every host holds shared copies only,
so a WRITE always leaves as a PUT and is answered only after every snoop that
it sent is answered and its PUT is acknowledged.

Channel partition ports
-----------------------

``rwc_channel`` carries the north ports of one channel without the ``chI_``
prefix (``rx_flit``, ``tx_tag``, ``rate_half``, ``ready``, ``lnk_full``,
``lnk_half``, ``lnk_rst_n``, and the rest, each one bit where the top has four),
and on its south edge the ports below, all timed to ``fab_clk``. ``line`` is a
line address (address bits [35:6]) and ``id`` a tracker entry.

=====================  ====  =====  ===============================================
port                   dir   width  function
=====================  ====  =====  ===============================================
``fab_clk``            in    1      fabric clock, already through the top's test mux
``fab_rst_n``          in    1      fab reset, already synchronized in the top
``fab_ready``          in    1      the top's tables are cleared and it takes requests
``lnk_up``             out   1      the link side is out of reset and not draining
``req_valid``          out   1      a request header to bank ``req_line[1:0]``
``req_op``             out   1      0 READ, 1 WRITE
``req_line``           out   30     line address
``req_id``             out   5      tracker entry
``req_credit``         in    4      one pulse per freed request slot, per bank
``req_snp_valid``      out   1      a snoop response for ``req_snp_line``
``req_snp_line``       out   30     line that was snooped
``req_snp_credit``     in    4      one pulse per freed snoop-response slot, per bank
``req_slot_bank``      in    2      bank whose slot for this channel meets a request granted now
``wd_valid``           out   1      a write-data beat of the WRITE last pulled
``wd_ready``           in    1      the top takes the beat in this cycle
``wd_beat``            out   2      beat 0 to 3, 16 bytes each, in address order
``wd_data``            out   128    data
``wd_id``              out   5      tracker entry of the WRITE
``wd_line``            out   30     its line address
``wd_pull``            in    1      the top asks for the data of the WRITE in entry ``wd_pull_id``
``wd_pull_id``         in    5      tracker entry of the WRITE pulled
``rsp_valid``          in    1      a wide response
``rsp_type``           in    2      0 DATA0, 1 DATA1, 2 WR_CMP, 3 ERR_CMP
``rsp_id``             in    5      tracker entry that it answers
``rsp_data``           in    256    data
``rsp_snp_valid``      in    1      a snoop for this channel's host
``rsp_snp_line``       in    30     line to invalidate
``rsp_snp_credit``     out   1      one pulse per freed snoop slot
``scan_clk``           in    1      scan shift clock
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      selects ``scan_clk``
``scan_in``            in    8      chain inputs
``scan_out``           out   8      chain outputs
=====================  ====  =====  ===============================================

After fab reset the partition holds 2 request and 2 snoop-response slots per
bank, with no pulse on ``req_credit`` or ``req_snp_credit``. The top holds no
snoop slot until the partition's 4 ``rsp_snp_credit`` pulses. A snoop that
must wait behind data of its own line in the tx wide FIFO frees its slot at
once, so the top can send the channel further snoops while the host
withholds its wide credits.

The tracker issues a READ only when it has reserved two slots in its tx wide
FIFO and the skid buffer in front of it (20 slots in all), and a WRITE when it
has one, so ``rsp_*`` has no back-pressure. Request ids run from 0 to
``TRACKER_ENTRIES`` - 1 (19). The top presents no new snoop on
``rsp_snp_*`` more than 8 cycles after ``lnk_up`` falls. ``lnk_up`` rises at
least 16 ``fab_clk`` cycles after the cycle in which ``rsp_*`` carried the
channel's last answer, and ``ready`` rises only after it.

A WRITE's header goes on ``req_*``, and its data waits in the partition until
the top pulls it. In a cycle in which ``wd_pull`` is 1, the top asks for the
data of the WRITE held in tracker entry ``wd_pull_id``. The partition then
presents that WRITE's four beats on ``wd_*``, the first two cycles after the
pull and the others back to back while ``wd_ready`` is 1. A beat is held until
a cycle in which ``wd_ready`` is 1 takes it. The partition presents no beat that
was not pulled. The top pulls only WRITEs whose header it has received, sends
at most one pull to a channel at a time, and sends the next only after the
fourth beat of the last was taken. The partition keeps each WRITE's data until
its beats have been taken and the WRITE has completed (WR_CMP or ERR_CMP), or
until a link-reset drain drops the WRITE. Pulls are answered during a drain as
well, because the top's WRITE is still in flight.
