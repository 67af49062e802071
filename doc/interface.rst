====================
Lugano-MIG interface
====================

Lugano-MIG has one host port pair on the south edge (M2S in, S2M out), a
near-tier port on the north edge and a far-tier port on the east edge. The host
and near ports run on core_clk (1.0 GHz) and the far port on far_clk, which is
asynchronous to core_clk. Configuration and migration commands travel in band
on M2S, and status is read back the same way. This document gives only what
can be seen at the ports. How the engine works inside is described in
*Lugano-MIG specification*.

A valid/ready pair transfers on each rising clock edge where both are 1. The
sender holds valid and the payload steady until the transfer, and ready may be
low for any number of cycles. A reset is the one exception. A port whose domain
goes into reset drops its valid and ready at once, and a transfer offered at
that moment is abandoned. far_rsp has no ready.

Bytes are little-endian within a line. Byte i of a 64 B line is data[8i+7:8i]
and is enabled by byte_en[i].


Ports
=====

Host M2S (south edge, core_clk)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - m2s_valid
     - in
     - 1
     - message valid
   * - m2s_ready
     - out
     - 1
     - engine takes the message
   * - m2s_opcode
     - in
     - 3
     - see `M2S opcodes`_
   * - m2s_tag
     - in
     - 16
     - echoed in the response
   * - m2s_addr
     - in
     - 34
     - line address for MemRd and MemWr, page = [33:6], line = [5:0]. Ignored
       otherwise.
   * - m2s_byte_en
     - in
     - 64
     - MemWr byte enables. Ignored otherwise.
   * - m2s_data
     - in
     - 512
     - MemWr data. CfgWr command word in [63:0]. Ignored otherwise.

m2s_ready is low during a core reset and does not rise while core_rst_n is
low. After the reset it stays low until the lookup first shows ready, which is
when the directory sweep ends (see `Resets at the ports`_). It is also low
while the regional gates are closed (see `Clock gating at the ports`_). It is
high only if at least two write buffer entries were free in the cycle before,
whatever the next message is, and a MemWr then in the ingress register counts
as having taken its entry. m2s_ready may also be low whenever the engine is
not ready for the next message, for example while the ingress register and
its skid are both full behind a PROMOTE or UNMAP that holds the lookup.

Host S2M (south edge, core_clk)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - s2m_valid
     - out
     - 1
     - response valid
   * - s2m_ready
     - in
     - 1
     - host takes the response
   * - s2m_opcode
     - out
     - 2
     - see `S2M opcodes`_
   * - s2m_tag
     - out
     - 16
     - tag of the message answered
   * - s2m_data
     - out
     - 512
     - line, status line or error code, see `S2M opcodes`_

Near tier (north edge, core_clk)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - near_req_valid
     - out
     - 1
     - request valid
   * - near_req_ready
     - in
     - 1
     - near tier takes the request
   * - near_req_write
     - out
     - 1
     - 1 for a write, 0 for a read
   * - near_req_addr
     - out
     - 30
     - near line address {frame[23:0], line[5:0]}
   * - near_req_tag
     - out
     - 16
     - host tag of a read or a host write, 0 for a mover write
   * - near_req_byte_en
     - out
     - 64
     - write byte enables, all ones for a mover write. Don't care for reads.
   * - near_req_data
     - out
     - 512
     - write data. Don't care for reads.
   * - near_rsp_valid
     - in
     - 1
     - read data valid
   * - near_rsp_ready
     - out
     - 1
     - engine takes the read data
   * - near_rsp_tag
     - in
     - 16
     - tag of the read answered
   * - near_rsp_data
     - in
     - 512
     - the line

