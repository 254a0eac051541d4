Top, run 18: the ECO chain on the routed top of run 15
======================================================

Run 18 is the top's first ECO chain (``make ECO_rwc_top=1``): the rounds
5_3 to 5_5 on the routed database of run 15, one mode a round with
extracted parasitics, then a full route (5_6), the setup swap (5_7), finish
and GDS. The partition is run 17 throughout (runs/channel_eco.rst).

What the run-15 figures showed
------------------------------

Sign-off of run 15 with ``--only`` read setup -62.0 ps at SS and hold
-27.0 ps at FF (runs/top_sixth_route.rst). Three reads of that database,
made for this run:

- Clock leaves. Flat timing of run 15 (both levels, sign-off's SPEF, mode
  full) grouped by the net that clocks each register. At SS the top's 20,751
  fab_clk registers average 641.7 ps from the pin and the partitions'
  37,000 average 661.1 ps; the top's leaves lie between 527 and 681 ps,
  almost all within 600 to 680. The response buffers' gated leaves
  (``u_bank0/u_resp/b_clk[*]``) come at 600 to 605 ps, the bank's register
  leaves at up to 680 ps. That nominal 60 to 80 ps becomes 147 ps on the
  worst setup path (launch 663.8 ps late, capture 516.5 ps early), since
  the two branches part at the root mux and the 5% derate on each side then
  counts over about 550 ps of unshared clock path. The trunk is not changed
  in this run; the rounds repair the data paths instead.
- The worst flat setup path (-198.9 ps): ``u_rd_xbar/_07943_`` (INVx3) drives
  ``u_channel0/rsp_data[190]``, 67.7 fF with 346.6 ps of slew at its output,
  and the partition's wire from its pin to its first hold cell then takes
  356.5 ps, with 1,074.5 ps of slew at that cell's input. Sign-off at the
  top reads that pin at +124 ps, since the partition's view carries the pin
  as a capacitance and its inside wire's resistance stays out of sight.
  The top's driver is over the slew limit there (-25.7 ps of slack in
  max_slew at SS), so the rounds' slew repair takes it on.
- The link inputs (-53.6 ps flat): between ``ch0_rx_flit[85]`` and the
  partition's pin the top had a hold cell and an input buffer (141 ps),
  where the partition budgets 430 ps at its pin against the top's 400 at
  the port, and holds the input inside from a minimum of 0 at its pin.

The flow's own timing of the routed top
---------------------------------------

The first round's extraction warned a thousand times (STA-1652, then the
message limit) that a SPEF node such as ``fab_trunk_pad_189:42`` named a
pin that was not there. The trunk script names each of its buffers' output
nets after the buffer, so the reader took the nets' internal nodes for that
instance's pins and dropped them: 1,287 clock nets, the trunk among them,
were timed on broken networks. That is why the flow read -50.0 ps of setup
and -9.8 ps of hold on run 15 where sign-off read -62.0 and -27.0. The ECO
stages now rename such nets (suffix ``_net``) ahead of extraction, in the
extracting session and the reading session alike (flow/extract.tcl). The
first round then read::

    extract: 1287 nets renamed that bore an instance's name
    worst slack max -62.03
    worst slack min -27.00

which are sign-off's figures to the hundredth of a ps.

The rounds
----------

Mode full (5_3), from the log:

- 52 hold cells out on paths that miss setup, where every mode's hold
  slack exceeded the cell's own delay by 15 ps;
- 28 hold cells out between the link input ports and the partitions, by the
  same rule (new in flow/eco.tcl; the level lists the ports in its
  backend);
- slew repair: 376 violations, 121 cells resized, 164 buffers in 277 nets;
- setup repair by sizing and threshold swaps alone (new, margin 20 ps at
  the top): 212 endpoints, 126 cells (20 up, 106 in flavour), worst
  slack -62.03 to +20.36 ps before routing;
