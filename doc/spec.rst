========================
Lugano-MIG specification
========================

Lugano-MIG is the page migration engine of a CXL tiered memory expander. It
sits between the x16 host port and the two memory tiers, and all host accesses
pass through it. A page lives in the far tier (DDR4) until firmware promotes
it to the near tier (DDR5). The engine remaps a promoted page at once and copies
it afterwards. Host reads of lines that have not arrived yet are fetched from
the far tier on demand, and the mover streams the rest of the page in the
background.

The block is built flat in ASAP7 at 1.0 GHz, with about 50,000 instances and 11
SRAMs. Ports, message encodings and the outcome wherever two requests meet are
given in *Lugano-MIG interface*.

.. list-table:: Units, by clock region (instances are first estimates at 64 slots)
   :header-rows: 1
   :widths: 14 18 52 10

   * - Region
     - Unit
     - Contents
     - Instances
   * - always on
     - clock_control
     - scan clock muxes, four regional gates on one enable register, wake
       register, reset synchronizers
     - 600
   * - host path
     - host_ingress
     - M2S register, opcode decode
     - 1,500
   * - host path
     - write_buffer
     - 16 entries of 512 data and 64 enable bits, shared read port
     - 14,500
   * - host path
     - host_egress
     - S2M arbiter over four channels, 512-bit response mux, skid register
     - 4,500
   * - host path
     - command_unit
     - CfgRd and CfgWr, status line and counters
     - 2,000
   * - directory
     - remap_directory
     - four directory banks, lookup pipeline D0 to D4 with the bit bypass and
       recheck, PROMOTE and UNMAP sequencing, reset sweep
     - 4,000
   * - directory
     - near_port
     - near request register and skid (lookup, mover writes), hit-write Cmp
       queue, near response capture
     - 3,000
   * - slots and parking
     - slot_table
     - slot CAM in flops, arrival bitmap SRAM, line counts and completion
     - 8,000
   * - slots and parking
     - park_queue
     - 256 parked entries in two SRAMs, free list, 32 line trackers with
       their landed marks
     - 5,000
   * - mover and landing
     - mover
     - page stream and page vector, queue of lookup far requests, landing
       read, merge, near write, far writes and reissue
     - 7,500
   * - far_clk
     - far_port
     - far request issue, landing into the buffer, event queue to the core
     - 2,600

The estimates add up to about 53,000 against the 50,000 planned, so the number
of migration slots (SLOTS) is set between 32 and 64 after the first synthesis,
at the value that lands nearest 50,000. That value is 32 (see `Area and
outline`_). The SRAM sizes do not depend on SLOTS.


Function
========

Addresses and the directory
---------------------------

A host line address has 34 bits (m2s_addr). The upper 28 bits, addr[33:6], are
the 4 KB page, and addr[5:0] picks one of the page's 64 lines of 64 B. A
near-tier line address has 30 bits, {frame, line}, with a 24-bit near frame.

The remap directory has 256 sets of four ways, and bank n holds way n. The set is
page[7:0] and the stored tag is page[27:8]. An entry is 64 bits wide,
{valid[63], tag[62:43], frame[42:19]}, with the low 19 bits zero. The directory
only says where a page lives. Whether a page is migrating is decided by the slot
CAM, which holds for each active slot the page (28 bits), the near frame (24
bits), a state and the count of arrived lines. Each slot also has one 64-bit
word of the arrival bitmap, with one bit per line.

Lookup
------

Each MemRd and MemWr is looked up by its page in the directory and the slot
CAM, and for a migrating page also in the arrival bitmap. Host messages pass
through the M2S register (stage I), the lookup stages D0 to D4 and, for the
near tier, the near request register. The stages are listed cycle by cycle
under `Lookup budget`_.

.. list-table:: Lookup outcomes
   :header-rows: 1
   :widths: 18 22 30 30

   * - Result
     - Found by
     - MemRd
     - MemWr
   * - miss
     - no way holds the page
     - far read through a tracker and its landing line, MemData when the line
       has landed. A read to a line whose tracker is open attaches to it.
     - far write, Cmp when the far tier has accepted beat 1. The write waits in
       D4 while the line has an open tracker.
   * - resident
     - a way holds the page, no CAM hit
     - near read with the host tag, near data to S2M by tag
     - near write with the host byte enables, Cmp when the near request is
       issued
   * - migrating, arrived
     - CAM hit, arrival bit set
     - as resident
     - as resident
   * - migrating, landed
     - CAM hit, bit clear, landed mark set
     - waits in D4 until the bit is set, then as arrived
     - as for the read
   * - migrating, missing
     - CAM hit, bit clear, no mark
     - parks on the line's tracker, opening one with a demand fetch if none is
       open
     - parks like a read, merged into the line when it lands

A far read in flight always holds a line tracker. There are 32 trackers, and
tracker t owns landing line t, whose number is also the far read tag. A tracker
holds the line address, its slot, and the head and tail of the requests parked
on it. A tracker opened for an unmapped page is a plain tracker and belongs to
no slot. At most one tracker opens per cycle.

The mover stream takes only trackers 0 to 23, which leaves trackers 24 to 31
for demand fetches and plain misses. The lookup may take any free tracker. It
keeps one free tracker in reserve for its next open, and the stream does not
take that one. The reserve is the highest-numbered free tracker, and when it
lies among 0 to 23 it moves up as soon as one of 24 to 31 frees. When a lookup
open and a stream open fall in the same cycle, the lookup wins and the stream
tries again in the next cycle. The reserve can stay on one of trackers 0 to 23,
and a page then streams with at most 23 lines in flight. This affects
throughput only, and the page move still measures 128 far cycles.

The lookup is in order, so a request that waits in D4 holds the whole pipeline
behind it. A stage that waits keeps its SRAM result in a register (the way
compare in D1, the arrival bit in D3), and D2 repeats its bitmap read in each
cycle it waits. D4 routes a request as follows.

