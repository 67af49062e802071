=============
Design review
=============

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Each row below is a fault shown with a failing
case, together with the fix now in *Lugano-MIG specification* and the test or
run that covers it. Rows R1 to R12 come from the first review and rows S1 to S6
from a second pass over the plan. The result column records the outcome of the
covering test or run.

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
     - Landed marks in flops from tracker read to bit set, seen by D3 and D4.
       Bit, mark and tracker are checked again in the cycle a request parks.
       Trackers stay open until the bit is set.
     - pipeline model with the D4 stall. Directed test of a read and a write
       arriving in each cycle of the landing window. Test with all trackers
       busy.
     - not run yet
   * - R2
     - A demand fetch and the stream fetch of one line land 2.5 ns apart. The
       second landing overwrites a parked write already acknowledged, and the
       line counts twice towards completion.
     - high
     - A line is fetched at most once per migration. Every fetch owns a tracker
       that stays open until the bit is set, misses attach to it, and the
       mover's page vector makes the stream skip such lines. Completion counts
       bit sets.
     - message model. Directed test of a demand fetch racing the stream on one
       line with a parked write.
     - not run yet
   * - R3
     - A MemWr accepted a few cycles after PROMOTE P reads the tables before
       they are written, misses and goes to the far tier after the mover has
       fetched its line. A reused slot's old bitmap word can also serve a line
       never copied.
     - high
     - PROMOTE holds new lookups, drains the pipeline, clears the bitmap word,
       writes CAM and directory, then releases. The stream starts only after.
     - pipeline model with PROMOTE. Directed test of reads and writes to P in
       each of the ten cycles after PROMOTE P, and of slot reuse.
     - not run yet
   * - R4
     - A write hit holds its entry for seven cycles, so eight entries leave no
       margin at one write per cycle. Eight parked writes take all entries and
       block M2S, hits included, until a line lands.
     - medium
     - 16 entries, parked and far writes capped at 8, parked writes start a
       demand fetch. The hit burst alternates reads and writes.
     - workload figure hit_burst_cycles. Test with eight parked writes
       followed by hits.
     - not run yet
   * - R5
     - A lone read to a resident page issues its near request, and the
       directory and host regions close before the near data returns, so the
       read never completes. With s2m_ready low for over 16 cycles, the host
       region closes with a beat offered and repeats it.
     - high
     - Pending work keeps a region awake: outstanding near reads, a waiting S2M
       beat, parked entries, active slots, outstanding far requests.
     - single read after an idle spell with a long near latency. s2m_ready low
       for 100 cycles. Gating assertions in the testbench.
     - not run yet
   * - R6
     - A far reset alone clears only the far half of each async FIFO. The far
       side replays served requests, old writes among them, and the core pops
       phantom landing events.
     - high
     - Either reset clears both halves of both FIFOs, neither side pushes until
       both are out of reset, and far write data stays in the write buffer
       until its write-accepted event.
     - far reset alone in mid-traffic with far reads and writes outstanding,
       then an access in the first cycle after it ends
     - not run yet
   * - R7
     - After a core reset alone the far tier still answers old reads. A new
       PROMOTE reuses their landing lines, and stale data is copied into the
       new page's frame.
     - high
     - The far side counts outstanding reads (cleared only by far_rst_n),
       discards beats and takes no request until the count is zero, and
       reports the drain in the status line.
     - core reset alone with 20 far reads outstanding, then PROMOTE in the
       first cycle after the sweep
     - not run yet
   * - R8
     - A reset asserted between two edges reaches the registered reset one
       edge later, so the ports accept for two more edges and lose the
       transfers. A sleeping region's registers see no edge during reset.
     - medium
     - Port valid and ready are gated by the asynchronously asserted
       synchronizer output. The regional gates are forced open during reset.
     - testbench assertion that no handshake completes while a domain's reset
       is low, for each reset, also with regions asleep
     - not run yet
   * - R9
     - Four landing macros stacked in one column are 112 um tall, but only 108
       um remain above the host band.
     - high
     - Landing buffer in two columns of two, 56 um tall, both facing a central
       channel.
     - floorplan run and the floorplan check (macro placement and orientation)
     - not run yet
   * - R10
     - Ingress and the write buffer need 93% of half the host band before tree
       and repair growth.
     - high
     - Ingress and the write buffer get about 45 um of height in the
       south-west. Each region is sized from its own synthesized area near 60%
       local density.
     - placement run with per-region density from the placed design, and the
       floorplan check
     - not run yet
   * - R11
     - The ungated always-on branch has no trunk and clocks 170 to 200 ps
       early, so skew reaches about 180 ps against 80 and the m2s_valid register
       misses the 30 ps port-register window.
     - high
     - The always-on branch gets a delay trunk matched to the region taps.
     - clock tree run and the insertion and skew report per region,
       always-on branch included
     - not run yet
   * - R12
     - An outline sized at 53% from the area before the scan swap reads 56.6%
       once the scan flops are in.
     - medium
     - The outline is sized for 53% with scan flops in, measured at the
       floorplan.
     - utilization figure of the floorplan check
     - not run yet
   * - S1
     - A far write gets its Cmp while an earlier miss read of the same line is
       still open. A later read attaches to that read and returns the old
       data, and a PROMOTE during the fetch makes the loss permanent.
     - high
     - A far write waits in D4 while its line has an open tracker, so later
       reads fetch after it. PROMOTE waits until no plain tracker is open.
     - directed test of a miss read followed by a write and a read of the same
       line during the fetch, with and without a PROMOTE of the page. Pipeline
       model.
     - not run yet
   * - S2
     - A line of a page still waiting in the mover queue is demand-fetched,
       lands and takes a host write. When the page starts streaming, nothing
       marks the line, so it is fetched again, the write is overwritten and
       the line counts twice.
     - high
     - At page start the mover loads its vector from the slot's bitmap word
       and open trackers, and ORs in trackers that open during the load.
     - message model with a second page in the mover queue. Directed test of
       two promoted pages with a demand fetch and a write on the second.
     - not run yet
   * - S3
     - PROMOTE of a page that is already resident passes the slot and way
       checks, creates a second way with the same tag and copies stale far
       data into the new frame. A repeat during migration gives two CAM hits.
     - high
     - After the drain PROMOTE is refused with code 5 for a migrating page and
       code 6 for a mapped one, checked before codes 4 and 3.
     - directed test of PROMOTE on a resident page and on a migrating page,
       with the data read back afterwards
     - not run yet
   * - S4
     - A core reset between the two beats of a far write clears beat 1 from
       the FIFO. The far tier, which is not reset, takes the next request as
       that beat, so the old line gets wrong data and the new request is
       lost.
     - high
     - The far port offers a write only when both beats are in far-side
       registers that a core reset leaves alone, and it finishes any request
       it has begun to offer.
     - core reset asserted in each far cycle of a far write, then a far read in
       the first cycle after the sweep
     - not run yet
   * - S5
     - Nothing said that a tier's controller resets with its domain. After a
       far reset a late response to a cancelled read can arrive on a reused
       tag and be taken as another line's data. Near reads outstanding at a
       core reset have the same gap.
     - high
     - Each tier's controller shares its domain's reset and returns nothing
       for earlier requests, as *Lugano-MIG interface* states. Far beats are
       ignored during a far reset.
     - far reset alone with reads outstanding, tags reused after the reissue
       and data checked. Core reset with near reads outstanding and no stale
       MemData afterwards.
     - not run yet
   * - S6
     - The directory region can close while a near write waits for
       near_req_ready. The write is then taken again each cycle from the
       unclocked register and no Cmp is sent.
     - high
     - dir_busy includes every valid lookup stage and every near request
       waiting for near_req_ready, mover writes included.
     - one write hit with near_req_ready low for 100 cycles. Gating assertions
       in the testbench.
     - not run yet
