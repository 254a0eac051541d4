Top, runs 19 and 20: the ECO rounds with a setup guard and a slew limit at the partitions' pins, their route, and setup swaps of any cell
=========================================================================================================================================

Run 19 takes the ECO rounds (5_3 to 5_5) on the routed top of run 15 again,
with the partition of run 17, after the reads of run 18 below. What it
changed and what the rounds read before routing are here; the route after
the rounds and run 20's setup swaps on it are at the end.

What run 18 showed
------------------

The setup loss of run 18 (-139.51 ps after routing, from +20.36 ps in the
full round) came from two hold cells on a configuration path that mode full
needs (runs/top_eco.rst): one of the shift round, which times no setup that
mode full shares, and one of the full round, timed without the wire that it
drove once routed.

A third read, made for this run, corrects runs/top_eco.rst on the worst
flat path. ``u_rd_xbar/rsp_data[190]`` reaches ``u_channel0`` through the
top's net ``rsp_data[190]``: an INVx4 at (371.3, 175.8) um drives 66.4 fF of
wire, much of it on M2 and M3, to the partition's pin at (129.4, 189.0) um.
In the top's own timing (a session on run 18's final database with the
flow's extraction, mode full, SS)::

    u_rd_xbar/_07943_/Y (INVx4_ASAP7_75t_R)   66.4 fF   slew 226.7   +50.3   824.8
    u_channel0/rsp_data[190] (rwc_channel)               slew 987.0  +328.8  1153.6
    library setup time                                            -45.1
    slack (MET)                                                    156.0

Inside the partition the pin's net is about 2 um long (DEF of run 17: M5,
M4, M3 to ``hold4003``, placed 1.4 um from the pin). So the 320 ps of wire
that flat timing showed is the top's, which the top's timing does see; what
it does not see is the slew. The partition's view gives each input a scalar
setup and hold time against its fab_clk pin (45.1 ps rise, 64.5 ps fall
here), the same whatever slew arrives, and carries no slew limit on its
pins, so neither the flow's repair nor sign-off's slew check looked at
them: 302 of the partitions' 2,360 input pins took more than 320 ps at SS,
up to 2.58 ns on ``u_channel3/scan_in[3]``. Flat timing charges the slew
where it lands, on the partition's first cell (the HB4 hold cell, 272 ps
slower than the view's figure allows).

What changed
------------

All in flow/eco.tcl with settings in each level's backend.tcl; the
partition's settings leave its rounds as they were.

- Slew limit at the partitions' pins. The rounds give the design the kit's
  320 ps limit (``set_max_transition`` on the design reaches every pin
  without a tighter one). Tried first on run 18's final database in a
  session of its own: 306 pins over the limit, then 768 buffers in 411 nets
  from the repair, and 35 left, all on nets that the mode holds constant.
