R15: a free site beside every cell, and a router that cannot resume
==================================================================

R15 took R14's synthesis and floorplan and ran the rest of the flow with two
changes, in a build folder of its own::

    make global_route
    make route ROUTE_LAST_ITERATION=0 ROUTE_THREADS=12

Every cell was padded by a site on each side at global placement (target
density 0.70 with the padding, as 0.60 without it) and at every
legalization, and the shift stage was rewritten: scan_clk is balanced
between the two root muxes, and shift hold is repaired with scan_en free.

Padding
-------

The router's first pass left 39,253 violations against R14's 41,360, 5%
fewer, in 40 min at 12 threads with a peak of 35.3 GB. The layer and type
mix did not change (M2 end-of-line keep-out 6,636 against 7,311, M2 recheck
6,598 against 6,637). The padding is therefore not what the route lacks.
It did no harm elsewhere: the placement's slack at SS was -26.0 ps against
-70.9 ps, and the design area at global route was 21,198 against 21,266
um2, with 6,657 hold buffers after the tree against 6,254.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - setup at SS after legalization (estimate)
     - -70.9 ps
     - -26.0 ps
   * - hold buffers after the tree, in shift, at global route
     - 6,254, 768, 811
     - 6,657, 668, 458
   * - setup at SS after repair at global route (estimate)
     - +13.5 ps
     - -4.9 ps
   * - router violations after the first pass
     - 41,360
     - 39,253
   * - time and peak memory of the first pass
     - 58 min at 8 threads, 34.4 GB
     - 40 min at 12 threads, 35.3 GB

Shift clock balance
-------------------

scan_clk enters beside core_clk at the south edge and reaches the far root
mux at the east edge through about 200 um of wire and repair buffers. On
R14's repaired tree database the far registers clocked at 442.9 ps in shift
and the core registers at 361.4 ps (estimates). A trial that buffered the
far mux's feed with three BUFx12f stages made the far side later, not
earlier (472.3 ps), because the wire was not the slow part. The core mux's
scan input now gets delay stages beside it instead. In R15 two BUFx4
stages brought the core registers to 470.5 ps and the far registers stood
at 455.0 ps.

The shift session now leaves scan_en free. With scan_en held at 1, OpenSTA
passes no rising edge through the kit's clock gates, so the session timed
only the registers outside the gates, while the sign-off command times
them all. With the clocks balanced and a margin of 10 ps, the shift repair
inserted 668 hold buffers (R12: 768 with a margin of 45 ps and most
registers untimed). Without the balance the same repair had needed 6,107.

Resuming the router
-------------------

A scratch session read R15's routed database and ran the router again with
two iterations allowed, to see whether a route can be finished over two
sessions. It cannot. The router assigned tracks to every guide again,
started its first pass from zero violations with the old wires still in
place, and reported pins that the old wires had left without an access
point::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_remap_directory.r_used\[2\]_reg/SI does not have access point
    Completing 10% with 0 violations.
    elapsed time = 00:01:41, memory = 16916.23 (MB).

It was stopped there. A route must therefore be finished in one router
session, and the flow keeps one.