.. list-table:: Routing in D4
   :header-rows: 1
   :widths: 30 22 48

   * - Request
     - Goes to
     - Waits in D4 while
   * - read of a resident or arrived line
     - near port
     - the near port's skid is full, or a mover line write wants the port in
       that cycle
   * - write to a resident or arrived line
     - near port
     - as for a read, or its data has not yet come out of the write buffer, or
       the four-entry queue of hit-write Cmp is full
   * - missing line of a migrating page, or miss read, with a tracker open on
       the line
     - parked on that tracker
     - the tracker is marked landed, or the park queue has no free entry in the
       SRAM opposite the tail of the tracker's list
   * - the same with no tracker open on the line
     - parked on a new tracker, with a far read (demand fetch or plain miss)
     - the lookup has no tracker in reserve, no park entry is free, or the
       mover's queue of lookup far requests (16 entries) is full
   * - miss write
     - far write
     - a tracker is open on its line, or the mover's queue is full

A write that would park or go to the far tier also waits while parked and far
writes hold as many write buffer entries as the cap allows
(see `Write buffer`_). The 256 park entries are split over two SRAMs of 128
words. A new entry is taken from the SRAM that does not hold the tail of the
tracker list, so that the entry and the link in the tail are written in the
same cycle. A park can therefore wait even though entries are free, when all
of them are in the SRAM that holds the tail.

A request can wait in D3 and D4 for many cycles while the mover serves lines,
so D4 must not route on a stale copy of the tables. D3 takes the arrival bit
from the bitmap word, together with a bit set on the same edge as its bitmap
read, which the word does not show yet. D4 keeps the bit and a 32-bit vector of
the trackers that match its line, and updates both on each edge while it
waits. A tracker close clears that tracker from the vector, a stream open of the
request's slot and line adds the new tracker, and an arrival bit set for the
line sets the bit. When D4 opens a tracker and the request moving up behind it
is to the same line, the new tracker is added to that request's vector. D3 ORs
in bit sets in the same way while it waits, and D4 reads the landed marks
directly. As a result a request does not park on a tracker whose list the mover
has already read, and does not open a second tracker for a line.

Migration commands
------------------

Commands arrive as CfgWr messages. Ingress passes M2S messages on in arrival
order, and a MemRd or MemWr that follows a CfgRd or CfgWr is not passed to the
lookup until that message's response has been queued for S2M. The command unit
takes one message at a time, so commands are carried out one at a time, in M2S
order. PROMOTE (page, frame) runs as follows.

1. New lookups are held. From the cycle the command leaves ingress until it
   has finished, no MemRd or MemWr accepted after the CfgWr enters D0.
2. The command waits until the skid in front of D0 and D0 to D4 are empty at
   the start of a cycle and no plain tracker is open. A plain open in D4
   therefore cannot fall in the same cycle.
3. The command looks up its page in D0 and D1 (bank read and CAM compare) and
   answers the first error that applies: the page is migrating (code 5, CAM
   hit), the page is mapped (code 6, a way holds it), the set has no free way
   (code 4), no slot is free (code 3). An error changes nothing.
4. It writes the directory entry {valid, tag, frame} into the lowest-numbered
   free way of the set. In the next cycle it clears the arrival bitmap word of
   the lowest-numbered free slot and writes that slot's CAM entry, both in one
   cycle.
5. It queues the slot for the mover as it completes. The lookup reopens in the
   next cycle, and the command unit queues the Cmp.

The drain keeps a request from reading the tables while they change. Waiting
for plain trackers keeps the rule that a line is fetched at most once per
migration, since a plain fetch would otherwise land in a page that the mover
also fetches. The mapped check stops a repeated PROMOTE of a resident page from
writing a second way with the same tag and copying stale far data over the near
copy.

UNMAP (page) holds and drains the lookup in the same way, except that it does
not wait for plain trackers. A migrating page is refused with code 5. Otherwise
the way that holds the page is cleared, and an UNMAP of a page with no
translation completes with nothing changed. UNMAP only drops the translation.
No data is copied back to the far tier, so firmware must copy a page back before
unmapping it if the near copy holds newer data.

CLEAR_STATUS clears the completed count, the error flags and the four event
counters, and answers Cmp.

The mover
---------

Promoted pages wait in the mover queue in PROMOTE order, and the mover streams
one page at a time. The queue holds a slot at most once. A slot promoted again
while it is still queued keeps its one place, and a slot that has completed by
the time the mover reaches it is skipped.

When the mover starts a page it reads the slot's arrival bitmap word into a
64-bit page vector, in a cycle when D2 does not use the bitmap read port. From
then on it ORs in each arrival bit set and each lookup open for the slot.
Before each stream open it asks the park queue whether an open tracker already
covers that slot and line. It skips a line that is set in the vector or has such
a tracker, and opens at most one line every two cycles, with up to 24 lines in
flight. Demand fetches go ahead of the stream. The vector and the tracker check
matter for a page that waits in the queue, because one of its lines can be
demand-fetched, land and take a host write while another page streams. Without
them the mover would fetch that line again and overwrite the write.

The far port writes the two beats of a line into the landing buffer (beat b of
line l at word 2l+b of all four SRAMs) and then pushes a landing event with the
landing line number. On the core side the mover pops the event and starts to
serve the tracker, which marks it landed and reads beat 0. In the next cycle it
reads beat 1 and the head of the tracker's list, and then walks the list in
arrival order. A read gets the line as merged so far. A write is merged under
its byte enables, gets its Cmp and frees its write buffer entry. For a migrating
page the merged line then goes to the near port as a full-line write (byte
enables all ones, tag 0). The arrival bit is set and the tracker closes on the
edge after the near port has accepted that write, not at the near-tier
handshake. The near port passes all its requests to the near tier in order, so
a hit that follows the bit still reaches the near tier behind the line write. A
plain tracker has no near write and closes once its reads have been answered.

A request that parks in the cycle the mark is set is still on the list when the
list is read, and is served. From the next cycle D4 sees the mark, and a request
that finds it waits in D4 until the tracker has closed. It then goes on as an
arrived line (migrating page) or opens a new tracker and far read (unmapped
page). A far write waits for a marked plain tracker to close as for any open
tracker.