- Constant nets. The repair passes over nets that the mode holds constant,
  and ``test_mode`` and ``scan_en`` are constant in every mode (their nets
  reached the partitions' pins at up to 1.82 ns). The full round repairs
  their nets once more with those constants lifted, and then sets them
  again. The partitions' ``scan_in`` nets are live in mode shift, and the
  shift round repairs them there.
- A setup guard on the half and shift rounds' hold cells. Before its hold
  repair, the round reads mode full's setup slack at every driver on the
  same database, in a session of its own (flow/setup_slacks.tcl), and holds
  every net under the guard untouched while the repair runs, so the repair
  puts its cell on another net of the path or leaves the miss.
- A setup margin in the hold repair (40 ps in the full and half rounds), so
  that the cells that a round adds, which have no wires until the route,
  keep room for them.
- Tried and dropped: a placement estimate of every net under the extracted
  parasitics, so that the nets that a round adds would be timed with
  wires. The first round read the extracted figures over the estimate as it
  should (-62.03 ps, -27.00 ps), but the repair then stopped with EST-0104,
  inconsistent parasitics state.

The rounds
----------

Mode full (5_3), from its log: 52 and then 28 hold cells out as in run 18;
slew repair with the new limit, 552 violations, 121 cells resized and 890
buffers in 545 nets (run 18: 376, 121, 164 in 277); the constant nets, 128
violations, 4 buffers; setup by sizing and threshold swaps, 212 endpoints,
126 cells, -62.03 to +20.36 ps; hold, 422 endpoints, 573 hold buffers
(run 18: 25), -27.00 to +5.00 ps.

The half and shift rounds ran first with a guard of 120 ps in both:

- half (5_4): 21,894 nets held; 165 hold endpoints, 96 hold buffers,
  -26.24 to -8.46 ps, with five endpoints of the snoop filters' write
  lines left (``u_bank2/u_snoop/write_lines[75]``, TNS -29.7 ps);
- shift (5_5): 46 slew violations, 140 buffers in 46 nets (the partitions'
  scan inputs); 22,255 nets held; 34 hold endpoints, 14 hold buffers,
  -55.04 to -8.47 ps, at the same write lines.

A session of its own on that 5_5 database (mode full, the nets that the
rounds changed timed without wires, so the figures lean optimistic) read
setup +10.49 ps and hold -8.49 ps, and no pin over slew or capacitance
with the design limit; mode shift read no pin over either.

The half round times the fab_clk paths as mode full does, so the guard
there now covers only what its own setup check misses, the link paths
with twice the period in mode half: 60 ps in mode half, with the hold
repair's margin of 40 ps; 120 ps stays in mode shift. The two rounds again,
on the same 5_3 database:

- half (5_4): 4,306 nets held; 165 hold endpoints, 80 hold buffers,
  -26.24 to -4.83 ps (TNS -13.1 ps, at
  ``u_bank2/u_replay/g_entry[1].id_q[2]``);
- shift (5_5): 46 slew violations, 140 buffers in 46 nets; 22,281 nets
  held; 31 hold endpoints, 15 hold buffers, -55.04 to -4.88 ps (TNS
  -13.3 ps, at the same endpoint).

A session of its own on this 5_5 database, as above, read setup +10.49 ps
and hold -4.90 ps in modes full and half, and no pin over slew or
capacitance with the design limit. The worst setup endpoints are in bank
0's write-back and snoop logic (``u_bank0/wb_force``, +10.5 ps), no longer
on the configuration path.

The worst of those hold endpoints in mode half, read in a session of its
own on the same database: ``u_bank2/u_replay/g_entry[1].id_q[2]/D``, hold
-4.9 ps at FF, setup +58.9 ps at SS, so every net of its path lies under
the half round's guard of 60 ps.

With the hold repair's margin at 40 ps the full round had put in 573 hold
cells, against 25 in run 18. The rounds ran once more with the margin at
20 ps, the sizing margin (``eco_hold_setup_margin {full 20 half 20}``):

- full (5_3): as before up to the hold repair (setup +20.36 ps); hold,
  422 endpoints, 18 hold buffers, -27.00 to +5.00 ps (where the 573 cells
  of the 40 ps margin went was not read);
- half (5_4): 4,305 nets held; 159 hold endpoints, 83 hold buffers,
  -26.24 to -4.83 ps, at the same bank 2 input, which the guard holds;
- shift (5_5): 46 slew violations, 140 buffers in 46 nets; 22,370 nets
  held; 33 hold endpoints, 14 hold buffers, -55.04 to -4.89 ps, at the
  same bank 2 input.

A session of its own on this 5_5 database (mode full, SS and FF, the
changed nets without wires) read setup +10.49 ps and hold -4.90 ps, and no
pin over slew or capacitance, as with the 40 ps margin. These are the
rounds that the build keeps for run 19's route.

The route (run 19)
------------------

``make ECO_rwc_top=1`` took these rounds through the full route (5_6),
stage 5_7 and the final files. The route ended with no violations after
2 h 30 min 50 s on 10 threads (peak 35.9 GB), the violations falling as in
run 18 (47,543 after the first pass, 7,099 after the second, 0 at the
end). Stage 5_7, which then swapped hold cells alone, moved 5 of them and
changed nothing in the worst slacks. Read in sessions of their own on the
final database (the flow's extraction, SS and FF), and by sign-off with
``--only parasitics,slack,electrical,corners,clocks`` on the same files::

    setup/full/SS: -0.057183 ns, u_bank0/u_data0a/u_macro/rd_out[5] to u_bank0/u_resp/b_data[261]$_DFF_P_/D; 67 of 46454 endpoints miss, by 1.202 ns in all
    hold/full/FF: -0.006206 ns, u_bank2/u_resp/b_data[462]$_DFF_P_/QN to u_rd_xbar/launch_data[718]$_DFF_P_/D; 45 of 46445 endpoints miss, by 0.1017 ns in all
    slew/full/SS: 4 pins over; worst wire48674/A 0.3685 ns (at most 0.32), u_rd_xbar/rsp_data[2]$_DFF_P_/D 0.3538 ns

Mode half reads the same; mode shift misses hold alone, by the same
6.2 ps. Parasitics and corners pass. The clocks check did not report: it
waited behind the constraint audit of mode full, which that run started
after its nine timing sessions (one at a time, about 9 min each), and the
run was stopped at landing. The flow's sessions read the same
setup and hold; with the kit's limit on the whole design they find 10 pins
over 320 ps, six of them the partitions' pins (``u_channel3/rsp_data[211]``
380.5 ps, ``u_channel3/test_mode`` 356.3 ps).

Setup lost 67.7 ps to the route (+10.49 ps before it), on paths with no
hold cell: an SRAM's read data through an INVx1 of the R flavour (11.1 fF,
175 ps edge), the slew repair's BUFx2 buffers (one drives 30.1 fF with a
199 ps edge) and an OA222x2 of the R flavour (207.8 ps) into bank 0's
response buffer. The rounds had timed those buffers without their wires.
The SRAM's clock pin is reached at 661.0 ps at SS and the capturing
register at 517.8 ps, so 143 ps of the tree's skew lies against this path.

