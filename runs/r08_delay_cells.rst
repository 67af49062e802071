R08: delay cells for hold repair, and the first sign-off run
============================================================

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

Sign-off run
------------

make signoff then ran the sign-off command on the filled database
(-D stage=5_3_fill, 8 jobs). Every check below read the database of this
run, its GDS, its extracted parasitics and the synthesized netlist::

    PASS  size         2 of 2 items passed, 59 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  crossings    7 of 7 items passed, 255 s
    OPEN  lvs          6 of 7 items passed, 753 s
            fail shorts: 2766 shorts: _08791_ to net9469, _23387_ to u_mover.wb_rd_data[260], ...
    OPEN  electrical   0 of 13 items passed, 947 s
            fail slew/func/SS: 47 pins over; worst load_slew23905/A 0.3569 ns (at most 0.32), ...
            fail capacitance/func/SS: 1 pins over; worst u_clock_control.g73/Y 24.58 fF (at most 23.04)
            fail slew/func/FF: 10 pins over; worst u_mover.g8308/SE 0.3309 ns (at most 0.32), ...
    OPEN  slack        36 of 45 items passed, 958 s
            fail setup/func/SS: -0.04351 ns (at least 0), u_clock_control.far_draining_sync_reg/QN to
                 u_mover.ir_addr[18]_reg/D; 422 of 51073 endpoints miss, by 4.225 ns in all
            fail hold/func/FF: -0.003152 ns (at least 0), u_host_egress.s2m_data[489]_reg/QN to
                 u_request_fifo.storage[1][48]_reg/SI; 7 of 51052 endpoints miss, by 0.008987 ns in all
            fail recovery/shift/SS: -1.9554 ns (at least 0), core_rst_n to
                 u_clock_control.core_rst_async_n_reg/RESETN; 4 of 12 endpoints miss, by 7.634 ns in all
            fail hold/shift/SS: -0.037835 ns (at least 0), far_req_ready to u_far_port.write_beat_q_reg/D;
                 211 of 51073 endpoints miss, by 3.443 ns in all
            fail removal/shift/FF: -0.012415 ns (at least 0), u_clock_control.far_rst_n_q_reg/QN to
                 u_event_fifo.u_write_reset_sync.rst_stage1_reg/RESETN; 2 of 8 endpoints miss
            fail hold/shift/FF: -0.031689 ns (at least 0), far_rsp_data[255] to
                 u_far_port.land_wdata[255]_reg/D; 275 of 51073 endpoints miss, by 2.696 ns in all

    PASS  mutants      2 of 2 items passed, 2338 s
    OPEN  drc          3 of 22 items passed, 2364 s
            fail rule/M4.AUX.3: 224 of 'M4 may not bend' at (163.52, 56.98) in lugano_mig, ...
            fail rule/M4.S.2: 308 of 'Min. horizontal spacing between M4 : 40nm' at (159.65, 65.68) ...
            fail rule/M4.S.1: 138 of 'Min. vertical spacing between M4 : 24nm' at (163.57, 61.82) ...
            fail rule/M5.S.2: 84 of 'Min. vertical spacing between M5 : 40nm' at (159.85, 62.58) ...
            note: the deck ran on 79 of the die's 391 windows; --seed draws others

    OPEN  routing      4 of 43 items passed, 3663 s
            fail rules/Lef58CutSpacingTable/V3: 904 in build/signoff/lugano_mig/routing/violations.txt: ...
            fail rules/Lef58CutSpacingTable/V4: 1114 in build/signoff/lugano_mig/routing/violations.txt: ...

The routing check's own checker found 32,297 violations, 3,383 of them
against a supply net. The columns at x = 160 to 165 um hold the most. The
ones against a supply net sit along the strap columns, most at x = 72, 88,
147, 164 and 180 um.

The checks antenna, structure, placement, grid, equiv, parasitics, corners,
gatesim, power, macros, ir and rtl failed only on their pending rows, under
which nothing failed any more, so those rows were removed. The static drop
read 1.92% on VDD and 1.81% on VSS (limit 3%).

The deck ran on 79 of the die's 391 windows. It failed 19 rules that stock
blocks never break. Of the 807 markers in the twelve that the run printed,
154 lie in the 15 x 35 um area west of
the landing buffer (x = 155 to 170 um, y = 50 to 85 um), which holds the
mover's fine-grained clock gates and the group delay stages, against about
2% of the core's area. That area is the first to spread before the next
route.

