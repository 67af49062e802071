R19: the ECO routed from its guides, and sign-off on the final database
=======================================================================

R19 runs the ECO stage again on R17's filled database and its extracted
parasitics, in the main build folder, with the scripts of commit 17c7c5e::

    make final            # ECO only: the fill and its extraction are R17's
    make views
    make signoff

Three changes came from R18. The route no longer takes the wires off the
changed nets alone, since that stopped four times on DRT-1231 at scan flop
pins that no repair had touched. When a net has changed, every net loses its
wires and the router routes the whole design again from its global route
guides, which costs a full route. The repairs keep margins against the
slack that such a route moves (setup 5 ps, hold 6 ps in both modes). The
electrical repair runs a second time after the timing repairs, and the
driver of any net that still has a pin over the slew limit is sized up one
step.

Repair
------

::

    before eco ss: setup WNS -1.8 ps, TNS -5.4 ps; hold WNS 9.7 ps, TNS 0.0 ps
    before eco ff: setup WNS 214.9 ps, TNS 0.0 ps; hold WNS -0.7 ps, TNS -0.7 ps
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 34 buffers in 36 nets.
    [INFO RSZ-0094] Found 17 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO RSZ-0034] Found 40 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 44 nets.
    eco: u_write_buffer.g8836 INVx2_ASAP7_75t_L -> INVx3_ASAP7_75t_L for u_mover.g8134/A1
    after repair ss: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps
    after repair ff: setup WNS 223.6 ps, TNS 0.0 ps; hold WNS 6.1 ps, TNS 0.0 ps

The first attempt of this run had no sizing step. Both electrical repairs
then left the two pins of R18 over the limit (u_mover.g8134/A1 at 324.2 ps
and u_mover.g7610/A at 323.0 ps), which sit on one net from an INVx2 to two
loads about 50 um away. That attempt was stopped 3 min into its route. With
the driver at INVx3 the repair's estimate shows no slew, capacitance or
fanout miss. The shift session found R18's four synchronizer misses again
and repaired them with 4 hold buffers (FF hold -7.1 to +6.1 ps). In all, 79
cells are new or changed and 158 nets reach them.

Route
-----

All 98,440 signal and clock nets lost their wires. The router converged to
zero violations in 2 h 40 min at 12 threads, as R17's route did, with a
peak of 40.6 GB::

    eco: 98440 nets lose their wires and are routed again from their guides
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 29:14:08, elapsed time = 02:40:38, memory = 33758.14 (MB), peak = 40623.67 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R17 violations
     - R19 violations
     - R19 time
     - R19 peak (GB)
   * - 0
     - 31,529
     - 31,899
     - 39 min 57 s
     - 36.1
   * - 1
     - 3,256
     - 3,157
     - 57 min 6 s
     - 40.6
   * - 2
     - 1,982
     - 1,868
     - 36 min 26 s
     - 40.6
   * - 3
     - 42
     - 60
     - 18 min 17 s
     - 40.6
   * - 4 to 6
     - 10, 9, 9 (0 after pass 7)
     - 3, 3, 0
     - 8 min 46 s
     - 40.6

No DRT-1231 stop occurred. Wire length is 988,861 um.

.. image:: r19_eco_full_route.png
   :width: 700

Final database, cells coloured by unit: write buffer blue, park queue
green, mover purple, request FIFO orange, slot table brown, near port pink,
host egress grey, far port teal, remap directory salmon, host ingress light
blue, command unit light pink, event FIFO lime, landing buffer yellow, clock
control dark green, and tree, repair and hold cells red. The SRAMs are the
dark grey blocks: the directory banks in the north-west, the bitmap and park
entries in the centre column, and the landing buffer in two columns in the
east.

Timing after the route
----------------------

