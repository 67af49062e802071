R24: one enable for the four regional gates, built from an empty folder
=======================================================================

With one enable per region, two regions that exchange work could see
different edges. The host gate could close while the directory region was
still clocked, and two faults followed (*Design review*, G1 and G2):

- A message accepted on the last edge that the host gate passed sat in
  stage I while the host gate blocked the next edge. D0 took it on that edge
  and again when the host gate opened, so the message was answered twice and
  went twice to the near or far tier. A doubled MemWr freed its write buffer
  entry twice, and a later write could then carry another write's bytes.
- A hit write that waited in D4 behind a full near port outlasted the host
  region's hold. The write buffer free that D4 sends when it hands the write
  over fell on an edge that the host gate blocked and was lost, and repeated
  stalls shut M2S for good.

.. image:: r24_shared_enable.png
   :width: 700

R24's global route database (5_1_grt.odb), cells coloured by unit as in R21's
picture (write buffer blue, park queue green, mover purple, request FIFO
orange, slot table brown, and tree, repair and hold cells red). The
floorplan and the placement by unit match R21's.

Cause and fix
-------------

The host region's wake term saw a new message only through the registered
m2s_valid, and had no term for a write waiting in D4. We did not add terms
region by region. Every pair of regions exchanges handshakes or one-cycle
pulses (the lookup handshake, the frees of write buffer and park entries,
the write buffer reads of the lookup and the mover), and each would need its
own proof in both directions. At commit c783f85 the four gates share one
enable register instead, whose wake term is the OR of every region's pending
work and of a far reset, so every region sees the same edges. The gates
stay separate, since each drives its own trunk, and the wake timing at the
ports is unchanged: m2s_ready rises after the second edge after m2s_valid
and the message is accepted on the third at the earliest.

The price is that a region with no work of its own is clocked while another
region works, for example the host region while the mover streams a page.
The idle window, where every region is gated, does not change, and neither
does the share of gated flops.

Tests
-----

The stalls run of the testbench now ends with both cases, cycle by cycle,
each after a core reset. On the RTL before c783f85 it fails (19 errors), on
the shared enable it passes, and every other run passes on both::

    last edge, MemWr to an unmapped line: MemWr tag 03ab to 0000a3c86 got 2 responses, expected 1
    last edge, MemWr to an unmapped line: MemWr tag 03ab to 0000a3c86 gave 2 far writes, expected 1
    MemRd tag 03be addr 0000a3c8e returned wrong data: word 0 is 1a8c0f4e, expected f0434637
    last edge, MemRd of a resident line: MemRd tag 03c8 to 0000a3c46 ... went to the near tier 2 times, expected once
    INFO hit stall: MemWr taken with both memory ports stalled, first and after each round: 18 18 ... 17 17 16 16 ... 2 2 0
    hit stall: m2s_ready stayed low after a write waited 43 cycles in D4, 22 MemWr never taken

With the shared enable the last accepting edge comes 18 cycles after the
Cmp leaves instead of 16, every message gets one response and one request,
and the count of MemWr taken with both memory ports stalled stays at 18
after every round from 2 to 49 cycles in D4. The bench's workload figures
are unchanged (hit burst 1,024 cycles, page move 128, lookup 7, wakeup 8).
The sign-off command's function checks passed at commit c7f9da6: lines 98.9%,
branches 98.8%, mutants 28 of 30 and 19 of 20 in control logic. The three
survivors (the mover gate's enable held at 1, a constant in the stream's
search for a missing line, and the far port's read hold after a write's
beat 0) are of the kinds that *Lugano-MIG specification*, Mutants, explains.

Build
-----

R24 is a make signoff in a clean clone of commit c783f85 with an empty
build folder::

    make signoff

Later commits changed flow scripts that the run had not reached yet, and
were pulled into the clone while it ran: the clock trunk's placement of the
shared enable register (220a8f3, before the tree stage), the windowed check
of the ECO route (18a2564), the ECO's repairs by kind of miss (84886b7) and
the ECO route's held wires (e173fc4), the last three before the ECO stage.
Stage inputs are judged by content, so every stage ran once, with the
scripts it found.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap, floorplan and grid
     - 4 min 39 s
   * - global placement and scan stitching
     - 17 min 13 s
   * - repair and legalization
     - 3 min 12 s
   * - clock trees
     - 11 min 9 s
   * - scan reorder, repair in func, hold repair in shift
     - 21 min 17 s
   * - global route with two repair rounds
     - 32 min 34 s
   * - detailed route
     - 5 h 16 min 2 s, 20 passes, 0 violations

