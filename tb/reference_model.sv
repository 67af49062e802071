`timescale 1ns/1ps
// Testbench types, data patterns and the transaction-level reference model
package reference_model;

  typedef logic [511:0] line_t;

  // M2S message as queued by the bench
  typedef struct {
    logic [2:0]  opcode;
    logic [15:0] tag;
    logic [33:0] addr;
    logic [63:0] byte_en;
    line_t       data;
    longint      at_cycle;
    int          gap;
    bit          release_far;
    logic [33:0] release_addr;
    int          release_delay;
    int          label;
  } message_t;

  // error reporting
  int unsigned error_count = 0;
  longint core_cycle_now = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle_now, text);
    if (error_count == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // random numbers
  // A local xorshift generator keeps runs identical across simulators.
  bit [63:0] rng_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int unsigned urand(int unsigned range);
    if (range == 0)
      return 0;
    return rand32() % range;
  endfunction

  function automatic line_t rand_line();
    line_t value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = rand32();
    return value;
  endfunction

  function automatic logic [63:0] rand_byte_en();
    case (urand(6))
      0: return '1;
      1: return {32'h0, 32'hFFFF_FFFF};
      2: return {32'hFFFF_FFFF, 32'h0};
      3: return 64'h1;
      default: return {rand32(), rand32()};
    endcase
  endfunction

  // contents of never-written lines
  function automatic logic [31:0] hash32(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    value = value ^ (value >> 31);
    return value[31:0];
  endfunction

  function automatic line_t far_pattern(logic [33:0] address);
    line_t value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = hash32({26'h1F0, address, 4'(word)});
    return value;
  endfunction

  function automatic line_t near_pattern(logic [29:0] address);
    line_t value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = hash32({30'h2A5, address, 4'(word)});
    return value;
  endfunction

  function automatic line_t byte_mask(logic [63:0] byte_en);
    line_t mask;
    for (int index = 0; index < 64; index++)
      mask[8*index +: 8] = {8{byte_en[index]}};
    return mask;
  endfunction

  function automatic line_t merge_line(line_t old, line_t data, logic [63:0] byte_en);
    line_t mask = byte_mask(byte_en);
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic logic [27:0] page_of(logic [33:0] address);
    return address[33:6];
  endfunction

  // opcodes and codes
  localparam logic [2:0] MEM_RD = 3'd0;
  localparam logic [2:0] MEM_WR = 3'd1;
  localparam logic [2:0] CFG_RD = 3'd2;
  localparam logic [2:0] CFG_WR = 3'd3;
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_CMP = 2'd1;
  localparam logic [1:0] RSP_CFG = 2'd2;
  localparam logic [1:0] RSP_ERR = 2'd3;
  localparam logic [3:0] PROMOTE = 4'd1;
  localparam logic [3:0] UNMAP = 4'd2;
  localparam logic [3:0] CLEAR_STATUS = 4'd3;

  // one accepted request and what its response must be
  typedef struct {
    logic [2:0]  opcode;
    logic [33:0] addr;
    line_t       data;
    line_t       write_data;
    logic [63:0] byte_en;
    longint      accept_cycle;
    longint      order;
    int          frame;
    bit          resident;
    bit          near_seen;
    longint      near_cycle;
    int          allowed;
    bit          deferred;
    bit          after_clear;
    logic [3:0]  command;
    logic [27:0] command_page;
    logic [23:0] command_frame;
    longint      reads_low;
    longint      writes_low;
    longint      reads_base;
    longint      writes_base;
    longint      promotes_base;
    int          errors_low;
    int          errors_high;
    int          done_pages[$];
  } expect_t;

  class lugano_reference;

    // host view of memory
    line_t far_view [logic [33:0]];
    line_t near_view [logic [33:0]];

    // directory and migrations
    int frame_of [logic [27:0]];
    logic [27:0] page_of_frame [int];
    int set_used [256];
    bit migrating [logic [27:0]];
    bit promote_answered [logic [27:0]];
    bit fetch_checked [logic [27:0]];
    int fetch_count [logic [33:0]];
    int fill_count [logic [29:0]];
    logic [27:0] fill_page [int];
    longint finish_deadline [logic [27:0]];
    int finish_frame [logic [27:0]];
    int late_fills = 0;
    bit far_frozen = 0;
    int slots = 0;

    // slot tracking
    // Each migration gets a number. Its slot is placed by the lowest-free rule once
    // every slot it competed with is known to be busy or free. Otherwise the slot
    // stays unknown until all slots are free again.
    localparam int FREE_MARGIN = 8;
    localparam int MASK_SLACK = 16;
    int next_migration = 0;
    int migration_of [logic [27:0]];
    logic [27:0] migration_page [int];
    int migration_fills [int];
    longint migration_filled [int];
    longint migration_accept [int];
    longint migration_answer [int];
    int migration_slot [int];
    bit migration_unfilled [int];
    int slot_holder [int];
    int unknown_holders [$];
    int slot_queue [$];
    bit slot_map_known = 1;
    int slots_placed = 0;
    int slots_unknown = 0;
    int masks_checked = 0;

    typedef struct {
      longint      deadline;
      logic [63:0] busy;
      int          migrations [$];
    } mask_check_t;
    mask_check_t mask_checks [$];

    // outstanding requests
    expect_t expected [logic [15:0]];
    bit fence = 0;
    bit sync_pending = 0;
    longint order = 0;

    // status counters, counted from run start
    longint reads_ever = 0;
    longint writes_ever = 0;
    longint promotes_ever = 0;
    longint reads_base = 0;
    longint writes_base = 0;
    longint promotes_base = 0;
    longint reads_sure_base = 0;
    longint writes_sure_base = 0;
    int migrating_at_clear = 0;
    bit clear_pending = 0;
    int errors_seen = 0;
    int errors_possible = 0;
    longint completed_low = 0;

    function automatic line_t far_line(logic [33:0] address);
      if (far_view.exists(address))
        return far_view[address];
      return far_pattern(address);
    endfunction

    function automatic line_t view(logic [33:0] address);
      if (frame_of.exists(page_of(address)))
        return near_view[address];
      return far_line(address);
    endfunction

    function automatic bit resident(logic [27:0] page);
      return frame_of.exists(page) && !migrating.exists(page);
    endfunction

    function automatic bit page_outstanding(logic [27:0] page);
      foreach (expected[tag])
        if (expected[tag].opcode == MEM_RD && page_of(expected[tag].addr) == page)
          return 1;
      return 0;
    endfunction

    // table changes
    function automatic void apply_promote(logic [27:0] page, logic [23:0] frame);
      frame_of[page] = frame;
      page_of_frame[int'(frame)] = page;
      set_used[page[7:0]]++;
      migrating[page] = 1;
      promotes_ever++;
      fetch_checked[page] = !page_outstanding(page);
      if (finish_deadline.exists(page))
        check_fills(page);
      fill_page[int'(frame)] = page;
      migration_of[page] = next_migration;
      migration_page[next_migration] = page;
      migration_fills[next_migration] = 0;
      next_migration++;
      for (int line = 0; line < 64; line++) begin
        logic [33:0] address = {page, 6'(line)};
        near_view[address] = far_line(address);
        fetch_count[address] = 0;
        fill_count[{frame, 6'(line)}] = 0;
      end
    endfunction

    function automatic void apply_unmap(logic [27:0] page);
      if (!frame_of.exists(page))
        return;
      page_of_frame.delete(frame_of[page]);
      frame_of.delete(page);
      set_used[page[7:0]]--;
      for (int line = 0; line < 64; line++)
        near_view.delete({page, 6'(line)});
    endfunction

    // migration seen finished through an empty busy mask
    // The near port may still hold the last mover writes for a few cycles, so their
    // count is checked 16 cycles later.
    function automatic void finish(logic [27:0] page);
      if (!migrating.exists(page))
        return;
      for (int line = 0; line < 64; line++) begin
        logic [33:0] address = {page, 6'(line)};
        if (fetch_checked[page] && fetch_count[address] != 1)
          fail($sformatf("page %h line %0d was fetched %0d times in its migration", page, line, fetch_count[address]));
      end
      finish_deadline[page] = core_cycle_now + 16;
      finish_frame[page] = frame_of[page];
      migrating.delete(page);
      promote_answered.delete(page);
    endfunction

    function automatic void check_fills(logic [27:0] page);
      for (int line = 0; line < 64; line++)
        if (fill_count[{24'(finish_frame[page]), 6'(line)}] != 1)
          fail($sformatf("page %h line %0d was written %0d times to the near tier by the mover", page, line,
                         fill_count[{24'(finish_frame[page]), 6'(line)}]));
      finish_deadline.delete(page);
      finish_frame.delete(page);
    endfunction

    function automatic void tick(longint cycle);
      logic [27:0] due [$];
      foreach (finish_deadline[page])
        if (cycle > finish_deadline[page])
          due.push_back(page);
      foreach (due[index])
        check_fills(due[index]);
      place_slots(cycle);
      check_masks(cycle);
    endfunction

    function automatic void count_fill(logic [27:0] page, longint cycle);
      int id;
      if (!migration_of.exists(page))
        return;
      id = migration_of[page];
      if (++migration_fills[id] == 64) begin
        migration_filled[id] = cycle;
        migration_unfilled.delete(id);
      end
    endfunction

    // slot freed, with margin, before the other migration's PROMOTE was accepted
    function automatic bit gone_before(int other, int id);
      return migration_filled.exists(other) && migration_filled[other] + FREE_MARGIN < migration_accept[id];
    endfunction

    // A slot whose last line write leaves later than MASK_SLACK cycles after the
    // PROMOTE's Cmp must have been busy when the PROMOTE ran.
    function automatic void place_slots(longint cycle);
      while (slot_queue.size() > 0 && cycle > migration_answer[slot_queue[0]] + MASK_SLACK) begin
        int id = slot_queue.pop_front();
        bit taken [int];
        int freed [$];
        bit unsure = 0;
        if (!slot_map_known) begin
          bit all_free = 1;
          foreach (slot_holder[slot])
            all_free &= gone_before(slot_holder[slot], id);
          foreach (unknown_holders[index])
            all_free &= gone_before(unknown_holders[index], id);
          if (all_free) begin
            slot_holder.delete();
            unknown_holders.delete();
            slot_map_known = 1;
          end
        end
        if (slot_map_known) begin
          foreach (slot_holder[slot]) begin
            int other = slot_holder[slot];
            if (gone_before(other, id))
              freed.push_back(slot);
            else if (!migration_filled.exists(other) || migration_filled[other] > migration_answer[id] + MASK_SLACK)
              taken[slot] = 1;
            else
              unsure = 1;
          end
          foreach (freed[index])
            slot_holder.delete(freed[index]);
        end
        if (!slot_map_known || unsure) begin
          slot_map_known = 0;
          migration_slot[id] = -1;
          unknown_holders.push_back(id);
          slots_unknown++;
        end else begin
          int slot = 0;
          while (taken.exists(slot))
            slot++;
          migration_slot[id] = slot;
          slot_holder[slot] = id;
          slots_placed++;
        end
      end
    endfunction

    // every migration still writing lines when a CfgRd was answered holds a busy bit
    function automatic void check_masks(longint cycle);
      while (mask_checks.size() > 0 && cycle > mask_checks[0].deadline) begin
        mask_check_t check = mask_checks.pop_front();
        int late = 0;
        masks_checked++;
        foreach (check.migrations[index]) begin
          int id = check.migrations[index];
          if (migration_filled.exists(id) && migration_filled[id] <= check.deadline)
            continue;
          late++;
          if (migration_slot.exists(id) && migration_slot[id] >= 0 && !check.busy[migration_slot[id]])
            fail($sformatf("busy mask %h shows slot %0d free, but the last line write of page %h left the near port more than %0d cycles after the CfgData",
                           check.busy, migration_slot[id], migration_page[id], MASK_SLACK));
        end
        if (late > $countones(check.busy))
          fail($sformatf("busy mask %h shows %0d busy slots, but %0d migrations wrote their last line more than %0d cycles after the CfgData",
                         check.busy, $countones(check.busy), late, MASK_SLACK));
      end
    endfunction

    function automatic void core_reset();
      expected.delete();
      frame_of.delete();
      page_of_frame.delete();
      fill_page.delete();
      finish_deadline.delete();
      finish_frame.delete();
      near_view.delete();
      migrating.delete();
      promote_answered.delete();
      fetch_checked.delete();
      foreach (set_used[set])
        set_used[set] = 0;
      fence = 0;
      sync_pending = 1;
      reads_base = reads_ever;
      writes_base = writes_ever;
      reads_sure_base = reads_ever;
      writes_sure_base = writes_ever;
      promotes_base = promotes_ever;
      migrating_at_clear = 0;
      clear_pending = 0;
      errors_seen = 0;
      errors_possible = 0;
      far_frozen = 0;
      migration_unfilled.delete();
      slot_holder.delete();
      unknown_holders.delete();
      slot_queue.delete();
      mask_checks.delete();
      slot_map_known = 1;
    endfunction

    // reissued far reads may fetch a line twice
    function automatic void far_reset();
      foreach (fetch_checked[page])
        fetch_checked[page] = 0;
    endfunction

    function automatic void load_far(ref line_t far_memory [logic [33:0]]);
      far_view = far_memory;
      sync_pending = 0;
    endfunction

    // expectations at M2S accept, in accept order
    function automatic void accept(message_t message, longint cycle);
      expect_t entry;
      logic [27:0] page = page_of(message.addr);
      entry.opcode = message.opcode;
      entry.addr = message.addr;
      entry.accept_cycle = cycle;
      entry.order = order++;
      entry.frame = -1;
      if (frame_of.exists(page))
        entry.frame = frame_of[page];
      entry.resident = resident(page);
      entry.near_seen = 0;
      entry.near_cycle = 0;
      entry.allowed = 0;
      entry.deferred = 0;
      entry.after_clear = 1;
      entry.byte_en = message.byte_en;
      entry.write_data = message.data;
      entry.data = '0;
      if (expected.exists(message.tag))
        fail($sformatf("bench reused tag %h while outstanding", message.tag));
      case (message.opcode)
        MEM_RD: begin
          entry.data = view(message.addr);
          reads_ever++;
        end
        MEM_WR: begin
          if (frame_of.exists(page))
            near_view[message.addr] = merge_line(near_view[message.addr], message.data, message.byte_en);
          else
            far_view[message.addr] = merge_line(far_line(message.addr), message.data, message.byte_en);
          writes_ever++;
        end
        CFG_RD: begin
          entry.reads_low = clear_pending ? 0 : reads_ever - reads_sure_base;
          entry.writes_low = clear_pending ? 0 : writes_ever - writes_sure_base;
          entry.reads_base = reads_base;
          entry.writes_base = writes_base;
          entry.promotes_base = promotes_base;
          entry.errors_low = errors_seen;
          entry.errors_high = errors_possible;
          foreach (migrating[done_page])
            if (promote_answered.exists(done_page))
              entry.done_pages.push_back(int'(done_page));
        end
        CFG_WR:
          accept_command(entry, message);
        default: begin
          entry.allowed = 1 << 1;
          errors_possible |= 1;
        end
      endcase
      expected[message.tag] = entry;
    endfunction

    function automatic void accept_command(ref expect_t entry, input message_t message);
      logic [3:0] command = message.data[3:0];
      logic [27:0] page = message.data[35:8];
      logic [23:0] frame = message.data[63:40];
      bit sure_migrating = migrating.exists(page) && (far_frozen || !promote_answered.exists(page));
      entry.command = command;
      entry.command_page = page;
      entry.command_frame = frame;
      case (command)
        PROMOTE: begin
          if (migrating.exists(page))
            entry.allowed = sure_migrating ? (1 << 5) : ((1 << 5) | (1 << 6));
          else if (frame_of.exists(page))
            entry.allowed = 1 << 6;
          else if (set_used[page[7:0]] >= 4)
            entry.allowed = 1 << 4;
          else if (migrating.num() < 32 || (slots > 0 && migrating.num() < slots))
            entry.allowed = 1;
          else if (slots > 0 && far_frozen)
            entry.allowed = 1 << 3;
          else
            entry.allowed = 1 | (1 << 3);
          if (entry.allowed == 1)
            apply_promote(page, frame);
          else if (entry.allowed[0])
            entry.deferred = 1;
        end
        UNMAP: begin
          if (migrating.exists(page))
            entry.allowed = sure_migrating ? (1 << 5) : (1 | (1 << 5));
          else
            entry.allowed = 1;
          if (entry.allowed == 1)
            apply_unmap(page);
          else if (entry.allowed[0])
            entry.deferred = 1;
        end
        CLEAR_STATUS: begin
          entry.allowed = 1;
          reads_base = reads_ever;
          writes_base = writes_ever;
          promotes_base = promotes_ever;
          migrating_at_clear = migrating.num();
          clear_pending = 1;
          errors_seen = 0;
          errors_possible = 0;
          foreach (expected[tag])
            expected[tag].after_clear = 0;
        end
        default:
          entry.allowed = 1 << 2;
      endcase
      errors_possible |= entry.allowed >> 1;
      if (entry.deferred)
        fence = 1;
    endfunction

    // response check
    // Returns the code of a command response (0 for Cmp), and -1 for any other response.
    function automatic int respond(logic [1:0] opcode, logic [15:0] tag, line_t data, longint cycle, output expect_t entry);
      int code = -1;
      if (!expected.exists(tag)) begin
        fail($sformatf("response opcode %0d with tag %h that is not outstanding", opcode, tag));
        entry.opcode = 3'd7;
        entry.near_seen = 0;
        return -1;
      end
      entry = expected[tag];
      expected.delete(tag);
      case (entry.opcode)
        MEM_RD: begin
          if (opcode != RSP_DATA)
            fail($sformatf("MemRd tag %h addr %h answered with opcode %0d", tag, entry.addr, opcode));
          else if (data !== entry.data) begin
            int word = 0;
            while (word < 15 && data[32*word +: 32] === entry.data[32*word +: 32])
              word++;
            fail($sformatf("MemRd tag %h addr %h returned wrong data: word %0d is %h, expected %h", tag, entry.addr, word,
                           data[32*word +: 32], entry.data[32*word +: 32]));
          end
          if (entry.resident && !entry.near_seen)
            fail($sformatf("MemRd tag %h to resident line %h answered without a near read", tag, entry.addr));
        end
        MEM_WR: begin
          if (opcode != RSP_CMP || data !== '0)
            fail($sformatf("MemWr tag %h addr %h answered with opcode %0d data %h", tag, entry.addr, opcode, data[63:0]));
          if (entry.resident && !entry.near_seen)
            fail($sformatf("MemWr tag %h to resident line %h completed before its near write", tag, entry.addr));
        end
        CFG_RD: begin
          if (opcode != RSP_CFG)
            fail($sformatf("CfgRd tag %h answered with opcode %0d", tag, opcode));
          else
            check_status(entry, data, cycle);
        end
        default: begin
          if (opcode == RSP_CMP && data === '0)
            code = 0;
          else if (opcode == RSP_ERR && data[511:8] === '0 && data[7:0] inside {[1:6]})
            code = data[7:0];
          else
            fail($sformatf("command tag %h answered with opcode %0d data %h", tag, opcode, data[63:0]));
          if (code >= 0 && !entry.allowed[code])
            fail($sformatf("command tag %h (opcode %0d, command %0d, page %h) answered with code %0d, allowed mask %b",
                           tag, entry.opcode, entry.command, entry.command_page, code, entry.allowed));
          if (code > 0 && entry.after_clear)
            errors_seen |= 1 << (code - 1);
          if (entry.opcode == CFG_WR)
            answer_command(entry, code, cycle);
        end
      endcase
      return code;
    endfunction

    function automatic void answer_command(expect_t entry, int code, longint cycle);
      if (entry.deferred) begin
        fence = 0;
        if (code == 0 && entry.command == PROMOTE)
          apply_promote(entry.command_page, entry.command_frame);
        if (code == 0 && entry.command == UNMAP) begin
          finish(entry.command_page);
          apply_unmap(entry.command_page);
        end
      end
      if (code == 0 && entry.command == PROMOTE) begin
        int id = migration_of[entry.command_page];
        promote_answered[entry.command_page] = 1;
        migration_accept[id] = entry.accept_cycle;
        migration_answer[id] = cycle;
        if (!migration_filled.exists(id))
          migration_unfilled[id] = 1;
        slot_queue.push_back(id);
      end
      if (entry.command == CLEAR_STATUS) begin
        clear_pending = 0;
        reads_sure_base = reads_ever;
        writes_sure_base = writes_ever;
      end
    endfunction

    // status line against what is known
    function automatic void check_status(expect_t entry, line_t status, longint cycle);
      logic [63:0] busy = status[63:0];
      longint reads = status[159:128];
      longint writes = status[191:160];
      longint parked = status[223:192];
      longint demand = status[255:224];
      longint completed = status[95:64];
      int flags = status[103:96];
      if (status[127:106] !== '0 || status[511:256] !== '0)
        fail($sformatf("status line has reserved bits set: %h", status[255:0]));
      if (slots > 0 && slots < 64 && (busy >> slots) != 0)
        fail($sformatf("busy mask %h has bits at or above SLOTS=%0d", busy, slots));
      if ($countones(busy) > migrating.num())
        fail($sformatf("busy mask %h shows more slots than the %0d pages that may be migrating", busy, migrating.num()));
      if (reads < entry.reads_low || reads > reads_ever - entry.reads_base)
        fail($sformatf("MemRd count %0d outside %0d..%0d", reads, entry.reads_low, reads_ever - entry.reads_base));
      if (writes < entry.writes_low || writes > writes_ever - entry.writes_base)
        fail($sformatf("MemWr count %0d outside %0d..%0d", writes, entry.writes_low, writes_ever - entry.writes_base));
      if (parked > (reads_ever - entry.reads_base) + (writes_ever - entry.writes_base))
        fail($sformatf("parked count %0d above the requests accepted", parked));
      if (demand > (reads_ever - entry.reads_base) + (writes_ever - entry.writes_base))
        fail($sformatf("demand fetch count %0d above the requests accepted", demand));
      if (completed > promotes_ever - entry.promotes_base + migrating_at_clear)
        fail($sformatf("completed count %0d above the promotions made", completed));
      if ((flags & ~entry.errors_high) != 0 || (entry.errors_low & ~flags) != 0)
        fail($sformatf("error flags %b, expected at least %b and at most %b", flags[7:0], entry.errors_low[7:0], entry.errors_high[7:0]));
      if (busy == 0)
        foreach (entry.done_pages[index])
          finish(28'(entry.done_pages[index]));
      begin
        mask_check_t check;
        check.deadline = cycle + MASK_SLACK;
        check.busy = busy;
        foreach (migration_unfilled[id])
          check.migrations.push_back(id);
        if (check.migrations.size() > 0)
          mask_checks.push_back(check);
      end
    endfunction

    // near tier requests seen at the port
    function automatic void near_request(bit write, logic [15:0] tag, logic [29:0] address, logic [63:0] byte_en, line_t data, longint cycle);
      if (write && tag == 0) begin
        logic [27:0] page;
        int frame = address[29:6];
        if (byte_en !== '1)
          fail($sformatf("mover near write to %h without full byte enables", address));
        if (!fill_page.exists(frame)) begin
          fail($sformatf("mover near write to frame %h that belongs to no page", frame));
          return;
        end
        page = fill_page[frame];
        if (finish_deadline.exists(page) && finish_frame[page] == frame) begin
          if (late_fills++ == 0)
            $display("NOTE mover near write to %h taken after the page's slot showed free", address);
        end else if (!migrating.exists(page) || frame_of[page] != frame) begin
          fail($sformatf("mover near write to frame %h whose page is not migrating", frame));
          return;
        end
        if (++fill_count[address] > 1)
          fail($sformatf("line %h of page %h written twice to the near tier in one migration", address, page));
        else
          count_fill(page, cycle);
        return;
      end
      if (!expected.exists(tag)) begin
        fail($sformatf("near %s with tag %h that is not an outstanding host request", write ? "write" : "read", tag));
        return;
      end
      begin
        expect_t entry = expected[tag];
        if (entry.opcode != (write ? MEM_WR : MEM_RD) || entry.near_seen) begin
          fail($sformatf("near %s tag %h does not match its host request or came twice", write ? "write" : "read", tag));
          return;
        end
        if (entry.frame < 0)
          fail($sformatf("near %s tag %h for line %h whose page had no translation", write ? "write" : "read", tag, entry.addr));
        else if (address !== {24'(entry.frame), entry.addr[5:0]})
          fail($sformatf("near %s tag %h to %h, expected frame %h line %0d", write ? "write" : "read", tag, address, entry.frame, entry.addr[5:0]));
        if (migrating.exists(page_of(entry.addr)) && fill_count[{24'(entry.frame), entry.addr[5:0]}] == 0)
          fail($sformatf("near %s tag %h to line %h before the mover wrote that line", write ? "write" : "read", tag, entry.addr));
        if (write && (byte_en !== entry.byte_en || (data & byte_mask(byte_en)) !== (entry.write_data & byte_mask(byte_en))))
          fail($sformatf("near write tag %h carries wrong data or byte enables", tag));
        entry.near_seen = 1;
        entry.near_cycle = cycle;
        expected[tag] = entry;
      end
    endfunction

    // far tier requests seen at the port
    function automatic void far_request(bit write, logic [33:0] address);
      logic [27:0] page = page_of(address);
      if (resident(page))
        fail($sformatf("far %s of line %h whose page is resident", write ? "write" : "read", address));
      if (!write && migrating.exists(page) && fetch_checked[page])
        if (++fetch_count[address] > 1)
          fail($sformatf("line %h fetched twice from the far tier in one migration", address));
    endfunction

  endclass

endpackage
