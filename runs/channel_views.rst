Partition views: timed without wires until run 21
==================================================

What was seen
-------------

Flat timing of the routed top of run 19 with the partition of run 17 missed
setup by 177.1 ps at SS on a partition output, where the top's own timing
with the partition's view read no worse than -57.2 ps (runs/top_eco_guard.rst).
The same path in both, mode full, SS, the top's database of run 20
(``5_7_setup_swap.odb``) with the flow's extraction::

    flat:  u_channel3/u_wdata/wd_data[18] CLK at 670.5, pin output at 984.3   slack -177.1
    view:  u_channel3/fab_clk at 412.1, wd_data[18] at 791.5 (arc 379.4 ps)   slack  +34.6

So from the partition's fab_clk pin to its output the flat netlist takes
about 572 ps and the view 379 ps.

The partition alone (its final database of run 17, sign-off's SS SPEF, its
mode full constraints) clocks that register 260 ps after its pin and reaches
the pin ``wd_data[18]`` at 547.4 ps (5.2 fF load, 5.3 ps of which is the
input port's driving cell).

Cause
-----

flow/abstract.tcl extracted the routed partition with ``extract_parasitics``
and wrote the model in the same session. That command fills the database's
parasitics and annotates nothing that the timer reads, so the views were
timed without a wire: the SS view of run 17 equals, byte for byte past its
header, a model written from the same database with no parasitics at all.

=========================================  ==========  ===========  ===========
SS, from the fab_clk pin                   old view    no wires     new view
=========================================  ==========  ===========  ===========
clock tree path, least and greatest (ps)   158 / 206   158 / 206    206 / 254
wd_data[18] rise at 1.44 fF (ps)           330.1       330.1        494.5
=========================================  ==========  ===========  ===========

The new view reads the SPEF of an extraction in a session of its own
(extract.tcl, as every other timing session of the flow does), with the
platform's via resistances. Sign-off's SS SPEF in the same script gives
512.7 ps for that arc; the 18 ps between the two extractions is not
explained here.

FF: clock tree path 96 / 123 ps before, 127 / 158 ps now. TT: 155 / 192 ps
now.

What it changes
---------------

- Every timing of the top on the routed partition's views (since the flow
  first went to GDS) counted each partition output up to about 190 ps early, in the flow's repair and in
  the sign-off command alike (which reads the same views). Only flat timing
  saw it. The top's figures of runs 13 to 20 that come from the views are
  therefore optimistic on partition outputs; the flat figures in
  runs/README.rst are not.
- The trunk's aim (flow/rwc_top/clock_trunk.tcl) added 69 and 60 ps at SS,
  45 and 41 ps at FF to the view's clock tree path, to reach the routed
  partition's register latency. The routed partition reads 228 to 267 ps
  of late arrival at SS and 141 to 166 ps at FF over its 9,198 fab_clk
  registers; against the new view the offsets are 22 and 13 ps at SS,
  13 and 8 ps at FF (the view's least path is early-derated and its
  greatest is not derated).
- The LEF is unchanged. The top is built again from its floorplan on the new
  views (runs 22 and 23, runs/top_views_rebuild.rst). The routed top of
  run 21, built on the old views, reads -173.6 ps at SS in its own timing
  with the new ones (runs/top_post_eco.rst).
