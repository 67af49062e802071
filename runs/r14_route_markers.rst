R14: where the router's first pass leaves its violations
========================================================

R14 rebuilt commit 870de47 (R12's scripts) from an empty build folder to
the global route and ran the router's first pass again, this time at 8
threads instead of 12::

    make global_route
    make route ROUTE_LAST_ITERATION=0 ROUTE_THREADS=8

The pass ended with 41,360 violations, the same count as R12 at 12 threads,
in 58 min 31 s with a peak of 34.4 GB (R12: about 40 min and 35.5 GB). The
thread count changes neither the result nor the memory much. Memory grows
with the tiles routed, from 11 GB at 10% to 33 GB at 100%::

    Completing 10% with 0 violations.
    elapsed time = 00:01:26, memory = 10952.85 (MB).
    Completing 50% with 10875 violations.
    elapsed time = 00:15:29, memory = 26325.67 (MB).
    Completing 100% with 27874 violations.
    elapsed time = 00:58:25, memory = 33040.42 (MB).
    [INFO DRT-0199]   Number of violations = 41360.

Pin access
----------

The router's pin access step found an access point for every pin::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 343516

So pin access itself is not the fault. The violations come from the wiring
between the access points.

Markers
-------

The marker file (5_2_route_drc.rpt, 36,849 markers) was read against the
routed database by a scratch script that counts markers by layer and type,
by the cell under each marker's centre, and by 20 x 20 um bin. Most markers
sit on M2 to M4.

.. list-table:: Markers by layer and type (largest)
   :header-rows: 1

   * - Layer and type
     - Markers
   * - M2 end-of-line keep-out
     - 6,637
   * - M2 recheck
     - 4,887
   * - M3 recheck
     - 3,424
   * - M2 short
     - 2,310
   * - M3 metal spacing
     - 2,250
   * - M4 end-of-line keep-out
     - 1,740
   * - M4 metal spacing
     - 1,688
   * - V4 cut spacing
     - 1,182
   * - M2 end-of-line spacing
     - 1,183

By the cell under the marker, scan flops carry 13,607 markers (37%) but
take about half of the standard-cell area, so they are not worse than the
rest. OA211 (2,385 markers on 4,058 cells), AO221 (1,335) and the clock
gates (750 on about 400 gates) carry more than their share. The delay
cells that hold repair inserts (HB4xp67, 10,185 of them) carry 971, less
than their share, and 7,039 markers lie over no cell.

.. list-table:: The densest 20 um bins
   :header-rows: 1

   * - Bin (lower left, um)
     - Markers
     - Cell area in the bin
     - What is there
   * - 160, 60
     - 1,549
     - 148 of 400 um2 (one SRAM)
     - 159 clock gates, 79 group delay stages, gate drivers of the mover tap
   * - 140, 60
     - 1,205
     - 249 um2
     - mover and command unit logic, 135 group delay stages
   * - 120, 120
     - 1,175
     - 262 um2
     - park queue (1,072 cells), 50 clock gates
   * - 80, 120
     - 1,093
     - 205 um2
     - mover (910 cells) and slot table
   * - 160, 100
     - 1,032
     - 164 um2 (one SRAM)
     - park queue (822 cells)

The worst bin is not dense in cell area. It holds the mover's fine-grained
clock gates, which the trunk script moves next to the tap (a tenth of the
way towards their registers), with their drivers and the group delay
stages in front of them. Every clock pin climbs from M1 to the clock layers
(M4 and up), so 160 gates and their stages in one bin stack vias through M2
and M3 where the signals need them.

Port hold
---------

The hold repair after the tree inserted 6,254 buffers on 7,490 endpoints.
On the tree database before repair, the port inputs miss hold at FF by
these amounts (scratch script, worst path from each bit):

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Worst
     - Median
   * - m2s_data
     - 512
     - -42.4 ps
     - -36.8 ps
   * - near_rsp_data
     - 512
     - -44.1 ps
     - -39.6 ps
   * - far_rsp_data
     - 256
     - -26.7 ps
     - -13.9 ps
   * - m2s_byte_en, m2s_addr, m2s_tag, near_rsp_tag
     - 130
     - -44.9 ps
     - -35.6 to -43.3 ps

The budget's minimum input delay is 0 at the mean register arrival. The
host and near port registers clock 17 to 19 ps after that mean at SS
(m2s_data registers 322.6 ps, near_rsp_data 320.5 ps, mean 303.8 ps), the
5% derates open about 20 ps more on a 200 ps tree at FF, and the 8 ps
uncertainty and the repair margin come on top, against a scan flop's hold
of about -5 ps and a port path of 15 to 20 ps. Each of these 1,400 bits
then takes two to four delay cells. Clocking the port registers up to 30 ps
before the mean, which the port skew bar allows, would remove about half of
that need. The tree scripts do not do that yet.

What followed
-------------

Commit dc172ac pads every cell by a site on each side at global placement and
at every legalization, balances scan_clk at the two root muxes in shift,
and times shift with scan_en free. R15 is its trial.
