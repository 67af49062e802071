R17: the first finished route, and sign-off on it
=================================================

R17 took R16's global route (the scripts of commit 16cc425, which 3f88322
and later commits leave as they were) and let the router run to the end, in
the main build folder with nothing beside it::

    make route                         # 12 threads, last iteration 64
    make final                         # fill, extraction, ECO (stopped)
    make signoff FINAL=5_3_fill

Route
-----

The router converged to zero violations in 2 h 37 min, with a peak of
39.0 GB. No route of this design had finished before. The later passes
cleared the first pass's violations much faster than R11 had suggested::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 28:50:47, elapsed time = 02:36:53, memory = 33882.12 (MB), peak = 39034.02 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
     - Peak (GB)
   * - 0
     - 31,529
     - 38 min 46 s
     - 34.6
   * - 1
     - 3,256
     - 55 min 51 s
     - 39.0
   * - 2
     - 1,982
     - 37 min 18 s
     - 39.0
   * - 3
     - 42
     - 17 min 23 s
     - 39.0
   * - 4 to 6 (guide tiles)
     - 10, 9, 9
     - 3 min 52 s
     - 39.0
   * - 7 (stubborn tiles)
     - 0
     - 3 min 38 s
     - 39.0

Wire length is 986,824 um with 1,092,777 vias, and the antenna check finds
no violation.

.. image:: r17_full_route.png
   :width: 700

Routed database, cells coloured by unit: write buffer blue, park queue
green, mover purple, request FIFO orange, slot table brown, near port pink,
host egress grey, far port teal, remap directory salmon, host ingress light
blue, command unit light pink, event FIFO lime, landing buffer yellow, clock
control dark green, and tree, repair and hold cells red. The SRAMs are the
dark grey blocks: the directory banks in the north-west, the bitmap and park
entries in the centre column, and the landing buffer in two columns in the
east.

ECO attempt
-----------

The ECO stage ran for the first time on the filled database and its
extracted parasitics. Its repair found little to do::

    before eco ss: setup WNS -1.8 ps, TNS -5.4 ps; hold WNS 9.7 ps, TNS 0.0 ps
    before eco ff: setup WNS 214.9 ps, TNS 0.0 ps; hold WNS -0.7 ps, TNS -0.7 ps
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    after repair ss: setup WNS 0.3 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps
    after repair ff: setup WNS 214.9 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps
    eco: 54 nets to reroute

Two pins stayed over the slew limit by 3 and 4 ps on the repair's own
estimate. The router then did not route only the 54 nets. It ran its first
pass over the whole die again, reported 653 violations at 30% of that pass
after 11 min 35 s, and held 39.4 GB at 40%. It was stopped there, after
15 minutes, because at that rate the ECO's route would have taken most of
the time left for the sign-off run, and both need most of the machine's
memory.

After the sign-off run the stage ran again, alone, with the same repair and
the same 54 nets. Its first routing pass over the whole die took 34 min 26 s,
left 1,849 violations and peaked at 42.6 GB, above the full route's 39.0 GB::

    [INFO DRT-0199]   Number of violations = 1849.
    [INFO DRT-0267] cpu time = 06:30:10, elapsed time = 00:34:26, memory = 38948.56 (MB), peak = 42634.54 (MB)

The second pass left 1,376 violations after 32 min 45 s (peak 43.4 GB).
The third pass then stopped the stage at half way, on a pin whose net the
ECO had not touched::

    [ERROR DRT-1231] Pin u_park_queue.t_slot\[7\]\[4\]_reg/SE does not have access point
    Error: eco.tcl, 125 DRT-1231

An ECO round therefore costs about as much as the first passes of a full
route, leaves the machine less than 5 GB beside it, and can still stop on a
pin that the old wires have left without an access point. Taking the wires
of such a pin's net off as well, and routing again, is the next thing to
try. The stage has not produced a final database.

Sign-off on the filled database
-------------------------------