Far tier (east edge, far_clk)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - far_req_valid
     - out
     - 1
     - request beat valid
   * - far_req_ready
     - in
     - 1
     - far tier takes the beat
   * - far_req_write
     - out
     - 1
     - 1 for a write, 0 for a read
   * - far_req_addr
     - out
     - 34
     - line address
   * - far_req_tag
     - out
     - 5
     - landing line (read), write buffer index (write)
   * - far_req_last
     - out
     - 1
     - last beat of the request
   * - far_req_byte_en
     - out
     - 32
     - write byte enables of this beat. Don't care for reads.
   * - far_req_data
     - out
     - 256
     - write data of this beat. Don't care for reads.
   * - far_rsp_valid
     - in
     - 1
     - response beat valid
   * - far_rsp_tag
     - in
     - 5
     - landing line of the read answered
   * - far_rsp_last
     - in
     - 1
     - second beat of the line
   * - far_rsp_data
     - in
     - 256
     - half line

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - 1.0 GHz core clock, south centre
   * - scan_clk
     - in
     - 1
     - 100 MHz shift clock, south centre
   * - core_rst_n
     - in
     - 1
     - core domain reset, active low, asynchronous assertion, south centre
   * - far_clk
     - in
     - 1
     - far clock of 400 to 800 MHz, asynchronous to core_clk, east centre
   * - far_rst_n
     - in
     - 1
     - far domain reset, active low, asynchronous assertion, east centre
   * - scan_mode
     - in
     - 1
     - test mode, west
   * - scan_en
     - in
     - 1
     - scan shift enable, west
   * - scan_in
     - in
     - 32
     - chain inputs, west
   * - scan_out
     - out
     - 32
     - chain outputs, west

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - scan_mode
     - scan_en
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan_clk clocks all registers, clock gates open, chains shift


Host messages
=============

Each message is one beat. An accepted message gets one response with its
tag, unless a core reset comes first. The engine does not interpret tags, so
the host may reuse one.

M2S opcodes
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 32 44

   * - Code
     - Message
     - Fields used
     - Response
   * - 0
     - MemRd
     - tag, addr
     - MemData with the line
   * - 1
     - MemWr
     - tag, addr, byte_en, data
     - Cmp
   * - 2
     - CfgRd
     - tag
     - CfgData with the status line
   * - 3
     - CfgWr
     - tag, data[63:0]
     - Cmp, or Err with code 2 to 6
   * - 4 to 7
     - reserved
     - tag
     - Err with code 1

S2M opcodes
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Message
     - s2m_data
   * - 0
     - MemData
     - the line
   * - 1
     - Cmp
     - 0
   * - 2
     - CfgData
     - status line, see `Status line`_
   * - 3
     - Err
     - [7:0] error code, the rest 0

CfgWr commands
--------------

.. list-table:: Command word, m2s_data[63:0] (other bits ignored)
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - command
     - 1 PROMOTE, 2 UNMAP, 3 CLEAR_STATUS, others unknown (Err 2)
   * - [35:8]
     - page
     - host page, 28 bits (PROMOTE, UNMAP)
   * - [63:40]
     - frame
     - near frame, 24 bits (PROMOTE)

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Command
     - Effect
     - Response
   * - PROMOTE
     - maps the page to the frame and starts its migration. The frame is not
       checked. Firmware must not map two pages to one frame.
     - Cmp once the tables are written. Err 5, 6, 4 or 3, checked in that
       order.
   * - UNMAP
     - drops the page's translation, copies nothing
     - Cmp, also when the page has no translation. Err 5 for a migrating page.
   * - CLEAR_STATUS
     - clears the completed count, the error flags and the four counters
     - Cmp

Commands are carried out one at a time in M2S order. A reserved opcode is
handled in the same way. A MemRd or MemWr that follows a CfgRd or CfgWr is not
looked up until that message's response has been queued for S2M.

Error codes
-----------

An Err response changes nothing except the sticky error flag of its code.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Code
     - Meaning
     - Sent for
   * - 1
     - reserved opcode
     - M2S opcode 4 to 7
   * - 2
     - unknown command
     - CfgWr command other than 1, 2 or 3
   * - 3
     - no free slot
     - PROMOTE with all slots active
   * - 4
     - no free way
     - PROMOTE whose directory set has four valid ways
   * - 5
     - page migrating
     - PROMOTE or UNMAP of a page with an active slot
   * - 6
     - page already mapped
     - PROMOTE of a page that a directory way already holds

