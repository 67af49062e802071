`timescale 1ns/1ps
// Far-tier controller and memory model
module far_tier_model (
  input  logic         far_clk,
  input  logic         far_rst_n,
  input  logic         core_rst_n,
  input  longint       core_cycle,
  input  logic         far_req_valid,
  output logic         far_req_ready,
  input  logic         far_req_write,
  input  logic [33:0]  far_req_addr,
  input  logic [4:0]   far_req_tag,
  input  logic         far_req_last,
  input  logic [31:0]  far_req_byte_en,
  input  logic [255:0] far_req_data,
  output logic         far_rsp_valid,
  output logic [4:0]   far_rsp_tag,
  output logic         far_rsp_last,
  output logic [255:0] far_rsp_data
);
  import reference_model::*;

  typedef struct {
    logic [33:0] addr;
    logic [4:0]  tag;
    line_t       data;
    longint      due;
    bit          held;
    int          epoch;
    longint      number;
  } read_t;

  line_t mem [logic [33:0]];
  read_t pending [$];
  read_t sending;
  bit sending_second = 0;
  longint cycle = 0;

  // knobs
  int ready_percent = 100;
  bit stall = 0;
  bit stall_after_first_beat = 0;
  bit first_beat_stalled = 0;
  int latency_min = 4;
  int latency_max = 4;
  bit in_order = 1;
  bit hold_all = 0;
  bit hold_page [logic [27:0]];
  bit hold_line [logic [33:0]];

  // write in progress
  bit write_open = 0;
  logic [33:0] write_addr = '0;
  logic [4:0] write_tag = '0;
  logic [31:0] write_byte_en = '0;
  logic [255:0] write_data = '0;

  // records
  int epoch = 0;
  longint reads_accepted = 0;
  longint writes_done = 0;
  int read_count [logic [33:0]];
  longint land_core_cycle [logic [33:0]];
  longint first_land_core_cycle [logic [33:0]];
  logic [33:0] beat_addr = '0;
  bit beat_valid = 0;

  initial begin
    far_req_ready = 1'b0;
    far_rsp_valid = 1'b0;
    far_rsp_tag = '0;
    far_rsp_last = 1'b0;
    far_rsp_data = '0;
  end

  // request on the port at a core reset, finished as an old one
  bit carry_valid = 0;
  logic [33:0] carry_addr = '0;
  bit reissue_pending [logic [33:0]];
  logic [4:0] reissue_tag [logic [33:0]];
  logic [33:0] reissue_order [$];
  int reissue_out_of_order = 0;

  // window after a core reset
  // The far port learns of a core reset through a synchronizer. Requests it takes from its FIFO
  // in the next SYNC_CYCLES far cycles still belong to the old epoch.
  localparam int SYNC_CYCLES = 6;
  longint reset_cycle = -100;

  // held chain after the window
  // The request on the port when the window ends stays offered until far_req_ready takes it.
  // One write whose two beats were already in the far port's holding registers may follow it
  // back to back. Both belong to the old epoch, however late they are taken. Only the first can
  // be a read, and the chain ends at the first cycle without far_req_valid.
  bit held_chain = 0;
  bit held_first = 0;
  bit held_write = 0;
  logic [33:0] held_addr = '0;

  always @(negedge core_rst_n) begin
    epoch++;
    reset_cycle = cycle;
    held_chain = 1;
    held_first = 1;
    held_write = 0;
    reissue_pending.delete();
    reissue_order.delete();
    carry_valid = far_req_valid;
    carry_addr = far_req_addr;
  end

  function automatic line_t line_of(logic [33:0] address);
    if (mem.exists(address))
      return mem[address];
    return far_pattern(address);
  endfunction

  function automatic int outstanding();
    return pending.size() + (sending_second ? 1 : 0);
  endfunction

  function automatic bit is_pending(logic [33:0] address);
    foreach (pending[index])
      if (pending[index].addr == address)
        return 1;
    return 0;
  endfunction

  function automatic int pending_in_page(logic [27:0] page);
    int count = 0;
    foreach (pending[index])
      count += pending[index].addr[33:6] == page;
    return count;
  endfunction

  function automatic int held_count();
    int count = 0;
    foreach (pending[index])
      count += pending[index].held;
    return count;
  endfunction

  // lowest held read of a page, or all ones
  function automatic logic [33:0] held_in_page(logic [27:0] page);
    logic [33:0] found = '1;
    foreach (pending[index])
      if (pending[index].held && pending[index].addr[33:6] == page && pending[index].addr < found)
        found = pending[index].addr;
    return found;
  endfunction

  function automatic bit release_line(logic [33:0] address, int delay);
    foreach (pending[index])
      if (pending[index].addr == address && pending[index].held) begin
        pending[index].held = 0;
        pending[index].due = cycle + delay;
        return 1;
      end
    return 0;
  endfunction

  function automatic void release_all(int spread);
    hold_all = 0;
    hold_page.delete();
    hold_line.delete();
    foreach (pending[index])
      if (pending[index].held) begin
        pending[index].held = 0;
        pending[index].due = cycle + urand(spread + 1);
      end
  endfunction

  function automatic void release_page(logic [27:0] page, int spread);
    hold_page.delete(page);
    foreach (pending[index])
      if (pending[index].held && pending[index].addr[33:6] == page) begin
        pending[index].held = 0;
        pending[index].due = cycle + urand(spread + 1);
      end
  endfunction

  function automatic void release_one(int delay);
    int chosen = -1;
    int count = 0;
    foreach (pending[index])
      if (pending[index].held) begin
        count++;
        if (urand(count) == 0)
          chosen = index;
      end
    if (chosen >= 0) begin
      pending[chosen].held = 0;
      pending[chosen].due = cycle + delay;
    end
  endfunction

  function automatic bit old_reads_outstanding();
    foreach (pending[index])
      if (pending[index].epoch != epoch)
        return 1;
    return sending_second && sending.epoch != epoch;
  endfunction

  // request side
  task automatic take_request();
    bit in_window = cycle - reset_cycle <= SYNC_CYCLES;
    bit held = 0;
    bit carried;
    if (!in_window && held_chain) begin
      if (held_first && !far_req_write && far_req_addr == held_addr) begin
        held = 1;
      end else if (far_req_write && !far_req_last && !held_write) begin
        held = 1;
        held_write = 1;
      end
      held_first = 0;
    end
    carried = (carry_valid && far_req_addr == carry_addr) || in_window || held;
    if (carry_valid && far_req_addr == carry_addr)
      carry_valid = 0;
    if (!(far_req_write && far_req_last) && !carried && old_reads_outstanding()) begin
      string old = "";
      foreach (pending[index])
        if (pending[index].epoch != epoch)
          old = {old, $sformatf(" %h/%0d", pending[index].addr, pending[index].tag)};
      if (sending_second && sending.epoch != epoch)
        old = {old, $sformatf(" %h/%0d (on the bus)", sending.addr, sending.tag)};
      fail($sformatf("far %s of %h tag %0d accepted while reads from before the core reset are outstanding:%s",
                     far_req_write ? "write" : "read", far_req_addr, far_req_tag, old));
    end
    if (far_req_write && far_req_tag > 15)
      fail($sformatf("far write to %h with tag %0d, above the write buffer range", far_req_addr, far_req_tag));
    if (far_req_write && !far_req_last) begin
      if (write_open)
        fail($sformatf("far write beat 0 to %h while the write to %h still waits for beat 1", far_req_addr, write_addr));
      write_open = 1;
      write_addr = far_req_addr;
      write_tag = far_req_tag;
      write_byte_en = far_req_byte_en;
      write_data = far_req_data;
      if (stall_after_first_beat) begin
        stall_after_first_beat = 0;
        first_beat_stalled = 1;
        stall = 1;
      end
    end else if (far_req_write) begin
      if (!write_open)
        fail($sformatf("far write beat 1 to %h without beat 0", far_req_addr));
      else if (far_req_addr != write_addr || far_req_tag != write_tag)
        fail($sformatf("far write beat 1 to %h tag %0d follows beat 0 to %h tag %0d", far_req_addr, far_req_tag, write_addr, write_tag));
      else begin
        mem[write_addr] = merge_line(line_of(write_addr), {far_req_data, write_data}, {far_req_byte_en, write_byte_en});
        writes_done++;
      end
      write_open = 0;
    end else begin
      read_t entry;
      if (write_open)
        fail($sformatf("far read of %h between the beats of the write to %h", far_req_addr, write_addr));
      if (!far_req_last)
        fail($sformatf("far read of %h without last", far_req_addr));
      foreach (pending[index])
        if (pending[index].tag == far_req_tag)
          fail($sformatf("far read tag %0d reused for %h while the read of %h is outstanding", far_req_tag, far_req_addr, pending[index].addr));
      if (sending_second && sending.tag == far_req_tag)
        fail($sformatf("far read tag %0d reused for %h while its response is on the bus", far_req_tag, far_req_addr));
      if (reissue_pending.exists(far_req_addr)) begin
        if (reissue_tag[far_req_addr] != far_req_tag)
          fail($sformatf("far read of %h reissued with tag %0d, first sent with tag %0d", far_req_addr, far_req_tag, reissue_tag[far_req_addr]));
        // Reissued reads may leave out of their first order. Only the order on one line
        // matters, and the data checks cover that.
        if (reissue_order.size() > 0 && reissue_order[0] != far_req_addr) begin
          reissue_out_of_order++;
          if (reissue_out_of_order == 1)
            $display("NOTE far read of %h reissued ahead of the earlier read of %h, not in first order", far_req_addr, reissue_order[0]);
        end
        foreach (reissue_order[index])
          if (reissue_order[index] == far_req_addr) begin
            reissue_order.delete(index);
            break;
          end
        reissue_pending.delete(far_req_addr);
      end
      entry.addr = far_req_addr;
      entry.tag = far_req_tag;
      entry.data = line_of(far_req_addr);
      entry.due = cycle + latency_min + urand(latency_max - latency_min + 1);
      entry.held = hold_all || hold_page.exists(far_req_addr[33:6]) || hold_line.exists(far_req_addr);
      entry.epoch = carried ? epoch - 1 : epoch;
      entry.number = reads_accepted;
      pending.push_back(entry);
      reads_accepted++;
      if (read_count.exists(far_req_addr))
        read_count[far_req_addr]++;
      else
        read_count[far_req_addr] = 1;
    end
  endtask

  // response side
  task automatic next_beat();
    if (beat_valid && far_rsp_last) begin
      land_core_cycle[beat_addr] = core_cycle;
      if (!first_land_core_cycle.exists(beat_addr))
        first_land_core_cycle[beat_addr] = core_cycle;
    end
    if (sending_second) begin
      far_rsp_valid <= 1'b1;
      far_rsp_tag <= sending.tag;
      far_rsp_last <= 1'b1;
      far_rsp_data <= sending.data[511:256];
      beat_addr <= sending.addr;
      beat_valid <= 1'b1;
      sending_second = 0;
    end else begin
      int chosen = -1;
      int count = 0;
      foreach (pending[index])
        if (!pending[index].held && pending[index].due <= cycle) begin
          if (in_order) begin
            chosen = index;
            break;
          end
          count++;
          if (urand(count) == 0)
            chosen = index;
        end
      if (chosen >= 0) begin
        sending = pending[chosen];
        pending.delete(chosen);
        sending_second = 1;
        far_rsp_valid <= 1'b1;
        far_rsp_tag <= sending.tag;
        far_rsp_last <= 1'b0;
        far_rsp_data <= sending.data[255:0];
        beat_addr <= sending.addr;
        beat_valid <= 1'b1;
      end else begin
        far_rsp_valid <= 1'b0;
        far_rsp_last <= 1'b0;
        beat_valid <= 1'b0;
      end
    end
  endtask

  always @(posedge far_clk) begin
    cycle++;
    if (!far_rst_n) begin
      if (sending_second)
        pending.push_back(sending);
      pending.sort() with (item.number);
      foreach (pending[index]) begin
        reissue_pending[pending[index].addr] = 1;
        reissue_tag[pending[index].addr] = pending[index].tag;
        reissue_order.push_back(pending[index].addr);
      end
      pending.delete();
      sending_second = 0;
      write_open = 0;
      far_rsp_valid <= 1'b0;
      far_rsp_last <= 1'b0;
      beat_valid <= 1'b0;
      far_req_ready <= 1'b1;
    end else begin
      if (cycle - reset_cycle == SYNC_CYCLES + 1)
        held_addr = far_req_addr;
      if (!far_req_valid && cycle - reset_cycle > SYNC_CYCLES)
        held_chain = 0;
      if (far_req_valid && far_req_ready)
        take_request();
      next_beat();
      far_req_ready <= !stall && (urand(100) < ready_percent);
    end
  end

endmodule