Completion counts arrival-bit sets. On the edge of the 64th the CAM entry is
cleared, the slot is free and the completed count goes up by one. The directory
entry stays, so the page is resident from then on. Because the bit is set once
the near port holds the line, the status line can show a slot free a few cycles
before the near write of the page's last line has left on near_req.

The mover keeps the far requests of the lookup (plain miss reads, demand
fetches and far writes) in one queue in arrival order and issues them through
the request FIFO ahead of the stream fetches. A MemWr to an unmapped page goes
to the far tier as two 256-bit beats. The write keeps its buffer entry until
its write-accepted event comes back from the far side. The event also sends the
Cmp, and after a far reset the kept entry is what lets the write be sent again.

Write buffer
------------

The data and byte enables of a MemWr are written into one of 16 write buffer
entries in its first cycle in stage I, and only the 4-bit index travels through
the lookup. An entry is freed once the near port, the mover merge or a
write-accepted event is done with it. Parked writes and far writes together may
hold at most 8 entries (WBUF_CAP), and a write that would exceed the cap waits
in D4. Because m2s_ready is decided a cycle ahead, it stays high only while at
least two entries are free. A MemWr in stage I counts as having taken its
entry.

The entries are read through one port shared by two users. Port 0 serves hit
writes and has priority. It reads the entry in the cycle before D4, so that the
data is in the output register when D4 hands the write to the near port. Port 1
serves the merges and far writes of the mover. When the mover has waited three
cycles for port 1 under a run of write hits, it asks the lookup for a one-cycle
gap. It asks for a gap in the same way when it needs the bitmap read port,
which D2 uses first. The sizing is derived under `Write buffer sizing`_.

Responses
---------

Four channels feed S2M: near read data (channel 0), hit-write Cmp (1), the
mover's responses to parked requests and far writes (2), and command responses
(3). Egress takes one beat per cycle from them round-robin, starting with
channel 0 after reset, into the S2M output register, with a skid register
behind it for the beat granted in the cycle s2m_ready falls.


Ordering
========

The rules below fix what the host can observe. *Lugano-MIG interface*, section
Where requests meet, lists their outcomes case by case.

1. Requests to one line take effect in the order in which they were accepted on
   M2S. A read returns the line with the earlier writes to it applied and none
   of the later ones. An UNMAP between them is the exception, because UNMAP
   copies nothing back.
2. A line is fetched from the far tier at most once per migration. Each fetch
   in flight holds a tracker, and a miss attaches to the open tracker of its
   line. The tracker stays open until the arrival bit is set, and the stream
   skips lines that are set in its page vector or already have a tracker.
3. The arrival bit of a line is set only after the near port has accepted the
   merged line write. The near port passes its requests on in order and the
   near tier keeps order for one address, so a hit that follows the bit reads
   the merged line.
4. A far write waits in D4 while its line has an open tracker, so a write
   does not leave while a read of its line is in flight. The mover issues the
   far requests of the lookup in arrival order and ahead of the stream, so
   neither a demand fetch nor a stream fetch overtakes a far write handed to
   the mover before it. The far tier keeps order for one address. A far reset
   changes the order between lines (see `Far reset alone`_) but not the order
   on one line.
5. A PROMOTE or UNMAP takes effect between two M2S messages. A MemRd or MemWr
   accepted before the command is looked up with the old tables, and one
   accepted after it with the new tables.
6. Responses on S2M may leave in any order, except that the responses to
   requests parked on one line leave in the order the requests were accepted.

Example: requests parked on a missing line
------------------------------------------

Page P is migrating and its line L has not arrived. The host sends five requests
to L, and the far tier holds data D for it.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Request
     - Lookup
     - Response when L lands
   * - R1
     - parks, opens a tracker, starts a demand fetch
     - MemData D
   * - W1 (bytes 0 to 7 = X)
     - parks behind R1
     - Cmp
   * - R2
     - parks behind W1
     - MemData D with bytes 0 to 7 from X
   * - W2 (bytes 4 to 11 = Y)
     - parks behind R2
     - Cmp
   * - R3
     - parks behind W2
     - MemData D with bytes 0 to 3 from X and 4 to 11 from Y

The responses leave in this order. R3's line then goes to the near port, the
arrival bit is set and the tracker closes. A read accepted after that goes
to the near tier and gets R3's line.

Example: a request during the landing window
--------------------------------------------

Line L of a migrating page has R1 parked on it. The mover starts to serve L in
cycle t, which sets the landed mark on the edge at the end of t, and reads L's
list in cycle t+1. A read R2 to L that is in D4 in cycle t parks and is served
with R1, because it is on the list by the time the list is read. A read R3 to L
that reaches D4 in cycle t+1 finds the bit clear and the mark set, and waits.
The mover answers R1 and R2, hands the line write of L to the near port and sets
the bit on the next edge. R3 then leaves D4 as a read of an arrived line and
gets the line from the near tier. Without the mark R3 would park on a tracker
that has already been served and would never be answered.

Example: a far write behind an open read
----------------------------------------

Page P is unmapped and its line L holds A in the far tier. R1 misses, opens a
plain tracker T and fetches L. While A is on its way back, the host writes B to
L. The write waits in D4, and the requests behind it wait too. R1 returns A, T
closes, and the write leaves for the far tier and gets its Cmp when beat 1 is
accepted. A read R2 sent after the write finds no tracker, fetches L behind the
write and returns B. If firmware sends PROMOTE P while T is open, the PROMOTE
waits for T to close, so the migration's fetch of L also comes after the
write and carries B.

Example: PROMOTE against traffic
--------------------------------

Page P is unmapped. The host sends PROMOTE (P, F) and in the next cycle a MemWr
W to line 5 of P. W is held until the tables are written. It then finds P
migrating with line 5 missing, parks and starts a demand fetch, and the stream
skips line 5. Had W been accepted one message before the PROMOTE, it would have
missed and gone to the far tier, ahead of any fetch of P in the request FIFO,
and the fetch would have carried its data. Either way line 5 of frame F ends up
with W's bytes.

Example: a page waiting in the mover queue
------------------------------------------

