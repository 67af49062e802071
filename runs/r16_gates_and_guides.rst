R16: clock gates out of the tap clusters, guides off M2 to M4
============================================================

R14 found the densest router markers in the bin beside the mover's tap,
where the trunk script had gathered 160 fine-grained clock gates, their
drivers and their group delay stages. R16 took R15's placement and changed
two things before the clock tree and the global route:

* The fine-grained gates stand at 40% of the way from the tap to their
  registers, instead of 10%.
* The global route holds back 0.65, 0.55 and 0.45 of M2, M3 and M4
  (0.50, 0.40, 0.30 before), so its guides move up to M5 to M7.

Both went into one run, so their shares of the result are not separated.
The commands were those of R15::

    make global_route
    make route ROUTE_LAST_ITERATION=0 ROUTE_THREADS=12

A first attempt also ran the detailed router's pin access before the
global route, as the stock flow does. The global route's repair then ran
for over 40 minutes in its hold step and was stopped. Pin access was taken
out again.

Result
------

.. image:: r16_gates_and_guides.png
   :width: 700

Routed database after the first pass, cells coloured by unit: write buffer
blue, park queue green, mover purple, request FIFO orange, slot table brown,
near port pink, host egress grey, far port teal, remap directory salmon,
host ingress light blue, command unit light pink, event FIFO lime, landing
buffer yellow, clock control dark green, and tree, repair and hold cells red.
The SRAMs are the dark grey blocks: the directory banks in the north-west,
the bitmap and park entries in the centre column, and the landing buffer in
two columns in the east.

The router's first pass left 31,529 violations, 20% fewer than R15 and
24% fewer than R14, in 31 min 31 s at 12 threads with a peak of 35.9 GB::

    [INFO DRT-0199]   Number of violations = 31529.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             16   6193      0   4195      0   1608      0    647
    Short                0   1233     33    417     27    479    140    909
    eolKeepOut           0   5292      0    521      0   1166      0    417

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
     - R16
   * - guide demand on M2, M3, M4 (global route)
     - 256,945, 412,216, 360,194
     - not read
     - 186,079, 348,132, 338,061
   * - guide demand on M5, M6, M7
     - 350,034, 254,102, 85,590
     - not read
     - 400,714, 337,031, 138,173
   * - hold buffers after the tree, in shift
     - 6,254, 768
     - 6,657, 668
     - 7,926, 1,290
   * - register mean arrival per branch after the tree (estimate)
     - 335.5 to 356.7 ps
     - 327.4 to 339.0 ps
     - 341.2 to 355.7 ps
   * - setup at SS after repair at global route (estimate)
     - +13.5 ps
     - -4.9 ps
     - +16.2 ps
   * - router violations after the first pass
     - 41,360
     - 39,253
     - 31,529
   * - markers in the densest 20 um bin
     - 1,549 (160, 60)
     - not read
     - 922 (140, 60)
   * - markers over clock gates
     - 750
     - not read
     - 274

The mover's tap bin no longer leads. The densest bins are now spread over
the mover, landing and park areas (140,60: 922, 180,100: 804, 120,120:
716). M2 still holds most of the violations, and about a third of all
markers are recheck markers that the later passes would work on.

The spread gates cost hold buffers: 1,269 more after the tree and 622 more
in shift than R15. The branch means after the tree moved later by 5 to 15
ps, and the always-on branch now ends 9 ps after the latest region, so the
skew that the hold repair sees grew. Clocking the port registers before
the mean (R14) and rebalancing the always-on branch are the next changes
for the hold buffers.

Not run: the router's later passes, fill, extraction and the sign-off
command on this layout. The target of the first pass, about 5,000
violations, is not reached.