- hold repair at a 5 ps margin: 422 endpoints, 25 hold buffers, hold
  -27.00 to +5.00 ps.

Mode half (5_4): setup +21.60 ps, hold -26.05 ps before repair; 61 slew
violations; 158 hold endpoints, 82 hold buffers. Mode shift (5_5): hold
-23.63 ps before repair; 94 slew violations (32 resized, 23 buffers in 69
nets); 30 hold endpoints, 12 hold buffers.

The route and after
-------------------

The full route of the rounds' database (5_6, every wire taken off and the
level routed again on the kept guides) ended with no violations in
2 h 21 min on 10 threads (peak 36.4 GB; run 15's first route: 2 h 30 min),
1,923,335 um of wire. The passes went 47,300, 7,322, 5,096, 203, 8, 0.

The flow's extracted timing of the routed database (stage 5_7's log, mode
full, SS and FF) then read::

    setup swap: before
    worst slack max -139.51
    worst slack min 4.78
    setup swap: 4 swaps
    setup swap: after
    worst slack max -139.51
    worst slack min 4.78

Hold is met in mode full (+4.78 ps, from -27.00), but setup fell from
-62.03 to -139.51 ps, with 142 endpoints and a TNS of -6.32 ns, nearly all
in ``u_bank3/l0_*`` and ``u_bank2/l0_*``. The worst path (a session of its
own on 5_6_eco_route.odb, report_checks with fields)::

    u_cfg_decode/state[3]$_DFF_P_/QN       clock at 610.0 ps
    u_cfg_decode/hold48651/Y  HB4xp67_R     +95.7 ps    put in by the shift round (5_5)
    u_cfg_decode/_1259_/Y     INVx2_SL      +25.2
    u_cfg_decode/hold48042/Y  HB4xp67_R    +167.0 ps    put in by the full round (5_3), 6.0 fF, 117.9 ps slew
    u_cfg_decode/_1425_/Y     AND2x2_SL     ...
    u_req_xbar/place20550/Y   BUFx2_L      20 loads, 154.5 ps slew
    ...
    u_bank3/l0_line[14]$_DFF_P_/D          1655.1 ps, required 1515.6 ps: -139.5 ps

Which database first held each cell was read from the saved stages
(5_2, 5_3, 5_4, 5_5). Two causes, both in the rounds:

- The shift round repairs hold in mode shift alone and weighs no other
  mode's setup, so its hold cell on the shared output of
  ``u_cfg_decode/state[3]`` costs mode full 96 to 119 ps.
- The full round's hold repair keeps setup only as the round times it, and
  a cell that it adds has no parasitics until it is routed: hold48042 was
  put where it drives 6.0 fF at 118 to 149 ps of slew once routed, 167 ps
  of delay at SS.

The setup swap could not mend this: it moved four hold cells elsewhere and
none on these paths. The next chain should run the full round last, or let
the half and shift rounds weigh mode full's setup slack as the full round
weighs their hold, and time the cells that a round adds with estimated
wires rather than none.

The whole sign-off run of run 15
--------------------------------

