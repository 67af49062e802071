R10: make signoff from a clean checkout
=======================================

This is the first ``make signoff`` from a clean checkout that ran to a
verdict. A fresh clone of commit 4d4ca45 with an empty build folder was
built on a machine of 15 cores with::

    make signoff ROUTE_LAST_ITERATION=0 FINAL=5_3_fill

so that the router stops after its first pass and the sign-off run and the
project's checks judge the filled database. The scripts are those of R09
with the shift constraints of commit 0d5997f, and the project's checks now
run beside the sign-off command.

The verdict is **SIGNOFF FAIL**, and the run took 2 h 07 min 32 s of wall
time and 13 h 0 min of processor time::

    SIGNOFF FAIL lugano_mig (not signed off): 20 passed; failed: constrained;
    open: routing, drc, lvs, slack, clocks, electrical, record; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults

The one failed check, constrained, failed only because its pending row was
no longer needed: the resets held released in shift by commit 0d5997f pass.
The row has been removed.

.. image:: r10_clean_rebuild.png
   :width: 700

.. list-table:: Stage times, 4 threads up to global route and 12 in detailed route
   :header-rows: 1

   * - Stage
     - Written
     - Time
   * - synthesis, scan swap, floorplan, power grid
     - 2_pdn.odb
     - 2 min 16 s
   * - global placement and scan stitching
     - 3_gpl.odb
     - 8 min 28 s
   * - repair and legalization
     - 3_place.odb
     - 1 min 29 s
   * - clock trees
     - 4_1_tree.odb
     - 6 min 44 s
   * - scan reorder, repair in func, hold repair in shift
     - 4_cts.odb
     - 7 min 13 s
   * - global route and repair
     - 5_1_grt.odb
     - 7 min 38 s
   * - detailed route, pin access and iteration 0
     - 5_2_route.odb
     - 39 min 40 s
   * - fill, GDS, netlist, SPEF and Liberty per corner
     - 5_3_fill.gds, views
     - 4 min 41 s
   * - sign-off command, with the project's checks beside it
     - build/signoff
     - 49 min 24 s

This machine ran each stage about three times as fast as the one of R07 and
R08, where the router's first pass alone took 1 h 46 min.

Repeatability
-------------

The global placement database is byte for byte that of R08 and R09, and the
tree, repair and global-route figures equal R09's: 6,242 hold cells after the
tree and 275 in shift, setup -0.0 ps at SS and hold +8.6 ps at FF after the
repair, 1,160,396 um of guides and 919,702 vias with no overflow, and +18.2
ps setup at SS after the repair at global route. So the thread counts of the
Makefile give the same databases on both machines.

Detailed route
--------------

The router's first pass took 36 min 10 s at 12 threads (6 h 53 min of
processor time, 35.5 GB at the peak) and left 20% fewer violations than R08's::

    [INFO DRT-0199]   Number of violations = 40699.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    702      0   1243      0    119      0     65      0
    EOL                  0   1103      0    316      0    461      0    107      0     31      0      8
    Metal Spacing      565    713      0   2105      0   1744      0   1098      0    206      0     48
    Recheck             23   6818      0   4534      0   1571      0    467      0     79      0     16
    Short                0   2296     86    688     36   1135    166    962     17    311      6     29
    eolKeepOut           0   7071      0   1062      0   2008      0    516      0    138      0     30
    Total wire length = 969500 um.

Against R08, M2 fell from 23,942 to 18,001 and M3 from 12,427 to 8,705.
M5 and M6 rose a little, from the guides that moved up.

Sign-off and the project's checks
---------------------------------