Hold lost 11.2 ps (+5.00 ps before the route) on the response buffers'
paths into the read crossbar's launch registers: at FF the launching
register's clock arrives at 353.8 ps and the capturing one's at 468.5 ps,
and the 108 ps of data path between them holds no hold cell.

Flat timing of run 19 (``make flat-timing CHECK_STAGE=final`` with
sign-off's layout netlist and SPEF of this run and the partition's of run
17, 33 min, two sessions at a time) fails in five of six sessions::

    setup_wns_ps full slow: -177.1 (target at least 0) FAIL
    fab_clk insertion_ps full slow: max 683.6, min 589.6 from the fab_clk pin over 57315 sinks (target at most 600) FAIL
    fab_clk skew_ps full slow: 94.0 (target at most 100) pass
    hold_wns_ps full fast: -6.2 (target at least 0) FAIL
    fab_clk insertion_ps full fast: max 479.2, min 397.2 from the fab_clk pin over 57315 sinks (target at most 600) pass

Mode half reads the same, mode shift fails hold at FF by 6.2 ps and passes
at SS, and the link inputs miss by 31.5 to 31.7 ps at SS as on run 18. The
worst flat path leaves the partition, which the top's own timing reads
through the partition's view at no worse than -57.2 ps::

    670.5 ^ u_channel3/u_wdata/wd_data[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    984.3 ^ u_channel3/output2906/Y (BUFx2_ASAP7_75t_R)          19.6 fF, slew 162.8
   1182.4 ^ u_miss_engine/u_put/place29082/Y (BUFx3_ASAP7_75t_L)
   1337.9 ^ u_miss_engine/u_put/_6279_/Y (AO222x2_ASAP7_75t_R)
   1618.0 ^ u_miss_engine/u_put/buffer[402]$_DFF_P_/D           slew 166.7
    527.1 clock network delay at the capturing register; setup time 65.4
   -177.1 slack (VIOLATED)

The partition's register is clocked 143 ps after the top's, and the
partition's view does not carry that difference to its output. This path
was not read further.

Setup swaps of any cell (run 20)
--------------------------------

Since the paths that miss carry no hold cell, stage 5_7 at the top now
takes any combinational cell of a failing path (``SWAP_CELLS_rwc_top :=
any`` in the Makefile, ``flow/cell_swap.tcl``): R to L or L to SL, in place,
a cell a path and pass, the one with the most hold slack, and only while
its hold slack over every mode stays above the 5 ps ECO margin. The other
modes' hold slacks at every such cell are timed in sessions of their own
(``flow/hold_slacks.tcl`` with ``SLACK_CELLS=any``: 83,372 cells in mode
half, 81,179 in mode shift). Registers, latches, clock gates, ties, SRAMs,
the partitions and drivers of clock nets never swap. The partition keeps
its hold-cell swaps (``SWAP_CELLS_rwc_channel := hold``).

On run 19's route the stage moved 86 cells (79, 4 and 3 in three passes;
none refused), most in bank 0's response, merge and snoop logic and in the
request crossbar, each 1 to 8 ps faster at FF with at least 46 ps of hold
slack left. Sessions of their own on the final database of run 20 read::

    full:  worst slack max 2.46, worst slack min -6.21, tns max 0.00
    half:  worst slack max 2.46, worst slack min -6.21, tns max 0.00
    shift: worst slack max 893.28, worst slack min -6.21, tns max 0.00

Scan shift through every chain (``make scan-shift-rwc_top
CHECK_STAGE=final``) passes on run 20's final netlist with the partition of
run 17: 40 of 40 chains, 1,483 to 2,563 flops, 2,643 shift cycles.

So setup is met in every mode in the flow's extraction (which sign-off has
matched on every run since run 18); hold and the 10 slew pins are as in
run 19. Run 20 has had no sign-off run.

The stage's own log reads -782.13 ps and then -1,173.16 ps after its second
and third passes. Those are figures of the session's incremental timing
after ``replace_cell``: a fresh session on the database it wrote reads
+2.46 ps, as did a trial of the same swaps in a scratch session. The
figures to trust are those of a session of its own.

A trial that also moved cells of failing hold paths to a slower flavour
(78 cells, setup kept above 15 ps) took hold only from -6.21 to -4.98 ps:
those paths are of R cells already but for one BUFx2 of the L flavour
each. Hold and slew need cells and wires.

What is next
------------

- Hold at FF (45 endpoints, -6.2 ps at worst, -0.10 ns in all) and the 10
  pins over slew: hold and repeater cells on the routed database with an
  incremental route, as a scripted stage after 5_7, or the rounds again
  with a larger hold margin on the read crossbar's launch registers.
- The SRAMs' clock pins reach them 143 ps after the response registers
  that they feed: the tree can take the SRAMs earlier.
- The partition's outputs in flat timing: -177.1 ps where the view-based
  timing reads no worse than -57.2 ps; the view's output timing against
  the partition's late fab_clk tree needs a check.
- A sign-off run of the run that closes, with the machine to itself.