Status line
-----------

A CfgRd returns the status line in s2m_data. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:0]
     - busy slot mask, bit s set while slot s is active. Bits at and above
       SLOTS (32) are 0.
   * - [95:64]
     - completed migrations
   * - [103:96]
     - sticky error flags, bit k-1 set by an Err with code k (bits 102 and 103
       stay 0)
   * - [104]
     - far side draining after a core reset
   * - [105]
     - far side in reset
   * - [159:128]
     - MemRd messages accepted
   * - [191:160]
     - MemWr messages accepted
   * - [223:192]
     - requests parked on a missing line of a migrating page (a read attached to
       a far read of an unmapped page is not counted)
   * - [255:224]
     - demand fetches, far reads started by a host request for a migrating page

The counters are 32 bits wide and wrap. CLEAR_STATUS clears bits [103:96],
[95:64] and [255:128], and a core reset clears everything. A PROMOTE takes the
lowest-numbered free slot.

Bits 104 and 105 are far_clk registers (the far port's drain flag and the
registered far reset) seen through a two-flop synchronizer. A status line shows
a change of the far side at most one far_clk cycle plus 4 core cycles after it
happens, which is 6 core cycles at 800 MHz and 7 at 400 MHz. The far_clk cycle
brings the change into the far register. The 4 core cycles are the wait for
the first sampling edge, one edge of synchronizer uncertainty, the second
synchronizer stage and the command unit's response register.

The MemRd and MemWr counts go up at the lookup, which a later memory request
reaches only after the response to the CfgRd or CfgWr has been queued (see
`CfgWr commands`_). A status line therefore counts the MemRd and MemWr messages
before its CfgRd on M2S and no others, and a CLEAR_STATUS clears exactly those
before it. The other fields are sampled in the cycle after the command unit
takes the CfgRd. A park, demand fetch or completion caused by a message before
the CfgRd (or the CLEAR_STATUS) may fall on either side of it. An event in the
cycle in which a CLEAR_STATUS clears the counters is not lost, and counts after
the clear.

A slot is shown free, and its migration counted, once the near port of the
engine has accepted the line write of the last line of the page. The write may
leave on near_req a few cycles later, or later still while near_req_ready is
low.


Memory requests
===============

A MemRd or MemWr is looked up by its page (addr[33:6]). The table gives what
happens at the memory ports and when the response leaves.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Page and line
     - MemRd
     - MemWr
   * - unmapped
     - one far read of the line (none if a read of the line is already open),
       MemData after its two beats have landed
     - one far write of two beats, Cmp after beat 1 is accepted
   * - resident
     - near read {frame, line} with the host tag, MemData with the near
       response of that tag
     - near write with the host byte enables, data and tag, Cmp after the near
       request handshake
   * - migrating, line arrived
     - as resident
     - as resident
   * - migrating, line missing
     - parks on the line. A far read (demand fetch) is sent if none is open for
       the line. MemData when the line lands.
     - parks on the line, demand fetch as for a read. Merged into the line and
       Cmp when it lands.

When a line of a migrating page lands, the requests parked on it are answered
first. Then the merged line is written to the near tier with byte_en all ones
and tag 0. The line counts as arrived once the near port of the engine has
accepted that write, and all later near requests of the engine leave on
near_req after it. The mover writes each line of a migrating page to the near
tier once, and the slot of the page frees after its 64th line.

Near tier protocol
------------------

The engine sends reads and writes to the near tier and takes read data back.
The near tier must:

- answer each read once, with its tag, after any latency and in any order
  relative to other reads
- send nothing for a write
- keep order for one address, so that a read issued after a write to the same
  address returns the written data
- reset with core_rst_n and return nothing for requests made before the reset

near_rsp_ready is low during a core reset and while the regional gates are
closed. The gates stay open while any near read is outstanding, so a response
never finds them closed. The engine does not send two mover writes of one line
in one migration, and it sends a hit to a line of a migrating page only after
that line's mover write.

