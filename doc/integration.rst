Integration
===========

rwc is a hard block of 620 x 269.73 um in ASAP7 with four host-link channels on
its north edge and the fabric port to the NIC router at the centre of its south
edge. It contains four copies of the hardened channel partition and 26 SRAMs.
These notes give what chip integration needs to place, connect and time it.
What is seen at the ports is specified in the Interface document, and the
design behind it in the plan.

Views
-----

``make views`` builds the hand-off views of both levels from the routed
database of each (``build/LEVEL/final/LEVEL.odb``, where LEVEL is ``rwc_top``
or ``rwc_channel``), and ``make signoff`` builds them too. ``make
views-rwc_top`` and ``make views-rwc_channel`` build one level. The GDS is in
``build/LEVEL/final/`` and every other view in ``build/LEVEL/views/``.

=======  ===================================  ==================================================
view     file                                 contents
=======  ===================================  ==================================================
GDS      ``LEVEL.gds``                        the level with the kit's cells and SRAMs, and at
                                              the top the partition's layout in its four places
LEF      ``LEVEL.lef``                        outline, signal and supply pins, and obstructions
                                              on every layer that the level uses (M1 to M7 at
                                              the top, M1 to M6 in the partition)
Liberty  ``LEVEL_SS.lib``, ``LEVEL_FF.lib``,  timing model at SS (0.63 V, 100 C), FF (0.77 V)
         ``LEVEL_TT.lib``                     and TT (0.70 V)
netlist  ``LEVEL.v``                          Verilog without taps and fillers, scan stitched
SPEF     ``LEVEL.spef``                       parasitics of the level's own nets
SDC      ``LEVEL_full.sdc``,                  constraints of the modes ``full``, ``half`` and
         ``LEVEL_half.sdc``,                  ``shift``
         ``LEVEL_shift.sdc``
=======  ===================================  ==================================================

Each Liberty view is written in an OpenROAD session with only its own corner
loaded, because with several corners the fast view gets the slow corner's
clock-to-output, which hides hold misses. The model is timed on the routed wires
and with the constraints of mode ``full``, changed in two ways. The port
driving cells are left out, because the model would count them into every
arc. Both link clocks are kept, so that one model times a channel at either
rate: the partition's view keeps ``lnk_half`` without the rate cut, and the
top's view puts a 500 MHz clock on each ``lnk_half[I]`` pin, which mode
``full`` holds at 0. The fabric port is timed the same way in both modes. No
model is written for mode ``shift``. Mode ``full`` holds ``test_mode`` and
``scan_in`` at 0, so the models have no scan arcs, and scan shift (100 MHz,
3 ns each way at the ports) is timed from the shift SDC with the netlists and
SPEF files. The partition's LEF and Liberty are also the abstract on which the
top is built. They are written the same way, but each Liberty session runs an
extraction of its own instead of reading the SPEF view.

The SPEF view is one file for every corner, because the kit has one set of
extraction rules. It is extracted by OpenRCX with the platform's rules and via
resistances, as in the flow's own timing sessions. The top's SPEF holds the
top's nets only, so a flat analysis of the block reads it once and the
partition's SPEF once for each of ``u_channel0`` to ``u_channel3``
(``read_spef -path``).

The SDC views are the committed constraints of each mode, read in OpenSTA on
the level's netlist and SPEF with the clocks propagated, and written back as
plain SDC. Each port budget then names the register at the mean clock arrival
of the routed tree as its reference pin, and the files source no other
script. The top is linked with the partition's netlist, as the sign-off
command reads it, so its SDC also names pins inside the four partitions (the
first stages of their synchronizers). It applies to the top's netlist linked
with the partition's, not to the top with the partition as a black box.

SRAM timing comes from the kit's typical-only models, so every figure on an
SRAM path is an estimate with a 10% derate. The rate-switch simulation of the
routed partition's netlist (``make rate-switch``) is handed over with the
views.

``CHANNEL_VIEW_DB`` and ``TOP_VIEW_DB`` point the views of a level at another
database, for example a placed one for a trial. The SPEF view needs a routed
database, and the target stops on one without wires. The top's Liberty and
every SDC view are written from the SPEF view, so they stop with it.

Placement
---------

