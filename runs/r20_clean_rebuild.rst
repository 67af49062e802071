R20: a rebuild from an empty build folder with the clock keep-outs, and the ECO by swaps
=======================================================================================

The build folder of R17 to R19 was gone, so R20 rebuilt the design from an
empty build folder on this machine, with the flow scripts of commit 435d416 up
to the fill, and the ECO scripts of commit a68dd78 (4995f46 changed their
comments only)::

    make place
    make build/lugano_mig/5_3_fill.spef     # tree, global route, route, fill, extraction
    make signoff SIGNOFF="signoff run signoff/lugano_mig.toml --record"

Two changes came from R18's reading of the clock tail. The trunk script sets
every tap and moved fine-grained gate down clear of the SRAMs with their
halos and of the hard blockages, and global route repairs slew once more in
a round of its own. A first tree with a wider keep-out (soft blockages
included) walked 107 gates all the way back to their taps, since three taps
stood on keep-outs themselves; that run was stopped in the tree stage. In the
run that went on, three taps moved straight out of the SRAM halos::

    clock trunk: slot   tap moved off an SRAM or blockage to (104.2, 118.3)
    clock trunk: mover  tap moved off an SRAM or blockage to (166.4, 68.1)
    clock trunk: dir    tap moved off an SRAM or blockage to (104.2, 124.2)
    clock trunk: 97 gates moved along their line, clear of the SRAMs and blockages

Stage times, 4 threads up to global route and 12 in detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to legalized placement (3_place.odb)
     - 12 min 33 s
   * - clock trees (4_1_tree.odb)
     - 6 min 19 s
   * - scan reorder, repair in func, hold repair in shift (4_cts.odb)
     - 8 min 35 s
   * - global route with two repair rounds (5_1_grt.odb)
     - 15 min 0 s
   * - detailed route (5_2_route.odb)
     - 2 h 32 min 4 s
   * - fill and extraction
     - about 2 min

Clock tree and global route
---------------------------

On placement estimates the tree reads as R16's did (make clock_report's
script on 4_1_tree.odb): core_clk 265.8 to 336.1 ps, skew 70.3 ps; far_clk
278.9 ps and 31.4 ps. The regional gates see core_clk 45.4 to 45.5 ps after
the pin.

Global route ended 1.8 ps short of setup at SS, where R17's ended 16.2 ps
over::

    after repair ss: setup WNS -1.8 ps, TNS -2.3 ps; hold WNS 25.5 ps, TNS 0.0 ps
    after repair ff: setup WNS 214.2 ps, TNS 0.0 ps; hold WNS 7.1 ps, TNS 0.0 ps

The worst path runs from a mover register that clocks at 343.9 ps to the
read address of park entry SRAM 1, whose clock pin sees 277.4 ps: 66 ps of
skew against the path, through 21 cells, two thirds of them LVT. The second round
found one slew miss on the first round's guides and inserted 2 buffers.

Route
-----

The router converged to zero violations in 2 h 32 min at 12 threads, with a
peak of 39.2 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 27:44:06, elapsed time = 02:32:04, memory = 34294.77 (MB), peak = 39210.23 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R19 violations
     - R20 violations
     - R20 time
     - R20 peak (GB)
   * - 0
     - 31,899
     - 31,416
     - 33 min 54 s
     - 35.3
   * - 1
     - 3,157
     - 3,161
     - 56 min 12 s
     - 39.2
   * - 2
     - 1,868
     - 2,002
     - 35 min 40 s
     - 39.2
   * - 3
     - 60
     - 49
     - 16 min 41 s
     - 39.2
   * - 4 to 6
     - 3, 3, 0
     - 6, 6, 0
     - 9 min 31 s
     - 39.2

Wire length is 986,749 um.

.. image:: r20_clean_rebuild.png
   :width: 700

Filled database (5_3_fill.odb), cells coloured by unit: write buffer blue,
park queue green, mover purple, request FIFO orange, slot table brown, near
port pink, host egress grey, far port teal, remap directory salmon, host
ingress light blue, command unit light pink, event FIFO lime, landing buffer
yellow, clock control dark green, and tree, repair and hold cells red. The
SRAMs are the dark grey blocks: the directory banks in the north-west, the
bitmap and park entries in the centre column, and the landing buffer in two
columns in the east.

Clock on the routed database
----------------------------

The clock report on the filled database and its extraction, at SS::

    core_clk  host path            12085     0   9-11      262.5     308.7     334.6
    core_clk  directory             2508     4  10-11      262.6     296.0     339.0
    core_clk  slots and parking     4106     6  11-12      264.6     291.6     336.6
    core_clk  mover and landing     4828     4  10-13      273.1     308.3     354.6
    core_clk  always-on cluster       28     0  15-15      309.5     311.4     318.5
    FAIL  core_clk_insertion       354.6 ps at most, limit 350
    FAIL  core_clk_skew            92.1 ps across every register and SRAM clock pin, limit 80
    pass  far_clk_insertion        266.3 ps at most, limit 350
    pass  far_clk_skew             40.2 ps across every register and SRAM clock pin, limit 80