``signoff run signoff/rwc_top.toml -j 5`` on a copy of run 15's final
files (the partition of run 17 with its sign-off report), beside the chain
above, with its out-of-memory score raised so that the route would be kept.
When the route reached its peak the kernel ended the run after about 1 h
24 min, in drc (the run's main process held 13.6 GB). What had reported::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed: 79768 cells (at most 54000), buffers and ties aside
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        21 of 21 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row rwc_top:rtl: remove the row
    PASS  mutants      2 of 2 items passed
    PASS  power        12 of 12 items passed

The final netlist now matches the RTL (30 of 68,303 compare points rest on
20,000 random cycles), so the pending row for rtl left. The mutants check
drew the same five survivors that runs/bench.rst answers (top 9, 10, 14, 96
and 101). The remaining checks (placement, macros, routing, drc, lvs, ir,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults, record) did not report; a whole run of
the top has to run alone on this machine.

Flat timing of run 18
---------------------

``make flat-timing CHECK_STAGE=final`` on run 18 with the partition of
run 17 (runs/top_eco_flat_timing.txt). No sign-off run has extracted
run 18, so the top's SPEF is the flow's own extraction of its final
database (flow/extract_spef.tcl), read for SS and FF alike as the ECO
stages read it; the partition's is its sign-off run's. Four of the six
sessions pass: hold in every mode (+3.3 ps at FF in full, +4.2 in half,
+2.3 in shift; run 15: -27.0), fab_clk skew 90.5 ps at SS and 73.3 at FF,
the link trees (417.1 ps at SS). Full and half at SS miss setup by 147.8 ps
and fab_clk insertion by 84.5 ps (684.5 against 600). The two worst paths,
read in a session of their own with slews and pin delays:

- ``u_rd_xbar/rsp_data[190]`` into ``u_channel0`` (-147.8 ps, run 15:
  -198.9). The full round sized the top's driver from INVx3 to INVx4 (its
  output slew fell from 346.6 to 119.6 ps), but the net still carries
  66.7 fF, and the wire to the partition's first cell, the hold cell
  ``u_channel0/hold4003`` ahead of the input buffer, takes 320.3 ps and
  arrives with 958.4 ps of slew. (Corrected in runs/top_eco_guard.rst:
  that wire is the top's, which the top's timing sees; the partition's
  part of the net is about 2 um. What the top's timing misses is the slew
  at the pin, 987 ps, since the partition's view has scalar constraints
  and no slew limit on its pins; the mend is the top's repair of that
  net.)
- The link inputs (-31.5 ps at ``u_link_rx/wide_data[80]``, run 15:
  -53.6). The round took 28 of the top's hold cells off these ports, but
  ``hold34484`` ahead of ``ch0_rx_flit[80]`` stayed, since the top's timing
  with the partition's view still needed its delay for hold; with its input
  buffer the top spends 149 ps between port and pin, against the 30 ps
  that the two levels' budgets leave (430 ps at the partition's pin, 400 at
  the port). The cell cannot simply go: flat timing holds the link inputs
  by only 3.3 ps at FF (``u_link_rx/wide_data[137]``, the worst hold of
  the whole flat run), since the link clock reaches the partition's pin
  through the top's port buffer and wire. The partition holds its inputs
  from a minimum delay of 0 at its pin with six HB4 cells (about 750 ps of
  the cycle at SS) against its own tree's 230 ps at FF. A minimum input
  delay that the top guarantees at the pin, with the top's clock and data
  paths to the pin balanced, would let both levels drop hold cells; that
  needs new budgets at both levels and is open.

Scan shift
----------

``make scan-shift-rwc_top CHECK_STAGE=final`` on the final netlists of
run 18 and the partition of run 17::

    scan_shift: 69153 of 69153 scan flops on 40 chains, 108 other flops and latches
    SCAN_SHIFT PASS: 40 chains of 1483 to 2563 flops
    scan_shift: 2643 shift cycles simulated in 1804 s

What is open
------------

Run 18 is not signed off: a sign-off run of the top takes over two hours
before its first timing figure and cannot run beside a route on this
machine. The flow's extraction stands in for it here, and on run 15 it
read sign-off's setup and hold to the hundredth of a ps. Open, in the order
that the next runs should take them:

- the rounds' order and the hold cells that the half and shift rounds put
  on paths of mode full (above); the full round should run last;
- the partition's input wire from its pin to its first hold cell (320 ps
  at SS on ``rsp_data[190]`` in flat timing; corrected in
  runs/top_eco_guard.rst: the top's wire and the slew at the pin);
- the link-input budgets of both levels (setup -31.5 ps, hold +3.3 ps in
  flat timing);
- fab_clk insertion (684.5 ps against 600), and the response buffers'
  gated leaves parting from the bank registers at the root mux, which the
  derates turn into 147 ps between launch and capture.