Pages A and B are promoted in that order, and the mover is streaming A. A host
read of line 5 of B parks and demand-fetches it. The line lands, is written to
the near tier and its bit is set. The host then writes X to line 5, which goes
to the near tier as a hit. When the mover starts B it loads bit 5 from the
bitmap word and skips line 5. X stays, and line 5 counts once towards
completion.


Sizes and margins
=================

Lookup budget
-------------

A read of an arrived line must take at most 8 core cycles from the M2S
handshake to the near request handshake, with the regions awake and no
contention. The pipeline takes 7, of which 6 run from the lookup handshake
between ingress and D0 to the near handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 1
     - I
     - M2S register and opcode decode. A MemWr writes its data and byte
       enables into the write buffer. Lookup handshake at the end of the cycle.
   * - 2
     - D0
     - set index to the four banks, page to the slot CAM
   * - 3
     - D1
     - bank data out and four-way tag compare, CAM match vector registered and
       encoded into the slot number
   * - 4
     - D2
     - compare result and slot held, bitmap read address
   * - 5
     - D3
     - bitmap word out, line bit selected with the bypass, tracker match and
       landed marks. A hit write reads its write buffer entry.
   * - 6
     - D4
     - route to near read, near write, park or far
   * - 7
     - N
     - near request register, handshake with near_req_ready high

That leaves one cycle of margin. Each stage holds about one 34-bit compare
with a 32-way priority encode or one 512-bit 4:1 mux, which is what ASAP7 fits
into a 1 ns cycle at the slow corner. D1 puts the tag
compare behind the bank read, and D3 the bit select behind the bitmap read.
Both reads rest on typical-only SRAM views, so their slack is an estimate.

Wakeup budget
-------------

The limit is 12 core cycles from the last landing beat of a line to the first
S2M beat of a read parked on it, synchronizer included and without contention.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - beat 1 into the far port's response register, then its landing write
       and the event push
     - 1 far cycle (1.25 ns)
   * - Gray pointer synchronizer into core_clk
     - 2 cycles, and up to 1 of phase
   * - event pop, landed mark, landing read of beat 0
     - 1 cycle
   * - landing read of beat 1, head of the parked list
     - 1 cycle
   * - parked read answered into the mover's response register
     - 1 cycle
   * - egress arbitration into the S2M register
     - 1 cycle
   * - total
     - about 7.3 to 8.3 cycles

The landing read rests on the typical-only view of fakeregfile_64x64 and is an
estimate.

Throughput
----------

Hits to arrived lines sustain one lookup per core cycle, reads and writes
mixed. Each stage takes a new request per cycle, the banks and the bitmap are
read once per request, and a MemWr uses one write and one read of the write
buffer. A gap that the mover asks for (see `Write buffer`_) takes one lookup
cycle, so hits run at one per cycle only while the mover needs neither port 1
of the write buffer nor the bitmap port.

A page is 64 lines of two 256-bit beats, so it moves in 128 far cycles (160 ns
at 800 MHz) with the far response bus busy every cycle. The stream opens a line
every two core cycles, 64 lines in 128 ns, which keeps ahead of the bus. It
keeps up to 24 lines in flight, and a landing line is reused only when its
tracker closes. The bus therefore stays busy as long as a landing line comes
back within 24 x 2 = 48 far cycles (60 ns) of its request. The part of that
round trip spent in the engine (both FIFO crossings, the landing write, the
tracker and landing reads, the near write and the bit set) is roughly 15 to 20
far cycles. That leaves the far tier about 30 far cycles (37 ns) from a read
request to its first beat. The far tier of the workload run answers in 6 far
cycles, so the 30-cycle allowance is still an estimate.

Write buffer sizing
-------------------

A write hit holds its entry for five cycles, from the edge that ends its first
cycle in stage I, when ingress writes the entry, to the edge where D4 hands the
write to the near port. At one MemWr per cycle five entries are in use, and
ingress keeps two more free because m2s_ready is decided a cycle ahead. Parked
and far writes are capped at 8, so 16 entries leave at least 8 for hits, one
more than the seven needed. Without the cap, eight writes parked ahead of the
stream would take all 16 entries and stop M2S, hits included, until a line
landed. The hit burst figure alternates reads and writes so that it exercises
the buffer.

Crossing FIFOs
--------------

The request FIFO (core to far) has 8 entries of 329 bits, and a far write takes
two of them. The event FIFO (far to core) has 16 entries of 6 bits and no
back-pressure. A landing needs two response beats and a write-accepted event
two request beats, so events arrive at most once per far cycle, 0.8 per core
cycle, while the core pops one per core cycle. The 16 entries cover the
pointer synchronizer delay with room to spare.


Clock regions and gating
========================

The core_clk logic is split into four regions, each behind its own gate at the
root, plus a small always-on cluster.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Clock
     - Units
   * - clk_host
     - host_ingress, write_buffer, host_egress, command_unit
   * - clk_dir
     - remap_directory (D0 to D4 control and the directory banks), near_port
   * - clk_slot
     - slot_table (CAM, bitmap SRAM), park_queue (park SRAMs, trackers and
       their landed marks)
   * - clk_mover
     - mover, landing SRAM read ports, core halves of the async FIFOs
   * - clk_aon
     - wake, enable and reset registers of clock_control (ungated)
   * - clk_far
     - far_port, landing SRAM write ports, far halves of the async FIFOs
       (far_clk after its scan mux, ungated)

At least 90% of the core_clk flops must sit behind a gate, regional or
fine-grained. The always-on cluster holds only the wake, enable and reset
registers. The idle standard-cell power may be at most 15% of full load.

Each unit reports its pending work as level signals driven from registers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - High while
   * - host_busy
     - ingress holds a message, egress holds a beat, or the command unit is busy
   * - dir_busy
     - the skid in front of D0 or any of D0 to D4 is valid, a near request is
       held in the near port's register or skid (mover writes too), near reads
       are outstanding, a near response is captured, a hit-write Cmp is
       pending, a command sequence runs, or the directory is being swept
   * - dir_to_host
     - near reads are outstanding, a near response is captured, or a hit-write
       Cmp is pending
   * - slot_busy
     - a slot is active, a tracker is open, or an entry is parked
   * - mover_busy
     - the mover queue is not empty, a page is streaming, far requests are
       queued or outstanding, an event or a landed line waits or is being
       served, a response, near line write or far write is pending, or a
       reissue is pending

