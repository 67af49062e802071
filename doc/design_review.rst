=============
Design review
=============

The plan was reviewed before design work started, by working concrete cases
through it and recomputing its budgets. Each row is a fault with its failing
case, the fix as it stands in *Lugano-MIG specification*, the test or run that
covers it, and the result of that test or run. Rows R1 to R12 come from the
first review, S1 to S6 from a second review of the plan, I1 to I3 from the
layout runs, and G1 and G2 from simulations of traffic at the end of the
regional gates' hold time.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A request reads its arrival bit clear, then stalls in D4 or reaches D3
       just after the mover has read the line's tracker. The line lands and its
       bit is set, and the request parks on a tracker that is never served
       again. It never completes and the slot never frees.
     - high
     - D4 sees a landed mark, held in flops from the start of service until
       the bit is set. D3 and D4 follow every bit set and every tracker open
       and close while they hold a request. Trackers stay open until the bit
       is set.
     - pipeline model. Runs landing (requests from 9 cycles before to 13
       after the last landing beat of a line, on three migrating pages and a
       plain miss) and tables (all 32 trackers busy).
     - passes
   * - R2
     - A demand fetch and the stream fetch of one line land 2.5 ns apart. The
       second landing overwrites a parked write already acknowledged, and the
       line counts twice towards completion.
     - high
     - A line is fetched at most once per migration. Every fetch owns a tracker
       that stays open until the bit is set, and misses attach to it. The
       mover's page vector and tracker check make the stream skip such lines.
       Completion counts bit sets.
     - message model. Run ordering (race sweep of a demand fetch against the
       stream).
     - passes
   * - R3
     - A MemWr accepted a few cycles after PROMOTE P reads the tables before
       they are written, misses and goes to the far tier after the mover has
       fetched its line. A reused slot's old bitmap word can also serve a line
       never copied.
     - high
     - PROMOTE holds new lookups, drains the pipeline, writes the directory,
       clears the bitmap word and writes the CAM, then releases. The stream
       starts only after.
     - pipeline model. Run ordering (the ten cycles around PROMOTE, slot and
       frame reuse).
     - passes
   * - R4
     - A write hit holds its entry for seven cycles, so eight entries leave no
       margin at one write per cycle. Eight parked writes take all entries and
       block M2S, hits included, until a line lands.
     - medium
     - 16 entries, with parked and far writes capped at 8. A parked write
       starts a demand fetch. The hit burst alternates reads and writes.
     - run workload (hit_burst_cycles). Run tables (eight parked writes, then
       64 hits).
     - passes
   * - R5
     - A lone read to a resident page issues its near request, and the
       directory and host regions close before the near data returns, so the
       read never completes. With s2m_ready low for over 16 cycles, the host
       region closes with a beat offered and repeats it.
     - high
     - Pending work keeps a region awake: outstanding near reads, a waiting S2M
       beat, parked entries, active slots, outstanding far requests.
     - run stalls (s2m_ready low for 150 cycles). Idle window of the workload
       run.
     - passes
   * - R6
     - A far reset alone clears only the far half of each async FIFO. The far
       side replays served requests, old writes among them, and the core pops
       phantom landing events.
     - high
     - Either reset clears both halves of both FIFOs, neither side pushes until
       both are out of reset, and far write data stays in the write buffer
       until its write-accepted event.
     - run far_reset (far reads and writes outstanding, a miss in the first
       cycle after, regions asleep)
     - passes
   * - R7
     - After a core reset alone the far tier still answers old reads. A new
       PROMOTE reuses their landing lines, and stale data is copied into the
       new page's frame.
     - high
     - The far side counts outstanding reads (cleared only by far_rst_n),
       discards beats and takes no request until the count is zero, and
       reports the drain in the status line.
     - run core_reset (20 far reads held, PROMOTE in the first cycle after the
       sweep)
     - passes
   * - R8
     - A reset asserted between two edges reaches the registered reset one
       edge later, so the ports accept for two more edges and lose the
       transfers. A sleeping region's registers see no edge during reset.
     - medium
     - Port valid and ready are gated by the asynchronously asserted
       synchronizer output. The regional gates are forced open during reset.
     - handshake check in every cycle of every run. Resets with the regions
       asleep in core_reset and far_reset.
     - passes
   * - R9
     - Four landing macros stacked in one column are 112 um tall, but only 108
       um remain above the host band.
     - high
     - Landing buffer in two columns of two, 56 um tall, both facing a central
       channel.
     - placement run R02 and the floorplan check (macro placement and
       orientation)
     - passes, with two facing columns in the east
   * - R10
     - Ingress and the write buffer need 93% of half the host band before tree
       and repair growth.
     - high
     - Ingress and the write buffer get about 45 um of height in the
       south-west. Each region is sized from its own synthesized area near 60%
       local density.
     - placement run R02 (density per region) and the floorplan check
     - passes, with the host region at 63% local density against a limit of
       70%. The write buffer at 16 entries takes about 75 um of height, so the
       directory sits at the north edge.
   * - R11
     - The ungated always-on branch has no trunk and clocks 170 to 200 ps
       early, so skew reaches about 180 ps against 80 and the m2s_valid register
       misses the 30 ps port-register window.
     - high
     - The always-on branch gets a delay trunk matched to the region taps.
     - clock runs R04 and R05 (insertion and skew per region, always-on
       branch included), and the clock report of R10 on extracted
       parasitics
     - passes for the always-on branch, at 309.1 ps mean against 282.1 to
       306.3 ps for the regions (run R10's filled database, extracted). On
       R21's final database the branch reads 311.2 ps mean, and skew over
       all core_clk registers and SRAM clock pins is 76.1 ps against 80.
   * - R12
     - An outline sized at 53% from the area before the scan swap reads 56.6%
       once the scan flops are in.
     - medium
     - The outline is sized for 53% with scan flops in, measured at the
       floorplan.
     - floorplan check (utilization) in placement run R02
     - passes at 53.4% on the floorplan, scan flops included
   * - S1
     - A far write gets its Cmp while an earlier miss read of the same line is
       still open. A later read attaches to that read and returns the old
       data, and a PROMOTE during the fetch makes the loss permanent.
     - high
     - A far write waits in D4 while its line has an open tracker, so later
       reads fetch after it. PROMOTE waits until no plain tracker is open.
     - pipeline model. Run ordering (far write against an open tracker).
     - passes
   * - S2
     - A line of a page still waiting in the mover queue is demand-fetched,
       lands and takes a host write. When the page starts streaming, nothing
       marks the line, so it is fetched again, the write is overwritten and
       the line counts twice.
     - high
     - At page start the mover loads its vector from the slot's bitmap word
       and ORs in later arrivals and opens. Before each stream open it checks
       the line for an open tracker.
     - message model. Run ordering (queued pages with 1, 4, 9, 63 and 64
       lines arrived by demand).
     - passes
   * - S3
     - PROMOTE of a page that is already resident passes the slot and way
       checks, creates a second way with the same tag and copies stale far
       data into the new frame. A repeat during migration gives two CAM hits.
     - high
     - After the drain PROMOTE is refused with code 5 for a migrating page and
       code 6 for a mapped one, checked before codes 4 and 3.
     - run errors (every error code, PROMOTE of resident and migrating
       pages)
     - passes
   * - S4
     - A core reset between the two beats of a far write clears beat 1 from
       the FIFO. The far tier, which is not reset, takes the next request as
       that beat, so the old line gets wrong data and the new request is
       lost.
     - high
     - The far port offers a write only when both beats are in far-side
       registers that a core reset leaves alone, and it finishes any request
       it has begun to offer.
     - run core_reset (beat 0 of a far write taken)
     - passes
   * - S5
     - Nothing said that a tier's controller resets with its domain. After a
       far reset a late response to a cancelled read can arrive on a reused
       tag and be taken as another line's data. Near reads outstanding at a
       core reset have the same gap.
     - high
     - Each tier's controller shares its domain's reset and returns nothing
       for earlier requests, as *Lugano-MIG interface* states. Far beats are
       ignored during a far reset.
     - runs far_reset and core_reset
     - passes
   * - S6
     - The directory region can close while a near write waits for
       near_req_ready. The write is then taken again each cycle from the
       unclocked register and no Cmp is sent.
     - high
     - dir_busy includes every valid lookup stage and every near request
       waiting for near_req_ready, mover writes included.
     - run stalls (near_req_ready low for 110 cycles after a lone write and
       a lone read)
     - passes
   * - G1
     - With one enable per region, the host gate can close while the
       directory region stays clocked. A message accepted on the last edge
       that the host gate passes sits in stage I while the host gate blocks
       the next edge, D0 takes it on that edge, and takes it again when the
       host gate opens. The message gets two responses and two near or far
       requests, and a doubled MemWr frees its write buffer entry twice, so a
       later write can carry another write's bytes.
     - high
     - The four gates share one enable, so every transfer between two
       regions falls on an edge that both regions see.
     - run stalls (a MemWr and a MemRd, each to an unmapped and to a resident
       line, accepted on the last edge before the gates close)
     - passes. With one enable per region each of the four messages is
       answered twice.
   * - G2
     - With one enable per region, a hit write that waits in D4 behind a full
       near port for 15 cycles or more outlasts the host region's hold. The
       write buffer free that D4 sends when it hands the write over falls on
       an edge that the host gate blocks, and the entry is never freed.
       Repeated stalls shut M2S for good.
     - high
     - As G1.
     - run stalls (a hit write held in D4 for 2 to 49 cycles, and after each
       round the number of MemWr that M2S takes while both memory ports
       stall)
     - passes, 18 MemWr after every round. With one enable per region the
       number falls from 18 to 0.
   * - I1
     - In shift, scan_clk reaches the far root mux at the east edge through
       about 200 um of wire and repair buffers, so the far registers clock 81
       ps (estimate) to 127 ps (extracted) after the core registers. Every
       core-to-far path then misses hold in shift, the synchronizer inputs
       first.
     - high
     - The core mux's scan input gets delay stages until both sets of
       registers clock together in shift, and the flow's shift session times
       hold with scan_en free.
     - the shift stage of run R15 (estimates), sign-off in shift on R17's
       routed database, the ECO's shift session of run R18, and the sign-off
       run of R21
     - closed. In R17 shift hold passes at SS and misses by 7.1 ps at FF on 4
       synchronizer inputs in the mover region, which clock 77 ps after the
       far registers at FF. The ECO's shift session of R18 finds the same 4
       misses on the flow's extraction and repairs them with 4 hold buffers.
       The same happened in R21 (-8.0 ps, 4 buffers), and on R21's final
       database the sign-off command reads +2.3 ps of hold at FF in shift.
   * - I2
     - The router's first pass leaves about 40,000 violations, most on M2 to
       M4, and the route does not converge. The densest markers sit where
       the trunk script gathers a region's fine-grained clock gates and their
       delay stages beside its tap.
     - high
     - Every cell keeps a free site on each side (5% fewer violations in
       R15). The gates are placed farther out towards their registers, and
       the global route keeps more of M2 to M4 in reserve.
     - first routing passes of runs R14, R15 and R16, and the full route of
       R17
     - closed. R17 has 31,529 violations after the first pass and 0 after
       eight passes in 2 h 37 min, and the sign-off routing, DRC and LVS
       checks pass.
   * - I3
     - core_clk meets its limits on placement estimates and misses them once
       routed (R17: 370.6 ps insertion, 108.4 ps skew). The latest registers
       sit behind a fine-grained gate whose delay stages were legalized on
       the other side of the landing SRAM, and their wire runs round it
       (15.1 fF extracted against 3.9 estimated, +67.5 ps).
     - high
     - Taps and moved gates are placed clear of every SRAM with its halo
       and of hard blockages. After the ECO's route, clock cells are swapped
       between LVT and SLVT of the same size to balance what is left.
     - clock report on the routed databases of R17, R19, R20 and R21
     - closed. R21 reads 352.6 ps and 89.9 ps after the ECO's route, and
       343.6 ps and 76.1 ps on the final database after 18 swaps.

The test runs named above belong to the top-level testbench. It has the runs
workload, ordering, landing, core_reset, far_reset, stalls, tables and errors,
and four random runs with their own seeds, three of them with resets. All of
them pass on the current RTL, and the workload figures are given in
*Lugano-MIG specification*, section Verification. The sign-off bench check
passes all 17 items on the testbench with the seed 7 run included. In R21's
sign-off run, with all 12 runs, coverage was 98.9% of lines and 98.8% of
branches, and the testbench caught 28 of 30 mutants over all modules and 19
of 20 in control logic. Both protocol
models pass, and their results are in *Protocol models*.
