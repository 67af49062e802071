R02: first placement on the planned floorplan
=============================================

The RTL of commit 68c481c (SLOTS = 32) was taken through make synth, scan,
floorplan and place (flow/floorplan.tcl, flow/pdn.tcl, flow/place.tcl) at four
threads. Placement is timing-driven at the slow corner with the func
constraints and their 5% derates, at a target density of 0.60.

.. image:: r02_first_placement.png
   :width: 700

Cells are coloured by unit: write buffer red, park queue blue, mover green,
request FIFO purple, slot table orange, near port pink, far port grey, host
egress teal. The directory banks are the two columns in the north-west, the
bitmap and park banks the centre column, the landing banks the two columns in
the east. The hatched box is the keep-out for the clock root.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core (die has a 1.08 um margin)
     - 221.51 x 158.22 um, 1.400:1
   * - area used for sizing
     - 14,016 um2 of cells with scan flops, 4,541 um2 of SRAM
   * - utilization at the floorplan
     - 53.4%
   * - utilization after placement
     - 58% (20,203 um2)
   * - instances after placement
     - 111,364, of which 25,339 are tie cells
   * - slow corner, ideal clocks
     - WNS -20.9 ps, TNS -519 ps
   * - HPWL after detailed placement
     - 657,950 um
   * - local density (5 um bins)
     - host 63%, directory 55%, slots 59%, mover 59%
   * - time
     - 15 min for make place, 11 min of it in global placement

From the placement log::

    [INFO RSZ-0042] Inserted 25049 tie TIELOx1_ASAP7_75t_L instances.
    Design area 20203 um^2 58% utilization.
    worst slack max -20.9
    tns max -519.4

The worst path starts at a park SRAM read (240 ps), runs through the park
queue's entry decode and the mover's write-buffer request, and ends on the
write buffer's shared read data register after three buffers on the select::

    239.8  239.8 ^ u_park_queue.g_bank[0].u_bank.u_ram/rdata_out[24]
     ...
     62.4  630.7 v u_write_buffer.g16/Y (AO32x1_ASAP7_75t_L)
     57.4  856.7 ^ place8993/Y (BUFx3_ASAP7_75t_L)
      0.0  967.1 v u_write_buffer.wb_rd_data[11]_reg/D
           -16.6   slack (VIOLATED)

This is within the 50 ps that the placement stage is allowed on core_clk, and
far_clk meets with 315 ps to spare. The fix belongs in the RTL (the mover's
request to read port 1 should come from a register), not in the flow.

The project's floorplan check (scripts/check_floorplan.tcl) passes on this
database: utilization, outline, keep-out, pin sides, the three macro groups
and their orientations, and signal layers up to M7. The early sign-off run on
3_place.odb passes lock and the tap rule of placement.

Two faults remain. The scan swap ties every SI pin to one tie net, and
repair_tie_fanout copies it into 25,049 tie cells, about 1,100 um2 and three
points of utilization; the chains must be stitched right after global
placement so that no tie is left. The write buffer and ingress need about
4,900 um2 with scan flops, more than the plan's 45 um band, so the directory
sits flush with the north edge and the near request registers east of it.
Global routing was tried on this placement by hand and showed no overflow; it
is not part of the flow yet.
