R09: spread clock gates, shift hold repair, and guides off M2 and M3
====================================================================

R08's first routing pass left 36,369 of its 51,111 violations on M2 and M3,
where the global router had filled 47% of the tracks and M7 only 6%. Its
densest DRC markers sat west of the landing buffer among the mover's
fine-grained clock gates and the tree's group delay stages, and the shift
mode missed hold on far-side port inputs because the flow repaired hold with
the func constraints only. This run takes three changes to the route:

- commit bc835ac pads every group delay stage and every clock gate outside
  the root cluster by one site on each side before legalization;
- commit 35a04a7 adds a hold repair session with shift.sdc after the
  functional repair (flow/shift_hold.tcl);
- commit 6fb2642 holds back 50% of M2, 40% of M3 and 30% of M4 in global
  routing (0.25 on all three before), and repairs at global route with 15%
  slew, 10% capacitance and 20 ps setup margin.

The run used a copy of R08's build folder up to the legal placement, so make
started at global placement. Global placement and its scan stitching came
out byte for byte as in R08, so the placement is R08's.

Tree and repair
---------------

The tree placed 887 group delay stages, and 1,277 cells were padded. The
trim rounds moved 546, 148 and 90 stages. The densest 5 um bin of the tree
database fell from 99% to 95%, and the bins over 90% from 4 to 3.

.. list-table:: Repair after the tree, placement estimates
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - hold cells after the tree (func)
     - 8,670
     - 6,242
   * - func setup at SS, hold at FF
     - -1.1 ps, +8.5 ps
     - -0.0 ps, +8.6 ps
   * - shift hold at FF before and after its own repair
     - not repaired
     - -5.2 ps, +15.0 ps (281 endpoints, 275 delay cells)
   * - design area
     - 21,090 um2
     - 21,081 um2
   * - core_clk insertion and skew (scripts/clock_report.tcl)
     - 326.8 ps, 66.5 ps
     - 328.2 ps, 62.7 ps
   * - far_clk insertion and skew
     - not in R08's record
     - 287.0 ps, 35.1 ps
   * - regional gate arrival
     - not in R08's record
     - 44.3 to 44.5 ps

Fewer hold cells came out of the functional repair, which we did not trace
endpoint by endpoint. The padding keeps the delay stages one site apart, so
legalization likely moved fewer leaf registers away from their buffers.

Global route
------------

Both columns route the same R09 tree database. Column A keeps R08's
settings, column B those of commit 6fb2642.

.. list-table:: Global route of the R09 tree database
   :header-rows: 1

   * - Figure
     - A: 0.25 on M2 to M4, repair without margins
     - B: 0.50, 0.40, 0.30, repair with margins
   * - M2 demand (guide track units)
     - 333,504
     - 256,685
   * - M3 demand
     - 497,608
     - 408,342
   * - M7 demand
     - 39,325
     - 84,354
   * - wire, vias
     - 1,137,764 um, 860,519
     - 1,160,396 um, 919,702
   * - extra iterations to 0 overflow
     - 4
     - 7
   * - before repair: setup SS, hold FF
     - -97.7 ps, not recorded
     - -81.4 ps, -10.4 ps
   * - after repair: setup SS, hold FF
     - -4.0 ps, +4.1 ps
     - +18.2 ps, -6.4 ps (one endpoint)

Column B took 56 slew and one capacitance repair, 83 buffers and 36 hold
cells, and ended at 21,135 um2 and 96,098 cells. Its M4 to M6 demand was
356,876, 351,023 and 255,433. The guides moved from M2 and M3 to M7, for 2%
more wire and 7% more vias. B was kept.

Detailed route
--------------

The router's first pass ran at 12 threads with ROUTE_LAST_ITERATION=0. Its
progress lines, against R08's::

    R08  30%  12,758 violations            80%  31,607 violations at 1:00:21
    R09  30%  10,467 violations            80%  24,284 violations at 1:12:04

At 80% of its tiles the pass had 23% fewer violations than R08, and it ran
about 12 minutes slower. The session ended before the pass did, and every
run ended with it, so R09 has no routed database, no sign-off run and no
figures after the 80% line. Its scripts are those of commit 0d5997f and
later, and the clean rebuild of R10 routes them again.
