R24: one enable for the four regional gates, built from an empty folder
=======================================================================

With one enable per region, two regions that exchange work could see
different edges. The host gate could close while the directory region was
still clocked, and two faults followed (*Design review*, G1 and G2):

- A message accepted on the last edge that the host gate passed sat in
  stage I while the host gate blocked the next edge. D0 took it on that edge
  and again when the host gate opened, so the message was answered twice and
  went twice to the near or far tier. A doubled MemWr freed its write buffer
  entry twice, and a later write could then carry another write's bytes.
- A hit write that waited in D4 behind a full near port outlasted the host
  region's hold. The write buffer free that D4 sends when it hands the write
  over fell on an edge that the host gate blocked and was lost, and repeated
  stalls shut M2S for good.

.. image:: r24_shared_enable.png
   :width: 700

R24's global route database (5_1_grt.odb), cells coloured by unit as in R21's
picture (write buffer blue, park queue green, mover purple, request FIFO
orange, slot table brown, and tree, repair and hold cells red). The
floorplan and the placement by unit match R21's.

Cause and fix
-------------

The host region's wake term saw a new message only through the registered
m2s_valid, and had no term for a write waiting in D4. We did not add terms
region by region. Every pair of regions exchanges handshakes or one-cycle
pulses (the lookup handshake, the frees of write buffer and park entries,
the write buffer reads of the lookup and the mover), and each would need its
own proof in both directions. At commit c783f85 the four gates share one
enable register instead, whose wake term is the OR of every region's pending
work and of a far reset, so every region sees the same edges. The gates
stay separate, since each drives its own trunk, and the wake timing at the
ports is unchanged: m2s_ready rises after the second edge after m2s_valid
and the message is accepted on the third at the earliest.

The price is that a region with no work of its own is clocked while another
region works, for example the host region while the mover streams a page.
The idle window, where every region is gated, does not change, and neither
does the share of gated flops.

Tests
-----

The stalls run of the testbench now ends with both cases, cycle by cycle,
each after a core reset. On the RTL before c783f85 it fails (19 errors), on
the shared enable it passes, and every other run passes on both::

    last edge, MemWr to an unmapped line: MemWr tag 03ab to 0000a3c86 got 2 responses, expected 1
    last edge, MemWr to an unmapped line: MemWr tag 03ab to 0000a3c86 gave 2 far writes, expected 1
    MemRd tag 03be addr 0000a3c8e returned wrong data: word 0 is 1a8c0f4e, expected f0434637
    last edge, MemRd of a resident line: MemRd tag 03c8 to 0000a3c46 ... went to the near tier 2 times, expected once
    INFO hit stall: MemWr taken with both memory ports stalled, first and after each round: 18 18 ... 17 17 16 16 ... 2 2 0
    hit stall: m2s_ready stayed low after a write waited 43 cycles in D4, 22 MemWr never taken

With the shared enable the last accepting edge comes 18 cycles after the
Cmp leaves instead of 16, every message gets one response and one request,
and the count of MemWr taken with both memory ports stalled stays at 18
after every round from 2 to 49 cycles in D4. The bench's workload figures
are unchanged (hit burst 1,024 cycles, page move 128, lookup 7, wakeup 8).
The sign-off command's function checks passed at commit c7f9da6: lines 98.9%,
branches 98.8%, mutants 28 of 30 and 19 of 20 in control logic. The three
survivors (the mover gate's enable held at 1, a constant in the stream's
search for a missing line, and the far port's read hold after a write's
beat 0) are of the kinds that *Lugano-MIG specification*, Mutants, explains.

Build
-----

R24 is a make signoff in a clean clone of commit c783f85 with an empty
build folder::

    make signoff