Before the sign-off run, the final database was timed in two sessions of
our own (func, and shift with scan_en free and port paths left out of hold,
as in the ECO's shift session) on the SPEF that make views extracted::

    final ss: setup WNS 1.2 ps, TNS 0.0; hold WNS 6.6 ps, TNS 0.0
    final ff: setup WNS 222.1 ps, TNS 0.0; hold WNS -3.4 ps, TNS -3.4
    final shift ff: setup WNS 6913.2 ps; hold WNS -3.4 ps, TNS -3.4

The route moved setup by 4.5 ps and hold by 9.5 ps, more than the margins.
The one hold miss is a scan chain hop inside the write buffer, timed in
both modes, whose capture register clocks 38 ps after the launching one::

    185.2  185.2   clock network delay (propagated)
    32.0  217.2 v u_write_buffer.wb_rd_data[451]_reg/QN (SDFHx1_ASAP7_75t_L)
     0.2  217.4 v u_write_buffer.entry_data[1][2531]_reg/SI (SDFHx1_ASAP7_75t_L)
    223.1  223.1   clock network delay (propagated)
                   -3.4   slack (VIOLATED)

The clock nets are routed again with the rest, so the route moves clock
arrivals as well as data wires. A repair that comes after such a route
needs another full route, which did not fit in this run.

First sign-off run
------------------

``make signoff`` on this database (the route's result, before any swap)
gave the sign-off command's verdict SIGNOFF FAIL::

    FAIL  electrical   13 of 14 items passed, 493 s
            fail pending/*: nothing fails under the pending row lugano_mig:electrical: remove the row
    OPEN  slack        43 of 45 items passed, 498 s
            fail hold/func/FF: -0.003386 ns (at least 0), u_write_buffer.wb_rd_data[451]_reg/QN to u_write_buffer.entry_data[1][2531]_reg/SI; 1 of 51052 endpoints miss
            fail hold/shift/FF: -0.003386 ns (at least 0), u_write_buffer.wb_rd_data[451]_reg/QN to u_write_buffer.entry_data[1][2531]_reg/SI; 1 of 51073 endpoints miss

Slew, capacitance and func setup pass, so the electrical row had become
stale. The hold miss is the one found above, to the hundredth of a
picosecond. Every other check of the command passed, DRC and LVS
included. The project's own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - R19, 6_final before the swaps
   * - core_clk insertion
     - 350 ps
     - 372.6 ps (miss)
   * - core_clk skew
     - 80 ps
     - 111.4 ps (miss)
   * - regional gate arrival
     - 120 ps
     - 43.9 to 44.3 ps
   * - far_clk insertion and skew
     - 350 ps, 80 ps
     - 271.0 ps, 44.0 ps
   * - idle to full standard-cell power
     - 15%
     - 4.62% (1.508 of 32.612 mW, TT, extracted)
   * - gated core_clk flops
     - at least 90%
     - 99.88%
   * - SLVT share
     - at most 32%
     - 6.04% (5,875 of 97,286 cells)
   * - scan shift
     - every chain
     - 32 chains in 1,586 shifts
   * - four-state simulation
     - no unknown control output
     - pass, 420 core cycles after reset
   * - LEF against GDS
     - agree
     - pass, 2,985 pins

Swaps on the routed database
----------------------------

The clock cells of the tree are SLVT, and their LVT masters have the same
size and pin shapes (only the threshold implant layers differ), so an LVT
swap changes a delay without touching the routing. The launching branch of
the failing hop has a leaf BUFx8 (6 registers) and above it a BUFx12f
(about 60 registers). Both were tried in an OpenSTA session on the
extracted SPEF, in each mode:

.. list-table::
   :header-rows: 1

   * - Swap to LVT
     - func hold at FF
     - shift hold at FF
     - func setup at SS
   * - none
     - -3.39 ps
     - -3.39 ps
     - +1.16 ps
   * - leaf buffer
     - -1.62 ps
     - -1.62 ps
     - +1.16 ps
   * - leaf buffer and the BUFx12f above it
     - +0.67 ps
     - +0.67 ps
     - +1.16 ps
   * - capture register to SLVT instead
     - -4.99 ps
     - not run
     - +1.16 ps

A fourth ECO session (flow/eco_swap.tcl) now applies the swaps listed in
flow/eco_swaps.txt to the routed database and writes 6_final.odb. It stops
when a listed cell or master is missing, or when the new master differs in
size or pins; given BUFx10 for the BUFx8 it stopped with FLW-0503. The
route session now writes 6_3_route.odb. Its commands are otherwise
unchanged, so its database of this run was renamed to 6_3_route.odb and the
stage's record of its inputs was renewed by hand, as the full route would
have taken another 2 h 40 min. A rebuild from a clean checkout runs all
four sessions.

Second sign-off run
-------------------

After the swaps the pending rows for slack, electrical and the record were
taken out, and ``make signoff`` ran again with the sign-off command's
``--record`` option, which wrote runs/signoff.csv::

    PASS  electrical   13 of 13 items passed, 466 s
    PASS  slack        45 of 45 items passed, 469 s
    PASS  drc          3 of 3 items passed, 1053 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lugano_mig: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  core_clk_insertion       372.6 ps at most, limit 350
    FAIL  core_clk_skew            111.4 ps across every register and SRAM clock pin, limit 80

The command's verdict is SIGNOFF PASS, but the project's own clock report
misses core_clk insertion and skew, so the block is not signed off. The
other own checks pass again (SLVT share 6.04%, 5,873 of 97,286 cells).
This database was built in one build folder across R17 to R19, not from a
clean checkout.

Not checked
-----------

- Whether a rebuild from a clean checkout gives the same cell names, so that
  the listed swaps apply, has not been run. The swap stage stops if a name
  is missing.
- The clock tail of R18 (a group delay stage and its gate on the two sides
  of an SRAM) is unchanged.