.. list-table::
   :header-rows: 1

   * - core_clk, routed and extracted
     - R17
     - R20
   * - latest sink
     - 370.6 ps
     - 354.6 ps
   * - earliest sink
     - 262.2 ps
     - 262.5 ps
   * - skew
     - 108.4 ps
     - 92.1 ps

The keep-outs took 16 ps off the tail, and both limits are still missed.
The routed tree grows about 18 ps at its latest sink over the placement
estimate (336.1 to 354.6 ps), where R17's grew 35 ps.

ECO
---

The ECO now repairs setup by threshold-voltage swaps first and buffers only
when the swaps leave a miss. Its first version called ``repair_timing
-sequence vt_swap``, which crashed OpenROAD on the routed database at the
first swap, in the global router's callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

A plain swapMaster in a session without the resizer went through, so the
session now swaps by its own loop: every LVT cell on a path short of 2 ps
goes to SLVT, a round at a time, with hold at FF held where it was. One
round of 158 swaps took setup from -25.2 to +2.8 ps::

    before eco ss: setup WNS -25.2 ps, TNS -184.4 ps; hold WNS 16.8 ps, TNS 0.0 ps
    before eco ff: setup WNS 220.5 ps, TNS 0.0 ps; hold WNS 4.2 ps, TNS 0.0 ps
    eco: setup swap round 0, 158 cells to SLVT, setup 2.8 ps
    eco: 6 drivers of slew misses to SLVT
    eco: after the swaps setup 2.8 ps, hold 4.2 ps, 51 electrical misses, repair follows

Only 6 of the drivers of the slew misses were LVT, and 51 slew and
capacitance misses remained (counted with the scan inputs freed), so the
buffering repair ran and the design is routed again from its guides, as in
R19::

    [INFO RSZ-0038] Inserted 22 buffers in 25 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO RSZ-0038] Inserted 26 buffers in 43 nets.
    after repair ss: setup WNS 7.7 ps, TNS 0.0 ps; hold WNS 28.6 ps, TNS 0.0 ps
    after repair ff: setup WNS 220.5 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps

The shift session found R18's four synchronizer misses again (-8.0 ps at
FF) and repaired them with 4 hold buffers. In all, 165 cells were swapped in
place and 62 are new or changed.

The worst slew misses before the ECO sit on nets of the clock control's
always-on logic (u_clock_control.g61/A and four pins beside it at 356.5 ps
against 320) and on the mover's and park queue's wide nets. The global route
stage's estimate left none of them over its 15% margin, so the routed wires
are longer than their guides by more than that margin.

Slew misses after the route
---------------------------

The functional constraints leave 11 nets over the slew limit on the filled
database. Read again on the global route database with its own estimate,
none of them was over the stage's 15% margin (272 ps), so the routed wires
carry 25 to 60% more slew than their guides promised:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Fanout
     - Pin span (um)
     - Global route estimate (ps)
     - Extracted (ps)
   * - _00001_
     - SDFHx1 (clock control)
     - 6
     - 94
     - 256.7
     - 356.5
   * - net9777
     - BUFx2
     - 3
     - 129
     - 271.4
     - 356.1
   * - _00008_
     - SDFHx1 (clock control)
     - 5
     - 97
     - 251.8
     - 341.3
   * - net9569
     - BUFx2
     - 3
     - 104
     - 248.8
     - 340.3
   * - _00019_
     - SDFHx1 (clock control)
     - 5
     - 90
     - 219.9
     - 336.2
   * - net9541
     - BUFx5
     - 3
     - 133
     - 252.0
     - 333.4
   * - net9670
     - BUFx2
     - 3
     - 132
     - 258.8
     - 331.1
   * - _00006_
     - SDFHx1 (clock control)
     - 5
     - 97
     - 249.7
     - 327.0
   * - rq_push_data[259]
     - AO21x1
     - 8
     - 48
     - 266.1
     - 323.6
   * - _00011_
     - SDFHx1 (clock control)
     - 3
     - 90
     - 200.1
     - 322.8
   * - u_mover.wb_rd_byte_en[13]
     - INVx2
     - 3
     - 127
     - 266.9
     - 322.0

