Integration
===========

rwc is a hard block of 620 x 214 um in ASAP7 with four host-link channels on
its north edge and the fabric port to the NIC router at the centre of its south
edge. It contains four copies of the hardened channel partition and 26 SRAMs.
These notes give what chip integration needs to place, connect and time it.
What is seen at the ports is specified in the Interface document, and the
design behind it in the plan.

Views
-----

The Makefile builds every view from the routed database of each level.

=======================  =================================================================
view                     contents
=======================  =================================================================
GDS                      the top with the layouts of the four partitions and the SRAMs
LEF                      outline, pins, obstructions on M1 to M7, supply pins on M7
Liberty                  timing model of the block at SS (0.63 V, 100 C), TT (0.70 V) and
                         FF (0.77 V), one per corner and mode
netlist                  Verilog of the top and of ``rwc_channel``, with scan stitched
SPEF                     parasitics of each level, for a flat analysis of the block
SDC                      the three modes ``full``, ``half`` and ``shift``
rate-switch simulation   the netlist simulation of switches in both directions under
                         traffic, with its measured mux output phases and flit counts
=======================  =================================================================

The Liberty views are written from constraints without a driving cell on the
clock ports, because the timing model would otherwise count that cell into
every arc. SRAM timing comes from the kit's typical-only models, so every
figure on an SRAM path is an estimate with a 10% derate.

Placement
---------

The outline is about 3 to 1. The width of 620 um is fixed by the north pins.
The height of 214 um is derived from estimated cell areas, and the first
synthesis sets the final figure. The block uses M1 to M7, and M8 and above are free for the
chip's grid and for routing over it.

============  =====  =====================================================================
edge          layer  pins
============  =====  =====================================================================
north         M5     ``chI_*``, ``lnk_full[I]``, ``lnk_half[I]`` and ``lnk_rst_n[I]``
                     over channel I, channels 0 to 3 from west to east, 537 per channel,
                     with the clock pins at the centre of each group
south centre  M5     ``rtr_*``, 532 pins at 0.192 um
west (SW)     M6     ``fab_clk``, ``fab_rst_n``, ``scan_clk``, ``scan_en``,
                     ``test_mode``, ``scan_in[39:0]`` and ``scan_out[39:0]``, next to
                     the SW corner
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
================  ===================================================================

Both link clocks of a channel must run whenever the channel is in use, during a
rate switch and during its reset as well. The reset handshake of each FIFO
needs both of its clocks, so a channel whose link clocks are stopped stays not
ready. The other channels and the fabric port are not affected. The meaning of
each reset for traffic in flight is in the Interface document (section
Resets).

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