Later commits changed flow scripts that the run had not reached yet, and
were pulled into the clone while it ran: the clock trunk's placement of the
shared enable register (220a8f3, before the tree stage), the windowed check
of the ECO route (18a2564), the ECO's repairs by kind of miss (84886b7) and
the ECO route's held wires (e173fc4), the last three before the ECO stage.
Stage inputs are judged by content, so every stage ran once, with the
scripts it found.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap, floorplan and grid
     - 4 min 39 s
   * - global placement and scan stitching
     - 17 min 13 s
   * - repair and legalization
     - 3 min 12 s
   * - clock trees
     - 11 min 9 s
   * - scan reorder, repair in func, hold repair in shift
     - 21 min 17 s
   * - global route with two repair rounds
     - 32 min 34 s
   * - detailed route
     - 5 h 16 min 2 s, 20 passes, 0 violations

This machine is about half as fast as R20's: the router's first pass took
68 min 59 s for 31,526 violations, against 33 min 54 s for 31,416 in R20.

Synthesis gave 77,333 cells (R20: 77,248). The tree stage started at
-210.2 ps of setup and ended at -2.1 ps at SS and +7.3 ps of hold at FF. The
global route ended at +2.3 ps of setup at SS, with 1,214 cells resized (1,015
of them threshold-voltage swaps), 247 buffers and 921 hold buffers, and
with two hold misses at FF left by its second electrical round, which has no
timing repair after it::

    after repair ss: setup WNS 2.3 ps, TNS 0.0 ps; hold WNS 26.3 ps, TNS 0.0 ps
    after repair ff: setup WNS 226.9 ps, TNS 0.0 ps; hold WNS -13.2 ps, TNS -15.4 ps

    u_near_port.s_data[83]_reg/SI  -13.2 (VIOLATED)
    u_host_egress.s_data[20]_reg/D  -2.2 (VIOLATED)

The worst runs from u_near_port.s_data[333]_reg, which clocks at 186.6 ps,
through one hold buffer to the scan input of s_data[83]_reg, which clocks at
259.0 ps. R20 ended its global route at -1.8 ps of setup and +7.1 ps of hold.

The detailed route ran at 12 threads, as in R20:

.. list-table::
   :header-rows: 1

   * - Pass
     - R20 violations
     - R24 violations
     - R24 time
     - R24 peak (GB)
   * - 0
     - 31,416
     - 31,526
     - 1 h 8 min 59 s
     - 35.5
   * - 1
     - 3,161
     - 3,220
     - 1 h 59 min 23 s
     - 39.6
   * - 2
     - 2,002
     - 1,885
     - 1 h 10 min 58 s
     - 39.6
   * - 3
     - 49
     - 51
     - 34 min 8 s
     - 39.6
   * - 4 and later
     - 6, 6, 0
     - 6, 3, 3, then 1 until pass 18, 0 after pass 19
     - about 22 min
     - 39.6

The route converged to zero violations in 5 h 16 min 2 s, with 995,905 um
of wire (R20: 986,749) and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 57:07:22, elapsed time = 05:16:02, memory = 34288.15 (MB), peak = 39577.50 (MB)
    [INFO ANT-0002] Found 0 net violations.

Changes to the ECO before it runs
---------------------------------

The global route's result would have run every repair of the ECO with its
margins, although the only misses were two hold endpoints. In R23 that
repair added 148 buffers and the route took 748 nets. The ECO now runs each
repair only for its own kind of miss (electrical misses, setup below 0 ps,
hold below the -6 ps that the clock cell swaps mend), and the second
electrical pass at 20% only where electrical misses were found or remain.

R23's route left 354 markers on routed nets against held wires, mostly
corner spacing and end-of-line keep-out. We probed the router on a small
routed ASAP7 design, outside the project, with the stage's own method. Its
check inside the routing session reported no marker at all against special
shapes, while the check of the merged database found corner spacing markers
between line ends on neighbouring tracks, 19.7 nm apart against the rule's
20 nm, at a patch the router had added. With the held wires left as regular
wires without guides, the router kept them in place and checked them. Over
seven trials of 40 to 83 rerouted nets the markers on rerouted nets fell
from 38 to 1, at 8% more router time. The stage now holds the wires that way
and drops the held nets' non-default rules in that session only. The check
of the merged database also gained a margin of 2 um round each window,
because the checker cuts wires at the edge of its box and reads the cut as
a line end.