This machine is about half as fast as R20's: the router's first pass took
68 min 59 s for 31,526 violations, against 33 min 54 s for 31,416 in R20.

Synthesis gave 77,333 cells (R20: 77,248). The tree stage started at
-210.2 ps of setup and ended at -2.1 ps at SS and +7.3 ps of hold at FF. The
global route ended at +2.3 ps of setup at SS, with 1,214 cells resized (1,015
of them threshold-voltage swaps), 247 buffers and 921 hold buffers, and
with two hold misses at FF left by its second electrical round, which has no
timing repair after it::

    after repair ss: setup WNS 2.3 ps, TNS 0.0 ps; hold WNS 26.3 ps, TNS 0.0 ps
    after repair ff: setup WNS 226.9 ps, TNS 0.0 ps; hold WNS -13.2 ps, TNS -15.4 ps

    u_near_port.s_data[83]_reg/SI  -13.2 (VIOLATED)
    u_host_egress.s_data[20]_reg/D  -2.2 (VIOLATED)

The worst runs from u_near_port.s_data[333]_reg, which clocks at 186.6 ps,
through one hold buffer to the scan input of s_data[83]_reg, which clocks at
259.0 ps. R20 ended its global route at -1.8 ps of setup and +7.1 ps of hold.

The detailed route ran at 12 threads, as in R20:

.. list-table::
   :header-rows: 1

   * - Pass
     - R20 violations
     - R24 violations
     - R24 time
     - R24 peak (GB)
   * - 0
     - 31,416
     - 31,526
     - 1 h 8 min 59 s
     - 35.5
   * - 1
     - 3,161
     - 3,220
     - 1 h 59 min 23 s
     - 39.6
   * - 2
     - 2,002
     - 1,885
     - 1 h 10 min 58 s
     - 39.6
   * - 3
     - 49
     - 51
     - 34 min 8 s
     - 39.6
   * - 4 and later
     - 6, 6, 0
     - 6, 3, 3, then 1 until pass 18, 0 after pass 19
     - about 22 min
     - 39.6

The route converged to zero violations in 5 h 16 min 2 s, with 995,905 um
of wire (R20: 986,749) and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 57:07:22, elapsed time = 05:16:02, memory = 34288.15 (MB), peak = 39577.50 (MB)
    [INFO ANT-0002] Found 0 net violations.

Changes to the ECO before it runs
---------------------------------

The global route's result would have run every repair of the ECO with its
margins, although the only misses were two hold endpoints. In R23 that
repair added 148 buffers and the route took 748 nets. The ECO now runs each
repair only for its own kind of miss (electrical misses, setup below 0 ps,
hold below the -6 ps that the clock cell swaps mend), and the second
electrical pass at 20% only where electrical misses were found or remain.

R23's route left 354 markers on routed nets against held wires, mostly
corner spacing and end-of-line keep-out. We probed the router on a small
routed ASAP7 design, outside the project, with the stage's own method. Its
check inside the routing session reported no marker at all against special
shapes, while the check of the merged database found corner spacing markers
between line ends on neighbouring tracks, 19.7 nm apart against the rule's
20 nm, at a patch the router had added. With the held wires left as regular
wires without guides, the router kept them in place and checked them. Over
seven trials of 40 to 83 rerouted nets the markers on rerouted nets fell
from 38 to 1, at 8% more router time. The stage now holds the wires that way
and drops the held nets' non-default rules in that session only. The check
of the merged database also gained a margin of 2 um round each window,
because the checker cuts wires at the edge of its box and reads the cut as
a line end.

Idle power at SS
----------------

The idle power check now reads both windows at SS (0.63 V, 100 C), the corner
of the specification's targets, where it read TT before. Run once on R24's
placed database, with placement parasitics and ideal clocks, it gave 9.82%
(1.617 of 16.473 mW), against 15%. That database has no clock tree, so the
figure is a check of the script, not the design's figure.

What failed or went unchecked
-----------------------------

- R24 stopped with the end of the session at the start of its ECO, after the
  fill and its extraction (5_3_fill.odb and .spef). The ECO, the final
  database, views, GDS and the sign-off run have not been made, so setup and hold after routing, the
  clock figures, the idle power at SS and every layout check of the mended
  RTL are not known.
- The ECO's repairs by kind of miss and the ECO route with held regular wires
  have not run on this design. The route's method rests on the probe on a
  small design outside the project, where one marker on a rerouted net was
  left in seven trials.
- The stages ran at the scripts of several commits, as listed under Build,
  so R24 is not one make signoff of a single commit.
- The idle power figure above is of a database without a clock tree and is
  not the design's figure.
