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

The route of this database runs as make signoff ROUTE_LAST_ITERATION=0
FINAL=5_3_fill, in a build folder that holds R07's stage files up to the tree
and this run's 4_cts.odb and 5_1_grt.odb, so that make starts at detailed
route.