The four gates share one enable. clock_control ORs all five signals with
m2s_wake and the synchronized far reset into one wake term. m2s_wake is an
always-on register that samples m2s_valid. The enable is an always-on register
that is set by the wake term and held for 16 cycles after the term falls.
While core_rst_n is asserted the enable is forced on, so that the synchronous
resets see edges. In shift mode the gates are open through their test enables.

The rule behind the shared enable is that every transfer between two gated
regions falls on an edge that both regions see, in each direction. This covers
every handshake between regions and its ready (the lookup handshake between
ingress and D0 among them), the one-cycle frees of write buffer and park
entries, and the write buffer reads of the lookup and the mover. Every pair of
regions exchanges such transfers, so the regions open and close together. The
gates stay separate because each one drives its own trunk to its region. When
the block is idle, all four regions are gated.

The far reset is in the wake term because the core halves of the async FIFOs
sit in the mover region and must clear on it, even on a short reset that comes
while the gates are closed and no far request is outstanding. Otherwise a core
half keeps its old pointer, and the far half sees phantom entries once the
gates open.

The pending terms keep the gates open while work is outstanding anywhere in the
block. A lone read to a resident page keeps them open while its near read is
out and until its MemData has left. A near write held by near_req_ready keeps
them open however long the stall lasts.

en_host_q and en_dir_q, which qualify m2s_ready and near_rsp_ready, are the
shared enable, so neither port accepts while the gates are closed. Waking from
idle works like this. If m2s_valid rises before edge 0, m2s_wake is set at edge
0 and the shared enable at edge 1. m2s_ready rises after edge 1, and the
message is accepted at edge 2 at the earliest, the first edge that the gates
let through. All four regions get their first clock edge there, on the third
edge after m2s_valid rises, so the message finds every region clocked as it
moves on.


Floorplan
=========

Area and outline
----------------

The SRAM area comes from the macro sizes in the PDK's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 10 16 16

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
     - Use
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.24
     - 4
     - 2,808.96
     - directory banks
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.08
     - 5
     - 1,170.40
     - arrival bitmap, landing buffer
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.90
     - 2
     - 561.79
     - park entries
   * - total
     -
     -
     - 11
     - 4,541.15
     -

We estimate about 15,000 um2 of cells and macros, that is about 10,460 um2 of
standard cells on top of the SRAM. The cell figure counts all flops as scan
flops. SDFHx1 is 1.35 x 0.27 um (0.3645 um2) against 1.08 x 0.27 um (0.2916
um2) for DFFHQNx1, so the swap adds 0.0729 um2 per flop, 25%. An outline sized
from the area before the swap would read several points high once the scan
flops are in (56.6% at an early count). The 53% starting utilization is
therefore measured at the floorplan with the scan flops already swapped in.

At 53% the core needs 15,000 / 0.53 = 28,302 um2. In a 1.4:1 rectangle that is
a width of sqrt(1.4 x 28,302) = 199.1 um and a height of 199.1 / 1.4 = 142.2
um, which we round to 200 x 143 um (52.4% at the estimate). The die is the core
plus the boundary margin of the floorplan.

The outline follows the first synthesis. Its cell area replaces the estimate,
as the table below shows, and the rectangle of each region is sized from the
synthesized area of that region at about 60% local density before the tree and
repair, with room in the macro channels for about five hold buffers per SRAM
input.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan estimate
     - First synthesis
   * - SRAM area
     - 4,541 um2
     - 4,541 um2
   * - standard cells with scan flops
     - about 10,460 um2
     - 14,016 um2
   * - instances
     - about 53,000 at 64 slots
     - 86,141 cells at 64 slots, 77,329 at 32
   * - SLOTS
     - 64
     - 32
   * - core outline at 53%
     - 200 x 143 um
     - 221.51 x 158.22 um (53.4%)

Regions and macros
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place
     - Contents
   * - host path
     - south, about 75 um tall west of centre and 30 um east of it
     - ingress and the write buffer in the south-west. Egress and the response
       mux under the east half. The centre is kept clear for the clock root.
   * - directory
     - north-west corner, above the host area
     - banks in two columns of two flush with the north edge, the west column
       flipped (MY) so that all pins face a central channel holding the lookup
       pipeline. Near request registers east of the banks, under the north
       pins.
   * - slots and parking
     - centre
     - slot CAM flops beside the lookup channel, bitmap and park SRAMs in one
       column with their pins facing the CAM
   * - mover and landing
     - east
     - landing SRAMs in two columns of two, the west column flipped (MY) so
       that both columns face the channel between them, which holds the landing
       write and read logic. far_clk logic between the macros and the east
       pins, mover core logic west of them.

The write buffer has 16 entries of 576 bits, about 4,900 um2 with its scan
flops and ingress. At 60% local density that needs about 75 um of height, so
the directory column (2 x 42 = 84 um) sits flush with the north edge on top of
that band, and the near request registers are placed east of it. The bitmap
and park column is 28 + 2 x 33.6 = 95.2 um tall and stands in the centre from
64.1 um up to the north edge, above the east part of the host band. The
landing buffer is 2 x 28 = 56 um tall. A single column of four landing macros
would be 112 um tall and would leave no room for its halos above the 30 um
band.

The 512-bit response mux and the directory compares would crowd the clock root,
so the compares sit in the directory channel and the response mux under the
s2m pins. A placement keep-out of about 15 x 10 um surrounds the root cluster,
and soft blockages keep logic out of the channels between macros.

Pins
----