Idle power at SS
----------------

The idle power check now reads both windows at SS (0.63 V, 100 C), the corner
of the specification's targets, where it read TT before. Run once on R24's
placed database, with placement parasitics and ideal clocks, it gave 9.82%
(1.617 of 16.473 mW), as a check of the script. The figure of the final
database is under Sign-off.

ECO
---

The ECO continued R24's build folder in a later session, at the flow of
commit 938a380 and later (see below), with::

    make final

On the fill's extraction the ECO started at -29.3 ps of setup at SS (the
global route's estimate was +2.3 ps) and -13.9 ps of hold at FF. 110 cells
went to SLVT for setup and 12 drivers of slew misses to SLVT, which brought
setup to +2.5 ps. Nine electrical misses were left, so the repairs ran: 19
buffers for 22 slew misses, 40 hold buffers for 36 hold endpoints, and then
the second electrical pass at a 20% margin, 122 buffers in 135 nets. The
shift session added 7 hold buffers::

    after repair ss: setup WNS 2.5 ps, TNS 0.0 ps; hold WNS 27.2 ps, TNS 0.0 ps
    after repair ff: setup WNS 233.8 ps, TNS 0.0 ps; hold WNS 6.1 ps, TNS 0.0 ps
    after shift repair ff: shift setup WNS 6992.1 ps; hold WNS 6.1 ps, TNS 0.0 ps

The route took 756 nets: the 429 nets of 211 new or changed cells and 327
nets whose wires cross those cells (121 cells swapped in place kept their
wires). Every other net was held on its own regular wires without guides.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets
     - Router passes (violations)
     - Route time
     - Check of the merged database
   * - 1
     - 756
     - stopped in pass 0 with DRT-1231, no access point for the scan enable
       pin of u_write_buffer.entry_data[0][165]_reg on a held net of 51 pins
     - 10.6 min
     - none; the pin's net is routed in round 2
   * - 2
     - 757
     - 6,442, 290, 63, 6, 6, 0
     - 43.1 min
     - 37 markers on routed nets, 1,260 between untouched nets, 11.2 min;
       5 held nets named
   * - 3
     - 762
     - 6,522, 292, 72, 6, 6, 0
     - 40.2 min (41.1 GB peak)
     - 39 markers on routed nets, 1,255 between untouched nets, 11.4 min

Three faults of the stage itself showed on the way and were mended between
rounds, with the route of the finished rounds kept:

- Round 1's message for the pin without an access point was not yet in the
  log file when the stage read it, so the stage stopped instead of naming the
  net. The router's messages are now kept in a string (938a380).
- The merge of round 2 stopped with FLW-0414 on a clock net whose wire was
  right: the route session reads the design from DEF, where the non-default
  rules' layer rules get other numbers (3 to 5 there for 5 to 7 in the
  database). A rule number is now compared by the layer it follows
  (2042df3).
- Of round 2's 37 markers, most name only the routed net itself, so a further
  round cannot clear them, and the stage would have stopped. Markers that
  name no held net, or that are left after the last round, are now listed
  in 6_3_route_markers.rpt with warning FLW-0426, and the sign-off command's
  DRC judges the database. The rounds were cut from four to three, since a
  round takes about 55 min on this machine (f1d2a7e).

The first two mends changed ECO scripts that the finished steps had not
used, and the third changed the check before round 3's check ran. The steps
after each mend were run by hand with the Makefile's commands from the step
where the mend applies, on the databases that the earlier steps had
written, since their inputs had not changed. A make of the same commit
from the ECO on would run rounds 1 to 3 as here.

