=================
Integration notes
=================

Lugano-MIG is delivered as one hard block, lugano_mig, of 223.668 x 160.380 um
in ASAP7. It has 2,983 signal pins on M4 to M7 along the four edges and its
supply pins on M8 and M9. These notes give what the chip needs in order to
place, connect and time the block. Function, ports and timing budgets are in
*Lugano-MIG specification* and *Lugano-MIG interface*.

The block is not signed off yet. The open items stand in signoff/pending with
their figures, and the README says which run produced each figure. Until the
route converges, the views are written from the best routed database, which
still holds router violations.

Views
=====

``make views`` writes the hand-off views from the final database to
build/lugano_mig/views/. ``make gds`` streams the GDS beside the database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - lugano_mig.v
     - netlist of standard cells and SRAM macros, without fill
   * - lugano_mig_physical.v
     - the same with fill and tap cells and the supply connections, for LVS
       at the chip
   * - lugano_mig.lef
     - abstract with the pins and the occupied layers as obstructions
   * - lugano_mig_ss.spef, lugano_mig_ff.spef
     - extracted parasitics, one file per corner
   * - lugano_mig_ss.lib, lugano_mig_ff.lib
     - timing models at SS and FF, each written in a session with only its
       own corner loaded
   * - sdc/
     - the block's constraints as used by the flow and the sign-off run

The SRAM timing views of the kit are typical only, so every arc of the
Liberty views that passes through an SRAM is an estimate.

Supplies
========

VDD and VSS are straps of 1.6 um on M8 (horizontal) and M9 (vertical) at a
pitch of 21.6 um, and every strap is a pin. The chip grid should connect on
M9 at every strap that it crosses. The block's static drop, 1.92% on VDD and
1.81% on VSS (run R08), was computed with every M9 strap fed, so the chip
grid above it must stay within the remaining 1.1% of the 3% limit per rail.
The block uses no routing resource above M7 except these straps.

Clocks and resets
=================

core_clk enters in the middle of the south edge and far_clk in the middle of
the east edge. scan_clk enters beside core_clk and is selected by the root
multiplexer of each domain in shift. Registers at the ports are timed from the
mean clock arrival inside the block, so the chip must launch and capture
port data against that arrival. On R08's extracted database core_clk
reached its registers at 257.5 to 356.3 ps (mean 297.3 ps) and far_clk at
230.4 to 284.2 ps (mean 248.4 ps). The Liberty views carry these latencies
in their port arcs.

core_rst_n and far_rst_n may assert at any time. They are released through
two-flop synchronizers inside the block, so release needs no timing against
the clocks at the chip. Each domain keeps its ports closed while its reset
is active, while the directory sweeps after a core reset (256 cycles), and
while the far side drains after one. A core reset alone does not clear the
far side's count of outstanding reads, so responses to reads issued before
the reset are discarded and never taken as new data.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - scan_mode, scan_en
     - Use
   * - func
     - 0, 0
     - normal operation, core_clk at 1.0 GHz and far_clk at 800 MHz
   * - shift
     - 1, 1
     - scan shift at 100 MHz on scan_clk through 32 chains, every clock gate
       open

The chip must tie scan_mode and scan_en low outside test. In shift, every
input has 25% of the scan period outside the block, and core_rst_n and
far_rst_n must stay high (released) for the whole shift. No capture mode
(scan_mode high, scan_en low) is constrained or signed off.

Port loading
============

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output into
4 fF. Data and control ports are buffered at the pin inside the block, so a
larger load changes only the port's own path. The budgets outside the block are 450 ps on
the host ports, 500 ps on the near-tier port and 600 ps of far_clk on the
far-tier port, with 0 ps of hold.
