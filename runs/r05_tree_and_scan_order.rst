R05: clock trees on the stitched placement, and scan order
==========================================================

This run took the design of R03 through the planned clock trees and timing
repair, and on to global routing. It started from a new synthesis, because
the four-state simulation found near_req_write, far_req_write and far_req_last
unknown after reset (commit 99d884b). The flow scripts are those of commits
8374948 and bc2b727. Every figure below rests on placement or global-route
estimates, not on extracted parasitics.

.. image:: r05_tree_and_scan_order.png
   :alt: The repaired tree database, cells coloured by unit

Reset register in the root cluster
----------------------------------

The first pass with propagated clocks, on the R03 placement, read::

    worst slack max -250.7
    u_park_queue.free_q[132]_reg/D   1243.4  1432.9  -189.4 (VIOLATED)
    u_clock_control.core_rst_n_q_reg/QN  (SDFHx1)  175.1 ps slew, 131.8 ps
    ... seven placement buffers with fanouts of 15 to 59 ...

clock_trunk.tcl moved every always-on register into the root cluster at the
south centre, the registered core reset among them. Its 639 loads are spread
over the whole die, so its path grew by about 400 ps and missed setup by up
to 190 ps, on the fine-grained gate enables as well. An always-on register
whose output reaches more than 64 loads now stays where the placer put it.
After that the worst paths before repair were fine-grained gate enables
(u_mover.g8307/ENA, -171 ps), which lose the 150 ps between their gate beside
the tap and the registers at full insertion. Repair met setup at both
corners: 1,050 endpoints, 474 cells resized, 383 of them to SLVT.

The leaf trees below the taps are SLVT now as well. On the tree database the
project's clock report read 328.5 ps of core_clk insertion and 67.4 ps of
skew, with the four regional gates at 45.4 to 45.6 ps.

Scan order after the tree
-------------------------

The chains are stitched by location before there is a tree. With propagated
clocks almost every scan input missed hold, because chain neighbours hang on
different leaf buffers. cts_repair.tcl now reorders each chain by leaf clock
net before repair, keeping its flops and its ports. Three orders were tried
on the same tree:

.. list-table:: Scan order against hold repair and routing demand
   :header-rows: 1

   * - Order of the leaf groups
     - Hold endpoints
     - Hold buffers
     - Chain wire (um)
     - Global route, first pass
   * - as stitched, no reorder (R03, stopped)
     - 22,292
     - not reached
     - 36,943
     - not run
   * - by mean place along the old chain (margin 15 ps)
     - 6,421
     - 15,719
     - not measured
     - stopped after 18 of 50 extra iterations
   * - by clock arrival within tenths of the old chain
     - 4,187
     - 10,072
     - not measured
     - overflow 46,191 (M2 19,603, M4 24,360, M6 2,051)
   * - nearest group first, a later-clocked group counted 20 um further
     - 7,701
     - 13,820
     - 104,357
     - overflow 2,981 (M4 2,356, M6 367, M2 206)

Sorting by arrival removed the most hold buffers but sent each chain back
and forth across its tenth of the die, and the first global-route pass grew
from 1.16 to 1.43 million um, nearly all of it on the horizontal layers. The
nearest-first walk keeps the chains to about three times their stitched
length and was taken. Most of the remaining hold buffers are on port inputs,
whose minimum input delay of 0 counts from the mean clock arrival, and on
group boundaries in the chains.

After repair, with the third order, the stage read::

    Design area 21212 um^2 61% utilization.
    cts ss: setup WNS 1.1 ps, TNS 0.0 ps; hold WNS 6.4 ps, TNS 0.0 ps
    cts ff: setup WNS 227.6 ps, TNS 0.0 ps; hold WNS -0.5 ps, TNS -0.5 ps

and the clock report::

    core_clk  all          23555             259.9     301.5     340.7
    pass  core_clk_insertion       340.7 ps at most, limit 350
    FAIL  core_clk_skew            80.8 ps across every register and SRAM clock pin, limit 80
    far_clk   all           1375             252.7     266.2     287.6

The skew miss comes from eight registers (u_mover.lb_hi[223:216]) behind a
fine-grained gate with three group delay stages in front of it, 13 ps later
than the next group.

A fault in the reorder
----------------------

The idle power simulation of the repaired netlist failed the workload test
(41 errors, the first at 1,056 ns)::

    ERROR at 1056.500 ns (core cycle 1056): MemRd tag 0119 addr 0002888c0 returned wrong data: word 0 is 74c4f11c, expected 74c4f114
    ERROR at 1059.500 ns (core cycle 1058): near write tag 0124 carries wrong data or byte enables

The netlist of the tree database passed the same test, and a comparison of
every logic input with its driving cell, through buffers, between the two
databases found three inverters that now read another flop::

    < u_near_port.g3415 INV A=u_near_port.near_req_data\[3\]_reg/QN
    > u_near_port.g3415 INV A=u_near_port.near_req_data\[140\]_reg/QN

Where the last flop of a chain fed scan_out through a repair buffer that also
drove logic, the reorder moved that buffer's input to the new last flop. The
reorder now moves only the buffers that serve the port alone, and it checks
at its end that every input pin other than a scan input has the driver it had
before, and stops otherwise. Every database above this paragraph has the
fault; the figures in the table are not affected by it.

Checks on the repaired tree database
------------------------------------

With the reorder fixed, the project's checks read, on placement estimates::

    PASS  start_utilization   53.35%    target 53%, 52.0 to 54.0 (2_pdn.odb, core 35047 um2)
    PASS  outline_ratio       1.400     target 1.4, 1.38 to 1.42 (core 221.51 x 158.22 um)
    PASS  slvt_share          5.53%     at most 32% (5575 SLVT of 100904 cells)
    PASS  gated_flop_share    99.88%    at least 90% (23513 of 23541 core_clk registers behind a gate)
    four state: PASS, no unknown control output in 420 core cycles after reset
    scan shift: PASS, 32 chains in 1586 shifts
    FIGURE idle_power_ratio_pct 4.66   (1.442 mW idle, 30.959 mW full load)

Not checked in this run
-----------------------

Nothing here was extracted. The port-register window of the sign-off
command and the shift mode were not timed by the flow.
