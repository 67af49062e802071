=================
Integration notes
=================

Lugano-MIG is delivered as one hard block, lugano_mig, of 223.668 x 160.380 um
in ASAP7 (run R24). It has 2,983 signal pins on M4 and M5 along the four edges,
and its supply pins are the VDD and VSS straps on M8 and M9. The block runs on
core_clk at 1.0 GHz and far_clk at 800 MHz, with scan_clk for scan shift.
Function and the behaviour at the ports are given in *Lugano-MIG
specification* and *Lugano-MIG interface*. These notes give what the chip
needs in order to place, connect, supply and time the block.

The block is signed off. The measured figures below come from the final
database (6_final) of run R24, on which the sign-off command gave SIGNOFF
PASS and every one of the project's checks passed. The SRAM views of the kit are typical only, so every
figure that depends on an SRAM's timing or power is an estimate.

Ports and budgets
=================

Every port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The Liberty views carry that latency in their arcs, so
a chip that times the block with them needs no further allowance. The
constraints time every input with a BUFx4_ASAP7_75t_L driver and every output
into 4 fF. Data and control ports are buffered at the pin inside the block, so
a larger load changes only the port's own path.

.. list-table::
   :header-rows: 1
   :widths: 18 26 9 11 18 18

   * - Interface
     - Ports
     - Edge
     - Clock
     - Inputs, max and min (ps)
     - Outputs, max and min (ps)
   * - Host M2S
     - m2s_*
     - south
     - core_clk
     - 450, 0
     - 450, 0 (m2s_ready)
   * - Host S2M
     - s2m_*
     - south
     - core_clk
     - 450, 0 (s2m_ready)
     - 450, 0
   * - Near tier
     - near_req_*, near_rsp_*
     - north
     - core_clk
     - 500, 0
     - 500, 0
   * - Far tier
     - far_req_*, far_rsp_*
     - east
     - far_clk
     - 600, 0
     - 600, 0
   * - Scan, chains 0 to 29
     - scan_mode, scan_en, scan_in[29:0], scan_out[29:0]
     - west
     - core_clk
     - 250, 0
     - 250, 0
   * - Scan, chains 30 and 31
     - scan_in[31:30], scan_out[31:30]
     - west
     - far_clk
     - 312.5, 0
     - 312.5, 0

The scan rows hold in the functional mode. In shift every port has 2,500 ps
outside the block against scan_clk. The resets are asynchronous inputs and
are described below.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Frequency
     - Pin
     - Clocks
   * - core_clk
     - 1.0 GHz
     - south, middle
     - host path, directory, slots and parking, mover and landing, each behind
       one regional gate, and the always-on cluster
   * - far_clk
     - 800 MHz
     - east, middle
     - far port, far halves of the crossing FIFOs, landing buffer writes
   * - scan_clk
     - 100 MHz
     - south, beside core_clk
     - every register in shift, through the root multiplexer of each domain

core_clk and far_clk are asynchronous, and the block synchronizes every
crossing itself, so the chip must not time paths between them. The clock
report (``make clock_report``) reads R24's final database with the views'
SS parasitics. Depth counts the cells from the clock pin to the register.

.. list-table::
   :header-rows: 1

   * - Clock and region
     - Clock pins
     - Depth
     - Min, mean, max (ps)
   * - core_clk, host path
     - 12,085
     - 10 to 11
     - 272.3, 309.9, 345.7
   * - core_clk, directory
     - 2,508 (4 SRAMs)
     - 10 to 11
     - 273.4, 297.7, 349.1
   * - core_clk, slots and parking
     - 4,106 (6 SRAMs)
     - 11 to 12
     - 273.5, 288.7, 307.1
   * - core_clk, mover and landing
     - 4,828 (4 SRAMs)
     - 10 to 14
     - 291.1, 308.9, 339.2
   * - core_clk, always-on cluster
     - 13
     - 15
     - 301.1, 304.4, 316.6
   * - far_clk
     - 1,375 (4 SRAMs)
     - 8 to 12
     - 226.4, 245.1, 258.4

core_clk therefore has 349.1 ps of insertion and 76.8 ps of skew, within the
specification's 350 and 80 ps, and far_clk 258.4 ps and 31.9 ps. The four
regional gates see core_clk 44.6 to 44.7 ps after the pin, two cells deep.
The insertion limit is met by 0.9 ps.

Resets
======

core_rst_n (south, beside core_clk) and far_rst_n (east, beside far_clk) are
active low. Either may be asserted at any time, alone or with the other, and
released in either order. Assertion is asynchronous, and release passes
through a two-flop synchronizer inside the block, so the chip needs no timing
of either reset against a clock. The constraints bound the path from each
reset pin to its synchronizer by one core period.