The 39 markers left after round 3, on 10 routed nets, are 29 end-of-line
keep-outs, 6 metal spacings, 2 end-of-line spacings and 1 minimum width,
each between shapes of one routed net, and one corner spacing between two
nets: 26 on M2, 9 on M3, 4 on M4. The router's own check in its
session reported none of them, and the checker finds 1,255 markers between
untouched nets of the full route as well. R23 found the checker's markers
in a window of R21's signed-off database, which the sign-off command passed.

The new extraction, the clock balance (32 clock cells swapped, core_clk skew
90.6 to 76.6 ps, sinks at 273.4 to 350.0 ps) and the hold swaps (none
needed) gave the final database at +5.3 ps of setup at SS and +2.4 ps of
hold at FF in func, and +2.4 ps of hold at FF in shift::

    eco swap func: before, setup WNS 5.3 ps at SS; hold WNS 2.4 ps, TNS 0.0 ps at FF
    eco swap shift: before, setup WNS 6696.3 ps at SS; hold WNS 2.4 ps, TNS 0.0 ps at FF

Design area 21,356 um2 (61%), 430,765 fillers, no antenna violation. ECO
stage times: repair 9 min, shift session 3 min, route rounds as above, each
with about 4 min to set up and 5 min to merge and fill, extraction, clock
balance and swaps about 5 min.

.. image:: r24_final.png
   :width: 700

R24's final database (6_final.odb), cells coloured by unit as above.

The new checks of the stage were each seen to fail on a bad input, in
scratch sessions outside the build: the window check's FLW-0425 on a report
with a marker that has no sources or box, FLW-0424 on a box that cannot be
read, the merge's FLW-0417 on a route with one rule number on two layers, and
FLW-0418 on an encoder given another layer's rule.

Sign-off
--------

The sign-off run and the project's checks ran with::

    make signoff SIGNOFF="signoff run signoff/lugano_mig.toml --record"

at commit f1d2a7e's flow, which made the GDS and the views first. The
sign-off command failed on its routing check alone::

    FAIL  routing      5 of 6 items passed, 3023 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net10667 and net11798 at 131.679 66.900 um

net10667 is a routed net of the ECO. net11798 was held, and the router
changed its wire in round 3 (the route's log lists it among the held wires
that were kept as they were). The merge put the held wire back, and with it
the corner spacing that the router had cleared. It is the one marker
between two nets among the 39 that the check of round 3 listed; the other
38, each between shapes of one net, passed the sign-off command's DRC and
routing checks. The ECO route now takes a held wire that the router changed,
unless the net has a non-default rule (ea42cc7).

The clocks check failed on one pin as well::

    FAIL  clocks       11 of 13 items passed, 5963 s
            fail slew/func/TT: 94.107 ps (at most 60), u_write_buffer.entry_data[0][474]_reg/CLK; 1 of 24897 pins over
            fail slew/shift/TT: 94.107 ps (at most 60), u_write_buffer.entry_data[0][474]_reg/CLK; 1 of 24897 pins over
    SIGNOFF FAIL lugano_mig (not signed off): 26 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pin's leaf net, clknet_leaf_46__68566_, was not touched by the ECO. Its
buffer stands at (110.9, 52.9) um and its two registers at (87.0, 59.9) and
(134.6, 45.4) um, about 31 um away each, but the full route took the branch
to the second one down to the die's south edge at y = 1 to 6 um and back up
on M5, a detour of about 100 um, so that register's clock arrives 24.7 ps
after the other's (323.2 and 347.9 ps at SS). Whether the global route's
guides already held the detour was not read. No stage of the flow finds or
mends such a detour yet.