Signal pins use M4 to M7. Pins on the south and north edges go on the vertical
layers (M5 at 0.048 um pitch, M7 at 0.064 um) and pins on the east and west
edges on the horizontal ones (M4 at 0.048 um, M6 at 0.064 um).

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Pins
     - Count
     - Room on one layer along the die edge, every second track
   * - south
     - m2s_* (631) west of centre, except m2s_valid and m2s_ready, which sit
       in the middle with core_clk, scan_clk and core_rst_n. s2m_* (532) east
       of centre.
     - 1,166
     - 2,329 on M5
   * - north
     - near_req_* west and centre (625), near_rsp_* centre and east (530)
     - 1,155
     - 2,329 on M5
   * - east
     - far_req_* (331), far_rsp_* (263), far_clk and far_rst_n at the middle
     - 596
     - 1,670 on M4
   * - west
     - scan_mode, scan_en, scan_in[31:0], scan_out[31:0]
     - 66
     - 1,670 on M4

Power grid
----------

The grid has M1 rails, M2 and M5 to M7 straps, and M8 and M9 straps that carry
only power. The M8 and M9 pins are the supply pins of the block. Macro power
pins on M4 are reached by M5 straps over each macro. The limit is a static drop
of 3% per rail. The SRAMs draw 4 x 4 + 2 x 3 + 5 x 2 = 32 mW (4 mW per 256x64,
3 mW per 128x64, 2 mW per 64x64). Cells are LVT, with SLVT only where timing
needs it and on at most 32% of cells.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 22 26

   * - Clock
     - Enters
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - core_clk
     - south edge, centre
     - 1.0 ns
     - 30 / 8 ps
     - four regions and the always-on cluster
   * - far_clk
     - east edge, centre
     - 1.25 ns
     - 35 / 8 ps
     - far_port, landing write ports, far FIFO halves
   * - scan_clk
     - south edge, beside core_clk
     - 10 ns
     - 30 / 8 ps
     - all registers in shift

core_clk and far_clk are asynchronous. They meet only in the two async FIFOs
(Gray pointers), the landing buffer, which the core reads only after the line's
event, and synchronized status bits. Each crossing is bounded by
set_max_delay -ignore_clock_latency of 1.0 ns with set_false_path -hold.

Core clock trunk
----------------

We plan the core_clk tree rather than leave it to the tree builder. The port
feeds the scan mux and a root buffer, and then a cluster of five branches a few
microns from the pin: one ICG per region and an ungated branch for the
always-on cluster. Each gated branch runs as a balanced, buffered trunk on M6
and M7 to a tap at its region's centre. The trunk is routed at the minimum
width with double spacing, because even multiples of the minimum width are
illegal on M6 and M7 in the PDK.
The tree builder makes only the leaf trees below the taps. The always-on branch
is short in distance but gets a separate delay trunk, matched to the other
taps, so that its registers clock at full insertion like the rest of core_clk.
This matters for the m2s_valid register, which must clock within 30 ps of the
mean arrival like any port register. far_clk gets a small separate tree from
the east pin.

Clock cells are SLVT, except for the small delay stages that balance the
groups. With LVT clock cells the latest registers clock near 365 ps, beyond
the 350 ps limit. The registered core reset is the one always-on register kept
outside the always-on cluster. It reaches all control registers on the die, so
it is placed at the centre of its loads and clocked from the always-on leaf
tree there.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Point on the tree
     - Budget
     - Limit
     - Margin
   * - regional gate clock pin, from the core_clk port
     - 60 to 100 ps
     - 120 ps
     - 20 ps or more
   * - region taps, matched within 20 ps
     - about 190 ps
     -
     -
   * - leaf tree below a tap
     - about 110 ps
     -
     -
   * - insertion delay
     - about 300 ps
     - 350 ps
     - 50 ps
   * - skew (20 ps between taps, about 30 ps in the leaf trees)
     - about 50 ps
     - 80 ps
     - 30 ps

Gate enable timing
------------------

A gate enable is launched by a register at full insertion (about 300 ps) and
captured by a gate early in the trunk (about 80 ps), so the path loses about
220 ps of the 1,000 ps period. The setup uncertainty takes 30 ps and derating of
the two clock paths another 20 to 30 ps. About 720 ps are left for
clock-to-output, wire and the gate's setup. The shared enable therefore comes
from an always-on register placed beside the gates in the root cluster, and the
logic that combines the wake terms sits in front of that register, on an
ordinary full-cycle path.

Port timing
-----------

Port delays count from the mean clock arrival at the registers, so the tree
insertion does not come out of the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Outside delay
     - Left inside, less uncertainty
   * - m2s_*, s2m_*
     - core_clk
     - 450 ps
     - 520 ps
   * - near_*
     - core_clk
     - 500 ps
     - 470 ps
   * - far_*
     - far_clk
     - 600 ps
     - 615 ps

The scan ports in shift mode have 25% of the scan_clk period outside.


Scan
====

Synthesis maps to DFFHQN flops, and a project script swaps them for SDFH scan
flops after synthesis. The chains are stitched by location after global
placement. There are 32 chains, on scan_in[31:0] and scan_out[31:0] at the west
edge. Thirty of them carry core_clk flops and two carry far_clk flops. No chain
crosses a clock root and no chain ends on the first stage of a synchronizer.
One chain may pass through several regions, since all gates are open in shift.
The reset synchronizers use asynchronous-reset flops, which have no scan
version, and stay off the chains. Everywhere else control registers reset
synchronously and datapath registers have no reset, so all other flops can
be scan flops. In the RTL scan_out is tied low and scan_in is unread. Each
scan_out port is driven by a separate buffer beside the port, because the last
flop of a chain may also feed logic.

Once the clock trees stand, each chain is reordered by leaf clock net, with
the same flops and ports. Chain neighbours that stitching by location put on
different leaf buffers can clock up to 70 ps apart, and the direct path from
one flop's QN to the next SI then misses hold. The reorder walks from leaf
group to leaf group nearest first, and a hop to a group that clocks later
counts as 20 um longer, so such hops are taken only where no earlier group is
near. The reorder then checks that each input pin other than a scan input
keeps its driver.

In shift mode scan_mode and scan_en are both 1. scan_clk then drives all
registers through the clock mux at the root of each domain, and the clock gates
are open through their test enables. A shift simulation passes a pattern
through each chain of the netlist.