Each reset must stay asserted for at least two cycles of its own clock
(core_clk for core_rst_n, far_clk for far_rst_n). The registered copy of each
reset reaches a two-flop synchronizer on the other clock (the far port's drain
logic for the core reset, the core side's far reset status for the far reset)
and the FIFO halves through reset synchronizers of their own. A pulse shorter
than a cycle can reach some of these and miss others. Two cycles keep the
registered copy asserted for at least four cycles of its own clock, which the
other clock samples at every far_clk rate that *Lugano-MIG interface* allows.

While a reset is asserted its domain's ports accept nothing. After core_rst_n
rises the directory is swept for 256 cycles, and m2s_ready first rises when
the sweep ends, on the edge given in *Lugano-MIG interface*, Resets at the
ports. After either reset the far requests wait until both halves of the
crossing FIFOs are out of reset. What each reset alone does to requests in
flight is given in *Lugano-MIG specification*, section Resets.

Scan
====

The block has 32 scan chains between scan_in[31:0] and scan_out[31:0]. In
shift mode scan_mode and scan_en are both 1, scan_clk clocks every register,
and every clock gate is held open. Both resets must stay released for the
whole shift. After a shift, both resets must be asserted before functional
use. The netlist of R24's final database shifted a pattern through all 32
chains in 1,584 shifts. No capture mode (scan_mode 1, scan_en 0) is
constrained or signed off. Outside test the chip must tie scan_mode and
scan_en low.

Supplies and IR drop
====================

VDD and VSS are straps of 1.6 um on M8 (horizontal) and M9 (vertical) at a
pitch of 21.6 um, and every strap is a pin. The block draws nothing else on
M8 and M9, so the abstract leaves those layers open between the straps. The
chip grid should connect at every strap that it crosses.

The specification allows a static drop of 3% per rail. Within the block R24
read 2.01% on VDD and 1.81% on VSS, with every M9 strap fed at the nominal
supply, the cells at the typical corner with the workload's activity, and the
SRAMs at the specification's 4, 3 and 2 mW. The chip's own drop from the
supply to the straps adds to the block's, so the parent grid must stay within
0.99% on VDD and 1.19% on VSS at the block.

Power
=====

``make idle_power`` simulates the netlist of the database that FINAL names
under Verilator with the testbench's workload run and reads two windows of 600
core cycles in OpenROAD at SS (0.63 V, 100 C), the corner of the
specification's targets, with the SS parasitics extracted for the views.
R24's final database gave:

.. list-table::
   :header-rows: 1

   * - Window
     - Core cycles
     - Traffic
     - Standard cells (mW)
     - SRAMs (mW, estimate)
   * - full load
     - 1,105 to 1,705
     - the hit burst from its 64th cycle, 600 M2S accepts in 600 cycles
     - 30.420
     - 47.686
   * - idle
     - 3,610 to 4,210
     - none, after the mixed traffic has drained, every region gated
     - 4.551
     - 10.026

That is 14.96% of full load at SS, against the specification's 15%. The
margin is 0.04 points, so a change that adds cells or leakage can take the
ratio over the limit. The split of the idle figure into leakage and switching
was not read. The SRAM figures come from their typical views only.

Views
=====

``make views`` writes the views of the final database into views/ in the build
directory, and its GDS (6_final.gds) beside the database. ``make
check_lef`` compares the abstract with the GDS (die size, every pin with its
layer and edge, and the obstructions).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - 6_final.gds
     - layout, with the SRAMs as empty cells of their kit names
   * - lugano_mig.lef
     - abstract with every pin, and M1 to M7 obstructed over the whole die
   * - lugano_mig.v
     - netlist of standard cells and SRAMs, without fill, taps or supplies
   * - lugano_mig_physical.v
     - the same with fill and tap cells and the supply connections, for LVS at
       the chip
   * - lugano_mig_ss.spef, _tt.spef, _ff.spef
     - extracted parasitics, the same in all three because the kit's rules hold
       one RC model
   * - lugano_mig_ss.lib, _tt.lib, _ff.lib
     - timing models of the functional mode
   * - sdc/constraints/
     - func.sdc and shift.sdc with every file that they source

.. list-table:: Views by mode and corner
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode and corner
     - Liberty
     - Parasitics
     - Constraints
   * - func at SS (setup)
     - lugano_mig_ss.lib
     - lugano_mig_ss.spef
     - func.sdc
   * - func at TT (power, clock slew)
     - lugano_mig_tt.lib
     - lugano_mig_tt.spef
     - func.sdc
   * - func at FF (hold)
     - lugano_mig_ff.lib
     - lugano_mig_ff.spef
     - func.sdc
   * - shift at SS and FF
     - none, the netlist is timed flat
     - lugano_mig_ss.spef, lugano_mig_ff.spef
     - shift.sdc

A database before detailed routing (FINAL=5_1_grt) has nothing to extract,
so its SPEF files hold the global route's estimates, with a first comment
line that says so. Such views are for trials only.

The constraint files are read with sdc/ as the working directory. Port delays
are set with ``at_mean_arrival`` from the sign-off command's sdc.tcl, which
the files source from its installed place, so a flat run needs that command.

Each Liberty view is written in a session with only its own corner loaded,
from the functional constraints without their driving cells, because the
model would otherwise count the clock driver into every arc. The models hold
no derates and no clock uncertainty, so the chip applies its own. OpenSTA
builds an output's table from the port buffer alone, without the wire from
the buffer to the pin, so each output table is moved to the block's own timing
of that port at 4 fF. The views step then checks every input and output arc
against the port's budget and fails if the margin differs from the block's
own slack by more than 3 ps. The models have no minimum clock-to-output
delay, so output hold must be checked on the netlist with its parasitics.

Known limits
============

No item of the sign-off is open. R24's final database has +1.2 ps of setup
at SS and +2.3 ps of hold at FF, so the block leaves little margin for a
parent that times it at other conditions. What limits the use of the views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - SRAM models
     - typical only, so SRAM timing, power and drop are estimates
   * - Liberty views
     - functional mode only, and no minimum clock-to-output delay
   * - capture mode
     - not constrained and not timed