The other 26 checks passed: lock, size, design, structure, placement, bench
(17 items), coverage, grid, crossings, equiv, lvs, gatesim (24 items),
power, parasitics, electrical, slack (45 items), corners, macros, mutants,
ir, rtl, drc (on 79 of the die's 391 windows, as the command draws them),
exceptions, constrained, sdc and goals. The run took 1 h 39 min at 8 jobs,
most of it in the timing audits at SS (about 1 h 14 min each). Its figures:
setup +5.269 ps, hold +2.445 ps, 77,322 synthesized cells, 992,331 um of
wire, 94.06 mW. They were written to runs/signoff.csv by --record and not
committed, since the database is not signed off; the file keeps release
1.0's figures.

The project's checks on the final database::

    FAIL  core_clk_insertion       350.0 ps at most, limit 350
    pass  core_clk_skew            76.6 ps across every register and SRAM clock pin, limit 80
    pass  slot_gate_arrival        44.7 ps from the core_clk port ..., 2 cells deep, limit 120
    pass  far_clk_insertion        258.4 ps at most, limit 350
    pass  far_clk_skew             31.9 ps across every register and SRAM clock pin, limit 80
    PASS  gated_flop_share    99.94%    at least 90% (23513 of 23526 core_clk registers behind a gate)
    PASS  slvt_share          6.84%     at most 32% (6720 SLVT of 98229 cells)
    idle window: total 14.582 mW, SRAMs 10.026 mW, standard cells 4.556 mW
    full window: total 78.112 mW, SRAMs 47.686 mW, standard cells 30.426 mW
    idle power: PASS (14.97%, limit 15%)
    four state: PASS, no unknown control output in 420 core cycles after reset
    scan shift: PASS, 32 chains in 1584 shifts
    check_lef: the abstract agrees with the GDS

The latest core_clk sink is u_write_buffer.entry_data[1][1459]_reg at
350.038 ps (read with the clock balance's measure on the views' SS
extraction), behind leaf buffer clkbuf_leaf_43__68556_, which drives it and
one sink at 347.5 ps. Every cell above it is SLVT but the host region's two
delay stages, and those serve all 12,085 host sinks down to the earliest at
273.4 ps, so the balance found no swap that takes the latest sink down
without a new earliest one, and stopped 3 ps short of its target of 347 ps.
The idle ratio passes by 0.03 points.

Rerun of the last route round
-----------------------------

With the ECO route's take of changed held wires (ea42cc7) and the clock
balance's trial of a shared delay stage (6464fb7), round 3's route session,
merge and check, the extraction, the clock balance and the swaps were run
again by hand with the Makefile's commands, on the same databases and the
held DEF, guides and net list that round 3 had written::

    eco route: held wires changed in the route and taken from it: _24979_ _35293_ _51559_ mn_data\[81\] net11798 net7055 net7675 u_host_egress.win_data\[79\]
    eco route: round 3, 770 nets, 0 violations, 0 between held nets, 0 pins without access, 39.7 min
    eco route: check of round 3, 30 windows, 38 violations on routed nets, 1255 between untouched nets, 10.1 min
    eco clock: shared late trial 0, early round 1, 1 cells swapped, core_clk sinks at 272.3 to 349.1 ps, skew 76.8 ps, setup WNS 1.4 ps
    eco swap func: before, setup WNS 1.4 ps at SS; hold WNS 2.4 ps, TNS 0.0 ps at FF
    eco swap shift: before, setup WNS 6696.3 ps at SS; hold WNS 2.4 ps, TNS 0.0 ps at FF

The route took the eight held wires that the router had changed, among them
net11798's, and the one marker between two nets is gone: the 38 markers left
are all between shapes of one routed net (29 end-of-line keep-outs, 6 metal
spacings, 2 end-of-line spacings, 1 minimum width), of the kind that the
sign-off command passed in R24's first final database. The clock balance
took the host region's delay stage host_clock_delay15205 to SLVT and 9 early
cells back to LVT, so the latest core_clk sink is at 349.1 ps, in the
directory region, with 76.8 ps of skew, and setup at SS fell from +5.3 to
+1.4 ps. The leaf net with the route detour is unchanged, so the clock slew
failure stands. The GDS and views were made from it, and the project's
clock report and design figures pass on it::

    pass  core_clk_insertion       349.1 ps at most, limit 350
    pass  core_clk_skew            76.8 ps across every register and SRAM clock pin, limit 80
    pass  far_clk_insertion        258.4 ps at most, limit 350
    pass  far_clk_skew             31.9 ps across every register and SRAM clock pin, limit 80
    PASS  slvt_share          6.83%     at most 32% (6712 SLVT of 98229 cells)
    PASS  gated_flop_share    99.94%    at least 90% (23513 of 23526 core_clk registers behind a gate)

The idle power check on it gave 14.96% (4.552 of 30.422 mW) at SS, against
14.97% on the first final database::

    FIGURE idle_power_ratio_pct 14.96
    idle power: PASS

It has had no sign-off run, and its four-state, scan and LEF checks were not
run.

Second rerun: a clock pin moved to a nearer leaf
------------------------------------------------

The leaf net of the failing clock pin, clknet_leaf_46__68566_, kept its
detour in the global route's guides of 5_1_grt.odb: they run on M5 from
y = 52 um down to 17 um, on M2 and M3 in steps to y = 0.6 um, east on M4
and back up on M5 at x = 134.6 um. An incremental global route of that net
alone, on a copy of the final database, gave the same guides again, so an
ECO route of the net would have followed the same detour. The area between
the buffer and the pin is where every write buffer entry has its own clock
gate and leaf buffers; 46 leaf buffers of other trees stand within 10 um of
the pin.

A new stage, flow/eco_sinks.tcl (c22a5cc), runs between the functional
and the shift repair. A register clock pin over 70 ps of slew at SS, on the
filled database's extraction, moves to the nearest leaf buffer of its own
tree (the same clock gate above buffers alone) that is nearer than its
driver, and both nets get new guides from an incremental global route. On
R24's 6_1_eco.odb it found the one pin::

    eco sinks: 1 register clock pins over 70 ps at SS
    eco sinks: u_write_buffer.entry_data\[0\]\[474\]_reg/CLK (106.4 ps) from clkbuf_leaf_46__68566_ (31.0 um) to clkbuf_leaf_47__68566_ (5.3 um)

The new guides of both nets stay within their pins' bounding boxes (86.6 to
111.2 um by 52.4 to 60.4 um, and 124.8 to 138.5 um by 39.9 to 45.6 um). In a
probe of the first rerun's final database with SS and TT loaded, the
register clock pins after this one read 66.9 ps and less at SS (50.9 ps and
less at TT), so no other pin was moved.