The sign-off part took 50 min (58 min with the GDS and the views), and its
verdict is SIGNOFF FAIL::

    SIGNOFF FAIL lugano_mig (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, drc, lvs and clocks failed only on their pending rows, which the
full route made unnecessary (for example "nothing fails under the pending
row lugano_mig:clocks: remove the row"). The rows are removed. The checks
that stay open are slack, electrical and record.

.. list-table::
   :header-rows: 1

   * - Check
     - R12 (first pass only)
     - R17 (full route)
   * - routing (sign-off checker)
     - not completed
     - pass, 6 of 7 items; the seventh is the pending row, which is no longer needed
   * - drc (79 of 391 windows)
     - 20 rules that stock blocks never break, 1,019 markers
     - pass; 57,044 markers in 16 rules that stock blocks break too, not judged
   * - lvs
     - 2,011 shorts
     - pass
   * - func setup at SS
     - -3.6 ps, 8 endpoints
     - -1.8 ps, 4 endpoints (u_mover.g8224/QN to u_write_buffer.wb_rd_data[443]_reg/D)
   * - func hold at FF
     - -14.3 ps, 5 endpoints
     - -0.7 ps, 1 endpoint (u_host_egress.s_data[389]_reg/QN to u_request_fifo.storage[5][192]_reg/SI)
   * - shift hold at SS, at FF
     - -15.5 ps (7), -14.3 ps
     - pass, -7.1 ps (4 endpoints, u_event_fifo.u_write_ptr_sync.d[1]_reg/QN to sync_stage1[1]_reg/D)
   * - data slew at SS
     - 10 pins, worst 0.347 ns
     - 38 pins, worst 0.436 ns (u_near_port.g1019/B)
   * - capacitance, every corner
     - u_clock_control.g78/Y 24.6 fF
     - u_clock_control.g73/Y 23.4 to 23.5 fF (limit 23.04)
   * - clocks
     - clock slew 63.6 ps at TT on 1 pin
     - pass (clock slew at TT and port-register skew in both modes)
   * - IR drop, power, crossings, equivalence, gate-level simulation
     - pass
     - pass
   * - bench, coverage, mutants
     - pass
     - pass (17 of 17 bench items)

The project's own checks ran beside it on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - R12
     - R17
   * - core_clk insertion, skew (make clock_report, SS, extracted)
     - 336.0 ps, 89.6 ps
     - **370.6 ps, 108.4 ps** (limits 350 and 80)
   * - far_clk insertion, skew
     - 282.0 ps, 48.5 ps
     - 270.6 ps, 44.0 ps
   * - regional gate arrival
     - 43.8 to 44.1 ps
     - 43.9 to 44.4 ps
   * - idle to full standard-cell power (TT, SPEF of the views)
     - 4.80%, placement parasitics
     - 4.62% (1.508 of 32.631 mW), extracted
   * - gated flop share, SLVT share
     - 99.88%, 6.04%
     - 99.88%, 5.99% (5,819 of 97,214 cells)
   * - scan shift, four-state simulation, LEF against GDS
     - pass, pass, not run
     - pass (32 chains in 1,586 shifts), pass, pass

Causes
------

The three misses that the routed layout leaves each have a cause that the
reports show.

Clock insertion and skew. Per region at SS, the registers of the host path
clock from 269.0 to 341.7 ps, the directory 262.2 to 341.7, slots and
parking 263.5 to 308.6, and mover and landing 271.3 to 370.6 ps. The
latest registers are the request FIFO's storage[5] words. Their gate
stands at 40% of the way out to its registers (R16), which puts it in the
channel between the two landing SRAM columns, on the soft blockage beside
the west column's east edge. Its two group delay stages end 14 um away, west
of the landing SRAM, so the second BUFx2 drives 14 um of wire into the
gate's clock pin and takes 55 ps::

    mover_clock_tap14190 (BUFx24)      166.0, 68.0 um   157 ps
    clock_group_delay14635 (BUFx2)     167.3, 59.9 um   187 ps
    clock_group_delay14636 (BUFx2)     166.7, 58.3 um   242 ps
    u_request_fifo.g5279 (ICGx4)       180.5, 58.6 um   285 ps
    leaf tree, three levels                             395 ps at the registers

These arrivals come from a separate timing session on the filled database
and the flow's own SPEF. They read about 25 ps above the clock report, which
reads the SPEF of the views, and only their differences matter here.

The tree script already inserts group stages at their gate's location. A
trial that also set that location explicitly after each insertion (a build
folder of its own, tree stage only) gave exactly R17's stage counts and the
same positions, so the stages are moved after their insertion, most likely
by the legalization that follows. Why no site nearer the gate was taken was
not checked. That change was not kept. The fix still to
make is in the placement of the moved gates: keep a moved gate out of the
macro channels and their halos, so that its stages can stand beside it, or
size the last stage for the wire it drives.

Shift hold. At FF the event FIFO's write-pointer synchronizer, which sits in
the mover region, clocks 77 ps after the far registers that launch into it
(285.6 against 209.0 ps). The shift session balances the two root muxes on
the mean of all their registers at SS, and a hold cell inserted there with
10 ps of margin on placement parasitics fell 7 ps short after the route.

Slew and capacitance. The repair at global route keeps 15% of slew margin,
and the routed slews ran up to 36% over the guides' estimate on 38 pins,
mostly in the mover and in the clock control's wake logic. The ECO's repair
on the extracted database fixed all but two of them (above), so the ECO
stage is the right place for them once its route fits in a session.

Not run or not finished
-----------------------

* The ECO's route, and so the final database 6_final.odb. The views, the GDS
  and every figure above come from 5_3_fill.odb.
* The sign-off command's drc check ran its deck on 79 of the die's 391
  windows, as it does by default.