scan_clk enters beside core_clk, so it reaches the far root mux at the east
edge through about 200 um of wire, while the core root mux sits beside the
pin. Without correction the far registers would clock 80 to 130 ps after the
core registers in shift, and all paths from core registers to far registers
(the pointer synchronizers among them) would need hold repair in shift
alone. The flow therefore puts delay stages in front of the core mux's
scan input until both sets of registers clock together in shift. These
stages carry scan_clk only, so the functional tree is unchanged.


Resets
======

Each domain has a separate reset, core_rst_n at the south centre and far_rst_n
at the east. Assertion is asynchronous, and release goes through a two-flop
synchronizer in clock_control. These synchronizers, and the ones that carry each
reset into the other domain's FIFO halves, hold the only asynchronous-reset
flops. The synchronizer output (core_rst_async_n, far_rst_async_n) gates the
valid and ready signals of the domain's ports, so a port stops accepting in the
cycle the reset asserts. Control registers reset synchronously from a registered
copy of the synchronizer output, and datapath registers have no reset.

Either reset clears both halves of both async FIFOs. Each half is cleared by
the reset of its domain and by a synchronized copy of the reset of the other
side, which it takes with an asynchronous assertion so that the clear holds
even while its clock is gated. After either reset each half waits 15 cycles of
its clock once both halves are out of reset, and only then pushes or pops. By
then the other half has cleared its pointer and the cleared pointer has crossed
back. The controller of each memory tier shares the reset of the domain it is
attached to. A controller in reset loses its outstanding requests and returns
nothing for them.

Core reset alone
----------------

1. m2s_ready, s2m_valid, near_req_valid and near_rsp_ready go low at once, and
   the regional gates are forced open. The near-tier controller is reset too.
2. The engine is cleared: slots, trackers, the park queue, write buffer
   allocation, the mover and the status counters. Messages accepted before the
   reset get no response, and migrations in flight are lost.
3. After release the directory is swept for 256 cycles, writing 0 to one set of
   all four banks each cycle, with m2s_ready low. M2S opens when the sweep
   ends (*Lugano-MIG interface*, Resets at the ports, gives the edge). All
   pages are then unmapped, and status shows no busy slot.
4. The far tier was not reset and still answers the reads issued before. The
   far port keeps a count of outstanding reads that only far_rst_n clears. The
   registered core reset falls on the first core_clk edge after core_rst_n and
   clears the far half of the request FIFO at once, through that half's reset
   synchronizer. The far port can therefore take a request from the FIFO only
   on a far_clk edge within that core cycle and the 1.0 ns allowed for the
   crossing. *Lugano-MIG interface*, Resets at the ports, gives the count in
   far_clk edges. The reads among these requests are counted as usual.
5. A write is offered only when both its beats are in far-side registers that
   a core reset leaves alone. A write whose beat 0 the far tier has taken is
   therefore finished with beat 1 from those registers. A write whose beat 1
   had not yet left the request FIFO is dropped and never offered.
6. The far port then discards all response beats and takes no new request
   until the count is zero and nothing is offered on far_req. far_draining
   (status bit 104) is high meanwhile.

The host port does not wait for the drain. The mover issues no far request
while the far side drains, so requests made after the sweep wait in the mover,
and a late response cannot land in a landing line that a new request owns.

Far reset alone
---------------

1. far_req_valid goes low at once, and far response beats are ignored until the
   reset ends. The far-tier controller is reset too.
2. The far side is cleared, its outstanding count included, along with both
   halves of both FIFOs. The far reset opens the regional gates so that the
   core halves clear too (see `Clock regions and gating`_).
3. The core side holds new far requests. Its far writes that have no
   write-accepted event yet are rewound to the oldest of them, and their data
   is still in their buffer entries. Each read pushed to the request FIFO
   whose landing has not come back, or picked for the FIFO and not yet pushed,
   is marked for reissue.
4. When both FIFO halves are ready again, the mover sends the rewound writes
   first, in their order, then the marked reads in tracker order with their
   old tags, then the queued far requests of the lookup, then the stream.
   Because a write does not leave while a read of its line is in flight (rule
   4 under `Ordering`_), the order on each line holds although the reads are
   no longer in their first order.
5. Parked requests and host hits go on throughout, and no host message is lost.
   far_in_reset (status bit 105) is high during the reset.

A write whose beat 1 was accepted just before the reset, but whose event was
lost, is written a second time with the same data. This is harmless because any
later far request to the same line is sent again after it.

Both resets
-----------

Both sides are cleared, with no drain and no reissue. The core side sweeps the
directory after core_rst_n rises, and far requests wait until both FIFO halves
are out of reset, whichever reset ends last.


Verification
============

The ordering rules are model-checked in Murphi (make model). The message model
has two pages of two lines each, with reads, writes, PROMOTE, UNMAP, background
copy, demand fetch, landing, completion and slot reuse, and lets one promoted
page wait in the mover queue while the other streams. The pipeline model
follows the lookup cycle by cycle with the directory, slot CAM, bitmap, landed
marks and tracker tables, the D4 stall and recheck, the PROMOTE drain and the
bitmap bypass. Both pass, and each of their fourteen broken variants fails.
*Protocol models* gives their sizes and run times and what each leaves out.

The pipeline model shows why D3 takes a bit set on the edge of its bitmap read
and keeps the result in its stage register (see `Lookup`_). Without that, the
bit is lost while the request waits in D3, and the request later fetches a line
that has already arrived. The other rules that the models settled are stated
under `Function`_.

The RTL differs from the pipeline model in one point. The model loads the
slot's open trackers into the page vector when the page starts, whereas the
mover asks the park queue for an open tracker just before each stream open.
The testbench cases S2 and R2 of *Design review* cover the RTL form, which the
model does not check.