The shift repair, all three ECO route rounds, the extraction, the clock
balance and the swaps then ran again by hand with the Makefile's commands
(eco.tcl unchanged, so its 6_1_eco.odb stands), from 01:25 to 03:46::

    after shift repair ff: shift setup WNS 6992.1 ps; hold WNS 6.1 ps, TNS 0.0 ps
    eco route: round 1, 761 nets, 0 violations, 0 between held nets, 1 pins without access, 9.0 min
    eco route: round 2, 770 nets, 0 violations, 0 between held nets, 0 pins without access, 41.8 min
    eco route: check of round 2, 30 windows, 21 violations on routed nets, 1260 between untouched nets, 11.3 min
    eco route: held nets named for the next round: net9976 _21417_ net12191
    eco route: round 3, 771 nets, 0 violations, 0 between held nets, 0 pins without access, 36.6 min
    eco route: check of round 3, 30 windows, 25 violations on routed nets, 1255 between untouched nets, 9.9 min
    eco clock: shared late trial 0, early round 1, 1 cells swapped, core_clk sinks at 272.3 to 349.1 ps, skew 76.8 ps, setup WNS 1.2 ps
    eco swap func: before, setup WNS 1.2 ps at SS; hold WNS 2.3 ps, TNS 0.0 ps at FF
    eco swap shift: before, setup WNS 6696.1 ps at SS; hold WNS 2.3 ps, TNS 0.0 ps at FF

Round 1 stopped at a pin without an access point on held net net11670,
which round 2 routed. The 25 markers left after round 3
(6_3_route_markers.rpt, FLW-0426) are 19 end-of-line keep-outs, 4 metal
spacings and 2 end-of-line spacings, each between shapes of one routed net
(five nets), none between two nets. The router changed six held wires in
round 3, and the route took them.

