R12: buffered scan outputs and wider hold margins
=================================================

R10 left three faults that the flow could address before routing: 10 scan_out
ports sharing a net with logic, shift hold -19.1 ps at SS on the event FIFO's
synchronizer inputs, and func hold -10.0 ps at FF. Commit 26bc9cf puts a
BUFx2 beside each scan_out port at stitching, keeps 45 ps of margin in the
shift hold repair (15 before) and 12 ps in the hold repair at global route (4
before). R12 built that commit from an empty build folder, first with
``make global_route check_floorplan``, then with::

    make signoff ROUTE_LAST_ITERATION=0 FINAL=5_3_fill

The sign-off part took 1 h 38 min, and its verdict is **SIGNOFF OPEN**: no
check failed, and routing, drc, lvs, slack, clocks, electrical and record are
open on their pending rows.

.. image:: r12_hold_margins.png
   :width: 700

.. list-table:: R10 and R12, filled database after the router's first pass
   :header-rows: 1

   * - Figure
     - R10
     - R12
   * - shift hold cells after the tree, shift hold at SS and FF (estimates)
     - 275, +38.0 ps, +15.0 ps
     - 768, +88.8 ps, +42.7 ps
   * - hold cells at global route, design area
     - 36, 21,135 um2
     - 811, 21,266 um2
   * - after repair at global route: setup SS, hold FF
     - +18.2 ps, -6.4 ps
     - +13.5 ps, +9.3 ps
   * - router violations after the first pass
     - 40,699
     - 41,360
   * - func setup at SS
     - -12.4 ps, 13 endpoints
     - -3.6 ps, 8 endpoints
   * - func hold at FF
     - -10.0 ps, 18 endpoints
     - -14.3 ps, 5 endpoints
   * - shift hold at SS
     - -19.1 ps, 9 endpoints
     - -15.5 ps, 7 endpoints
   * - scan_out ports without a port buffer
     - 10
     - 0
   * - clock slew at TT
     - 60.8 ps on 7 pins
     - 63.6 ps on 1 pin (u_request_fifo.storage[0][249]_reg/CLK)
   * - data slew at SS, capacitance
     - 10 pins, g78/Y 23.5 fF
     - 10 pins (worst 0.347 ns), g78/Y 24.6 fF
   * - DRC rules that stock blocks never break, markers
     - 18, 1,060
     - 20, 1,019
   * - shorts traced by LVS
     - 2,009
     - 2,011
   * - core_clk insertion and skew, far_clk (scripts/clock_report.tcl)
     - 332.8, 84.3 ps; 279.3, 46.2 ps
     - 336.0, **89.6 ps**; 282.0, 48.5 ps
   * - idle ratio, SLVT share, gated share
     - 4.80%, 6.16%, 99.88%
     - 4.80%, 6.04%, 99.88%
   * - scan shift, four-state simulation, static drop
     - pass, pass, 1.94%
     - pass, pass, 1.94%

The port buffers cured the electrical item, and setup improved. The wider
hold margin at global route removed most func hold misses, but the worst one
(a scan input in the request FIFO) got worse, by a route that the first pass
had not finished.

The shift hold margin did not cure the shift misses, and tracing the worst
path showed why. In the flow's shift session scan_en is held at 1, and the
timer then drops the scan flops' D checks::

    report_checks -path_delay min -to {u_event_fifo.u_read_ptr_sync.sync_stage1[1]_reg/D}
    No paths found.

With scan_en left free, the same path on R12's tree database reads -56.4 ps
at SS, with scan_clk reaching the far registers through the far root mux 127
ps after the core registers that launch it. The functional constraints cut
these crossings for hold, so no repair ever saw them, while the sign-off
command times the D checks in shift. The margin only moved other endpoints.

A trial (R13, not routed) repeated the shift session with scan_en free and a
margin of 20 ps. It inserted 15,326 hold cells, since every path between the
core and far registers is then a hold path of scan_clk, and the design grew
to 22,689 um2 (65%) at global route. That is not acceptable, and the change
was not committed. Balancing scan_clk to the far registers with the core
registers in shift, at the far root mux, is the likely fix and is still to
do.

The sign-off run's routing check did not complete: one of its tiles was
killed for lack of memory (openroad exited with -9) while the R13 trial ran
beside it, so R12 has no routing checker count. The router's own count is
above. Both trials beside the sign-off run were a mistake of scheduling.

Not run: the router's later iterations and the ECO stage.