The functional mode misses setup by 43.5 ps at SS on 422 endpoints, against
-0.9 ps at global route, and hold by 3.2 ps at FF on 7. Some of the loss
comes from the router's detours around its own violations, and the 2,766
shorts that LVS traces are those violations, so these figures will move once
the route converges.

The shift mode has two faults of its own. resets.sdc bounds the reset
inputs by a maximum delay of 1.0 ns in both modes, while the shift
constraints give every input, the resets among them, the specification's
budget of a quarter of the scan period (2.5 ns) against scan_clk, so
recovery reads -1.96 ns. And the flow repairs hold in the functional mode
only, so the port inputs that shift times against scan_clk miss hold by up
to 38 ps at SS, 211 endpoints. Both are for the constraints and the flow to
settle; neither was changed in this run.

Clock report on the extracted parasitics
----------------------------------------

The project's clock report, on the SPEF that make views extracted from the
filled database, read::

    clock     branch       sinks   depth    min ps   mean ps    max ps
    core_clk  aon             28  15-15      307.0     309.4     321.5
    core_clk  dir           2504   9-11      260.5     292.4     310.2
    core_clk  host         12085   9-11      257.5     296.2     343.1
    core_clk  mover         4824   9-12      274.8     308.7     356.3
    core_clk  mover sram       4  10-10      342.5     348.7     355.2
    core_clk  slot          4100  11-11      261.9     289.8     316.0
    core_clk  all          23555             257.5     297.3     356.3
    FAIL  core_clk_insertion       356.3 ps at most, limit 350
    FAIL  core_clk_skew            98.8 ps across every register and SRAM clock pin, limit 80
    pass  mover_gate_arrival       43.9 ps at u_clock_control.u_mover_gate.u_icg/CLK, limit 120
    far_clk   all           1375             230.4     248.4     284.2
    pass  far_clk_skew             53.7 ps across every register and SRAM clock pin, limit 80

The regional gates arrive at 43.9 to 44.1 ps. Against the placement
estimates (326.8 ps and 66.5 ps) the latest registers and the landing
buffer's read clocks in the mover came 30 ps later, and the earliest host
registers a little earlier. The mover's leaf nets run through the crowded
area west of the landing buffer. Whether the router's detours around its
open violations added the 30 ps was not traced, so the report is to be read
again on a converged route before the tree is changed.

Not reported
------------

The checks clocks, sdc, constrained and exceptions had not reported when
the session ended: the timing audit that they read had run for 68 minutes
at SS in each mode. The run was stopped with the session, so it gave no
verdict and no report.json. The ECO stage was not run, and no database has
been routed past the router's first pass.

Timing audit
------------

The four checks that the sign-off run had not reported were run again on the
same filled database in a run of their own (--only clocks, sdc,
constrained, exceptions, slack, electrical, 4 jobs), with the shift
constraints of commit a00b870. The timing audit took 100 minutes in each
mode::

    FAIL  exceptions   3 of 4 items passed, 6019 s
            fail pending/*: nothing fails under the pending row lugano_mig:exceptions: remove the row
    OPEN  constrained  18 of 19 items passed, 6021 s
            fail port_hold: 2 ports are timed against a clock for setup, with hold cut
                 (give an asynchronous one a set_max_delay): core_rst_n, far_rst_n
    OPEN  clocks       10 of 13 items passed, 6021 s
            fail port_skew/func/SS/core_clk: 0.052262 ns (at most 0.05),
                 u_mover.wq_tail[2]_reg/CLK at 0.3495, mean 0.2973; 1 of 2401 port registers over
            fail slew/func/TT: 66.192 ps (at most 60), u_command_unit.cmd_page[17]_reg/CLK; 14 of 24912 pins over
    FAIL  sdc          24 of 25 items passed, 6026 s
            fail pending/*: nothing fails under the pending row lugano_mig:sdc: remove the row

The sdc and exceptions checks pass, and their pending rows were removed.
The shift recovery miss is gone, but the new shift file timed the resets for
recovery with their hold cut, which the constrained check refuses for an
asynchronous input. A bound of one core period cannot hold a quarter of the
scan period, so shift.sdc now holds both resets released by case analysis
(commit 0d5997f), as a tester does while it shifts. The port skew miss is the
mover's late leaf clock again, 52 ps after the mean at SS only, and the
clock slew misses are at TT only.