.. image:: r24_final_sinks.png
   :width: 700

The second rerun's final database (6_final.odb), cells coloured by unit as
above.

Sign-off of the second rerun
----------------------------

The sign-off run and the project's checks ran at commit c22a5cc with::

    make signoff SIGNOFF="signoff run signoff/lugano_mig.toml --record"

GDS and views were made first (about 16 min), and the sign-off command took
1 h 32 min at 8 jobs::

    PASS  routing      6 of 6 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  clocks       13 of 13 items passed, 5511 s
            (slew/func/TT: 54.372 ps (at most 60), u_write_buffer.entry_data[1][1459]_reg/CLK; 0 of 24897 pins over)
    SIGNOFF PASS lugano_mig: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks line in brackets is the check's item text from its report. Its
figures, written to runs/signoff.csv by --record: setup +1.239 ps, hold
+2.338 ps, 77,322 synthesized cells, 992,212 um of wire, 94.06 mW; the
committed runs/signoff.csv holds them. The
static drop read 2.01% on VDD and 1.81% on VSS, the worst slew 306.4 ps of
320 at SS and the worst load 13.18 fF of 23.04. Coverage 98.9% of lines
and 98.8% of branches; mutants 28 of 30 and 19 of 20, with the three
survivors that the specification's Mutants section lists.

The project's checks, run beside it, all passed::

    pass  core_clk_insertion       349.1 ps at most, limit 350
    pass  core_clk_skew            76.8 ps across every register and SRAM clock pin, limit 80
    pass  far_clk_insertion        258.4 ps at most, limit 350
    pass  far_clk_skew             31.9 ps across every register and SRAM clock pin, limit 80
    PASS  slvt_share          6.83%     at most 32% (6712 SLVT of 98230 cells)
    PASS  gated_flop_share    99.94%    at least 90% (23513 of 23526 core_clk registers behind a gate)
    idle window: total 14.577 mW, SRAMs 10.026 mW, standard cells 4.551 mW
    full window: total 78.106 mW, SRAMs 47.686 mW, standard cells 30.420 mW
    idle power: PASS (14.96%, limit 15%)
    four state: PASS, no unknown control output in 420 core cycles after reset
    scan shift: PASS, 32 chains in 1584 shifts
    check_lef: the abstract agrees with the GDS

The regional gates see core_clk 44.6 to 44.7 ps after the pin, two cells
deep. Setup at SS is +1.2 ps and the idle ratio passes by 0.04 points, so
the block is closed with little margin on both.

What failed or went unchecked
-----------------------------

- The first final database failed the sign-off on one corner spacing on M3
  (a held wire that the merge put back after the router had changed it) and
  on one clock pin's slew at TT (94.1 ps against 60, behind a route detour).
  The ECO route's take of changed held wires (ea42cc7) and the move of the
  clock pin (c22a5cc) mend them; the second rerun's final database passes.
- The core_clk insertion missed its limit by 0.04 ps (350.038 ps against
  350) on the first final database. The clock balance's trial of a shared
  delay stage (6464fb7) takes it to 349.1 ps, at the price of setup: +1.2 ps
  at SS on the signed-off database.
- The ECO route's 25 one-net markers of the router's checker stay in the
  database; the sign-off command's DRC and routing checks passed them.
- The ECO's steps after each mend were run by hand with the Makefile's
  commands on the databases already written, as told under ECO and in both
  reruns, so R24 is not one make signoff of a single commit. The stages up
  to the fill ran at the scripts of several commits, as listed under Build.
  A make of commit c22a5cc from the ECO on runs the same steps; it has not
  been run.
- The release run of the sign-off command (--release) has not been run on
  this database.
- The stage that moves clock pins acts only above 70 ps at SS. A pin between
  about 47 and 70 ps at SS can still read over 60 ps at TT, and only the
  sign-off command's clock check reads it.
