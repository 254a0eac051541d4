Top, bank pipeline for placed timing
====================================

The top's placed timing at SS with ideal clocks was -303 ps in modes ``full``
and ``half`` (commit 6ec5e17), all of it in the banks. The worst paths ran
from the L2 line register through the snoop-filter merge into the victim
table (about 25 logic levels, 860 ps of logic), from the L0 lookup into the
replay table, and into the miss-table load::

    u_bank3/l2_line[16] -> u_merge -> u_snoop/v_pending[0][0]   -428.7 (after the tree)

The bank now holds an evicted victim in a register (L3) and enters it into
the victim table a cycle later, L1 compares the line with the miss and victim
tables as they will be in L2 and registers the result, the forced write-back
of the snoop-filter buffer is decided a cycle ahead, and a read whose
response path is idle reads its first half in L1 while the tags are compared.
The merged entry of the lookup ahead goes straight into the L2 register, so
tag compare and presence merge on a forwarded entry still take one cycle.
The plan (Units, Top) describes the stages.

At the pins a snoop-filter victim's snoops leave one cycle later, and a READ
can wait one more cycle in L0 when the victim table is nearly full. The
interface specification fixes neither timing.

Results
-------

Synthesis through placement of the working tree in a separate build folder,
on the partition's views of the first routed pass, reports
``reports/place_full.wns.rpt`` and ``place_half.wns.rpt``:

=========================  ==================  ==================
figure                     before (6ec5e17)    after
=========================  ==================  ==================
placed WNS, mode full      -303.37 ps          -41.23 ps
placed TNS, mode full      -55,350.97 ps       -128.39 ps
placed WNS, mode half      -303.37 ps          -41.23 ps
standard cells             85,125              85,492
without buffers            79,140              79,431
flops                      20,365              20,497
=========================  ==================  ==================

Two intermediate placements gave -154.09 ps and -103.90 ps. The worst paths
left are ``u_bank3/l1_valid`` through the response-queue room and the snoop
grant into ``u_snoop/snoop_chan`` (-41.2 ps) and ``snoop_req`` (-36.3 ps),
the read-data crossbar's ``out_ready`` (-13.6 ps), and the replay table's
``wait_any_write`` (-2.0 ps). Each figure comes from one placement, and an
untouched path moved by about 30 ps between placements.

The bench passes all nine runs with unchanged figures: 128.00 GB/s on the
workload, 97.44 GB/s on random lines, 17 ns and 22 ns read-hit latency, and
32 GB/s of lookups to one snoop-filter set. Mutants 26 of 30 (control 17 of
20) and coverage 99.88% of lines and 99.57% of branches, as before. The
four-state check of the top passes.

Not covered
-----------

The bench never reaches a WRITE in L2 directly behind the READ that evicts its
line, and victims occur only in the directed and link-reset runs. The Murphi
pipeline model leaves victims out, so the L3 victim register is not
model-checked. The routed top of this landing was built from the RTL before
this change (commit 01b2e6c).