.. list-table:: R08 and R10, filled database after the router's first pass
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - router violations after the first pass
     - 51,111
     - 40,699
   * - sign-off routing checker, of them against a supply net
     - 32,297, 3,383
     - 23,314, 2,906
   * - DRC rules that a stock block never breaks, in 79 of 391 windows
     - 19
     - 18, with 1,060 markers
   * - shorts traced by LVS
     - 2,766
     - 2,009
   * - func setup at SS
     - -43.5 ps, 422 endpoints
     - -12.4 ps, 13 endpoints
   * - func hold at FF
     - -3.2 ps, 7 endpoints
     - -10.0 ps, 18 endpoints
   * - shift hold at SS
     - -37.8 ps, 211 endpoints
     - -19.1 ps, 9 endpoints
   * - shift removal at FF
     - -12.4 ps
     - +9.3 ps
   * - port skew, core_clk at SS
     - 52.3 ps (limit 50)
     - 40.5 ps
   * - clock slew at TT
     - 66.2 ps on 14 pins
     - 60.8 ps on 7 pins (limit 60)
   * - data slew at SS, over 0.32 ns
     - 47 pins
     - 10 pins, worst 0.339 ns
   * - core_clk insertion and skew, extracted (scripts/clock_report.tcl)
     - 356.3 ps, 98.8 ps
     - 332.8 ps, 84.3 ps (limits 350 and 80)
   * - far_clk insertion and skew
     - 284.2 ps, 53.7 ps
     - 279.3 ps, 46.2 ps
   * - regional gate arrival
     - 43.9 to 44.1 ps
     - 43.7 to 44.1 ps
   * - idle to full standard-cell power
     - 4.81%
     - 4.80% (1.428 of 29.738 mW)
   * - SLVT share, gated flop share
     - 6.00%, 99.88%
     - 6.16%, 99.88%
   * - scan shift, four-state simulation
     - pass, pass
     - pass, pass

The checks that passed are size, structure, bench, placement, grid,
crossings, design, coverage, equiv, parasitics, corners, gatesim, macros,
power, ir, rtl, mutants, exceptions and sdc. The static drop passed, and
the mutant check caught enough of its draw, with three survivors that the
specification already explains.

The setup misses at SS are one fine-grained clock gate enable in the
directory, launched from the mover's tracker count, and four of the write
buffer's read data registers behind a park queue SRAM read, whose figures
are estimates. The shift hold misses at SS are the core-to-far synchronizer
inputs of the event FIFO. In shift, scan_clk reaches the far registers
through the far_clk mux at the east edge, about 90 ps after the core
registers that launch these inputs::

    Startpoint: u_event_fifo.read_gray_q[1]_reg (scan_clk)
    Endpoint: u_event_fifo.u_read_ptr_sync.sync_stage1[1]_reg (scan_clk)
       0.3117 ^ u_event_fifo.read_gray_q[1]_reg/CLK
       0.3880   data arrival time
       0.4010 ^ u_event_fifo.u_read_ptr_sync.sync_stage1[1]_reg/CLK
       0.4071   data required time
      -0.0191   slack (VIOLATED)

The shift hold repair after the tree kept 15 ps of margin on placement
estimates, which the routed clock wires used up. The hold misses at FF in
both modes are scan inputs and directory bank inputs by up to 10 ps.

The project's clock report reads the skew over all core_clk registers and
SRAM clock pins::

    core_clk  dir           2504   9-11      248.5     282.1     317.5
    core_clk  host         12085   9-11      265.1     298.1     332.8
    core_clk  all          23555             248.5     298.7     332.8
    pass  core_clk_insertion       332.8 ps at most, limit 350
    FAIL  core_clk_skew            84.3 ps across every register and SRAM clock pin, limit 80

The mover's leaf clocks, which ended at 356.3 ps in R08, now end at 326.0
ps. We take this to come from the spread gates and delay stages of commit
bc835ac and from a route with fewer detours, but it was not traced net by
net. The skew is now set by the earliest directory registers and the latest
host registers.

The electrical check also names 10 scan_out ports that share a net with
logic. The scan stitch joins each scan_out port to the output net of its
chain's last register and puts no port buffer between. R08's electrical
check, which passed none of its items, failed this one too.

Not run
-------

The router's later iterations and the ECO stage were not run, so every
routing, DRC and LVS figure above is that of an unconverged route, and the
timing figures will move when the route converges.
