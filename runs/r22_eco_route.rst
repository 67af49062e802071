R22: an ECO route of the changed nets alone
===========================================

Up to R21 the ECO's route took the wires off every net and routed the whole
die again from its guides, 2 h 31 min at a 40.8 GB peak for 62 new or
changed cells. R22 routes only the nets that the ECO changed, holds every
other wire as it is, and runs the sign-off again on the result. The run
reuses R20's filled database and its extraction in the main build folder.
Later commits changed only comments in the stages before the fill, so make
would otherwise have rebuilt them, and make was told to take those two files
as up to date::

    OLD="-o build/lugano_mig/5_3_fill.odb -o build/lugano_mig/5_3_fill.spef"
    make signoff MAKE="make $OLD" $OLD

The eco stage (eco.tcl and eco_shift.tcl as in R21, then the new route) and
everything after it ran at commit f46244d. This is therefore again a build
split over sessions (R20 up to the fill, R22 from the ECO on), not one
uninterrupted make signoff from a clean checkout.

.. image:: r22_eco_route.png
   :width: 700

R22's final database, cells coloured by unit as in R21's picture (write
buffer blue, park queue green, mover purple, request FIFO orange, slot table
brown, and tree, repair and hold cells red). The layout matches R21's, since
only 62 cells are new or changed.

How the route holds the other wires
-----------------------------------

The router rips up every regular wire in the windows that it works on, and
marking wires FIXED does not stop it (R18). Special wires it keeps. The
stage therefore ran in three OpenROAD sessions in R22, with up to three
rounds of the first two (a fourth session, the check of the merged
database, and a bound of four rounds came after R22):

- flow/eco_route.tcl reads 6_2_eco.odb and lists the nets to route: the
  nets whose pins changed or moved, nets left without a wire, and the nets
  that earlier rounds named. It writes their guides to a guide file. Every
  other signal net becomes a special net whose shapes are its wire's
  segments (from odb's path iterator), vias and patches (from the wire's
  opcodes), and the result is written as DEF.
- flow/eco_route_nets.tcl reads that DEF and the guides and runs
  detailed_route with 16 passes at most. When violations remain, the held
  nets that the router names go to the next round (exit status 3), and a
  round that names none, or the third round, stops the stage. Otherwise it
  writes the routed nets' wires as opcodes.
- flow/eco_route_merge.tcl reads 6_2_eco.odb again, rebuilds those nets'
  wires with odb's wire encoder, checks each against the router's opcodes,
  checks that every net is routed, checks antennas, fills, and writes
  6_3_route.odb.

The first trial ran the route in the session that converted the wires, read
from odb, and kept the held wires detached to put them back afterwards. The
route itself converged to one violation in 13 min 55 s, but OpenROAD
crashed at the end, while the router wrote its access points back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Read from DEF in a session of its own, the same route ran to its end, so
the stage now works that way. The special nets' guides also had to go
(DRT-0218, guide not connected to design), since the router reads guides
of special nets too.

The merge's first trial found 9 nets without a wire that were not on the
list. Their pins had not changed, but the repair's incremental global route
had taken their wires off in 6_2_eco.odb, and the old full route had hidden
that. The stage now routes every signal net that has no wire.

Route
-----

The ECO's repair repeated R21's exactly (setup -25.2 to +2.8 ps by 158
swaps, then 48 buffers, 7 hold buffers and 4 shift hold buffers; 165 cells
swapped in place and 62 new or changed). The route then took two rounds::

    eco route: 165 cells swapped in place, 62 new or changed cells, 120 nets on them, 9 other nets without wires and 0 nets named by earlier rounds
    eco route: 129 nets to route, 98420 nets held as 2144460 special shapes
    eco route: round 1, 129 nets, 1 violations, 0 pins without access, 8.5 min
    eco route: held nets named for the next round: _08696_
    eco route: 130 nets to route, 98419 nets held as 2144429 special shapes
    eco route: round 2, 130 nets, 0 violations, 0 pins without access, 7.7 min
    eco route: 130 routed nets merged into the database
    [INFO ANT-0002] Found 0 net violations.

So 130 of the 98,549 signal nets with wires were routed, and the other
98,419 kept their wires as R20 routed them. The router's passes, at 12
threads:

.. list-table::
   :header-rows: 1

   * - Round, pass
     - Violations after it
     - Time
     - Peak (GB)
   * - 1, 0
     - 606
     - 3 min 12 s
     - 18.4
   * - 1, 1
     - 19
     - 3 min 44 s
     - 19.5
   * - 1, 2 to 16
     - 6, then 1 in every later pass
     - 1 min 18 s
     - 19.5
   * - 2, 0
     - 600
     - 3 min 1 s
     - 18.3
   * - 2, 1
     - 18
     - 4 min 6 s
     - 19.3
   * - 2, 2 and 3
     - 5, 0
     - 19 s
     - 19.3

The whole route, from 6_2_eco.odb to 6_3_route.odb with both rounds'
conversions and the merge, took 18 min 52 s, against 2 h 30 min 52 s and a
40.8 GB peak for R21's route of every net. Each round's first pass works
over the whole die, which is where most of its time goes, so a round costs
about 8 min however few nets it has.

The one violation of the first round is a short on M2 at (124.15, 54.31) um
between net23908, which the ECO's new buffer wire25388 drives, and the held
net _08696_, a scan and logic net of the mover whose M2 wire runs over the
place where wire25388 was legalized, to u_mover.g4875 at x = 127 um. The
buffer's output pin can only be reached through that wire, so the second
round routes _08696_ as well. The markers name no other pin, and no pin lost
its access point (no DRT-1231), so the placement of the new cells was not
changed.

Sign-off
--------

The sign-off command gave SIGNOFF FAIL on R22's final database (25 checks
passed; routing, drc, lvs and electrical failed)::

    FAIL  lvs          6 of 7 items passed, 451 s
            fail shorts: 2 shorts: _00046_ to net11862, net9513 to the inside of u_clock_control.hold_mover_q[2]_reg
    FAIL  electrical   11 of 13 items passed, 506 s
            fail slew/func/SS: 2 pins over; worst u_mover.g7980/A 0.3327 ns (at most 0.32), u_mover.g5735/A 0.329 ns (at most 0.32)
    FAIL  drc          3 of 5 items passed, 1226 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (133.66, 65.47) in lugano_mig; stock blocks have none
            fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (112.13, 55.14) in lugano_mig, ...
    FAIL  routing      4 of 9 items passed, 2057 s
            fail rules/Corner_Spacing/M2: 8 ...
            fail rules/Corner_Spacing/M3: 46 ...
            fail rules/Lef58EolKeepOut/M2: 3 ...
            fail rules/Short/M2: 2 ...
    SIGNOFF FAIL lugano_mig (not signed off): 25 passed; failed: routing, drc, lvs, electrical

Every other check passed, with setup +3.7 ps at SS and hold +3.7 ps at FF
(both modes), against R21's +2.1 and +2.3 ps. The project's own checks
passed too: core_clk 345.2 ps and 76.3 ps after 25 balance swaps, far_clk
266.3 ps and 40.2 ps, regional gates 43.9 to 44.5 ps from the port, SLVT
6.01%, gated flops 99.88%, idle power, four-state, and the scan shift of 32
chains in 1,586 shifts. The LEF check was stopped inside make, because the
flow's scripts had been changed by then and make began to rebuild the eco
stage for it. It was run by hand with the same command on R22's GDS and
LEF, and passed.

The misses have three causes, read from the markers and the nets they name:

- Held wires over new or changed cells. The ECO upsized
  u_clock_control.hold_mover_q[2]_reg to SDFHx2, whose larger outline now
  lies under held wires of net9513 (short to the cell's own shapes, and
  end-of-line keep-out) and of _00046_ (short to the scan enable net
  net11862 at the cell's pin). The router does not report a held shape
  against a cell, since both are fixed for it. Held nets with M1 or M2
  shapes, or V1 vias, over a new or changed cell are now routed as well
  (96 nets on R22's ECO database, the three above among them).
- Corner spacing and end-of-line keep-out between the new wires and held
  wires. Every one of the 15 DRC markers pairs a routed net with a held
  one, two line ends on neighbouring tracks 15 to 18 nm apart. The router
  did not report them against the special shapes. The stage now runs the
  router's checker (drt::check_drc) on the merged database, where every
  wire is regular, and the held nets that it names are routed in the next
  round. Over the whole die this check ran out of memory in R23
  (runs/r23_eco_route.rst).
- Slew. net23886, behind the ECO's new buffer wire25366 (BUFx2), is 174 um
  long with 170 vias in R22, where R21's full route gave it 169 um and 90
  vias, and its far loads read 332.7 ps. The ECO's second electrical repair
  now keeps a margin of 20% instead of 10%.

Driver sizing at the root cluster, at global route
--------------------------------------------------

Five of the slew misses that the ECO buffers (R20) are outputs of the clock
control's always-on registers, which the trunk script pulls into the root
cluster at the south edge while their loads stay about 90 um north, where
the placer had put them. A trial in a folder of its own gave each always-on
register that it pulls into the cluster with loads more than 40 um away the
strongest scan flop (SDFHx4 for SDFHx1), and ran the tree, repair and global
route stages from R20's placed database. 23 registers qualified, with loads
87 to 151 um from the cluster. On placement parasitics the worst slew at
the five nets' loads fell from 233 to 295 ps to 91 to 127 ps, so their
misses would most likely have gone. Setup was worse, though:

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - Trial
   * - setup at SS after the tree (WNS, TNS)
     - -6.0 ps, -16.4 ps
     - -6.0 ps, -16.0 ps
   * - setup at SS on the global route, before its repair
     - -81.1 ps
     - -108.1 ps
   * - setup at SS after the global route's repairs (WNS, TNS)
     - -1.8 ps, -2.3 ps
     - -7.2 ps, -47.2 ps
   * - hold at FF after the global route's repairs
     - 7.1 ps
     - 11.5 ps
   * - setup on placement parasitics of the global route database
     - 14.1 ps
     - 7.1 ps
   * - buffers of the first electrical repair
     - 179 in 103 nets
     - 158 in 93 nets

The worst paths after the repair end in u_mover.ir_addr and
u_write_buffer.wb_free_count and do not pass through the clock control, and
the cause of the 5.4 ps was not traced. The change costs setup, so it is not
in the flow, and the other misses (long nets behind small buffers) remain,
for which R21's larger global route margins all cost 14 to 32 ps. The ECO
buffers them instead, now with a route of the changed nets only.

What the sign-off command's clock_skew_ns counts
------------------------------------------------

runs/signoff.csv carries clock_skew_ns, 104.7 ps in R21. In R21 and R22 the figure equals
the spread of clock arrival over the register clock pins of scan_clk in the
shift mode at SS, as read from the sink arrivals in the command's timing
output (build/signoff/lugano_mig/timing/shift/SS/sta.tsv), in R21 24,912 pins
from 365.3 to 470.0 ps. In shift, scan_clk reaches the registers of both core_clk
and far_clk, through both trees, so their spread adds up. The specification's
80 ps is for core_clk in the functional mode, which the same output gives
per clock:

.. list-table::
   :header-rows: 1

   * - Mode, clock (SS)
     - Register clock pins
     - Arrival (ps)
     - Spread (ps)
   * - func, core_clk
     - 23,541
     - 268.9 to 345.2
     - 76.3
   * - func, far_clk
     - 1,371
     - 226.2 to 266.3
     - 40.2
   * - shift, scan_clk
     - 24,912
     - 362.8 to 471.2
     - 108.4

These are R22's figures, whose clock_skew_ns is 108.4 ps. The command's help
lists the figure without defining it, so the match above was found by
comparing the numbers, and nothing else was read.

No limit bounds clock_skew_ns, and the project's clock report judges each
clock per region.

The registered core reset
-------------------------

Read on R21's final database with its extraction at SS, the worst setup path
of the design starts at u_clock_control.core_rst_n_q_reg:

- the register is an SDFHx4 in SLVT on the always-on branch, which clocks it
  at 343.5 ps, the latest of core_clk. The mover's registers that capture
  these paths clock near 285 ps, so each such path starts 58 ps behind;
- its QN drives 639 pins through a tree of 35 buffers and inverters that
  placement repair built, up to 8 levels deep. 306 of the pins are in the
  park queue, 141 in the mover, 38 in the near port, 36 in the remap
  directory, 35 in the slot table and 22 in the write buffer;
- of the 2,000 nearest endpoints of paths from it, 3 are under 5 ps of
  slack, 25 under 20 ps, 53 under 50 ps (41 in the mover) and 363 under
  100 ps. The worst (2.1 ps) runs from the reset through the request FIFO's
  ready logic, the mover and the park queue into u_mover.ir_addr[3]_reg.
  The reset's own share is 140 ps, clock to output and two stages.

A registered copy in each region, clocked from that region's tree, would
launch on the region's clock instead of the always-on branch's (58 ps
earlier for the mover) and take the first tree stages off these paths, so
the estimate is 60 to 100 ps on the mover's paths. Each copy sits behind its
region's gate, which the reset forces open while it is asserted, and the
copy's release must still reach every region in the same cycle. That needs
a change of the frozen RTL and its review, and is left for a later speed or
margin job.
