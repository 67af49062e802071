R18: the ECO in three sessions, and its route
=============================================

R18 runs the ECO stage on R17's filled database (5_3_fill.odb) and its
extracted parasitics, in the main build folder, with the scripts of commits
3a57eea and later::

    make final            # ECO only: the fill and its extraction are R17's

The stage now runs three sessions one after another:

- flow/eco.tcl repairs slew, capacitance, setup and hold in the functional
  mode, legalizes the new and resized cells with every other cell locked,
  notes the routed cells and nets and writes 6_1_eco.odb;
- flow/eco_shift.tcl repairs hold in the scan shift mode and writes
  6_2_eco.odb;
- flow/eco_route.tcl takes the wires off every changed net and routes, then
  fills and writes 6_final.odb.

OpenSTA holds one mode's constraints in a session. A trial that read the
shift constraints into the functional session as a second mode
(`read_sdc -mode shift`) stopped on the shift SDC's first port budget,
which the functional budget of the same port blocked, and the slack query
after it crashed OpenROAD (an assertion in
worst_slack_scene), so each mode has a session of its own.

Functional repair
-----------------

The repair found what R17's ECO attempt found::

    before eco ss: setup WNS -1.8 ps, TNS -5.4 ps; hold WNS 9.7 ps, TNS 0.0 ps
    before eco ff: setup WNS 214.9 ps, TNS 0.0 ps; hold WNS -0.7 ps, TNS -0.7 ps
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    after repair ss: setup WNS 0.3 ps, TNS 0.0 ps; hold WNS 9.7 ps, TNS 0.0 ps
    after repair ff: setup WNS 214.9 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps

Its figures before the repair equal the sign-off command's on R17 to the
tenth of a picosecond (func setup -1.794 ps at SS, func hold -0.707 ps at
FF), so the flow's extraction and the sign-off command's agree on these
paths. After the repair two pins stay over the slew limit on the repair's
own estimate (u_mover.g8134/A1 at 324.2 ps and u_mover.g7610/A at 323.0 ps,
against 320), although repair_design now keeps a 5% margin.

Shift-mode repair
-----------------