Far tier protocol
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Transfer
     - write
     - last
     - tag
     - Content
   * - read
     - 0
     - 1
     - 0 to 31
     - one beat with the line address. The tag is the landing line.
   * - write beat 0
     - 1
     - 0
     - 0 to 15
     - line address, bytes 0 to 31 of the line, byte_en = host byte_en[31:0]
   * - write beat 1
     - 1
     - 1
     - same
     - same address, bytes 32 to 63, byte_en = host byte_en[63:32]
   * - response beat 0
     - 
     - 0
     - read tag
     - bytes 0 to 31 of the line
   * - response beat 1
     - 
     - 1
     - read tag
     - bytes 32 to 63, on the far_clk cycle after beat 0

Beat 1 of a write follows beat 0 with no other request between them, delayed
only by far_req_ready. A write is done when beat 1 is accepted and gets no
response. The write tag is the write buffer index and is for information only.
The engine takes a response beat on each far_clk edge where far_rsp_valid is 1.

The far tier must:

- answer each read with two beats back to back carrying its tag, with lines in
  any order
- keep order for one address
- reset with far_rst_n and return nothing for requests made before the reset
- keep the data of every write it has accepted across its own reset

The far tier does not see core_rst_n and goes on answering earlier reads after
a core reset alone. The engine discards those beats (see `Resets at the
ports`_).

The engine in turn keeps at most one far read of a line outstanding, reuses a
read tag only after the line it carried has been served, and lowers
far_req_valid before a transfer only in a far reset.


Where requests meet
===================

One line
--------

"Before" and "after" refer to the order of acceptance on M2S.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - reads and writes to one line
     - Effects follow M2S order. A read returns the line with all writes
       accepted before it applied under their byte enables, and none accepted
       after it. Response order is free.
   * - MemRd to an unmapped line whose far read is open
     - attaches to it, gets the same landed data, and its MemData leaves after
       those of the reads attached before it
   * - MemWr to an unmapped line whose far read is open
     - waits until that read's data has been returned, then goes to the far
       tier. Messages behind it wait too. A read after the write returns the
       written data.
   * - requests to a missing line of a migrating page
     - answered in M2S order when the line lands. A read returns the far data
       merged with the writes parked before it. See *Lugano-MIG
       specification*, section Ordering, for a worked example.
   * - request to a line of a migrating page while that line is being served
     - parks and is served with the line if it parks before the mover reads
       the line's list. Otherwise it waits until the line's write has been
       handed to the near port, then goes to the near tier behind it as an
       arrived line and sees the parked writes.
   * - MemRd to an unmapped line while the data of its far read is being
       returned
     - waits until the reads attached to that far read have been answered, then
       sends a new far read
   * - demand fetch and the mover stream on one line
     - the line is fetched once. The stream skips a line that has arrived or
       has a fetch open, also for a page that was waiting in the mover queue.
   * - write hit, then read hit
     - the near tier orders them, and the read returns the written data
   * - far write, then a fetch of the same line for a migration
     - the far write leaves first, and the fetched line carries its data

Commands against traffic
------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - MemRd or MemWr accepted before a PROMOTE or UNMAP
     - looked up with the old tables and out of the lookup before the tables
       change. A far write among them leaves ahead of any fetch for the
       promoted page.
   * - MemRd or MemWr accepted after a PROMOTE or UNMAP
     - held until the command has written its tables, then looked up with the
       new ones
   * - PROMOTE while a far read of an unmapped page is open
     - waits until that read has been answered
   * - UNMAP of a resident page, then a read of it
     - the read goes to the far tier and does not see writes that went to the
       near tier
   * - two PROMOTEs of one page
     - the second gets Err 5 while the first is migrating, Err 6 after it
       completed
   * - PROMOTE or UNMAP of a migrating page
     - Err 5
   * - two PROMOTEs of pages in one set with one free way
     - the first takes the way and the second gets Err 4
   * - PROMOTE with all slots active
     - Err 3, unless code 5, 6 or 4 applies first
   * - CfgRd or CLEAR_STATUS against memory traffic
     - see `Status line`_

