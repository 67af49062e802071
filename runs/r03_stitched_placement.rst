R03: placement with stitched scan chains
========================================

Run R02 left two faults: 25,049 tie cells on the scan inputs and, as found
when the new supply check first ran, about 67,000 supply pins of cells added
by repair with no net. This run, on commit 99e193f (same RTL and floorplan as
R02), stitches the chains right after global placement and connects the
supplies of every new cell before the checks and before legalization.

.. image:: r03_stitched_placement.png
   :width: 700

Write buffer red, park queue blue, mover green, request FIFO orange, slot
table brown, near port pink, host egress grey, far port teal, port and repair
buffers purple.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - tie cells
     - 25,339
     - 439
   * - placed cells, taps aside
     - 111,364 with taps
     - 81,307
   * - utilization after placement
     - 58%
     - 55% (19,116 um2)
   * - slow corner, ideal clocks
     - WNS -20.9 ps, TNS -519 ps
     - WNS -20.9 ps, TNS -768 ps
   * - local density (5 um bins)
     - host 63%, directory 55%, slots 59%, mover 59%
     - host 58%, directory 51%, slots 56%, mover 55%
   * - supply pins without a net
     - about 67,000
     - 0, and check_power_grid connects every shape on VDD and VSS
   * - global placement time
     - 11 min
     - 12 min 22 s

From the logs::

    scan stitch: 24900 scan flops, 30 core_clk chains of 784 to 785 flops,
                 2 far_clk chains of 682 to 683 flops
    [INFO RSZ-0042] Inserted 149 tie TIELOx1_ASAP7_75t_L instances.
    [INFO PSM-0040] All shapes on net VDD are connected.
    Design area 19116 um^2 55% utilization.
    worst slack max -20.9
    tns max -767.6

The worst path is the one of R02, from a park SRAM read to the write buffer's
shared read data register. TNS grew because the chains add a scan input load
to every flop, and because the placement differs in detail.

The new checks of global placement were each seen to fail on a bad input.
Run on the unstitched R02 database, the unconstrained-endpoint check stopped
on the 32 scan_out ports, which a tie drove, and the supply check stopped on
67,514 supply pins without a net. check_power_grid stopped the first try of
this run with PSM-0069, because cells are not yet on rows after global
placement; it now runs after legalization instead.

The floorplan check passes on 3_place.odb, now with its chain check: 24,900 of
24,900 scan flops on 32 chains of 682 to 785 flops, each on one clock root.
The scan shift simulation of these chains has not run on this database.