The outline is 2.30 to 1. The width of 620 um is fixed by the north pins, and
the height of 269.73 um by the area of the top's cells. The block uses M1 to
M7, and M8 and above are free for the chip's grid and for routing over it.

============  =====  =====================================================================
edge          layer  pins
============  =====  =====================================================================
north         M5     ``chI_*``, ``lnk_full[I]``, ``lnk_half[I]`` and ``lnk_rst_n[I]``
                     over channel I, channels 0 to 3 from west to east, 537 per channel,
                     with the clock pins at the centre of each group
south centre  M5     ``rtr_*``, 532 pins at 0.192 um
west (SW)     M4     ``fab_clk``, ``fab_rst_n``, ``scan_clk``, ``scan_en``,
                     ``test_mode``, ``scan_in[39:0]`` and ``scan_out[39:0]``, from
                     4.16 to 44.16 um above the SW corner
============  =====  =====================================================================

The host-link controllers sit directly north of their channels. The router is
far away to the south, and the NIC clock generator beyond the SW corner.

Clocks and resets
-----------------

================  ===================================================================
pin               requirement
================  ===================================================================
``fab_clk``       1.0 GHz, asynchronous to every link clock, with at most 600 ps of
                  insertion in the block from the pin, to match the router
``lnk_full[I]``   1.0 GHz from host PHY I with a 50% duty cycle, because the rate mux
                  passes the source's phases on and no phase may be below 500 ps
``lnk_half[I]``   500 MHz, the same PHY's divided output, to which the channel's
                  ports are timed at the pins in mode ``half``
``scan_clk``      100 MHz, used only with ``test_mode`` at 1
resets            asynchronous, active low, at least 32 ns low with the clocks running
``test_mode``     0 in operation and never changed while the clocks run
``scan_en``       0 whenever ``test_mode`` is 0
================  ===================================================================

Both link clocks of a channel must run whenever the channel is in use, during a
rate switch and during its reset as well, because the reset handshake of each
FIFO needs both of its clocks. Stopped link clocks of one channel do not affect
the other channels or the fabric port. Until its link clocks have run through
a link reset, a channel's ``chI_ready``, ``chI_tx_valid`` and ``chI_rx_credit``
are undefined, and the controller ignores them. The meaning of each reset for
traffic in flight is in the Interface document (section Resets).

Obligations of the neighbours
-----------------------------

The block relies on the host-link controllers and the router for the rules
below. Each is stated in full in the Interface document.

- A controller sends only with a credit of the flit's class, starts its credits
  afresh at every rise of ``chI_ready``, and grants the block at most 31 tx
  credits per class (section Host link).
- A host answers every SNOOP with one SNOOP_RSP, invalidates its own copy
  before it sends a WRITE, holds lines only as shared copies received as DATA0
  and DATA1, and drops every copy when ``chI_ready`` falls (sections Host link
  and Resets).
- A controller sends nothing, flits or credits, from a change of
  ``chI_rate_half`` until ``chI_rate_now`` equals it (section Rate switch).
- The router answers every GET and PUT exactly once, keeps a PUT ahead of a
  later GET to the same remote line, sends DATA1 as the next wide flit after
  its DATA0, and has at most one configuration packet outstanding (section
  Fabric port).

Power
-----

VDD and VSS are M7 straps over the whole block, 0.544 um wide at 10.8 um per
pair, and each strap is a supply pin along its full length. The chip's grid on
M8 connects to them with vias at every crossing. Inside the block the static
drop is at most 3% of the supply from those pins: 2.5% in the top and 0.5% in
each partition. The estimated power is about 165 mW at 1.0 GHz, of which the
SRAMs take 63 mW. The workload's power run gives the measured figure.

Known limits
------------

- The read-hit path to the links has no spare capacity at full rate. 128 GB/s
  is reached when traffic is spread so that the four banks serve the four
  channels in turn, as in the throughput workload. Random lines give less, and
  the figure is recorded beside the target.
- An uncorrectable snoop-filter error drops the entry, so the line is no longer
  snooped on a WRITE. It is counted and reported through READ_ERRORS, and
  software must treat the window as suspect.
- The rate mux's control registers run on the raw link clocks and are not on
  the scan chains.
- Timing on SRAM paths rests on typical-only models and is an estimate.
- Whether every level has signed off is stated in the README, with any open
  item and its figure.
