R07: global route with room on the upper layers, and make signoff from a clean checkout
=======================================================================================

This run is the first ``make signoff`` from a clean checkout: a fresh clone of
commit 633a6c5 with an empty build folder, on a new machine of the same kind,
started as::

    make signoff ROUTE_PASSES=1 FINAL=5_3_fill

so that the router stops early and the sign-off run judges the filled
database, since the ECO stage would route every violation again. Global route
uses the upper-layer adjustment of commit 192ce4f, and the router's stage
setting is that of commit 633a6c5.

The rebuild repeated the figures of the earlier runs. Synthesis gave 77,237
cells besides the SRAMs, and the repaired tree database read as in R05 (21,212
um2, setup +1.1 ps at SS, hold -0.5 ps at FF). The global-route figures below
equal those of a trial of the same scripts on the R05 database, whose figures
they replace.

.. list-table:: Stage times, 4 threads up to global route and 12 in detailed route
   :header-rows: 1

   * - Stage
     - Database written
     - Time
   * - synthesis, scan swap, floorplan, power grid
     - 2_pdn.odb
     - 6 min
   * - global placement and scan stitching
     - 3_gpl.odb
     - 18 min
   * - repair and legalization
     - 3_place.odb
     - 4 min
   * - clock trees
     - 4_1_tree.odb
     - 12 min
   * - scan reorder and repair
     - 4_cts.odb
     - 18 min
   * - global route and repair
     - 5_1_grt.odb
     - 19 min
   * - detailed route, pin access and iteration 0
     - none
     - 2 h 11 min
   * - detailed route, iteration 1 past 10% of its tiles
     - none, stopped
     - about 10 min

Global route
------------

In R06 one net of 25 loads in the park queue, driven from x = 103 um and
loading cells at x = 129 to 153 um, y = 140 um, had 14.5 fF of wire by the
placement estimate and 48.4 fF after global route. Its guides run south along
the west side of the central SRAM column down to y = 38 um, east under the
column's south end, and north again on M5, about 270 um for a span of 73 um.
The SRAMs block M1 to M4, so only M6 crosses the column and the directory
banks from east to west, and with a quarter of M5 to M7 held back the router
went round. The net then had 1.5 ns of slew at its far loads, and the whole
design read -609.7 ps.

M5 to M7 carry no cell pins, and the detailed router needs little reserve
there, so global_route.tcl now holds back 10% on M5 to M7 and keeps 25% on
M2 to M4. With the global-route parasitics near the placement estimates the
stage repairs again, with incremental routing of the changed nets.

.. list-table:: Global route of the R05 tree database
   :header-rows: 1

   * - Adjustment
     - Extra iterations
     - Wire (um)
     - M7 use
     - Runtime
     - Setup SS before repair
     - Hold FF before repair
     - After repair
   * - 25% on M2 to M7 (R06)
     - 18
     - 1,284,529
     - not read
     - 8 min 12 s
     - -609.7 ps, TNS -218.4 ns
     - -132.3 ps
     - stopped after 40 minutes at -99.4 ps
   * - 25% on M2 to M4, 10% on M5 to M7
     - 4
     - 1,163,257
     - 5.6%
     - 1 min 10 s
     - -89.6 ps, TNS -11.0 ns
     - -36.8 ps
     - -2.2 ps setup (SS), -1.5 ps hold (FF), 664 hold buffers, 4 minutes

The repair left four slew misses of up to 17.9 ps on two register outputs
(u_far_port.far_req_byte_en[11]_reg, u_request_fifo.storage[3][69]_reg) and
the buffers behind them.

Hold buffers and density
------------------------

The global-route database holds 14,483 hold buffers. Tracing every input
port through its buffers finds 6,892 of them on port inputs: 3,099 on the 630
m2s inputs, 2,890 on the 530 near_rsp inputs, 744 on the 263 far_rsp inputs
and 159 on the scan inputs, about five for each host or near-tier bit (traced
on the trial's database, which equals this one). An input's minimum delay of
0 counts from the mean clock arrival, so each bit needs delay for the 8 ps of
hold uncertainty, the flop's hold time and any lateness of its register's
clock against the mean. The split between these was not read from the paths.

scripts/cell_density.tcl counts cell area in bins of 5 x 5 um against the
area that macros leave free. On 5_1_grt.odb it read::

    cell density: 1279 bins, 57 over 80%, 24 over 90%
      x 160 um, y  65 um:  99% cells,   1% hold cells
      x 160 um, y  70 um:  99% cells,   1% hold cells
      x  10 um, y   0 um:  98% cells,  44% hold cells
      x  40 um, y   0 um:  98% cells,  35% hold cells
      x  15 um, y   0 um:  98% cells,  46% hold cells

The m2s rows along the south edge (x = 10 to 90 um) read 94 to 98%, a third
to a half of it hold buffers, and the near_rsp rows along the north edge
(x = 155 to 190 um) 82 to 89%. The two densest bins, west of the landing
buffer, hold almost no hold buffers: they hold the mover's fine-grained clock
gates and the tree's group delay stages (run R08).

Detailed route
--------------

Pin access took 7 min 50 s. The router's first pass, iteration 0, took
1 h 57 min at 12 threads (22 h 17 min of processor time, 2.3 times that of
the same pass on the earlier machine) and peaked at 36.6 GB::

    [INFO DRT-0199]   Number of violations = 51285.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    984      0   1226      0    104      0     74      0
    EOL                  0      0   1782      0    606      0    525      0    106      0     25      0      6
    Metal Spacing      566      0   1144      0   3077      0   1985      0   1063      0    209      0     48
    Recheck             24      0   6603      0   4673      0   1764      0    435      0     31      0      4
    Short                0      1   4591    240   1704     51   1383    157    774     18    256      8     70
    eolKeepOut           0      0   9630      0   2098      0   2556      0    536      0    120      0     27
    Total wire length = 988272 um.

Half of the violations are on M2, where the cell pins are reached. The count
equals that of the same pass on the earlier machine, so the router repeats
exactly at 12 threads.

ROUTE_PASSES=1 was meant to stop after this pass, but the router numbers its
first pass 0 and -droute_end_iter 1 runs iterations 0 and 1, so the second
pass started at once. The stage setting is now ROUTE_LAST_ITERATION, named
after what it sets.

Iteration 1 reached 10% of its tiles in 5 min 45 s, twice the time that
iteration 0 took for its first tenth. At that rate it would have run for
about four hours. The run was stopped 10 minutes into it, 3 h 37 min after make
started, to free the memory for the route of R08, which has 5,553 fewer
cells and stops after iteration 0. No routed database was written.

Result of make signoff
----------------------

None: the run was stopped in detailed route, so no GDS, view, sign-off run or
project check was reached, and the verdict is not known. The stages before
detailed route took 1 h 16 min on this machine and gave databases with the
same figures as the runs before.

Not run
-------

Fill, the ECO, the GDS, the views, the sign-off command and the project's
own checks on a routed database. The router's iterations after the first
were not run to the end on any database so far.