Over every input pin whose rising slew reads more than 150 ps in both readings (32,754 pins),
the extracted slew is 1.00 times the global route's estimate at the median,
1.12 at the 90th percentile, 1.31 at the 99th and 1.74 at most, so the
estimate is fair on the whole and misses a tail of detoured nets. Of the 41
input pins whose rising slew is over 320 ps extracted, a margin of 25% at global route (240 ps)
would have caught 34 at the price of 351 pins to repair, and only a margin
of 40% (192 ps) catches all 41, at 4,636 pins.

Five of the 11 nets are outputs of always-on registers that the trunk script
pulls into the root cluster, 90 to 97 um from their loads, and the rest are long
nets behind small buffers whose guides run about twice their pin span. A
route of the ECO can be avoided only when the global route stage leaves
these nets with room, through a larger slew margin on long nets, an
estimate closer to the extraction, or stronger drivers at the cluster. None
of these has been tried.

Clock balance tried on the filled database
------------------------------------------

While the ECO's route ran, the clock balance (flow/eco_clock.tcl of commit
4995f46) was run in a folder of its own on the filled database and its
extraction, as if they were the ECO's route. Its database was not used
further::

    eco clock: before, core_clk sinks at 262.5 to 354.6 ps, skew 92.1 ps, setup WNS -25.2 ps
    eco clock: late round 0, 1 cells swapped, core_clk sinks at 262.5 to 350.5 ps, skew 88.0 ps, setup WNS -25.2 ps
    eco clock: early round 0, 48 cells swapped, core_clk sinks at 265.1 to 350.5 ps, skew 85.4 ps, setup WNS -25.2 ps
    eco clock: early round 1, 19 cells swapped, core_clk sinks at 268.1 to 350.5 ps, skew 82.3 ps, setup WNS -25.2 ps
    eco clock: early round 2, 8 cells swapped, core_clk sinks at 273.5 to 350.5 ps, skew 77.0 ps, setup WNS -25.2 ps
    eco clock: late round 0, 1 cells swapped, core_clk sinks at 273.5 to 345.6 ps, skew 72.1 ps, setup WNS -25.2 ps
    eco clock: 77 cells swapped

With 77 swaps in 1 min 40 s the tree meets both limits on this extraction
(345.6 ps and 72.1 ps). The late side needed only two LVT delay stages above
the latest sinks, and the early side slowed 75 leaf and branch buffers. Hold
was not read in this trial.

The hold swaps were tried after it in the same folder. In the functional
mode they found nothing to mend (hold +4.2 ps at FF). In the shift mode the
first version, which only slowed launching clocks, took the four
synchronizer misses from -8.0 to -2.9 ps with 5 swaps and then ran out of
cells. Capturing registers now also get an LVT clock cell above them swapped
to SLVT, and the shift session then took hold to +0.4 ps with 6 swaps (four
far_clk buffers to LVT, two group delay stages of the mover to SLVT). A
functional session after it read hold +3.0 ps at FF and made no swap, so the
flow now reads and mends the functional mode once more after the shift
swaps. The ECO of this run was started before these two changes. Its make
runs the recipe that it read at the start, with a functional and a shift
session, and the shift session writes 6_final.odb, as the script does when
make gives it no stages.

The ECO's route, lost at its end
--------------------------------

The ECO's route of every net from its guides converged as R19's did, to
zero violations in 2 h 22 min (passes 0 to 6: 31,033, 3,335, 1,798, 32, 8,
8, 0, peak 39.8 GB). The session then stopped before it wrote its database::

    [INFO DRT-0267] cpu time = 26:19:17, elapsed time = 02:22:30, memory = 34447.93 (MB), peak = 39767.80 (MB)
    [INFO DRT-0180] Post processing.
    [ERROR STA-0341] incomplete command at end of file.

The cause was our own: the header comment of flow/eco_route.tcl was
shortened (commit 4995f46) while this session was running it, and OpenROAD
reads a script as it runs it, so the rest of the file was read at a shifted
offset. No 6_3_route.odb was written, and nothing after the route ran: no
clock balance, hold swaps, GDS, views or sign-off run on a final database in
R20. A script that a running stage uses is not to be edited, comments
included, until that stage has ended.

Checks of the new ECO scripts
-----------------------------

Before this run the scripts were tried on the tree database, with a SPEF
written from placement estimates. The swap-first functional session took
setup from -10.4 to +2.0 ps with 37 swaps (by repair_timing, before its crash
on the routed database was known) and needed no repair. The clock balance
took the spread from 70.3 to 58.8 ps with 5 swaps against targets tightened
to 330 and 60 ps. The hold swaps made 2 swaps on that database's
unrepaired hold. A copy of the clock balance whose LVT-to-SLVT mapping named
a cell of another size stopped as it should::

    [ERROR FLW-0503] eco clock: BUFx4_ASAP7_75t_SL differs from BUFx2_ASAP7_75t_L in size or pins
