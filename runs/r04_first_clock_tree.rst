R04: first planned clock tree
=============================

flow/clock_trunk.tcl and flow/cts.tcl build the planned core_clk tree: the
scan mux, a root buffer, the four regional gates with their enable registers
and the always-on registers in the keep-out at the south centre; one buffered
trunk per region to a tap at the mean place of its registers; a delay trunk
for the always-on branch; and the tree builder only below the taps. SRAM clock
pins get a buffer of their own beside the pin once the leaf trees stand. The
far_clk mux is moved to the east pin. After the tree the func constraints are
read again with the tree built, and setup and then hold are repaired at both
corners. scripts/clock_report.tcl measures insertion, gate depth and skew per
region and clock, and the clock arrival at each regional gate.

The scripts were first run on a copy of the R02 placement, before the scan
chains were stitched. A second run, on R03 of commit 99e193f with its chains,
was stopped in hold repair (see below). No routed parasitics exist yet, so
every figure here rests on placement estimates.

From the clock report on the R02 copy, slow corner::

    clock     branch       sinks   depth    min ps   mean ps    max ps
    core_clk  aon             28  16-16      317.2     317.6     317.7
    core_clk  dir           2504  10-12      281.9     317.5     337.6
    core_clk  host         12085  10-11      278.8     320.4     348.4
    core_clk  mover         4824  10-13      299.8     317.3     337.6
    core_clk  slot          4100  10-10      276.9     310.6     331.3
    core_clk  all          23555             276.9     317.7     348.4
    pass  core_clk_insertion       348.4 ps at most, limit 350
    pass  core_clk_skew            71.4 ps across every register and SRAM clock pin, limit 80
    pass  host_gate_arrival        44.8 ps at u_clock_control.u_host_gate.u_icg/CLK, limit 120
    far_clk   all           1375             275.3     291.0     306.4
    pass  far_clk_skew             31.1 ps across every register and SRAM clock pin, limit 80

The report was seen to fail on a bad input: on the placed database without a
tree it failed eight limits (core_clk insertion 3,919 ps), and on a missing
database it printed FAIL and exited 1.

The always-on branch now clocks at 317.6 ps, with the regions (R11). The
other gates read 44.5 to 44.7 ps. Insertion passes by only 1.6 ps.

.. list-table:: Timing on the R02 copy, placement parasitics
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - SS, before repair
     - -191.9
     - -59.7
   * - SS, after repair
     - -0.0 / -0.0
     - +32.2 / 0
   * - FF, after repair
     - +219.1 / 0
     - +12.6 / 0

Hold repair added 9,890 buffers, most of them on port input registers whose
minimum input delay of 0 counts from the mean clock arrival. Area went from
20,203 to 22,306 um2 (64%).

To reach these figures the run departs from the plan in four places, which the
next run must settle:

* The trunk rule is minimum width at double spacing, because the flow's deck
  forbids even multiples of the minimum width on M6 and M7 (M6.W.3, M7.W.3).
  The global router has no per-net layer range, so the trunks are not yet held
  to M6 and M7.
* 416 cells of the clock spine (muxes, root buffer, gates, trunks, taps and the
  fine-grained gates) are SLVT. In LVT the latest registers were near 365 ps.
* The fine-grained gates sit beside their tap as ICGx4, driven by the tap or by
  drivers beside it, instead of at the far end of the tap's tree.
* The taps arrive between 150 and 203 ps, not matched within 20 ps, and the
  leaf trees take 150 to 170 ps instead of 110. The branches are matched on
  their mean register arrival instead, which is what the limits measure.

The run on R03 reached hold repair and was stopped there::

    worst slack max -192.3
    worst slack min -79.9
    [INFO RSZ-0046] Found 22292 endpoints with hold violations.
            0 |  ... | -78.093 | -70137.992 | u_remap_directory.d1_frame_held[0]_reg/SI

With the chains stitched, almost every flop's scan input is a hold endpoint:
QN drives the next SI with little delay, and neighbours on a chain can sit on
different leaf branches up to 71 ps apart. The flow leaves scan_en free so that
shift paths get repaired, which here would mean some 20,000 more buffers. The
next run should order each chain within a leaf branch once the tree stands
(or restitch after the tree), so that only the few hops between branches need
a hold buffer. The port-register window of sign-off (30 ps from the mean) is not
checked yet.
