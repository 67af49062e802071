R01: first synthesis and the number of slots
============================================

The first full synthesis (flow/synth.tcl, Yosys with the LVT cells, clock
gates inferred onto ICGx1) was run on the RTL of commit 68c481c, once with
SLOTS = 64 and once with SLOTS = 32. The plan estimated 53,000 instances at 64
slots against 50,000 planned, and allowed 32 to 64 slots after this run.

.. list-table:: Cells per unit from synth_units.txt
   :header-rows: 1

   * - Unit
     - SLOTS = 64
     - SLOTS = 32
     - Plan
   * - write_buffer
     - 18,742
     - 18,742
     - 14,500
   * - slot_table
     - 15,559
     - 7,852
     - 8,000
   * - park_queue
     - 12,772
     - 12,885
     - 5,000
   * - mover
     - 11,579
     - 10,538
     - 7,500
   * - request FIFO (core to far)
     - 7,951
     - 7,957
     - (in far_port)
   * - near_port
     - 6,083
     - 6,084
     - 3,000
   * - host_egress
     - 3,550
     - 3,546
     - 4,500
   * - far_port
     - 3,287
     - 3,287
     - 2,600
   * - remap_directory
     - 2,494
     - 2,443
     - 4,000
   * - command_unit, host_ingress, event FIFO, clock_control, landing buffer
     - 4,124
     - 3,994
     - 4,100
   * - total
     - 86,141
     - 77,329
     - 53,000

Neither value comes near 50,000, and 32 is the nearer, so SLOTS is 32. Nothing
else was cut or padded. The estimate was low for three reasons. Every kit flop
has only an inverted output, so the netlist holds about 11,600 inverters. The
329-bit request FIFO, which carries far write data across the clock boundary,
had no line of its own in the plan. The park queue and mover hold more state
in flops than estimated (trackers with their line addresses, and the mover's
ordered far request queue).

The cell area at 32 slots is 16,650 um2, of which 4,541 um2 is SRAM and
7,265 um2 is flops. The limit of the specification is 100,000 cells, and the
sign-off size check allows 1.5 times that in the synthesized netlist, so the
count is within its bars but is 55% over the planned instance count.

Timing of the synthesized netlist at the slow corner (ideal clocks, no wires,
flow/synth_timing.tcl) was -12.5 ps worst and -401 ps total at 32 slots. The
first synthesis of the earlier RTL had shown -184 ps through the landing event
path into the park SRAM address; the RTL was changed before this run.
