R08: delay cells for hold repair
================================

Most cells added after the tree were hold buffers: 13,819 BUFx2 after the
tree and 664 more at global route (R07). About half sit on port inputs, whose
minimum input delay of 0 counts from the mean clock arrival, and most of the
rest on SRAM inputs. They fill the rows along the south and north edges, and
the detailed router's first pass left 51,285 violations on that placement.

The kit's HB1xp67 to HB4xp67 are delay cells, and the xp pattern of the
cells kept out of mapping bars them as well. With commit b3f76d9 the hold
repair after the tree, at global route and in the ECO frees these four cells
for itself and bars them again afterwards, so mapping and setup repair never
use them.

Both columns below start from the same tree database, 4_1_tree.odb of the
clean rebuild of R07, whose figures equal those of R05. Only cts_repair.tcl
and global_route.tcl differ.

.. list-table:: Hold repair with and without the delay cells
   :header-rows: 1

   * - Figure
     - BUFx2 only (R07)
     - delay cells allowed
   * - hold buffers after the tree
     - 13,819 BUFx2
     - 8,670 HB4xp67
   * - after the tree: setup SS, hold FF
     - +1.1 ps, -0.5 ps
     - -1.1 ps (TNS -1.7 ps), +8.5 ps
   * - design area after the tree
     - 21,212 um2
     - 21,090 um2
   * - global route: extra iterations, wire
     - 4, 1,163,257 um
     - 6, 1,143,154 um
   * - global route before repair: setup SS, hold FF
     - -89.6 ps (TNS -11.0 ns), -36.8 ps
     - -131.4 ps (TNS -33.7 ns), -23.1 ps
   * - hold buffers added at global route
     - 664
     - 248
   * - after repair at global route: setup SS, hold FF
     - -2.2 ps (TNS -2.3 ps), -1.5 ps
     - -0.9 ps (TNS -1.6 ps), +2.4 ps
   * - design area at global route
     - 21,266 um2
     - 21,123 um2
   * - bins of 5 um over 80% and 90% cell area (scripts/cell_density.tcl)
     - 57 and 24 of 1,279
     - 44 and 12 of 1,279
   * - cells at global route, without taps
     - 101,593
     - 96,040

The repair picked HB4xp67 for every endpoint. It is 1.4 times the width of
BUFx2, and the count fell by 5,149 after the tree and by 5,553 at global
route, and the area by a little. Hold at the slow corner now reads +21 ps,
because one HB4xp67 overshoots where a buffer or two would have done. The
setup loss before repair at global route is larger than with buffers, and the
repair there recovered it.

The densest bins are now west of the landing buffer (x = 155 to 165 um, y =
55 to 80 um, 93 to 99%), where hold cells are 2 to 5% of the area. The
rectangle holds 84 of the mover's fine-grained clock gates (ICGx4), 251 of
the tree's group delay stages and 33 leaf buffers, placed beside the gates
that they feed, among 100 hold cells and the mover's logic. Spreading these
is the next change to the tree.

Project checks before routing
-----------------------------

On placement estimates, the project's clock report of the repaired tree
database now passes skew, where R07's repeated the miss of R05::

    R07 4_cts.odb   core_clk  all  23555  259.9  301.5  340.7
                    FAIL  core_clk_skew   80.8 ps across every register and SRAM clock pin, limit 80
    R08 4_cts.odb   core_clk  all  23555  260.3  301.4  326.8
                    pass  core_clk_skew   66.5 ps across every register and SRAM clock pin, limit 80

The tree database is the same, so the 14 ps come from the repair and the
legalization after it. With fewer hold cells to place, legalization probably
moved fewer registers away from their leaf buffers; that was not traced
register by register. The design figures of the global-route database read::

    PASS  slvt_share          6.00%     at most 32% (5766 SLVT of 96029 cells)
    PASS  gated_flop_share    99.88%    at least 90% (23513 of 23541 core_clk registers behind a gate)

Detailed route
--------------

The route of this database ran as make signoff ROUTE_LAST_ITERATION=0
FINAL=5_3_fill, in a build folder that holds R07's stage files up to the tree
and this run's 4_cts.odb and 5_1_grt.odb, so that make started at detailed
route. Iteration 0 took 1 h 46 min at 12 threads (20 h 15 min of processor
time) and peaked at 35.7 GB::

    [INFO DRT-0199]   Number of violations = 51111.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    926      0   1134      0     82      0    100      0
    EOL                  0   1798      0    586      0    462      0    108      0     33      0      4
    Metal Spacing      574   1162      0   3164      0   1851      0    994      0    173      0     32
    Recheck             20   6865      0   4983      0   1863      0    456      0     44      0     10
    Short                0   4445    225   1572     63   1355    166    766     14    231      8     55
    eolKeepOut           0   9672      0   2122      0   2309      0    495      0    174      0     15
    Total wire length = 964451 um.
    [INFO ANT-0002] Found 0 net violations.

The count is within 0.3% of R07's 51,285, with nearly the same split by
layer, so the hold cells were not what the first pass tripped over. The
first pass leaves its violations for the later iterations in any case, and
only those show whether a placement routes. The pass took 11 minutes less,
and the wire is 2.4% shorter.

The first fill of a routed database stopped with DPL-0050 (no fillers found
for SLVTN), since only LVT fillers were listed. finish.tcl now lists the SLVT
fillers too (commit 830255e), and make went on from the fill.

.. image:: r08_first_route.png
   :alt: The filled database after the first routing pass, cells coloured by unit

Project checks on the filled database
-------------------------------------

::

    PASS  start_utilization   53.35%    target 53%, 52.0 to 54.0 (2_pdn.odb, core 35047 um2)
    note  final_utilization   60.27%    no limit (core 35047 um2)
    PASS  outline_ratio       1.400     target 1.4, 1.38 to 1.42 (core 221.51 x 158.22 um)
    PASS  slvt_share          6.00%     at most 32% (5766 SLVT of 96029 cells)
    PASS  gated_flop_share    99.88%    at least 90% (23513 of 23541 core_clk registers behind a gate)
    four state: PASS, no unknown control output in 420 core cycles after reset

The chain trace for the shift simulation first failed on all 32 chains, with
no flop found behind 31 of the scan inputs, because it followed buffers only
and the hold repair had put delay cells on the scan paths. It follows HB
cells as well since commit 315e2fe.