Shared resources
----------------

The first two rows answer a PROMOTE with an error. Every other case only
delays a request and does not drop or reorder it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Resource full
     - Outcome
   * - slots (SLOTS, 32)
     - PROMOTE gets Err 3
   * - ways of a directory set (4)
     - PROMOTE gets Err 4
   * - trackers and landing lines (32)
     - a request that needs a new one waits in the lookup. The stream uses only
       lines 0 to 23 and not the one the lookup holds in reserve, so at least
       8 come free for demand fetches and unmapped reads.
   * - park entries (256, in two SRAMs of 128)
     - a request that must park waits in the lookup, also while free entries
       are only in the SRAM that holds the tail of its line's list
   * - lookup far requests (16)
     - a request that needs a far read or a far write waits in the lookup
   * - write buffer (16 entries)
     - m2s_ready goes low for all messages
       (see `Host M2S (south edge, core_clk)`_)
   * - hit-write Cmp queue (4)
     - a write hit waits in the lookup
   * - parked and far writes (8 entries)
     - a write that would hold a ninth waits in the lookup
   * - near_req_ready low
     - requests to the near tier wait. Lookups behind them wait.
   * - s2m_ready low
     - responses wait in the engine, and the regional gates stay open
   * - far_req_ready low
     - far requests wait in the request FIFO (8 beats)

A request waiting in the lookup holds the messages behind it.

Response order on S2M
---------------------

Responses may leave in any order, with one exception. The responses to
requests parked on one line (MemData and Cmp) leave in M2S order. A Cmp does
not mean that an earlier MemRd to the same line has been answered, and a
MemData may leave before the Cmp of a write accepted before its MemRd. The data
still follows the rules under `One line`_.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset alone
     - Far reset alone
   * - m2s_ready
     - low from assertion until the directory sweep ends. It rises after the
       261st core_clk edge that follows the rise of core_rst_n, so the first
       message can be accepted on the 262nd edge. The reset synchronizer can
       take the release one edge late, which moves both by one edge.
     - unaffected
   * - s2m_valid
     - low from assertion. Messages accepted before the reset get no response.
     - unaffected. No host message is lost.
   * - near_req_valid, near_rsp_ready
     - low from assertion. The near tier is reset too.
     - unaffected
   * - far_req_valid
     - requests are taken from the request FIFO on at most the first two
       far_clk edges after core_rst_n falls. A request already in the far
       port's output register is still issued, and so is a write whose two
       beats the port already holds. Beat 1 of such a write may be taken any
       number of cycles later while far_req_ready is low. A write whose beat 1
       was still in the FIFO is dropped. No new request follows until all
       reads issued before the reset, or on those two edges, have been
       answered.
     - low from assertion. After release, the far writes not yet accepted are
       sent again in their order, then the reads that had not landed, in
       landing line order with their old tags, then new requests.
   * - far_rsp beats
     - discarded until all reads issued before the reset, or on the two edges
       after it, have been answered
     - ignored from assertion until release
   * - status
     - all fields cleared. Bit 104 is high while the far side drains.
     - bit 105 is high during the reset

After both resets together, both sides are cleared with no drain and no
reissue, and far requests wait until both domains are out of reset.

The host port opens after the sweep even if the far side is still draining.
Far requests made then wait until the drain ends. A message accepted in the
first cycle after a reset ends is handled like any other. In particular a
PROMOTE in the first cycle after the sweep starts a migration whose landing
lines cannot receive stale data.


Clock gating at the ports
=========================

The four regional gates open and close together on one enable. When the block
is idle, a message wakes it as follows. If m2s_valid rises before edge 0, the
wake register samples it at edge 0 and the enable is set at edge 1. m2s_ready
rises after edge 1, and the message is accepted at edge 2 at the earliest, the
first edge that the gates let through.

The gates close only after 16 cycles in which no region has work left. That
includes a response waiting for s2m_ready, a near request waiting for
near_req_ready and an outstanding near read, so gating does not stall a
transfer at a port.