The first version of the shift session left scan_en free, as the tree
stage's shift session does, so that OpenSTA times the registers behind the
clock gates. It then read 132 hold misses at FF, down to -23.7 ps, where
the sign-off command had found 4 (R17). The worst of them ran from the port
scan_in[2]::

    0.0  210.7 ^ u_event_fifo.u_read_ptr_sync.sync_stage1[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.0  210.7 v input external delay
    ...
          -23.7   slack (VIOLATED)

The shift constraints hold scan_en at 1 while they are read, and OpenSTA
passes no clock edge through a clock gate whose SE pin is held, so the mean
clock arrival that the port budgets refer to is taken over the registers
outside the gates only: 210.7 ps here, while the gated registers, most of
the design, clock later (the two capture registers read here at 281.2 and
285.6 ps). Freed afterwards, scan_en brings the gated registers back, but
the port budgets keep the early reference, so port paths into gated
registers read up to about 75 ps too early. This session was stopped before its route, at 5 min into
the router's first pass.

With scan_en held at 1 the session found no miss at all (hold WNS +9.9 ps
at FF), because the synchronizer registers that fail are behind the
mover's gate and go untimed. The session now frees scan_en and leaves the
port paths to the sign-off command (`set_false_path -hold -from
[all_inputs]` in this session only). It then reads exactly the sign-off
command's misses, and repairs them with 4 hold buffers::

    before shift repair ff: shift setup WNS 6918.3 ps; hold WNS -7.1 ps, TNS -13.2 ps
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    after shift repair ff: shift setup WNS 6918.3 ps; hold WNS 4.0 ps, TNS 0.0 ps

The path, as read in this session at FF before the repair: the far
register d[1]_reg clocks at 209.0 ps through the far root mux and six group
delay stages, the core synchronizer at 285.6 ps through the mover's gate,
tap and leaf tree, and the data arrives 7.1 ps before the hold bound.

The tree stage's shift session (flow/shift_hold.tcl) reads the same
constraints in the same way, so its hold repair also sees the port paths
about 80 ps early, and the hold buffers that it adds on port inputs in
shift are likely more than the sign-off command needs. That stage has not
been changed in this run.

Route attempts
--------------

The cells and nets to route, in every attempt::

    eco: 50 new or changed cells, 99 nets on them
    eco: 509 nets to reroute, with the nets of 175 cells beside the changed ones

The nets of every cell within 1 um of a changed cell in the same row were
added after R17, whose route had stopped on a pin without an access point.
As in R17, the router does not route only those nets: its first passes
work over the whole die again, about 33 min each at 12 threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets taken off
     - Pass 0
     - Pass 1
     - Pass 2
   * - 1 (scan_en free in the shift session)
     - 509
     - stopped at 5 min
     -
     -
   * - 2
     - 509
     - 4,160 violations, 33 min 39 s, 39.1 GB
     - 1,483, 32 min 30 s, 40.5 GB
     - stopped: DRT-1231 on u_park_queue.t_slot[7][4]_reg/SE
   * - 3 (that pin's net added)
     - 510
     - 4,177, 32 min 15 s, 39.1 GB
     - 1,485, 32 min 58 s, 40.5 GB
     - stopped: DRT-1231 on u_remap_directory.sweep_set[4]_reg/SE
   * - 4 (every scan enable net added)
     - 510 and 626 scan enable nets
     - 12,567, 35 min 18 s, 40.0 GB
     - 2,518, 36 min 27 s, 41.0 GB
     - stopped at 90% (20 min): DRT-1231 on u_mover.wq_addr[0][27]_reg/SI

The pin that stopped attempt 2 is the one that stopped R17's ECO route, in
the same pass, and neither net had been touched by a repair. Both pins are
the SE pins of SDFHx1 scan flops on the scan enable tree::

    [ERROR DRT-1231] Pin u_park_queue.t_slot\[7\]\[4\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_remap_directory.sweep_set\[4\]_reg/SE does not have access point

The stage retries in the same session after such a stop. Attempt 3's retry
started with 25.6 GB still held by the stopped route (2.1 GB at the start of
a fresh session) and reached 40.7 GB within 9 min of its first pass. It was
stopped by hand, since a second route of about 2 h would have left no time
for a sign-off run, and the leaked memory could have exhausted the
machine's 47 GB in the second pass. A retry in a fresh session would be
safer; the stage has not been changed for that yet.

While attempt 4 ran, a comment in flow/eco_route.tcl was corrected (the
stops are R17's one and R18's two, on two different pins); the script's
commands are unchanged, and the stage's record of its inputs was renewed to
match, so that the corrected comment does not rerun the stage.

Attempt 4 takes the wires off all 626 nets that reach an SE pin, so that
the router connects every scan enable pin again from its guides. The
attempts' two pins are listed in flow/eco_access_pins.txt, whose nets are
routed again too.

Attempt 4 passed the points where attempts 2 and 3 had stopped, and then
stopped on a scan input pin instead::

    [ERROR DRT-1231] Pin u_mover.wq_addr\[0\]\[27\]_reg/SI does not have access point
    eco: route attempt 1 stopped on u_mover.wq_addr\[0\]\[27\]_reg/SI, net _09490_ loses its wires

Its retry in the same session began with 30.3 GB still held and was stopped
by hand: it could not have ended inside the session.

State
-----

No final database exists, and no sign-off run has judged an ECO result.
The figures of R17's sign-off run stand in signoff/pending.

Three stops on three different scan flop pins, none of them on a net that
the repair had touched, show that the router's third pass on a routed
database can leave any pin without an access point; taking the wires off
the nets of one class of pins only moves the stop. Two ways remain, and
neither has been run:

- route the ECO from guides with every wire taken off, which is a full route
  (2 h 37 min in R17, which met no DRT-1231) and costs the ECO's saving;
- avoid the post-route repair: R17's misses after the full route were small
  (1.8 ps setup, 0.7 ps hold, 7.1 ps shift hold at FF, 38 slew pins), so the
  repairs at global route can keep margins that cover them, including the
  ECO's shift-mode hold repair at FF, and the ECO then finds nothing to
  change and skips its route (the stage routes only when a net changed).

Clock report at the tree stage
------------------------------

With the ECO route stopped, the clock report (make clock_report's script)
ran on R16's tree database, 4_1_tree.odb in the main build folder, with
placement estimates::

    core_clk  all                  23555    14   9-15      266.0     306.8     335.3
    pass  core_clk_insertion       335.3 ps at most, limit 350
    pass  core_clk_skew            69.3 ps across every register and SRAM clock pin, limit 80

The same tree, routed and extracted, read 370.6 ps and 108.4 ps (R17): the
earliest register moved by 4 ps (266.0 to 262.2) and the latest by 35 ps.
Both misses therefore come from how some branches route, not from the tree
as built, and the estimate cannot show them.

Each register's core_clk arrival on R17's filled database, at SS, was then
read twice in one session, first on placement estimates and then on the
extracted SPEF. The arrivals grow by 10.8 ps on average, and by up to
67.5 ps behind one fine-grained gate of the request FIFO (u_request_fifo.g5279,
the R17 tail). On its clock path, the second group delay stage drives 15.1 fF
extracted against 3.9 fF estimated, since its wire to the gate goes round the
landing SRAM; the gate and the leaf buffer then see slow slews::

    cap extracted / estimated (fF), delay extracted / estimated (ps)
    clock_group_delay14636/Y (BUFx2)      15.1 /  3.9    47.9 / 26.2
    u_request_fifo.g5279/GCLK (ICGx4)      2.6 /  2.8    37.6 / 21.0
    clkbuf_2_2_0__43305_/Y (BUFx12f)      39.4 / 30.3    27.1 / 27.8
    clkbuf_leaf_10__43305_/Y (BUFx8)       5.2 /  5.3    48.0 / 31.0

The tail is therefore a group whose delay stages and gate stand on the two
sides of an SRAM. The other late groups have not been read one by one.

A tree-stage trial, not taken into the flow, kept the fine-grained gates
off every SRAM, its halo and hold strip (4 um round the SRAM) and every
blockage, walking each back along its line to the nearest free point. It
moved 80 gates. The request FIFO's gate of the R17 tail found no free point
between 0 and 80% of its reach and fell back to the mover's tap. The
estimated figures hardly moved (334.5 ps and 68.5 ps), as the estimate
does not see the detour. With its gate at the tap, that group's stages and
gate no longer stand across the SRAM. The routed effect of moving 80 gates
is unknown, and R14 and R16 showed that gate placement matters for
congestion.


Slew pins on extracted parasitics
---------------------------------

The same reading for R17's slew misses (filled database, SS, scan inputs
freed as in the repairs): placement estimates find none of the 38 pins
over, and the extracted SPEF finds them all. The worst is a two-pin net
from the mover to the near port across the centre of the die::

    Net mn_data[133]   driver u_mover.g5176/Y (INVx1) at (133, 64), load u_near_port.g1019/B at (77, 65)
     Wire capacitance: 9.8-9.8      (placement estimate)
     Wire capacitance: 30.7         (extracted)
    u_near_port.g1019/B                   320.000  435.987 -115.987 (VIOLATED)

Its routed wire holds three times the capacitance of its 56 um span, so it
runs far longer than the span, and the weak driver that the repairs left on
it (the estimate saw no miss) cannot drive it. The clock tail above shows
the same pattern. A repair that sees the routed length (the global route's
estimate, or the extracted SPEF in the ECO) is what catches these nets; how
far the global route's estimate falls short of the extracted one has not
been measured.

The global route stage's own report on R16's repaired guides (5_1_grt.log,
the database that R17 routed) already lists the worst of these pins, after
its repair and its 15% slew margin::

    after repair ss: setup WNS 16.2 ps, TNS 0.0 ps; hold WNS 17.3 ps, TNS 0.0 ps
    after repair ff: setup WNS 214.5 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps
    u_near_port.g1019/B                   320.00  388.66  -68.66 (VIOLATED)
    u_mover.g5176/Y                       320.00  355.76  -35.76 (VIOLATED)
    u_mover.g1457/A                       320.00  321.55   -1.55 (VIOLATED)
    u_mover.g230/A                        320.00  321.24   -1.24 (VIOLATED)

So the stage left four slew misses that its own estimate saw; its setup
and hold repairs run after the electrical repair, and nothing repairs slew
again after them. It also stopped short of its setup margin (16.2 of
20 ps) and hold margin (9.8 of 12 ps at FF), and the full route then lost
about 18 ps of setup and 10.5 ps of hold. A global route run again in a
session of its own on the same database (not the stage's incremental
routes) gave 4.3 fF for the clock stage above, against 15.1 fF extracted,
so the global route's estimate does not see that clock detour either.

A global route trial at 8 threads, not taken into the flow, ran the
electrical repair and the hold repair a second time inside the stage's
incremental round. Its second electrical repair found only one slew miss
(RSZ-0034), yet the stage's report after the round showed the same four
pins at the same slews, and setup at SS fell from 16.2 to 10.3 ps. The
repairs inside a round most likely read the changed nets before the round
routes them, so a repair that is to see their guides would need a round of
its own. A second trial (8 threads, not taken into the flow) added a round of its
own after the first: global_route -start_incremental, repair_design with
the same margins, detailed_placement, -end_incremental. That round found 5
slew misses on the first round's guides and inserted 8 buffers in 5 nets,
and the stage's report then lists no slew miss, with setup (+16.2 ps at
SS) and hold (+9.8 ps at FF) as before::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
    after repair ss: setup WNS 16.2 ps, TNS 0.0 ps; hold WNS 17.3 ps, TNS 0.0 ps
    after repair ff: setup WNS 214.5 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps

Its routed effect is unknown.