The self-checking testbench is written from this specification and
*Lugano-MIG interface*. It has twelve runs. Eleven are listed in *Design
review* with the faults they cover, and the twelfth is the random run with seed
7 and resets described under `Known weaknesses`_. The stalls run also sends
messages on the last edge before the regional gates close and holds a hit
write in D4 for 2 to 49 cycles (*Design review*, G1 and G2). All of them pass
on the current RTL. The workload run prints these figures, counted in RTL simulation
with behavioural SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - Figure
     - Meaning
     - Limit
     - Measured
   * - hit_burst_cycles
     - core cycles from the first to the last M2S accept of 1,024 back-to-back
       requests to arrived lines, reads and writes alternating, inclusive
     - 1,024
     - 1,024
   * - page_move_far_cycles
     - far_clk cycles from the first to the last response beat of one promoted
       page with no host traffic, inclusive
     - 128
     - 128
   * - lookup_cycles
     - core cycles from an M2S read handshake to its near request handshake,
       arrived line, regions awake
     - 8
     - 7
   * - wakeup_cycles
     - core cycles from the last landing beat of a line to the first S2M beat
       of a read parked on it
     - 12
     - 8

The workload also has an idle window with all regions gated, from which the
idle-to-full power ratio is taken. Where a figure depends on an SRAM read
fitting in its cycle (bank, bitmap, park and landing reads), it rests on the
typical-only SRAM views and is an estimate until timing is signed off.

We also run three simulations on the netlist of a database, with cell models
that Yosys makes from the Liberty files of the PDK. In them all registers
update 10 ps after the clock edge. The clock tree buffers have no delay in
simulation, and without the offset a register clocked through more of them
would take the new data of its neighbour.

* make four_state runs about 420 core cycles in Icarus after both resets,
  with a CfgRd and a MemRd served by the far tier, and fails on the first
  control output (or tag or address under its valid) that is X or Z at a
  clock edge. near_req_write, far_req_write and far_req_last have a reset,
  because without one they are unknown until the first request.
* make scan_final flushes a pattern through all 32 chains in shift mode.
* make idle_power runs the workload test under Verilator, dumps the idle
  window that the testbench prints and a full-load window of the same length
  64 cycles into the hit burst, and reads both in OpenROAD at SS (0.63 V,
  100 C), the corner of the targets. Standard-cell power is the total less the eleven SRAMs, and the
  check fails if a regional gate toggles in the idle window. On R24's
  signed-off final database it read 14.96% (4.551 of 30.420 mW) against the
  limit of 15%.

Mutants
-------

On the frozen RTL the mutant check of the sign-off command catches 28 of 30
mutants over all modules and 19 of 20 in control logic. The mutants were drawn
at the last RTL edit. One survivor of this draw (egress round robin giving one
channel priority twice) is now covered by the stalls run, in which five hit
writes and five hit reads wait behind s2m_ready and their responses must
alternate once it rises. The survivors below, from this draw and earlier ones,
change nothing that the ports can show, so no test is written for them.

* The mover gate held open. The mover gate only saves power. Its region is
  clocked through the shared enable whenever any region has work, and no port
  is qualified by the mover gate. The power figures of the idle window would
  show it, but the function checks cannot.
* A different first choice in the stream's search for a missing line. The
  specification fixes that the stream skips arrived lines and lines with an
  open fetch and that each line is fetched once, but not the order in which
  the missing lines are fetched.
* The far port's hold on reads between a write's beats shortened to one
  cycle. The mover pushes beat 1 directly behind beat 0, and any reset that
  parts them clears both the FIFO and the far port, so no read reaches the
  head of the request FIFO while the hold is set. The core_reset run sweeps a
  core reset across the cycles of such a write and checks that no half write
  or stale write reaches the far tier.
* Another starting channel for egress round robin. Before the first response
  after a reset only channels 2 and 3 can hold one, because a near read or a
  hit write needs a mapping that a PROMOTE must first create and answer.
  Either start takes channel 2 before channel 3, and the interface leaves the
  order across channels free.

Known weaknesses
----------------

* In the random run with seed 7 and resets (+test=random +seed=7 +resets=1),
  the far tier takes the two beats of a far write 7 and 8 cycles after
  core_rst_n falls, although the write was issued before the core reset. A
  read waits on far_req with far_req_ready low, and both beats of the next
  write are already in the far port's holding registers when the core reset
  comes. The far port must finish that write (case S4 of *Design review*), and
  the far tier can take it any number of cycles later. A far-tier model that
  counts requests as issued before a core reset only for 6 far cycles after
  core_rst_n falls therefore fails this run.

  The testbench's far-tier model counts every request taken in the first 6 far
  cycles after core_rst_n falls as issued before the reset. After that window
  it also counts the request on far_req when the window ends and one write
  directly behind it, for as long as far_req_valid stays high. Only the first
  of these can be a read, because behind the request on far_req the far port
  has nothing left to offer but a held write. Any other request taken while
  reads from before the reset are still outstanding is an error. The case is a
  listed run of the testbench. Random seeds 1 to 30 with +resets=1 all pass on
  this model, and seed 7 is the only one of them in which the far tier takes a
  request after the window.
* A CfgRd sent while near_req_ready is held low can show a slot free while
  its last one or two line writes still wait in the near port. The interface
  allows this, because the near port keeps order for one address.
* The stream may run with 23 lines in flight instead of 24 while the tracker
  reserved for lookups sits among lines 0 to 23 (see `Lookup`_).
* The testbench runs far_clk at 800 MHz only. The far_clk range of
  *Lugano-MIG interface* rests on runs of the same bench at 500 and 400 MHz
  outside the listed runs. At 400 MHz the landing run's wait of 90 core cycles
  for a streamed line's near write had to be raised, since the slower stream
  takes longer, and every other check passed unchanged.
* The shortest reset of *Integration notes* (two cycles of the domain's clock)
  is not a listed run. The bench's reset pulses last at least four cycles. Runs
  with two-cycle pulses passed outside the listed runs, and a core reset of half
  a cycle failed them.
* A core reset clears the far half of the request FIFO through a reset
  synchronizer that asserts at once, while the far port keeps running, so the
  FIFO's valid can fall close to a far_clk edge. The far port's capture of a
  request on that edge is then not sure to be whole. This is found by reading
  the RTL only and has not been simulated with timing.
