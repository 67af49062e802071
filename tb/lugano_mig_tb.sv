`timescale 1ns/1ps
// Lugano-MIG self-checking top-level testbench
module lugano_mig_tb;
  import reference_model::*;

  localparam real FAR_PERIOD = 1.25;
  localparam real SCAN_PERIOD = 10.0;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic far_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic far_rst_n = 1'b0;

  // test pins
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // host
  logic         m2s_valid = 1'b0;
  logic         m2s_ready;
  logic [2:0]   m2s_opcode = '0;
  logic [15:0]  m2s_tag = '0;
  logic [33:0]  m2s_addr = '0;
  logic [63:0]  m2s_byte_en = '0;
  logic [511:0] m2s_data = '0;
  logic         s2m_valid;
  logic         s2m_ready = 1'b1;
  logic [1:0]   s2m_opcode;
  logic [15:0]  s2m_tag;
  logic [511:0] s2m_data;

  // near tier
  logic         near_req_valid;
  logic         near_req_ready;
  logic         near_req_write;
  logic [29:0]  near_req_addr;
  logic [15:0]  near_req_tag;
  logic [63:0]  near_req_byte_en;
  logic [511:0] near_req_data;
  logic         near_rsp_valid;
  logic         near_rsp_ready;
  logic [15:0]  near_rsp_tag;
  logic [511:0] near_rsp_data;

  // far tier
  logic         far_req_valid;
  logic         far_req_ready;
  logic         far_req_write;
  logic [33:0]  far_req_addr;
  logic [4:0]   far_req_tag;
  logic         far_req_last;
  logic [31:0]  far_req_byte_en;
  logic [255:0] far_req_data;
  logic         far_rsp_valid;
  logic [4:0]   far_rsp_tag;
  logic         far_rsp_last;
  logic [255:0] far_rsp_data;

  longint core_cycle = 0;
  longint far_cycle = 0;

  lugano_mig dut (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .far_clk          (far_clk),
    .far_rst_n        (far_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .m2s_valid        (m2s_valid),
    .m2s_ready        (m2s_ready),
    .m2s_opcode       (m2s_opcode),
    .m2s_tag          (m2s_tag),
    .m2s_addr         (m2s_addr),
    .m2s_byte_en      (m2s_byte_en),
    .m2s_data         (m2s_data),
    .s2m_valid        (s2m_valid),
    .s2m_ready        (s2m_ready),
    .s2m_opcode       (s2m_opcode),
    .s2m_tag          (s2m_tag),
    .s2m_data         (s2m_data),
    .near_req_valid   (near_req_valid),
    .near_req_ready   (near_req_ready),
    .near_req_write   (near_req_write),
    .near_req_addr    (near_req_addr),
    .near_req_tag     (near_req_tag),
    .near_req_byte_en (near_req_byte_en),
    .near_req_data    (near_req_data),
    .near_rsp_valid   (near_rsp_valid),
    .near_rsp_ready   (near_rsp_ready),
    .near_rsp_tag     (near_rsp_tag),
    .near_rsp_data    (near_rsp_data),
    .far_req_valid    (far_req_valid),
    .far_req_ready    (far_req_ready),
    .far_req_write    (far_req_write),
    .far_req_addr     (far_req_addr),
    .far_req_tag      (far_req_tag),
    .far_req_last     (far_req_last),
    .far_req_byte_en  (far_req_byte_en),
    .far_req_data     (far_req_data),
    .far_rsp_valid    (far_rsp_valid),
    .far_rsp_tag      (far_rsp_tag),
    .far_rsp_last     (far_rsp_last),
    .far_rsp_data     (far_rsp_data)
  );

  near_tier_model near_tier (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .near_req_valid   (near_req_valid),
    .near_req_ready   (near_req_ready),
    .near_req_write   (near_req_write),
    .near_req_addr    (near_req_addr),
    .near_req_tag     (near_req_tag),
    .near_req_byte_en (near_req_byte_en),
    .near_req_data    (near_req_data),
    .near_rsp_valid   (near_rsp_valid),
    .near_rsp_ready   (near_rsp_ready),
    .near_rsp_tag     (near_rsp_tag),
    .near_rsp_data    (near_rsp_data)
  );

  far_tier_model far_tier (
    .far_clk         (far_clk),
    .far_rst_n       (far_rst_n),
    .core_rst_n      (core_rst_n),
    .core_cycle      (core_cycle),
    .far_req_valid   (far_req_valid),
    .far_req_ready   (far_req_ready),
    .far_req_write   (far_req_write),
    .far_req_addr    (far_req_addr),
    .far_req_tag     (far_req_tag),
    .far_req_last    (far_req_last),
    .far_req_byte_en (far_req_byte_en),
    .far_req_data    (far_req_data),
    .far_rsp_valid   (far_rsp_valid),
    .far_rsp_tag     (far_rsp_tag),
    .far_rsp_last    (far_rsp_last),
    .far_rsp_data    (far_rsp_data)
  );

  lugano_reference reference = new;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // far_clk starts 0.3 ns late so that none of its edges falls on a core_clk edge.
  initial begin
    #0.3;
    forever begin
      far_clk = 1'b1;
      #(FAR_PERIOD / 2.0);
      far_clk = 1'b0;
      #(FAR_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_cycle_now = core_cycle;
  end

  always @(posedge far_clk)
    far_cycle <= far_cycle + 1;

  // ---------------------------------------------------------------------------
  // M2S driver

  message_t m2s_queue [$];
  bit m2s_block = 0;
  int m2s_gap_percent = 0;
  longint last_accept_cycle = 0;
  longint accepted_count = 0;
  longint burst_first = -1;
  longint burst_last = -1;
  logic [15:0] next_tag = 16'h0100;
  bit tag_busy [logic [15:0]];

  always @(posedge core_clk) begin
    message_t message;
    if (m2s_valid && m2s_ready) begin
      message = m2s_queue.pop_front();
      if (reference.sync_pending)
        reference.load_far(far_tier.mem);
      reference.accept(message, core_cycle);
      last_accept_cycle = core_cycle;
      accepted_count++;
      if (message.label == 1) begin
        if (burst_first < 0)
          burst_first = core_cycle;
        burst_last = core_cycle;
      end
      if (message.release_far)
        void'(far_tier.release_line(message.release_addr, message.release_delay));
    end

    // a presented message stays until taken
    if (!(m2s_valid && !m2s_ready)) begin
      if (m2s_queue.size() > 0 && !m2s_block && !reference.fence
          && core_cycle + 1 >= m2s_queue[0].at_cycle
          && core_cycle >= last_accept_cycle + m2s_queue[0].gap
          && (m2s_gap_percent == 0 || urand(100) >= m2s_gap_percent)) begin
        m2s_valid <= 1'b1;
        m2s_opcode <= m2s_queue[0].opcode;
        m2s_tag <= m2s_queue[0].tag;
        m2s_addr <= m2s_queue[0].addr;
        m2s_byte_en <= m2s_queue[0].byte_en;
        m2s_data <= m2s_queue[0].data;
      end else begin
        m2s_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2M side

  int s2m_ready_percent = 100;
  bit s2m_hold = 0;
  longint response_cycle [logic [15:0]];
  int response_code [logic [15:0]];
  line_t status_line [logic [15:0]];
  longint lookup_of [logic [15:0]];
  longint accept_of [logic [15:0]];
  longint last_progress_cycle = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && s2m_valid && s2m_ready) begin
      expect_t entry;
      int code;
      code = reference.respond(s2m_opcode, s2m_tag, s2m_data, core_cycle, entry);
      response_cycle[s2m_tag] = core_cycle;
      response_code[s2m_tag] = code;
      accept_of[s2m_tag] = entry.accept_cycle;
      tag_busy.delete(s2m_tag);
      if (entry.opcode == CFG_RD && s2m_opcode == RSP_CFG)
        status_line[s2m_tag] = s2m_data;
      if (entry.opcode == MEM_RD && entry.near_seen)
        lookup_of[s2m_tag] = entry.near_cycle - entry.accept_cycle;
      last_progress_cycle = core_cycle;
    end
    s2m_ready <= !s2m_hold && (s2m_ready_percent >= 100 || urand(100) < s2m_ready_percent);
    reference.tick(core_cycle);
  end

  // ---------------------------------------------------------------------------
  // port monitors

  bit trace = 0;
  initial
    trace = $test$plusargs("trace");

  always @(posedge core_clk)
    if (trace && core_rst_n) begin
      if (m2s_valid && m2s_ready)
        $display("TRACE %0d m2s op %0d tag %h addr %h be %h data %h", core_cycle, m2s_opcode, m2s_tag, m2s_addr, m2s_byte_en, m2s_data[127:0]);
      if (s2m_valid && s2m_ready)
        $display("TRACE %0d s2m op %0d tag %h data %h", core_cycle, s2m_opcode, s2m_tag, s2m_data[127:0]);
      if (near_req_valid && near_req_ready)
        $display("TRACE %0d near %s tag %h addr %h be %h data %h", core_cycle, near_req_write ? "wr" : "rd", near_req_tag, near_req_addr, near_req_byte_en, near_req_data[127:0]);
      if (near_rsp_valid && near_rsp_ready)
        $display("TRACE %0d near rsp tag %h data %h", core_cycle, near_rsp_tag, near_rsp_data[127:0]);
    end

  always @(posedge far_clk)
    if (trace && far_rst_n) begin
      if (far_req_valid && far_req_ready)
        $display("TRACE f%0d (c%0d) far %s tag %0d addr %h last %0d be %h data %h", far_cycle, core_cycle, far_req_write ? "wr" : "rd", far_req_tag, far_req_addr, far_req_last, far_req_byte_en, far_req_data[63:0]);
      if (far_rsp_valid)
        $display("TRACE f%0d (c%0d) far rsp tag %0d last %0d addr %h data %h", far_cycle, core_cycle, far_rsp_tag, far_rsp_last, far_tier.beat_addr, far_rsp_data[63:0]);
    end

  always @(posedge core_clk)
    if (core_rst_n && near_req_valid && near_req_ready)
      reference.near_request(near_req_write, near_req_tag, near_req_addr, near_req_byte_en, near_req_data, core_cycle);

  always @(posedge far_clk)
    if (far_rst_n && far_req_valid && far_req_ready && !(far_req_write && far_req_last))
      reference.far_request(far_req_write, far_req_addr);

  // last mover line write of each near address
  longint mover_write_cycle [logic [29:0]];

  always @(posedge core_clk)
    if (core_rst_n && near_req_valid && near_req_ready && near_req_write && near_req_tag == 0)
      mover_write_cycle[near_req_addr] = core_cycle;

  // handshakes per host tag and per far line
  int responses_of [logic [15:0]];
  int near_requests_of [logic [15:0]];
  int far_writes_of [logic [33:0]];
  longint accepted_at [logic [15:0]];
  longint ready_last_cycle = -1;

  always @(posedge core_clk)
    if (core_rst_n) begin
      if (m2s_valid && m2s_ready)
        accepted_at[m2s_tag] = core_cycle;
      if (s2m_valid && s2m_ready)
        responses_of[s2m_tag] = responses_of.exists(s2m_tag) ? responses_of[s2m_tag] + 1 : 1;
      if (near_req_valid && near_req_ready && near_req_tag != 0)
        near_requests_of[near_req_tag] = near_requests_of.exists(near_req_tag) ? near_requests_of[near_req_tag] + 1 : 1;
      if (m2s_ready)
        ready_last_cycle = core_cycle;
    end

  always @(posedge far_clk)
    if (far_rst_n && far_req_valid && far_req_ready && far_req_write && far_req_last)
      far_writes_of[far_req_addr] = far_writes_of.exists(far_req_addr) ? far_writes_of[far_req_addr] + 1 : 1;

  // page move figure
  bit move_measure = 0;
  logic [27:0] move_page = '0;
  longint move_first = -1;
  longint move_last = -1;

  always @(posedge far_clk)
    if (move_measure && far_rsp_valid && far_tier.beat_valid && far_tier.beat_addr[33:6] == move_page) begin
      if (move_first < 0)
        move_first = far_cycle;
      move_last = far_cycle;
    end

  // no handshake in reset
  // The first two edges of the run are skipped because they come before the reset has acted.
  always @(posedge core_clk)
    if (!core_rst_n && core_cycle >= 2) begin
      if (m2s_ready || s2m_valid || near_req_valid || near_rsp_ready)
        fail("a core-domain valid or ready is high while core_rst_n is low");
      if (m2s_valid && m2s_ready)
        fail("M2S handshake while core_rst_n is low");
      if (s2m_valid && s2m_ready)
        fail("S2M handshake while core_rst_n is low");
      if (near_req_valid && near_req_ready)
        fail("near request handshake while core_rst_n is low");
      if (near_rsp_valid && near_rsp_ready)
        fail("near response handshake while core_rst_n is low");
    end

  always @(posedge far_clk)
    if (!far_rst_n && far_cycle >= 2 && far_req_valid)
      fail("far_req_valid high while far_rst_n is low");

  // the directory sweep keeps M2S closed for 256 cycles after a core reset
  longint since_core_release = 0;
  bit core_started = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_core_release = 0;
      core_started = 1;
    end else begin
      since_core_release++;
      if (core_started && m2s_ready && since_core_release <= 256)
        fail($sformatf("m2s_ready high %0d cycles after core reset, inside the directory sweep", since_core_release));
    end
  end

  // write buffer margin
  // While wbuf_watch is set, the test sends only far writes against a stalled far port. No entry
  // frees then, and every MemWr accepted in the window holds one. Because m2s_ready is decided a
  // cycle ahead, it may be high only if two entries were free in the cycle before, counting the
  // MemWr then in stage I.
  localparam int WBUF_ENTRIES = 16;
  bit wbuf_watch = 0;
  int wbuf_held = 0;
  int wbuf_held_before = 0;
  int wbuf_most = 0;

  always @(posedge core_clk) begin
    if (!wbuf_watch || !core_rst_n) begin
      wbuf_held = 0;
      wbuf_held_before = 0;
    end else begin
      if (m2s_ready && WBUF_ENTRIES - wbuf_held_before < 2)
        fail($sformatf("m2s_ready high with %0d write buffer entries taken in the cycle before", wbuf_held_before));
      wbuf_held_before = wbuf_held;
      if (m2s_valid && m2s_ready && m2s_opcode == MEM_WR)
        wbuf_held++;
      if (wbuf_held > wbuf_most)
        wbuf_most = wbuf_held;
    end
  end

  // valids known and held until taken
  bit s2m_waiting = 0;
  logic [1:0] s2m_opcode_held;
  logic [15:0] s2m_tag_held;
  line_t s2m_data_held;
  bit near_waiting = 0;
  logic [29:0] near_addr_held;
  logic [15:0] near_tag_held;
  logic near_write_held;
  line_t near_data_held;
  bit far_waiting = 0;
  logic [33:0] far_addr_held;
  logic far_write_held;
  logic far_last_held;

  always @(posedge core_clk) begin
    if (!core_rst_n || !core_started) begin
      s2m_waiting = 0;
      near_waiting = 0;
    end else begin
      if ($isunknown(m2s_ready) || $isunknown(s2m_valid) || $isunknown(near_req_valid) || $isunknown(near_rsp_ready))
        fail("core-domain handshake output is unknown");
      if (s2m_valid && $isunknown({s2m_opcode, s2m_tag}))
        fail("S2M opcode or tag unknown while valid");
      if (near_req_valid && $isunknown({near_req_write, near_req_addr, near_req_tag}))
        fail("near request fields unknown while valid");
      if (s2m_waiting && !(s2m_valid && s2m_opcode == s2m_opcode_held && s2m_tag == s2m_tag_held && s2m_data == s2m_data_held))
        fail($sformatf("S2M beat tag %h changed or dropped before s2m_ready", s2m_tag_held));
      if (near_waiting && !(near_req_valid && near_req_addr == near_addr_held && near_req_tag == near_tag_held
                            && near_req_write == near_write_held && near_req_data == near_data_held))
        fail($sformatf("near request tag %h changed or dropped before near_req_ready", near_tag_held));
      s2m_waiting = s2m_valid && !s2m_ready;
      s2m_opcode_held = s2m_opcode;
      s2m_tag_held = s2m_tag;
      s2m_data_held = s2m_data;
      near_waiting = near_req_valid && !near_req_ready;
      near_addr_held = near_req_addr;
      near_tag_held = near_req_tag;
      near_write_held = near_req_write;
      near_data_held = near_req_data;
    end
  end

  // a core reset alone does not withdraw a far request already offered
  always @(posedge far_clk) begin
    if (!far_rst_n || !core_started) begin
      far_waiting = 0;
    end else begin
      if ($isunknown(far_req_valid))
        fail("far_req_valid is unknown");
      if (far_req_valid && $isunknown({far_req_write, far_req_addr, far_req_tag, far_req_last}))
        fail("far request fields unknown while valid");
      if (far_waiting
          && !(far_req_valid && far_req_addr == far_addr_held && far_req_write == far_write_held && far_req_last == far_last_held))
        fail($sformatf("far request to %h changed or dropped before far_req_ready", far_addr_held));
      far_waiting = far_req_valid && !far_req_ready;
      far_addr_held = far_req_addr;
      far_write_held = far_req_write;
      far_last_held = far_req_last;
    end
  end

  // ---------------------------------------------------------------------------
  // watchdogs

  real watchdog_ns = 400000.0;

  always @(posedge core_clk) begin
    if (reference.expected.num() == 0)
      last_progress_cycle = core_cycle;
    else if (core_cycle - last_progress_cycle > 10000) begin
      fail($sformatf("no response for 10000 cycles with %0d requests outstanding", reference.expected.num()));
      $display("BENCH FAIL hang");
      $finish;
    end
    if (error_count >= 40) begin
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // test sequences
  // They sit in a class so that the simulator compiles each one as a separate function.
  class lugano_tests;

    // ---------------------------------------------------------------------------
    // stimulus helpers

    int next_frame = 24'h000100;

    function automatic logic [27:0] page_at(int set, int high);
      return {20'(high), 8'(set)};
    endfunction

    function automatic int new_frame();
      next_frame += 1;
      return next_frame;
    endfunction

    function automatic logic [15:0] new_tag();
      do begin
        next_tag++;
      end while (next_tag == 0 || tag_busy.exists(next_tag));
      tag_busy[next_tag] = 1;
      return next_tag;
    endfunction

    function automatic message_t blank_message();
      message_t message;
      message.opcode = MEM_RD;
      message.tag = '0;
      message.addr = '0;
      message.byte_en = '0;
      message.data = '0;
      message.at_cycle = 0;
      message.gap = 0;
      message.release_far = 0;
      message.release_addr = '0;
      message.release_delay = 0;
      message.label = 0;
      return message;
    endfunction

    function automatic logic [15:0] send(message_t message);
      message.tag = new_tag();
      m2s_queue.push_back(message);
      return message.tag;
    endfunction

    function automatic logic [15:0] read_line(logic [33:0] address, int gap = 0, int label = 0);
      message_t message = blank_message();
      message.opcode = MEM_RD;
      message.addr = address;
      message.gap = gap;
      message.label = label;
      return send(message);
    endfunction

    function automatic logic [15:0] write_line(logic [33:0] address, line_t data, logic [63:0] byte_en, int gap = 0, int label = 0);
      message_t message = blank_message();
      message.opcode = MEM_WR;
      message.addr = address;
      message.data = data;
      message.byte_en = byte_en;
      message.gap = gap;
      message.label = label;
      return send(message);
    endfunction

    function automatic logic [15:0] write_random(logic [33:0] address, int gap = 0);
      return write_line(address, rand_line(), rand_byte_en(), gap);
    endfunction

    function automatic logic [15:0] cfg_read(int gap = 0);
      message_t message = blank_message();
      message.opcode = CFG_RD;
      message.addr = {rand32(), 2'b0};
      message.gap = gap;
      return send(message);
    endfunction

    function automatic logic [15:0] command(logic [3:0] code, logic [27:0] page, logic [23:0] frame, int gap = 0);
      message_t message = blank_message();
      message.opcode = CFG_WR;
      message.addr = {rand32(), 2'b0};
      message.data = rand_line();
      message.data[63:0] = {frame, 4'(rand32()), page, 4'(rand32()), code};
      message.byte_en = '1;
      message.gap = gap;
      return send(message);
    endfunction

    function automatic logic [15:0] promote(logic [27:0] page, int frame, int gap = 0);
      return command(PROMOTE, page, 24'(frame), gap);
    endfunction

    function automatic logic [15:0] unmap(logic [27:0] page, int gap = 0);
      return command(UNMAP, page, 24'(rand32()), gap);
    endfunction

    function automatic logic [15:0] raw_opcode(logic [2:0] opcode);
      message_t message = blank_message();
      message.opcode = opcode;
      message.addr = {rand32(), 2'b0};
      message.data = rand_line();
      message.byte_en = {rand32(), rand32()};
      return send(message);
    endfunction

    // a hit read whose accept lets one held far read go after a delay in far cycles
    function automatic logic [15:0] release_on_accept(logic [33:0] hit, logic [33:0] address, int delay, int gap = 0);
      message_t trigger = blank_message();
      trigger.opcode = MEM_RD;
      trigger.addr = hit;
      trigger.gap = gap;
      trigger.release_far = 1;
      trigger.release_addr = address;
      trigger.release_delay = delay;
      return send(trigger);
    endfunction

    function automatic int far_reads(logic [33:0] address);
      if (far_tier.read_count.exists(address))
        return far_tier.read_count[address];
      return 0;
    endfunction

    // every line of a page read once from the far tier, one line possibly more often
    function automatic void check_far_reads(logic [27:0] page, int line_more, int count_more, string what);
      for (int line = 0; line < 64; line++) begin
        int expected = line == line_more ? count_more : 1;
        if (far_reads({page, 6'(line)}) != expected)
          fail($sformatf("page %h line %0d read %0d times from the far tier %s, expected %0d", page, line,
                         far_reads({page, 6'(line)}), what, expected));
      end
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_response(logic [15:0] tag, int limit = 5000);
      int waited = 0;
      while (!response_cycle.exists(tag)) begin
        @(posedge core_clk);
        if (++waited > limit) begin
          fail($sformatf("no response for tag %h after %0d cycles", tag, limit));
          return;
        end
      end
    endtask

    // wait until the far tier has a read of the line
    // The line's hold is then lifted, so later reads of it are not held.
    task automatic wait_far_pending(logic [33:0] address, int limit = 1000);
      for (int waited = 0; waited < limit && !far_tier.is_pending(address); waited++)
        @(posedge core_clk);
      if (!far_tier.is_pending(address))
        fail($sformatf("no far read of %h arrived", address));
      far_tier.hold_line.delete(address);
    endtask

    task automatic wait_quiet(int limit = 30000);
      int waited = 0;
      while (m2s_queue.size() != 0 || reference.expected.num() != 0) begin
        @(posedge core_clk);
        if (++waited > limit) begin
          fail($sformatf("still %0d queued and %0d outstanding after %0d cycles", m2s_queue.size(), reference.expected.num(), limit));
          return;
        end
      end
    endtask

    task automatic get_status(output line_t status);
      logic [15:0] tag = cfg_read();
      wait_response(tag);
      status = '0;
      if (status_line.exists(tag))
        status = status_line[tag];
    endtask

    // every slot free, seen through the busy mask
    task automatic wait_idle(int limit = 40000);
      line_t status;
      int waited = 0;
      wait_quiet();
      forever begin
        get_status(status);
        if (status[63:0] == 0)
          break;
        wait_cycles(40);
        waited += 60;
        if (waited > limit) begin
          fail($sformatf("slots still busy (%h) after %0d cycles", status[63:0], limit));
          break;
        end
      end
    endtask

    // -9 for a tag with no response yet
    function automatic int code_of(logic [15:0] tag);
      if (response_code.exists(tag))
        return response_code[tag];
      return -9;
    endfunction

    task automatic promote_wait(logic [27:0] page, int frame, int code = 0);
      logic [15:0] tag = promote(page, frame);
      wait_response(tag);
      if (code_of(tag) != code)
        fail($sformatf("PROMOTE of page %h answered %0d, expected %0d", page, code_of(tag), code));
    endtask

    task automatic expect_code(logic [15:0] tag, int code, string what);
      wait_response(tag);
      if (code_of(tag) != code)
        fail($sformatf("%s answered code %0d, expected %0d", what, code_of(tag), code));
    endtask

    task automatic read_page(logic [27:0] page, int lines = 64);
      for (int line = 0; line < lines; line++)
        void'(read_line({page, 6'(line)}));
      wait_quiet();
    endtask

    function automatic void far_setup(int latency_min, int latency_max, int ready_percent, bit in_order);
      far_tier.latency_min = latency_min;
      far_tier.latency_max = latency_max;
      far_tier.ready_percent = ready_percent;
      far_tier.in_order = in_order;
    endfunction

    function automatic void near_setup(int latency_min, int latency_max, int ready_percent);
      near_tier.latency_min = latency_min;
      near_tier.latency_max = latency_max;
      near_tier.ready_percent = ready_percent;
    endfunction

    function automatic void forget_outstanding();
      foreach (reference.expected[tag])
        tag_busy.delete(tag);
      reference.core_reset();
    endfunction

    // resets fall and rise away from every clock edge
    task automatic assert_core_reset();
      @(posedge core_clk);
      #(core_period * 0.23);
      core_rst_n = 1'b0;
      if (trace)
        $display("TRACE %0d core_rst_n falls", core_cycle);
      #0.01;
      if (m2s_ready || s2m_valid || near_req_valid || near_rsp_ready)
        fail("core-domain valid or ready still high 10 ps after core_rst_n fell");
      forget_outstanding();
    endtask

    task automatic release_core_reset();
      @(posedge core_clk);
      #(core_period * 0.31);
      core_rst_n = 1'b1;
      if (trace)
        $display("TRACE %0d core_rst_n rises", core_cycle);
    endtask

    task automatic pulse_core_reset(int cycles);
      assert_core_reset();
      wait_cycles(cycles);
      release_core_reset();
    endtask

    task automatic assert_far_reset();
      @(posedge far_clk);
      #(FAR_PERIOD * 0.37);
      far_rst_n = 1'b0;
      if (trace)
        $display("TRACE %0d far_rst_n falls", core_cycle);
      #0.01;
      if (far_req_valid)
        fail("far_req_valid still high 10 ps after far_rst_n fell");
      reference.far_reset();
    endtask

    task automatic release_far_reset();
      @(posedge far_clk);
      #(FAR_PERIOD * 0.41);
      far_rst_n = 1'b1;
      if (trace)
        $display("TRACE %0d far_rst_n rises", core_cycle);
    endtask

    task automatic pulse_far_reset(int cycles);
      assert_far_reset();
      repeat (cycles) @(posedge far_clk);
      release_far_reset();
    endtask

    function automatic bit field_check(line_t status, int low, int width, logic [127:0] value, string what);
      logic [127:0] mask = width >= 128 ? '1 : (128'(1) << width) - 1;
      logic [127:0] got = 128'(status >> low) & mask;
      if (got != (value & mask)) begin
        fail($sformatf("status %s is %0h, expected %0h", what, got, value & mask));
        return 0;
      end
      return 1;
    endfunction

    function automatic void busy_check(line_t status, int count, string what);
      if ($countones(status[63:0]) != count)
        fail($sformatf("status busy mask %h has %0d bits set %s, expected %0d", status[63:0], $countones(status[63:0]), what, count));
    endfunction

    // power-on with both resets, first access as soon as the sweep ends
    task automatic startup();
      line_t status;
      int unsigned seed = 1;
      void'($value$plusargs("seed=%d", seed));
      seed_random(seed);
      core_rst_n = 1'b0;
      far_rst_n = 1'b0;
      wait_cycles(12);
      release_far_reset();
      wait_cycles(3);
      release_core_reset();
      core_started = 1;
      get_status(status);
      if (since_core_release < 256)
        fail("first access accepted inside the directory sweep");
      void'(field_check(status, 0, 64, 0, "busy mask after reset"));
      void'(field_check(status, 64, 32, 0, "completed count after reset"));
      void'(field_check(status, 96, 8, 0, "error flags after reset"));
      void'(field_check(status, 104, 2, 0, "far drain and reset bits after reset"));
      void'(field_check(status, 128, 32, 0, "MemRd count after reset"));
    endtask

    task automatic finish_run();
      wait_quiet();
      wait_cycles(20);
      if (reference.sync_pending)
        reference.load_far(far_tier.mem);
      reference.tick(core_cycle + 1000);

      // far memory against the host view
      foreach (reference.far_view[address])
        if (far_tier.line_of(address) !== reference.far_view[address])
          fail($sformatf("far memory line %h differs from the host view", address));
      foreach (far_tier.mem[address])
        if (!reference.far_view.exists(address) && far_tier.mem[address] !== far_pattern(address))
          fail($sformatf("far memory line %h was written but no host write put it there", address));

      // near frames of finished pages
      foreach (reference.frame_of[page])
        if (!reference.migrating.exists(page))
          for (int line = 0; line < 64; line++)
            if (near_tier.line_of({24'(reference.frame_of[page]), 6'(line)}) !== reference.near_view[{page, 6'(line)}])
              fail($sformatf("near frame %h line %0d of page %h differs from the host view", reference.frame_of[page], line, page));

      if (far_tier.write_open)
        fail("a far write was left without its second beat");
      $display("INFO busy masks checked against unfinished migrations: %0d, migrations placed in a slot: %0d, left unplaced: %0d",
               reference.masks_checked, reference.slots_placed, reference.slots_unknown);
      $display("SUMMARY %0d messages, %0d near reads, %0d near writes, %0d far reads, %0d far writes, %0d ns",
               accepted_count, near_tier.reads_accepted, near_tier.writes_done, far_tier.reads_accepted, far_tier.writes_done,
               longint'($realtime));
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", error_count);
      $finish;
    endtask

    // random requests over a set of pages, hot lines first
    task automatic random_traffic(logic [27:0] pages [$], int count, int max_outstanding, int command_percent, int hot_lines = 6);
      for (int index = 0; index < count; index++) begin
        int choice = urand(100);
        int kind = urand(10);
        logic [27:0] page = pages[urand(pages.size())];
        logic [33:0] address = {page, 6'(urand(10) < 7 ? urand(hot_lines) : urand(64))};
        while (m2s_queue.size() > 4 || reference.expected.num() >= max_outstanding)
          @(posedge core_clk);
        if (choice >= command_percent) begin
          if (choice % 2)
            void'(read_line(address, urand(3) == 0 ? urand(4) : 0));
          else
            void'(write_random(address, urand(3) == 0 ? urand(4) : 0));
        end else if (kind < 3) begin
          if (!reference.frame_of.exists(page) && !reference.migrating.exists(page))
            void'(promote(page, new_frame()));
        end else if (kind < 5) begin
          if (reference.frame_of.exists(page))
            void'(unmap(page));
        end else if (kind < 8)
          void'(cfg_read());
        else if (kind < 9)
          void'(raw_opcode(3'(4 + urand(4))));
        else
          void'(command(4'(4 + urand(12)), page, 24'(rand32())));
        if (urand(4) == 0)
          @(posedge core_clk);
      end
    endtask

    // ---------------------------------------------------------------------------
    // workload: figures and an idle window

    task automatic test_workload();
      logic [27:0] pages [5];
      logic [15:0] tag;
      logic [33:0] parked_line;
      line_t status;
      startup();
      far_setup(6, 6, 100, 1);
      near_setup(3, 8, 100);
      for (int index = 0; index < 5; index++)
        pages[index] = page_at(8'h21 + index, 16'h0A0 + index);

      // one page alone
      move_page = pages[0];
      move_measure = 1;
      promote_wait(pages[0], new_frame());
      wait_idle();
      move_measure = 0;
      $display("FIGURE page_move_far_cycles %0d", move_last - move_first + 1);

      for (int index = 1; index < 4; index++)
        promote_wait(pages[index], new_frame());
      wait_idle();

      // hit burst, reads and writes alternating
      for (int index = 0; index < 1024; index++) begin
        logic [33:0] address = {pages[index % 4], 6'((index / 4) % 64)};
        if (index % 2 == 0)
          void'(read_line(address, 0, 1));
        else
          void'(write_random(address, 0));
        m2s_queue[m2s_queue.size() - 1].label = 1;
      end
      wait_quiet();
      $display("FIGURE hit_burst_cycles %0d", burst_last - burst_first + 1);

      // lookup with regions awake
      tag = read_line({pages[1], 6'd5});
      wait_response(tag);
      if (lookup_of.exists(tag))
        $display("FIGURE lookup_cycles %0d", lookup_of[tag]);
      else
        fail("lookup read did not go to the near tier");

      // wakeup of a read parked on the last line of a page
      parked_line = {pages[4], 6'd63};
      far_tier.hold_line[parked_line] = 1;
      promote_wait(pages[4], new_frame());
      for (int waited = 0; waited < 3000 && !(far_tier.is_pending(parked_line) && far_tier.outstanding() == 1); waited++)
        @(posedge core_clk);
      wait_cycles(80);
      tag = read_line(parked_line);
      wait_cycles(40);
      if (response_cycle.exists(tag))
        fail("read of a line still held at the far tier was answered");
      if (!far_tier.release_line(parked_line, 0))
        fail("held line not found at the far tier");
      wait_response(tag);
      if (response_cycle.exists(tag) && far_tier.land_core_cycle.exists(parked_line))
        $display("FIGURE wakeup_cycles %0d", response_cycle[tag] - far_tier.land_core_cycle[parked_line] + 1);
      wait_idle();

      // some mixed traffic over hits and misses
      begin
        logic [27:0] mixed [$];
        for (int index = 0; index < 5; index++)
          mixed.push_back(pages[index]);
        mixed.push_back(page_at(8'h30, 16'h0B0));
        far_setup(4, 30, 100, 0);
        near_setup(2, 20, 100);
        random_traffic(mixed, 600, 24, 0);
        wait_quiet();
      end

      // idle window with every region closed
      wait_idle();
      wait_cycles(64);
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      for (int cycle = 0; cycle < 600; cycle++) begin
        @(posedge core_clk);
        if (m2s_ready !== 1'b0 || near_rsp_ready !== 1'b0) begin
          fail("host or directory region still open in the idle window");
          break;
        end
      end
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // ordering on one line

    task automatic test_ordering();
      logic [27:0] resident = page_at(8'h31, 1);
      logic [27:0] unmapped = page_at(8'h32, 1);
      logic [27:0] parked = page_at(8'h33, 1);
      logic [27:0] tracked = page_at(8'h34, 1);
      logic [15:0] reads [$];
      logic [15:0] tags [$];
      line_t status;
      startup();
      far_setup(4, 40, 80, 0);
      near_setup(1, 30, 80);
      s2m_ready_percent = 90;

      // same-line sequences on a resident page and an unmapped one
      promote_wait(resident, new_frame());
      wait_idle();
      for (int round = 0; round < 120; round++) begin
        logic [27:0] page = round % 2 ? resident : unmapped;
        logic [33:0] address = {page, 6'(urand(3))};
        if (urand(2))
          void'(write_random(address, urand(3)));
        else
          void'(read_line(address, urand(3)));
      end
      wait_quiet();

      // parked reads and writes on a line that cannot land yet
      far_setup(4, 4, 100, 0);
      s2m_ready_percent = 100;
      near_setup(2, 6, 100);
      void'(command(CLEAR_STATUS, '0, '0));
      wait_quiet();
      far_tier.hold_all = 1;
      promote_wait(parked, new_frame());
      wait_cycles(60);
      reads.push_back(read_line({parked, 6'd63}));
      reads.push_back(write_line({parked, 6'd63}, rand_line(), {32'h0, 32'hFFFF_FFFF}));
      reads.push_back(read_line({parked, 6'd63}));
      reads.push_back(write_line({parked, 6'd63}, rand_line(), 64'h5555_5555_5555_5555));
      reads.push_back(read_line({parked, 6'd63}));
      reads.push_back(write_line({parked, 6'd63}, rand_line(), 64'h0));
      reads.push_back(read_line({parked, 6'd63}));
      tags.push_back(read_line({parked, 6'd62}));
      void'(write_line({parked, 6'd62}, rand_line(), '1));
      tags.push_back(read_line({parked, 6'd62}));
      wait_cycles(100);
      foreach (reads[index])
        if (response_cycle.exists(reads[index]))
          fail("a request parked on a line that has not landed was answered");
      get_status(status);
      void'(field_check(status, 192, 32, 10, "parked count"));
      void'(field_check(status, 224, 32, 2, "demand fetch count"));
      void'(field_check(status, 128, 32, 6, "MemRd count"));
      void'(field_check(status, 160, 32, 4, "MemWr count"));
      busy_check(status, 1, "with one migration");
      far_tier.release_all(30);
      wait_quiet();
      for (int index = 1; index < reads.size(); index++)
        if (response_cycle[reads[index]] <= response_cycle[reads[index - 1]])
          fail($sformatf("parked request %0d on one line answered before the request ahead of it", index));
      if (response_cycle[tags[1]] <= response_cycle[tags[0]])
        fail("parked reads on line 62 returned out of order");
      wait_idle();
      read_page(parked);

      // a far write behind an open plain-miss tracker, then a read and a PROMOTE
      begin
        logic [15:0] first_read, write, second_read, promotion;
        far_tier.hold_all = 1;
        first_read = read_line({tracked, 6'd5});
        write = write_line({tracked, 6'd5}, rand_line(), '1);
        second_read = read_line({tracked, 6'd5});
        promotion = promote(tracked, new_frame());
        wait_cycles(120);
        if (response_cycle.exists(write) || response_cycle.exists(second_read) || response_cycle.exists(promotion))
          fail("write, read or PROMOTE behind an open miss tracker completed before the tracker closed");
        far_tier.release_all(10);
        wait_quiet();
        wait_idle();
        void'(read_line({tracked, 6'd5}));
        wait_quiet();
      end

      // reads attached to one plain miss answer in order
      begin
        logic [15:0] attached [$];
        far_tier.hold_all = 1;
        for (int index = 0; index < 4; index++)
          attached.push_back(read_line({unmapped, 6'd20}));
        wait_cycles(60);
        far_tier.release_all(0);
        wait_quiet();
        for (int index = 1; index < 4; index++)
          if (response_cycle[attached[index]] <= response_cycle[attached[index - 1]])
            fail("reads attached to one plain miss returned out of order");
      end

      // demand fetches racing the stream, with parked writes
      far_setup(6, 6, 100, 1);
      for (int delay = 0; delay < 16; delay++) begin
        logic [27:0] page = page_at(8'h40 + delay, 3);
        int line = 3 + delay / 2;
        void'(promote(page, new_frame()));
        void'(write_random({page, 6'(line)}, delay));
        void'(read_line({page, 6'(line)}));
        void'(write_random({page, 6'(line + 1)}));
        void'(read_line({page, 6'(line + 1)}));
        void'(read_line({page, 6'(line)}));
        wait_quiet();
      end
      wait_idle();

      // a line demand-fetched while its page waits behind another
      begin
        logic [27:0] first = page_at(8'h60, 4);
        logic [27:0] second = page_at(8'h61, 4);
        logic [15:0] tag;
        far_tier.hold_page[first] = 1;
        promote_wait(first, new_frame());
        promote_wait(second, new_frame());
        wait_cycles(40);
        tag = read_line({second, 6'd5});
        wait_response(tag, 2000);
        tag = write_line({second, 6'd5}, rand_line(), '1);
        wait_response(tag, 2000);
        if (far_tier.held_count() == 0)
          fail("first page was not held while the second page's line was fetched");
        far_tier.release_all(0);
        wait_idle();
        void'(read_line({second, 6'd5}));
        read_page(second, 8);
      end

      // queued pages whose first lines, or all lines, arrive by demand before the mover starts them
      begin
        logic [27:0] first = page_at(8'h62, 4);
        logic [27:0] queued [5];
        int prefix [5] = '{1, 4, 9, 63, 64};
        far_setup(4, 8, 100, 0);
        far_tier.hold_page[first] = 1;
        promote_wait(first, new_frame());
        for (int index = 0; index < 5; index++) begin
          queued[index] = page_at(8'h63 + index, 4);
          promote_wait(queued[index], new_frame());
        end
        wait_cycles(40);
        for (int index = 0; index < 5; index++)
          for (int line = 0; line < prefix[index]; line++)
            if (line % 5 == 2)
              void'(write_random({queued[index], 6'(line)}));
            else
              void'(read_line({queued[index], 6'(line)}));
        wait_quiet();
        if (far_tier.held_count() == 0)
          fail("first page was not held while the queued pages were fetched on demand");
        far_tier.release_all(0);
        wait_idle();
        for (int index = 0; index < 5; index++)
          read_page(queued[index], 12);
      end

      // requests in each of the ten cycles after PROMOTE, then slot and frame reuse
      begin
        logic [27:0] pages [10];
        int frames [10];
        string offsets = "";
        far_setup(4, 20, 100, 0);
        for (int index = 0; index < 10; index++) begin
          pages[index] = page_at(8'h70 + index, 5);
          for (int line = 0; line < 4; line++)
            void'(write_random({pages[index], 6'(line)}));
        end
        wait_quiet();
        for (int index = 0; index < 10; index++) begin
          logic [15:0] promotion, write, earlier;
          frames[index] = new_frame();
          earlier = write_random({pages[index], 6'((index + 1) % 4)});
          promotion = promote(pages[index], frames[index], index);
          write = write_random({pages[index], 6'(index % 4)}, index);
          void'(read_line({pages[index], 6'(index % 4)}));
          void'(read_line({pages[index], 6'((index + 1) % 4)}));
          void'(read_line({pages[index], 6'd40}));
          void'(write_random({pages[index], 6'd41}));
          wait_quiet();
          offsets = {offsets, $sformatf(" %0d/%0d", accept_of[promotion] - accept_of[earlier], accept_of[write] - accept_of[promotion])};
        end
        $display("INFO PROMOTE accepted this many cycles after a write, and a write this many cycles after it:%s", offsets);
        wait_idle();
        for (int index = 0; index < 10; index++)
          read_page(pages[index]);
        for (int index = 0; index < 10; index++)
          expect_code(unmap(pages[index]), 0, "UNMAP of a resident page");
        for (int index = 0; index < 10; index++)
          void'(promote(page_at(8'h70 + index, 6), frames[index]));
        wait_idle();
        for (int index = 0; index < 10; index++) begin
          read_page(page_at(8'h70 + index, 6), 16);
          read_page(pages[index], 4);
        end
      end

      // a far write behind an open plain read and a read after its Cmp, then the same with PROMOTE after the write
      far_setup(4, 8, 100, 0);
      for (int round = 0; round < 2; round++) begin
        logic [27:0] page = page_at(8'h36 + round, 20);
        logic [33:0] address = {page, 6'd7};
        logic [15:0] first, write, promotion, second;
        far_tier.hold_line[address] = 1;
        first = read_line(address);
        wait_far_pending(address);
        write = write_line(address, rand_line(), '1);
        if (round == 1)
          promotion = promote(page, new_frame());
        wait_cycles(80);
        if (response_cycle.exists(write) || (round == 1 && response_cycle.exists(promotion)))
          fail("write or PROMOTE behind an open plain read completed before the read landed");
        void'(far_tier.release_line(address, 0));
        wait_response(write);
        if (round == 1)
          expect_code(promotion, 0, "PROMOTE behind a far write");
        if (!response_cycle.exists(first) || response_cycle[first] >= response_cycle[write])
          fail("far write completed before the plain read ahead of it was answered");
        second = read_line(address);
        wait_response(second);
        if (round == 0 && far_reads(address) != 2)
          fail($sformatf("line %h read %0d times from the far tier, expected 2", address, far_reads(address)));
        if (round == 1) begin
          wait_idle();
          void'(read_line(address));
          wait_quiet();
          check_far_reads(page, 7, 2, "after a PROMOTE behind a far write");
        end
      end

      // a plain read, PROMOTE of its page 1 to 10 cycles later, then a read of the line
      begin
        string offsets = "";
        far_setup(12, 12, 100, 1);
        for (int delay = 1; delay <= 10; delay++) begin
          logic [27:0] page = page_at(8'hE0 + delay, 20);
          logic [33:0] address = {page, 6'd0};
          logic [15:0] first, promotion, second;
          first = read_line(address);
          promotion = promote(page, new_frame(), delay - 1);
          second = read_line(address);
          expect_code(promotion, 0, "PROMOTE behind a plain read of its page");
          if (far_reads(address) != 1)
            fail($sformatf("line %h read %0d times from the far tier by the PROMOTE's Cmp, expected the plain read alone",
                           address, far_reads(address)));
          if (!response_cycle.exists(first) || response_cycle[first] >= response_cycle[promotion])
            fail("PROMOTE completed before the plain read of its page was answered");
          wait_quiet();
          wait_idle();
          check_far_reads(page, 0, 2, "after a PROMOTE behind a plain read");
          offsets = {offsets, $sformatf(" %0d", accept_of[promotion] - accept_of[first])};
        end
        $display("INFO PROMOTE accepted this many cycles after a plain read of its page:%s", offsets);
      end

      // a demand fetch still held at the far tier when the mover reaches its page
      begin
        logic [27:0] ahead = page_at(8'hEC, 21);
        logic [27:0] page = page_at(8'hED, 21);
        logic [33:0] address = {page, 6'd0};
        logic [15:0] tag;
        far_setup(4, 8, 100, 0);
        far_tier.hold_page[ahead] = 1;
        promote_wait(ahead, new_frame());
        promote_wait(page, new_frame());
        wait_cycles(40);
        far_tier.hold_line[address] = 1;
        tag = read_line(address);
        wait_far_pending(address);
        far_tier.release_page(ahead, 4);
        for (int waited = 0; waited < 3000 && !(far_reads({page, 6'd63}) > 0 && far_tier.outstanding() == 1); waited++)
          @(posedge core_clk);
        wait_cycles(40);
        if (response_cycle.exists(tag))
          fail("read answered while its demand fetch was held");
        if (far_tier.outstanding() != 1 || far_reads(address) != 1)
          fail($sformatf("%0d far reads outstanding and line 0 read %0d times once the stream passed the page, expected 1 and 1",
                         far_tier.outstanding(), far_reads(address)));
        void'(far_tier.release_line(address, 0));
        wait_idle();
        void'(read_line(address));
        wait_quiet();
        check_far_reads(page, -1, 1, "with a demand fetch open when the mover started the page");
      end

      // reads and writes of line 0 right behind PROMOTE, racing the mover's start of the page
      far_setup(6, 6, 100, 1);
      for (int point = 0; point < 26; point++) begin
        logic [27:0] page = page_at(8'hC0 + point, 21);
        logic [33:0] address = {page, 6'd0};
        void'(promote(page, new_frame()));
        if (point % 2)
          void'(write_random(address, 4 + point / 2));
        else
          void'(read_line(address, 4 + point / 2));
        void'(read_line(address));
        wait_idle();
        check_far_reads(page, -1, 1, "with a request racing the mover's start");
      end

      // any read, PROMOTE in the next cycle and a write to the page in the cycle after
      begin
        string offsets = "";
        far_setup(4, 8, 100, 0);
        for (int round = 0; round < 3; round++) begin
          logic [27:0] page = page_at(8'hE8 + round, 22);
          logic [33:0] address = {page, 6'd0};
          logic [33:0] ahead;
          logic [15:0] first, promotion, write;
          longint far_writes = far_tier.writes_done;
          case (round)
            0: ahead = {resident, 6'd9};
            1: ahead = {unmapped, 6'd30};
            default: ahead = {page, 6'd1};
          endcase
          first = read_line(ahead);
          promotion = promote(page, new_frame());
          write = write_line(address, rand_line(), rand_byte_en());
          void'(read_line(address));
          wait_quiet();
          if (code_of(promotion) != 0)
            fail($sformatf("PROMOTE right behind a read answered %0d", code_of(promotion)));
          if (far_tier.writes_done != far_writes || far_tier.mem.exists(address))
            fail("write right behind PROMOTE of its page went to the far tier");
          offsets = {offsets, $sformatf(" %0d/%0d", accept_of[promotion] - accept_of[first], accept_of[write] - accept_of[promotion])};
          wait_idle();
          void'(read_line(address));
          wait_quiet();
        end
        $display("INFO PROMOTE accepted this many cycles after a read, and a write this many cycles after it:%s", offsets);
      end
      wait_idle();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // requests in every cycle around a landing

    task automatic test_landing();
      logic [27:0] resident = page_at(8'h51, 6);
      startup();
      far_setup(4, 4, 100, 1);
      near_setup(2, 6, 100);
      promote_wait(resident, new_frame());
      wait_idle();

      // three migrating pages with the landing moved later each time, then an unmapped page
      for (int round = 0; round < 4; round++) begin
        logic [27:0] page = page_at(8'h52 + round, 6);
        bit migrating = round < 3;
        int delay = 3 * round;
        bit used [int];
        logic [15:0] target;
        string offsets = "";
        if (migrating) begin
          far_tier.hold_page[page] = 1;
          promote_wait(page, new_frame());
          wait_cycles(80);
        end else
          delay = 2;
        for (int point = 0; point < 32; point++) begin
          bit parked_first = !migrating || point % 2;
          int gap = point / 2;
          logic [33:0] address = '1;
          message_t trigger = blank_message();
          if (parked_first) begin
            for (int line = 63; line >= 24; line--)
              if (!used.exists(line) && !far_tier.read_count.exists({page, 6'(line)})) begin
                address = {page, 6'(line)};
                break;
              end
            if (address != '1) begin
              // a plain miss fetches the line again after the landing, so only this fetch is held
              if (!migrating)
                far_tier.hold_line[address] = 1;
              void'(read_line(address));
              for (int waited = 0; waited < 400 && !far_tier.is_pending(address); waited++)
                @(posedge core_clk);
              wait_cycles(12);
            end
          end
          if (address == '1)
            address = far_tier.held_in_page(page);
          if (address == '1 || used.exists(int'(address[5:0])))
            break;
          used[int'(address[5:0])] = 1;
          trigger.opcode = MEM_RD;
          trigger.addr = {resident, 6'(point)};
          trigger.release_far = 1;
          trigger.release_addr = address;
          trigger.release_delay = delay;
          void'(send(trigger));
          far_tier.hold_line.delete(address);
          target = read_line(address, gap);
          void'(write_random(address));
          void'(read_line(address));
          void'(write_line(address, rand_line(), '1, 1));
          void'(read_line(address));
          wait_quiet();
          if (accept_of.exists(target) && far_tier.first_land_core_cycle.exists(address)) begin
            int offset = int'(accept_of[target] - far_tier.first_land_core_cycle[address]);
            offsets = {offsets, $sformatf(" %0d", offset)};
          end
        end
        $display("INFO landing on page %h: read accepted at these cycles after the last landing beat:%s", page, offsets);
        far_tier.release_all(4);
        wait_idle();
        read_page(page);
      end

      // two requests to one line two cycles apart around its landing, the second a read or a write
      for (int round = 0; round < 4; round++) begin
        logic [27:0] page = page_at(8'h56 + round, 6);
        bit migrating = round < 2;
        bit write_second = round % 2;
        bit used [int];
        string offsets = "";
        if (migrating) begin
          far_tier.hold_page[page] = 1;
          promote_wait(page, new_frame());
          wait_cycles(80);
        end
        for (int point = 0; point < 20; point++) begin
          logic [33:0] address = '1;
          logic [15:0] second;
          if (!migrating || point % 2) begin
            for (int line = 63; line >= 24; line--)
              if (!used.exists(line) && !far_tier.read_count.exists({page, 6'(line)})) begin
                address = {page, 6'(line)};
                break;
              end
            far_tier.hold_line[address] = 1;
            void'(read_line(address));
            wait_far_pending(address);
            wait_cycles(12);
          end else
            address = far_tier.held_in_page(page);
          if (address == '1 || used.exists(int'(address[5:0]))) begin
            fail("no held line left for a landing point");
            break;
          end
          used[int'(address[5:0])] = 1;
          // a release takes effect at the next far edge, so delays 11 and 13 differ by one far cycle
          void'(release_on_accept({resident, 6'(point)}, address, point % 2 ? 13 : 11));
          void'(read_line(address, 5 + point / 2));
          if (write_second)
            second = write_random(address, 1);
          else
            second = read_line(address, 1);
          void'(read_line(address));
          wait_quiet();
          if (accept_of.exists(second) && far_tier.first_land_core_cycle.exists(address))
            offsets = {offsets, $sformatf(" %0d", accept_of[second] - far_tier.first_land_core_cycle[address])};
        end
        $display("INFO landing on page %h: second %s accepted at these cycles after the last landing beat:%s",
                 page, write_second ? "write" : "read", offsets);
        far_tier.release_all(4);
        wait_idle();
        read_page(page);
        if (migrating)
          check_far_reads(page, -1, 1, "with requests around each landing");
      end

      // a read of a streamed line held in D3 behind two miss reads of one line while its arrival bit is set
      begin
        logic [27:0] unmapped = page_at(8'h5F, 6);
        string offsets = "";
        int delays [4] = '{0, 2, 3, 4};
        for (int point = 0; point < 28; point++) begin
          logic [27:0] page = page_at(8'h60 + point, 6);
          logic [33:0] streamed = {page, 6'd0};
          logic [33:0] miss = {unmapped, 6'(point)};
          int delay = delays[point % 4];
          int gap = point / 4;
          int frame = new_frame();
          logic [15:0] target;
          far_tier.hold_page[page] = 1;
          promote_wait(page, frame);
          wait_far_pending(streamed);
          far_tier.hold_line[miss] = 1;
          void'(read_line(miss));
          wait_far_pending(miss);
          wait_cycles(12);
          void'(release_on_accept({resident, 6'(point)}, streamed, delay));
          void'(release_on_accept({resident, 6'(point + 1)}, miss, delay));
          void'(read_line(miss, gap));
          target = read_line(streamed);
          wait_quiet();
          if (accept_of.exists(target) && mover_write_cycle.exists({24'(frame), 6'd0})) begin
            longint after_write = accept_of[target] - mover_write_cycle[{24'(frame), 6'd0}];
            offsets = {offsets, $sformatf(" %0d%s", after_write, lookup_of.exists(target) ? "n" : "p")};
            if (after_write >= 0 && !lookup_of.exists(target))
              fail("read accepted after its line's mover write did not go to the near tier");
          end
          far_tier.release_page(page, 4);
          wait_idle();
          check_far_reads(page, -1, 1, "with a read behind two miss reads around the bit write");
        end
        $display("INFO read of a streamed line accepted at these cycles after its mover write (n near, p parked):%s", offsets);
      end

      // the same read held in D3 behind a far write that waits for an open miss
      begin
        logic [27:0] unmapped = page_at(8'h5F, 6);
        string offsets = "";
        int delays [7] = '{0, 2, 3, 4, 8, 16, 32};
        for (int point = 0; point < 27; point++) begin
          logic [27:0] page = page_at(8'h80 + point, 6);
          int delay = point < 24 ? delays[point % 4] : delays[point - 20];
          int gap = point < 24 ? point / 4 : 0;
          logic [33:0] streamed = {page, 6'd0};
          logic [33:0] miss = {unmapped, 6'(point + 30)};
          int frame = new_frame();
          logic [15:0] target, write;
          far_tier.hold_page[page] = 1;
          promote_wait(page, frame);
          wait_far_pending(streamed);
          far_tier.hold_line[miss] = 1;
          void'(read_line(miss));
          wait_far_pending(miss);
          wait_cycles(12);
          void'(release_on_accept({resident, 6'(point)}, streamed, delay));
          write = write_random(miss, gap);
          target = read_line(streamed);
          wait_cycles(90);
          if (response_cycle.exists(write) || response_cycle.exists(target))
            fail("far write waiting for an open miss, or the read behind it, completed");
          if (!mover_write_cycle.exists({24'(frame), 6'd0}))
            fail("streamed line was not written to the near tier while the read waited");
          void'(far_tier.release_line(miss, 0));
          wait_quiet();
          if (accept_of.exists(target) && mover_write_cycle.exists({24'(frame), 6'd0}))
            offsets = {offsets, $sformatf(" %0d", accept_of[target] - mover_write_cycle[{24'(frame), 6'd0}])};
          if (!lookup_of.exists(target))
            fail("read held behind a far write while its line arrived did not go to the near tier");
          far_tier.release_page(page, 4);
          wait_idle();
          check_far_reads(page, -1, 1, "with a read held in D3 across the bit write");
        end
        $display("INFO read held behind a far write accepted at these cycles after its line's mover write:%s", offsets);
      end
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // core reset alone

    task automatic test_core_reset();
      logic [27:0] resident = page_at(8'h81, 7);
      logic [27:0] unmapped = page_at(8'h82, 7);
      logic [27:0] fresh = page_at(8'h83, 7);
      logic [15:0] promotion, status_tag, tag;
      line_t status;
      line_t data;
      startup();
      far_setup(4, 30, 100, 0);
      near_setup(2, 10, 100);
      promote_wait(resident, new_frame());
      wait_idle();

      // twenty far reads and some near reads outstanding
      far_tier.hold_all = 1;
      for (int line = 0; line < 20; line++)
        void'(read_line({unmapped, 6'(line)}));
      near_setup(60, 90, 100);
      for (int line = 0; line < 6; line++)
        void'(read_line({resident, 6'(line)}));
      for (int waited = 0; waited < 600 && far_tier.outstanding() < 20; waited++)
        @(posedge core_clk);
      wait_cycles(20);
      if (far_tier.outstanding() != 20)
        fail($sformatf("%0d far reads outstanding before the core reset, expected 20", far_tier.outstanding()));
      if (near_tier.outstanding() == 0)
        fail("no near read outstanding before the core reset");
      assert_core_reset();
      promotion = promote(fresh, new_frame());
      status_tag = cfg_read();
      wait_cycles(6);
      release_core_reset();
      near_setup(2, 10, 100);
      wait_response(promotion, 2000);
      wait_response(status_tag, 500);
      if (status_line.exists(status_tag)) begin
        status = status_line[status_tag];
        void'(field_check(status, 104, 1, 1, "far draining bit with old reads outstanding"));
        busy_check(status, 1, "after PROMOTE following a core reset");
        void'(field_check(status, 128, 64, 0, "request counts after a core reset"));
      end
      wait_cycles(30);
      far_tier.release_all(60);
      wait_idle();
      read_page(fresh);
      read_page(unmapped, 20);
      get_status(status);
      void'(field_check(status, 104, 2, 0, "far drain and reset bits once drained"));

      // core reset between the two beats of a far write
      data = rand_line();
      far_tier.stall_after_first_beat = 1;
      void'(write_line({unmapped, 6'd40}, data, '1));
      for (int waited = 0; waited < 1000 && !far_tier.first_beat_stalled; waited++)
        @(posedge core_clk);
      if (!far_tier.first_beat_stalled)
        fail("far write beat 0 never came");
      assert_core_reset();
      tag = read_line({unmapped, 6'd41});
      wait_cycles(4);
      release_core_reset();
      wait_cycles(10);
      far_tier.stall = 0;
      far_tier.first_beat_stalled = 0;
      wait_response(tag, 2000);
      if (far_tier.line_of({unmapped, 6'd40}) !== data)
        fail("far write started before the core reset was not finished");
      void'(read_line({unmapped, 6'd40}));
      wait_quiet();

      // core reset while beat 0 of a far write is offered and not yet taken
      data = rand_line();
      far_tier.stall = 1;
      void'(write_line({unmapped, 6'd42}, data, '1));
      for (int waited = 0; waited < 1000 && !(far_req_valid && far_req_write); waited++)
        @(posedge core_clk);
      if (!(far_req_valid && far_req_write))
        fail("far write beat 0 was never offered");
      assert_core_reset();
      tag = read_line({unmapped, 6'd43});
      wait_cycles(4);
      release_core_reset();
      wait_cycles(10);
      far_tier.stall = 0;
      wait_response(tag, 2000);
      if (far_tier.line_of({unmapped, 6'd42}) !== data)
        fail("far write offered before the core reset was not finished");
      void'(read_line({unmapped, 6'd42}));
      wait_quiet();

      // core reset with the request FIFO full of far writes, some split across its two halves
      far_tier.stall = 1;
      for (int line = 44; line < 50; line++)
        void'(write_random({unmapped, 6'(line)}));
      wait_cycles(60);
      assert_core_reset();
      tag = read_line({unmapped, 6'd50});
      wait_cycles(4);
      release_core_reset();
      wait_cycles(10);
      far_tier.stall = 0;
      wait_response(tag, 2000);
      read_page(unmapped, 52);

      // core reset while the far port takes a write that waited behind another
      // The first write is offered against a stalled far tier and the second waits in the request
      // FIFO behind it. The reset falls one core cycle later in each round after the stall ends,
      // so some rounds find beat 0 of the second write taken from the FIFO and beat 1 still in it.
      begin
        logic [27:0] split = page_at(8'h84, 7);
        for (int point = 0; point < 10; point++) begin
          logic [33:0] first = {split, 6'(2 * point)};
          logic [33:0] second = {split, 6'(2 * point + 1)};
          line_t first_data = rand_line();
          line_t second_data = rand_line();
          line_t second_before = far_tier.line_of(second);
          line_t newer = rand_line();
          far_tier.stall = 1;
          void'(write_line(first, first_data, '1));
          void'(write_line(second, second_data, '1));
          for (int waited = 0; waited < 1000 && !(far_req_valid && far_req_write); waited++)
            @(posedge core_clk);
          if (!(far_req_valid && far_req_write && far_req_addr == first))
            fail("first far write was not offered against the stalled far tier");
          wait_cycles(30);
          far_tier.stall = 0;
          wait_cycles(point);
          assert_core_reset();
          wait_cycles(4);
          release_core_reset();
          wait_cycles(40);
          if (far_tier.line_of(first) !== first_data)
            fail($sformatf("far write offered before a core reset was not finished (point %0d)", point));
          if (far_tier.line_of(second) !== second_before && far_tier.line_of(second) !== second_data)
            fail($sformatf("far write taken across a core reset left line %h neither old nor new (point %0d)", second, point));
          if (far_tier.write_open)
            fail($sformatf("far write left without its beat 1 after a core reset (point %0d)", point));

          // traffic after the sweep, the same lines first
          void'(write_line(second, newer, '1));
          void'(read_line(second));
          void'(read_line(first));
          void'(write_random({split, 6'(40 + point)}));
          void'(read_line({split, 6'(50 + point)}));
          wait_quiet();
          wait_cycles(40);
          if (far_tier.line_of(second) !== newer)
            fail($sformatf("line %h changed by an old far write after the core reset (point %0d)", second, point));
        end
      end

      // core reset with every region asleep
      for (int line = 0; line < 4; line++)
        void'(read_line({resident, 6'(line)}));
      wait_quiet();
      wait_cycles(150);
      if (m2s_ready !== 1'b0)
        fail("host region still open after 150 idle cycles");
      m2s_block = 1;
      tag = cfg_read();
      assert_core_reset();
      m2s_block = 0;
      wait_cycles(8);
      release_core_reset();
      wait_response(tag, 2000);
      if (status_line.exists(tag)) begin
        status = status_line[tag];
        void'(field_check(status, 0, 64, 0, "busy mask after a core reset"));
        void'(field_check(status, 64, 32, 0, "completed count after a core reset"));
        void'(field_check(status, 128, 128, 0, "counters after a core reset"));
      end

      // mid-traffic core reset with promotions and misses in flight
      begin
        logic [27:0] pages [$];
        for (int index = 0; index < 6; index++)
          pages.push_back(page_at(8'h88 + index, 7));
        far_setup(2, 20, 90, 0);
        near_setup(1, 20, 90);
        void'(promote(pages[0], new_frame()));
        void'(promote(pages[1], new_frame()));
        fork
          random_traffic(pages, 400, 24, 10);
          begin
            wait_cycles(300);
            pulse_core_reset(5);
          end
        join
        wait_quiet();
        wait_idle();
        read_page(pages[0], 8);
        read_page(pages[2], 8);
      end
      wait_idle();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // far reset alone

    task automatic test_far_reset();
      logic [27:0] resident = page_at(8'h91, 8);
      logic [27:0] migrating = page_at(8'h92, 8);
      logic [27:0] unmapped = page_at(8'h93, 8);
      logic [15:0] hits [$];
      logic [15:0] tag, status_tag;
      line_t status;
      startup();
      far_setup(10, 40, 70, 0);
      near_setup(2, 20, 100);
      promote_wait(resident, new_frame());
      wait_idle();

      // far reads and writes outstanding, hits and parked requests around them
      // There are few enough that no request waits in the lookup for a tracker or a buffer entry.
      void'(promote(migrating, new_frame()));
      void'(write_random({unmapped, 6'd0}));
      void'(write_random({unmapped, 6'd0}));
      void'(write_random({unmapped, 6'd9}));
      for (int line = 1; line < 5; line++)
        void'(read_line({unmapped, 6'(line)}));
      for (int line = 0; line < 3; line++) begin
        void'(read_line({resident, 6'(line)}));
        void'(write_random({migrating, 6'(40 + line)}));
        void'(read_line({migrating, 6'(40 + line)}));
      end
      wait_cycles(30);
      far_tier.hold_all = 1;
      wait_cycles(30);
      if (m2s_queue.size() != 0)
        fail("requests ahead of the far reset were not all accepted");
      assert_far_reset();
      for (int index = 0; index < 16; index++)
        hits.push_back(index % 2 ? write_random({resident, 6'(index)}) : read_line({resident, 6'(index)}));
      status_tag = cfg_read();
      repeat (100) @(posedge far_clk);
      foreach (hits[index])
        if (!response_cycle.exists(hits[index]))
          fail($sformatf("hit %h did not complete during the far reset", hits[index]));
      if (status_line.exists(status_tag))
        void'(field_check(status_line[status_tag], 105, 1, 1, "far in reset bit"));
      else
        fail("status read did not complete during the far reset");
      far_tier.hold_all = 0;
      m2s_block = 1;
      tag = read_line({unmapped, 6'd30});
      release_far_reset();
      m2s_block = 0;
      wait_quiet();
      wait_idle();
      read_page(migrating);
      read_page(unmapped, 16);

      // far reset with every region asleep, then a miss in the first cycle after it
      wait_cycles(150);
      m2s_block = 1;
      tag = read_line({unmapped, 6'd35});
      assert_far_reset();
      repeat (10) @(posedge far_clk);
      release_far_reset();
      m2s_block = 0;
      wait_response(tag, 1000);

      // a read outstanding on a far tag, reissued, and the tag used again
      far_tier.hold_all = 1;
      tag = read_line({unmapped, 6'd40});
      for (int waited = 0; waited < 500 && !far_tier.is_pending({unmapped, 6'd40}); waited++)
        @(posedge core_clk);
      pulse_far_reset(5);
      far_tier.hold_all = 0;
      wait_response(tag, 2000);
      for (int line = 41; line < 49; line++)
        void'(read_line({unmapped, 6'(line)}));
      wait_quiet();

      // request FIFO full when the far reset comes, with a write and then a read of one line in it
      far_setup(4, 12, 100, 0);
      far_tier.stall = 1;
      void'(write_line({unmapped, 6'd62}, rand_line(), '1));
      void'(read_line({unmapped, 6'd62}));
      void'(write_line({unmapped, 6'd63}, rand_line(), '1));
      void'(read_line({unmapped, 6'd63}));
      for (int line = 50; line < 62; line++)
        if (line % 3 == 0)
          void'(write_random({unmapped, 6'(line)}));
        else
          void'(read_line({unmapped, 6'(line)}));
      wait_cycles(60);
      pulse_far_reset(4);
      wait_cycles(5);
      far_tier.stall = 0;
      wait_quiet();

      // far reset in the middle of a migration with parked requests
      begin
        logic [27:0] page = page_at(8'h94, 8);
        far_setup(4, 10, 100, 0);
        void'(promote(page, new_frame()));
        wait_cycles(40);
        for (int line = 50; line < 56; line++) begin
          void'(write_random({page, 6'(line)}));
          void'(read_line({page, 6'(line)}));
        end
        pulse_far_reset(20);
        wait_idle();
        read_page(page);
      end

      // random traffic with far resets
      begin
        logic [27:0] pages [$];
        for (int index = 0; index < 6; index++)
          pages.push_back(page_at(8'h98 + index, 8));
        far_setup(2, 30, 80, 0);
        fork
          random_traffic(pages, 500, 24, 10);
          begin
            wait_cycles(200);
            pulse_far_reset(6);
            wait_cycles(300);
            pulse_far_reset(40);
          end
        join
        wait_idle();
      end
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // back-pressure and stalls

    task automatic test_stalls();
      logic [27:0] resident = page_at(8'hA1, 9);
      logic [27:0] unmapped = page_at(8'hA2, 9);
      logic [15:0] tag;
      logic [15:0] tags [$];
      startup();
      far_setup(4, 16, 100, 0);
      near_setup(2, 6, 100);
      promote_wait(resident, new_frame());
      wait_idle();

      // S2M held low for 150 cycles after an idle spell
      wait_cycles(100);
      s2m_hold = 1;
      tag = read_line({resident, 6'd1});
      wait_cycles(150);
      if (response_cycle.exists(tag))
        fail("response taken while s2m_ready was low");
      s2m_hold = 0;
      wait_response(tag);
      s2m_hold = 1;
      for (int index = 0; index < 24; index++)
        case (index % 6)
          0: void'(read_line({resident, 6'(index)}));
          1: void'(write_random({resident, 6'(index)}));
          2: void'(read_line({unmapped, 6'(index)}));
          3: void'(write_random({unmapped, 6'(index)}));
          4: void'(cfg_read());
          default: void'(raw_opcode(3'd5));
        endcase
      wait_cycles(130);
      s2m_hold = 0;
      wait_quiet();

      // hit writes and hit reads held behind S2M take turns once it opens
      begin
        logic [15:0] order [$];
        bit is_write [logic [15:0]];
        longint near_reads = near_tier.reads_accepted;
        longint near_writes = near_tier.writes_done;
        s2m_hold = 1;
        for (int line = 20; line < 25; line++)
          is_write[write_random({resident, 6'(line)})] = 1;
        for (int line = 30; line < 35; line++)
          is_write[read_line({resident, 6'(line)})] = 0;
        wait_cycles(80);
        if (near_tier.reads_accepted - near_reads != 5 || near_tier.writes_done - near_writes != 5)
          fail("hit reads and writes did not all reach the near tier while S2M was held");
        s2m_hold = 0;
        wait_quiet();
        foreach (is_write[held])
          if (response_cycle.exists(held))
            order.push_back(held);
        order.sort() with (response_cycle[item]);

        // The first two beats fill the S2M output and skid registers while s2m_ready is low.
        // After them egress must take the near read data and hit-write Cmp channels in turn.
        for (int index = 2; index + 1 < order.size(); index++) begin
          bit other_later = 0;
          for (int later = index + 2; later < order.size(); later++)
            other_later |= is_write[order[later]] != is_write[order[index]];
          if (is_write[order[index]] == is_write[order[index + 1]] && other_later) begin
            string repeated = is_write[order[index]] ? "Cmps of hit writes" : "MemData of hit reads";
            fail($sformatf("S2M sent two %s in a row while the other channel waited, not round robin", repeated));
            break;
          end
        end
      end

      // near_req_ready low for 110 cycles after a lone write, then a lone read
      wait_cycles(100);
      near_tier.stall = 1;
      tag = write_random({resident, 6'd2});
      wait_cycles(110);
      if (response_cycle.exists(tag))
        fail("hit write completed before its near request was taken");
      near_tier.stall = 0;
      wait_response(tag);
      wait_cycles(100);
      near_tier.stall = 1;
      tag = read_line({resident, 6'd2});
      wait_cycles(110);
      near_tier.stall = 0;
      wait_response(tag);

      // a lone read with a long near latency after an idle spell
      wait_cycles(100);
      near_tier.next_latency = 250;
      tag = read_line({resident, 6'd3});
      wait_response(tag, 1000);

      // mover near writes stalled
      begin
        logic [27:0] page = page_at(8'hA3, 9);
        far_setup(4, 4, 100, 1);
        void'(promote(page, new_frame()));
        wait_cycles(30);
        near_tier.stall = 1;
        void'(read_line({page, 6'd60}));
        void'(write_random({page, 6'd61}));
        wait_cycles(150);
        near_tier.stall = 0;
        wait_idle();
        read_page(page);
      end

      // write buffer full behind a stalled near tier
      near_tier.stall = 1;
      for (int index = 0; index < 40; index++)
        void'(write_random({resident, 6'(index % 8)}));
      for (int index = 0; index < 8; index++)
        void'(read_line({resident, 6'(index)}));
      wait_cycles(120);
      if (m2s_queue.size() == 0)
        fail("forty writes accepted while the near tier took nothing");
      near_tier.stall = 0;
      wait_quiet();

      // far port stalled
      far_tier.stall = 1;
      for (int line = 0; line < 6; line++) begin
        void'(write_random({unmapped, 6'(line)}));
        void'(read_line({unmapped, 6'(line + 8)}));
      end
      wait_cycles(150);
      far_tier.stall = 0;
      wait_quiet();

      // every port pushing back at random
      begin
        logic [27:0] pages [$];
        pages.push_back(resident);
        pages.push_back(unmapped);
        pages.push_back(page_at(8'hA4, 9));
        pages.push_back(page_at(8'hA5, 9));
        far_setup(2, 40, 40, 0);
        near_setup(1, 30, 40);
        s2m_ready_percent = 40;
        m2s_gap_percent = 20;
        random_traffic(pages, 500, 32, 10);
        wait_quiet();
        s2m_ready_percent = 100;
        m2s_gap_percent = 0;
      end
      wait_idle();

      // regional gates at the end of a stall, each case after a core reset
      pulse_core_reset(6);
      gating_last_edge();
      pulse_core_reset(6);
      gating_hit_stall();
      if (m2s_queue.size() == 0)
        wait_idle();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // full tables: trackers, parked writes, far writes

    task automatic test_tables();
      logic [27:0] resident = page_at(8'hB1, 10);
      logic [27:0] unmapped = page_at(8'hB2, 10);
      logic [27:0] page = page_at(8'hB3, 10);
      logic [27:0] second = page_at(8'hB4, 10);
      logic [15:0] tags [$];
      logic [15:0] tag;
      line_t status;
      startup();
      far_setup(4, 8, 100, 0);
      near_setup(2, 6, 100);
      promote_wait(resident, new_frame());
      wait_idle();

      // every tracker busy
      far_tier.hold_all = 1;
      promote_wait(page, new_frame());
      wait_cycles(60);
      for (int line = 0; line < 12; line++)
        void'(read_line({unmapped, 6'(line)}));
      for (int waited = 0; waited < 400 && far_tier.outstanding() < 32; waited++)
        @(posedge core_clk);
      wait_cycles(20);
      if (far_tier.outstanding() != 32)
        fail($sformatf("%0d far reads outstanding with every tracker busy, expected 32", far_tier.outstanding()));
      void'(read_line({page, 6'd40}));
      void'(write_random({page, 6'd41}));
      void'(read_line({page, 6'd2}));
      void'(write_random({page, 6'd2}));
      void'(read_line({resident, 6'd0}));
      void'(read_line({page, 6'd41}));
      wait_cycles(100);
      for (int round = 0; round < 300 && (far_tier.held_count() > 0 || reference.expected.num() > 0); round++) begin
        far_tier.release_one(urand(3));
        wait_cycles(2 + urand(8));
      end
      far_tier.release_all(4);
      wait_idle();
      read_page(page);
      read_page(unmapped, 12);

      // eight parked writes, then hits
      far_tier.hold_all = 1;
      promote_wait(second, new_frame());
      void'(command(CLEAR_STATUS, '0, '0));
      wait_quiet();
      wait_cycles(60);
      for (int line = 40; line < 48; line++)
        tags.push_back(write_random({second, 6'(line)}));
      wait_cycles(60);
      foreach (tags[index])
        if (response_cycle.exists(tags[index]))
          fail("parked write completed before its line landed");
      get_status(status);
      void'(field_check(status, 192, 32, 8, "parked count"));
      void'(field_check(status, 224, 32, 8, "demand fetch count"));
      tags.delete();
      for (int index = 0; index < 64; index++)
        tags.push_back(index % 2 ? write_random({resident, 6'(index)}) : read_line({resident, 6'(index)}));
      for (int waited = 0; waited < 400; waited++) begin
        bit all_done = 1;
        foreach (tags[index])
          all_done &= response_cycle.exists(tags[index]);
        if (all_done)
          break;
        @(posedge core_clk);
      end
      foreach (tags[index])
        if (!response_cycle.exists(tags[index]))
          fail($sformatf("hit %0d behind eight parked writes did not complete", index));
      tag = write_random({second, 6'd50});
      wait_cycles(100);
      if (response_cycle.exists(tag))
        fail("ninth parked write completed before any line landed");
      far_tier.release_all(20);
      wait_idle();
      read_page(second);

      // far writes held at the far port, more than the cap, then hits
      tags.delete();
      far_tier.stall = 1;
      for (int line = 20; line < 40; line++)
        tags.push_back(write_random({unmapped, 6'(line)}));
      for (int index = 0; index < 16; index++)
        tags.push_back(index % 2 ? write_random({resident, 6'(index)}) : read_line({resident, 6'(index)}));
      wait_cycles(150);
      for (int index = 0; index < 8; index++)
        if (response_cycle.exists(tags[index]))
          fail("far write completed while the far port was stalled");
      far_tier.stall = 0;
      wait_quiet();
      read_page(unmapped, 40);
      wait_idle();

      // write buffer filled by far writes alone, a burst and then one every four cycles
      begin
        string counts = "";
        for (int burst = 10; burst <= 20; burst++) begin
          logic [27:0] filled = page_at(8'hB6, burst);
          far_tier.stall = 1;
          wbuf_most = 0;
          wbuf_watch = 1;
          for (int line = 0; line < 20; line++)
            void'(write_random({filled, 6'(line)}, line < burst ? 0 : 3));
          wait_cycles(200);
          wbuf_watch = 0;
          counts = {counts, $sformatf(" %0d", wbuf_most)};
          far_tier.stall = 0;
          wait_quiet();
          read_page(filled, 20);
        end
        $display("INFO write buffer entries taken by far writes behind a stalled far port, bursts of 10 to 20:%s", counts);
      end

      // park queue filled by 250 reads on the 24 lines the stream has in flight, then more behind them
      begin
        logic [27:0] deep = page_at(8'hB5, 10);
        logic [15:0] parked [int][$];
        int in_flight [$];
        far_tier.hold_all = 1;
        promote_wait(deep, new_frame());
        expect_code(command(CLEAR_STATUS, '0, '0), 0, "CLEAR_STATUS");
        for (int waited = 0; waited < 400 && far_tier.pending_in_page(deep) < 24; waited++)
          @(posedge core_clk);
        foreach (far_tier.pending[index])
          if (far_tier.pending[index].addr[33:6] == deep)
            in_flight.push_back(int'(far_tier.pending[index].addr[5:0]));
        if (in_flight.size() < 24)
          $display("NOTE stream has %0d lines in flight with every response held", in_flight.size());
        if (in_flight.size() == 0 || in_flight.size() > 24)
          fail($sformatf("stream has %0d lines in flight with every response held", in_flight.size()));
        for (int index = 0; index < 270 && in_flight.size() > 0; index++) begin
          int line = in_flight[index % in_flight.size()];
          if (index % 37 == 5)
            tag = write_random({deep, 6'(line)});
          else
            tag = read_line({deep, 6'(line)});
          parked[line].push_back(tag);
          if (index == 239) begin
            for (int waited = 0; waited < 1000 && m2s_queue.size() != 0; waited++)
              @(posedge core_clk);
            wait_cycles(20);
            get_status(status);
            void'(field_check(status, 192, 32, 240, "parked count with 240 requests on lines in flight"));
            void'(field_check(status, 224, 32, 0, "demand fetch count for lines the stream has in flight"));
          end
        end
        wait_cycles(400);
        foreach (parked[line])
          if (response_cycle.exists(parked[line][0]))
            fail("request parked on a held line was answered");
        for (int round = 0; round < 200 && far_tier.held_count() > 0; round++) begin
          far_tier.release_one(urand(3));
          wait_cycles(1 + urand(6));
        end
        far_tier.release_all(2);
        wait_quiet();
        foreach (parked[line])
          for (int index = 1; index < parked[line].size(); index++)
            if (response_cycle[parked[line][index]] <= response_cycle[parked[line][index - 1]])
              fail($sformatf("requests parked on line %0d answered out of order", line));
        wait_idle();
        read_page(deep, 24);
      end

      // one slot and one frame taken by page after page, each read right after its PROMOTE
      begin
        int frame = new_frame();
        logic [27:0] previous = '0;
        string offsets = "";
        far_setup(4, 8, 100, 0);
        wait_idle();
        for (int round = 0; round < 18; round++) begin
          logic [27:0] page = page_at(8'hB8, 14 + round);
          logic [15:0] promotion, first, status_tag;
          if (round > 0) begin
            void'(write_line({previous, 6'd0}, rand_line(), '1));
            expect_code(unmap(previous), 0, "UNMAP of a finished page");
          end
          promotion = promote(page, frame);
          first = read_line({page, 6'd0}, round);
          void'(read_line({page, 6'd1}));
          status_tag = cfg_read();
          wait_quiet();
          if (status_line.exists(status_tag) && status_line[status_tag][63:0] != 64'd1)
            fail($sformatf("busy mask %h while one page migrates in the slot just freed, expected slot 0 alone",
                           status_line[status_tag][63:0]));
          if (accept_of.exists(first) && response_cycle.exists(promotion))
            offsets = {offsets, $sformatf(" %0d", accept_of[first] - response_cycle[promotion])};
          wait_idle();
          check_far_reads(page, -1, 1, "in a reused slot and frame");
          previous = page;
        end
        $display("INFO read of line 0 accepted this many cycles after the Cmp of PROMOTE into a reused slot:%s", offsets);
        read_page(previous, 4);
      end

      // many slots active at once, with requests to every page while they wait for the mover
      begin
        logic [27:0] many [$];
        far_setup(2, 12, 100, 0);
        for (int index = 0; index < 40; index++) begin
          many.push_back(page_at(8'h10 + index, 13));
          void'(promote(many[index], new_frame()));
        end
        for (int round = 0; round < 2; round++)
          foreach (many[index]) begin
            void'(write_random({many[index], 6'(40 + round)}));
            void'(read_line({many[index], 6'(40 + round)}));
            void'(read_line({many[index], 6'(urand(64))}));
          end
        wait_idle();
        foreach (many[index])
          void'(read_line({many[index], 6'd40}));
        wait_quiet();
      end
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // command errors and table limits

    task automatic test_errors();
      logic [27:0] resident = page_at(8'hC1, 11);
      logic [27:0] migrating = page_at(8'hC2, 11);
      logic [15:0] tag;
      line_t status;
      line_t data;
      int slots;
      int resident_frame;
      startup();
      far_setup(4, 8, 100, 0);
      near_setup(2, 6, 100);

      // reserved opcodes and unknown commands
      for (int opcode = 4; opcode < 8; opcode++)
        expect_code(raw_opcode(3'(opcode)), 1, $sformatf("reserved opcode %0d", opcode));
      for (int code = 0; code < 16; code++)
        if (code < 1 || code > 3)
          expect_code(command(4'(code), page_at(code, 1), 24'(code)), 2, $sformatf("command %0d", code));
      get_status(status);
      void'(field_check(status, 96, 8, 8'b0000_0011, "error flags"));
      void'(field_check(status, 128, 64, 0, "request counts"));
      expect_code(command(CLEAR_STATUS, '0, '0), 0, "CLEAR_STATUS");
      get_status(status);
      void'(field_check(status, 96, 8, 0, "error flags after CLEAR_STATUS"));

      // PROMOTE of a mapped page
      resident_frame = new_frame();
      promote_wait(resident, resident_frame);
      wait_idle();
      data = rand_line();
      wait_response(write_line({resident, 6'd3}, data, '1));
      begin
        int other = new_frame();
        expect_code(promote(resident, other), 6, "second PROMOTE of a resident page");
        void'(read_line({resident, 6'd3}));
        read_page(resident, 8);
        wait_cycles(200);
        if (near_tier.frame_writes.exists(other))
          fail("rejected PROMOTE wrote to its near frame");
      end

      // PROMOTE and UNMAP of a migrating page
      far_tier.stall = 1;
      reference.far_frozen = 1;
      promote_wait(migrating, new_frame());
      expect_code(promote(migrating, new_frame()), 5, "PROMOTE of a migrating page");
      expect_code(unmap(migrating), 5, "UNMAP of a migrating page");

      // four ways of one set, then a fifth page
      for (int high = 20; high < 23; high++)
        promote_wait(page_at(8'hC1, high), new_frame());
      expect_code(promote(page_at(8'hC1, 23), new_frame()), 4, "PROMOTE into a full set");

      // every slot taken
      slots = 0;
      for (int set = 0; set < 70; set++) begin
        tag = promote(page_at(set, 40), new_frame());
        wait_response(tag);
        if (code_of(tag) == 3) begin
          slots = reference.migrating.num();
          break;
        end
      end
      if (slots < 32 || slots > 64)
        fail($sformatf("PROMOTE found %0d slots, outside 32..64", slots));
      else begin
        reference.slots = slots;
        get_status(status);
        void'(field_check(status, 0, 64, slots == 64 ? -1 : (longint'(1) << slots) - 1, "busy mask with every slot taken"));
        expect_code(promote(page_at(8'hC1, 24), new_frame()), 4, "PROMOTE into a full set with no free slot");
        expect_code(promote(resident, new_frame()), 6, "PROMOTE of a resident page with no free slot");
        expect_code(promote(migrating, new_frame()), 5, "PROMOTE of a migrating page with no free slot");
        expect_code(promote(page_at(8'hF0, 41), new_frame()), 3, "PROMOTE with no free slot");
        expect_code(unmap(page_at(8'hF1, 41)), 0, "UNMAP of an unmapped page");
        get_status(status);
        void'(field_check(status, 96, 8, 8'b0011_1100, "error flags"));
      end

      // a core reset frees everything
      assert_core_reset();
      wait_cycles(6);
      release_core_reset();
      far_tier.stall = 0;
      get_status(status);
      void'(field_check(status, 0, 64, 0, "busy mask after a core reset"));
      void'(field_check(status, 64, 64, 0, "completed count and flags after a core reset"));
      void'(field_check(status, 128, 128, 0, "counters after a core reset"));
      reference.slots = slots;
      promote_wait(page_at(8'hC5, 11), new_frame());
      promote_wait(resident, new_frame());
      wait_idle();
      read_page(page_at(8'hC5, 11), 8);
      read_page(resident, 8);
      void'(write_random({resident, 6'd9}));
      wait_quiet();
      get_status(status);
      void'(field_check(status, 64, 32, 2, "completed count"));
      void'(field_check(status, 128, 32, 16, "MemRd count"));
      void'(field_check(status, 160, 32, 1, "MemWr count"));
      void'(field_check(status, 96, 8, 0, "error flags"));
      expect_code(unmap(resident), 0, "UNMAP of a resident page");
      read_page(resident, 8);
      expect_code(command(CLEAR_STATUS, '0, '0), 0, "CLEAR_STATUS");
      get_status(status);
      void'(field_check(status, 64, 32, 0, "completed count after CLEAR_STATUS"));
      void'(field_check(status, 128, 128, 0, "counters after CLEAR_STATUS"));
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // random traffic with a checked scoreboard

    task automatic test_random();
      logic [27:0] pages [$];
      int resets = 0;
      int hot_lines = 6;
      int command_percent = 10;
      int count = 1500;
      void'($value$plusargs("resets=%d", resets));
      void'($value$plusargs("hot=%d", hot_lines));
      void'($value$plusargs("commands=%d", command_percent));
      void'($value$plusargs("count=%d", count));
      startup();
      for (int index = 0; index < (hot_lines < 6 ? 4 : 10); index++)
        pages.push_back(page_at(8'hD0 + index, 12 + index % 3));
      for (int index = 0; index < 3; index++)
        void'(promote(pages[index], new_frame()));
      for (int round = 0; round < 6; round++) begin
        far_setup(1 + urand(4), 5 + urand(50), 60 + urand(41), urand(2));
        near_setup(1 + urand(3), 4 + urand(40), 60 + urand(41));
        s2m_ready_percent = 60 + urand(41);
        m2s_gap_percent = urand(30);
        fork
          random_traffic(pages, count, 8 + urand(40), command_percent, hot_lines);
          begin
            if (resets != 0 && round % 2 == 1) begin
              wait_cycles(100 + urand(300));
              if (round == 3)
                pulse_far_reset(3 + urand(30));
              else
                pulse_core_reset(3 + urand(10));
            end
            if (urand(2) == 0) begin
              wait_cycles(urand(400));
              s2m_hold = 1;
              wait_cycles(20 + urand(100));
              s2m_hold = 0;
            end
          end
        join
      end
      s2m_ready_percent = 100;
      m2s_gap_percent = 0;
      wait_idle();
      foreach (pages[index])
        read_page(pages[index], 8);
      wait_idle();
      finish_run();
    endtask

    // ---------------------------------------------------------------------------
    // regional gates against transfers between regions

    typedef enum {TO_NEAR, TO_FAR, PARKED} route_t;

    typedef struct {
      logic [15:0] tag;
      logic [2:0]  opcode;
      logic [33:0] addr;
      route_t      route;
      int          far_before;
    } sent_t;

    sent_t sent [$];

    function automatic int responses(logic [15:0] tag);
      return responses_of.exists(tag) ? responses_of[tag] : 0;
    endfunction

    function automatic int near_requests(logic [15:0] tag);
      return near_requests_of.exists(tag) ? near_requests_of[tag] : 0;
    endfunction

    function automatic int far_writes(logic [33:0] address);
      return far_writes_of.exists(address) ? far_writes_of[address] : 0;
    endfunction

    // remember the message just queued and where it must go
    function automatic void track(logic [15:0] tag);
      message_t message = m2s_queue[m2s_queue.size() - 1];
      logic [27:0] page = page_of(message.addr);
      sent_t entry;
      entry.tag = tag;
      entry.opcode = message.opcode;
      entry.addr = message.addr;
      if (reference.resident(page))
        entry.route = TO_NEAR;
      else if (reference.frame_of.exists(page))
        entry.route = PARKED;
      else
        entry.route = TO_FAR;
      entry.far_before = message.opcode == MEM_WR ? far_writes(message.addr) : far_reads(message.addr);
      sent.push_back(entry);
    endfunction

    // one response and one memory request for each tracked message
    function automatic void check_once(string what);
      foreach (sent[index]) begin
        sent_t entry = sent[index];
        string name = $sformatf("%s: %s tag %h to %h", what, entry.opcode == MEM_WR ? "MemWr" : "MemRd", entry.tag, entry.addr);
        int far_now = entry.opcode == MEM_WR ? far_writes(entry.addr) : far_reads(entry.addr);
        if (responses(entry.tag) != 1)
          fail($sformatf("%s got %0d responses, expected 1", name, responses(entry.tag)));
        if (entry.route == TO_NEAR && near_requests(entry.tag) != 1)
          fail($sformatf("%s went to the near tier %0d times, expected once", name, near_requests(entry.tag)));
        if (entry.route == TO_FAR && far_now - entry.far_before != 1)
          fail($sformatf("%s gave %0d far %s, expected 1", name, far_now - entry.far_before,
                         entry.opcode == MEM_WR ? "writes" : "reads"));
      end
    endfunction

    // A message is accepted on the last edge that the host gate passes, while the directory region
    // stays clocked for a line write that left the near port after the host's last work. The last
    // edge is found from m2s_ready, which the host enable qualifies, in a first round without the
    // message. Later rounds place one message of each kind there, with writes behind it.
    task automatic gating_last_edge();
      logic [27:0] resident = page_at(8'hF1, 40);
      logic [27:0] unmapped = page_at(8'hF2, 40);
      int offset = 0;
      far_setup(4, 4, 100, 1);
      near_setup(2, 6, 100);
      promote_wait(resident, new_frame());
      wait_idle();

      for (int round = 0; round < 5; round++) begin
        logic [27:0] page = page_at(8'hF3 + round, 40);
        logic [33:0] held = {page, 6'd63};
        logic [15:0] parked;
        longint drained;
        sent.delete();

        // every line of the page landed but one, and a write parked on that one
        far_tier.hold_line[held] = 1;
        promote_wait(page, new_frame());
        for (int waited = 0; waited < 3000 && !(far_tier.is_pending(held) && far_tier.outstanding() == 1); waited++)
          @(posedge core_clk);
        wait_cycles(80);
        parked = write_random(held);
        track(parked);
        wait_cycles(30);

        // the merged write's Cmp waits for s2m_ready and its line write for near_req_ready
        s2m_hold = 1;
        near_tier.stall = 1;
        wait_cycles(4);
        void'(far_tier.release_line(held, 0));
        for (int waited = 0; waited < 500; waited++) begin
          @(posedge core_clk);
          if (s2m_valid && s2m_tag == parked && near_req_valid && near_req_write && near_req_tag == 0)
            break;
        end
        if (!(s2m_valid && s2m_tag == parked && near_req_valid && near_req_write && near_req_tag == 0))
          fail("last edge: the Cmp of the merged write and its line write were not both waiting");
        wait_cycles(10);

        // the Cmp leaves in cycle X, the line write after it
        s2m_hold = 0;
        wait_response(parked);
        drained = response_cycle[parked];
        near_tier.stall = 0;

        if (round == 0) begin
          wait_cycles(60);
          offset = int'(ready_last_cycle - drained);
          $display("INFO last edge: m2s_ready last high %0d cycles after the Cmp", offset);
          if (offset < 2 || offset > 40)
            fail($sformatf("last edge: m2s_ready last high %0d cycles after the Cmp, expected the host region to close within 40",
                           offset));
        end else begin
          message_t message = blank_message();
          logic [15:0] tag;
          string kind;
          message.at_cycle = drained + offset;
          case (round)
            1: begin
              message.opcode = MEM_WR;
              message.addr = {unmapped, 6'd6};
            end
            2: begin
              message.opcode = MEM_RD;
              message.addr = {resident, 6'd6};
            end
            3: begin
              message.opcode = MEM_WR;
              message.addr = {resident, 6'd7};
            end
            default: begin
              message.opcode = MEM_RD;
              message.addr = {unmapped, 6'd7};
            end
          endcase
          if (message.opcode == MEM_WR) begin
            message.data = rand_line();
            message.byte_en = '1;
          end
          kind = message.opcode == MEM_WR ? "MemWr to" : "MemRd of";
          if (page_of(message.addr) == resident)
            kind = {kind, " a resident line"};
          else
            kind = {kind, " an unmapped line"};
          tag = send(message);
          track(tag);

          // A doubled write frees its buffer entry twice, so the writes behind it are spread over
          // the cycles of its far write and write-accepted event, then read back.
          for (int index = 0; index < 12; index++)
            track(write_line({index % 2 ? resident : unmapped, 6'(12 * round - 4 + index)}, rand_line(), '1, 3));
          for (int index = 0; index < 12; index++)
            track(read_line({index % 2 ? resident : unmapped, 6'(12 * round - 4 + index)}));
          if (message.opcode == MEM_WR)
            track(read_line(message.addr));
          wait_quiet(3000);
          wait_cycles(60);

          if (!accepted_at.exists(tag) || accepted_at[tag] != drained + offset)
            fail($sformatf("last edge: %s accepted %0d cycles after the Cmp, not on the last edge at %0d", kind,
                           accepted_at.exists(tag) ? accepted_at[tag] - drained : -1, offset));
          check_once($sformatf("last edge, %s", kind));
        end
        wait_idle();
      end
    endtask

    // MemWr taken while both memory ports stall: eight far writes, then write hits
    task automatic write_capacity(logic [27:0] resident, logic [27:0] unmapped, output int taken, output bit stuck);
      longint count_start;
      sent.delete();
      far_tier.stall = 1;
      near_tier.stall = 1;
      wait_cycles(4);
      count_start = accepted_count;
      for (int line = 0; line < 8; line++)
        track(write_random({unmapped, 6'(line)}));
      for (int line = 0; line < 14; line++)
        track(write_random({resident, 6'(32 + line)}));
      wait_cycles(100);
      taken = int'(accepted_count - count_start);
      far_tier.stall = 0;
      near_tier.stall = 0;
      wait_quiet(2000);
      stuck = m2s_queue.size() != 0;
      wait_cycles(20);
      if (!stuck)
        check_once("write capacity");
    endtask

    // A hit write waits in D4 behind two near reads while near_req_ready is low, and the host
    // region may close before the write leaves. The write buffer must not lose its entry.
    task automatic gating_hit_stall();
      logic [27:0] resident = page_at(8'hF9, 41);
      logic [27:0] unmapped = page_at(8'hFA, 41);
      int first, previous, taken;
      bit stuck;
      string counts = "";
      string falls = "";
      far_setup(4, 4, 100, 1);
      near_setup(2, 6, 100);
      promote_wait(resident, new_frame());
      wait_idle();
      write_capacity(resident, unmapped, first, stuck);
      counts = $sformatf(" %0d", first);
      previous = first;

      for (int stall = 2; stall <= 49 && !stuck; stall++) begin
        sent.delete();
        wait_cycles(40);

        // two reads fill the near request register and skid, the write waits in D4
        near_tier.stall = 1;
        wait_cycles(2);
        track(read_line({resident, 6'd5}));
        track(read_line({resident, 6'd6}));
        track(write_random({resident, 6'd20}, 3));
        for (int waited = 0; waited < 200 && m2s_queue.size() != 0; waited++)
          @(posedge core_clk);
        wait_cycles(stall);
        near_tier.stall = 0;
        wait_quiet(2000);
        wait_cycles(20);
        check_once($sformatf("hit stall of %0d cycles", stall));

        write_capacity(resident, unmapped, taken, stuck);
        counts = {counts, $sformatf(" %0d", taken)};
        if (taken != previous && falls == "")
          fail($sformatf("hit stall: the port took %0d MemWr with both memory ports stalled after a write waited %0d cycles in D4, %0d before",
                         taken, stall, previous));
        if (taken != previous)
          falls = {falls, $sformatf(" %0d", stall)};
        previous = taken;
        if (stuck)
          fail($sformatf("hit stall: m2s_ready stayed low after a write waited %0d cycles in D4, %0d MemWr never taken",
                         stall, m2s_queue.size()));
      end
      $display("INFO hit stall: MemWr taken with both memory ports stalled, first and after each round:%s", counts);
      if (falls != "")
        fail($sformatf("hit stall: write buffer entries lost, the MemWr taken fell from %0d to %0d, after D4 waits of%s cycles",
                       first, previous, falls));

      // the idle block still takes messages
      if (!stuck) begin
        longint count_start;
        sent.delete();
        wait_idle();
        wait_cycles(40);
        count_start = accepted_count;
        for (int line = 0; line < 32; line++)
          track(write_random({resident, 6'(line)}));
        wait_quiet(2000);
        if (accepted_count - count_start != 32)
          fail($sformatf("hit stall: the idle block took %0d of 32 MemWr", accepted_count - count_start));
        else begin
          wait_cycles(20);
          check_once("idle block");
        end
      end
    endtask


  endclass

  // ---------------------------------------------------------------------------
  // test selection

  lugano_tests tests;

  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    tests = new;
    if (test == "workload")
      tests.test_workload();
    else if (test == "ordering")
      tests.test_ordering();
    else if (test == "landing")
      tests.test_landing();
    else if (test == "core_reset")
      tests.test_core_reset();
    else if (test == "far_reset")
      tests.test_far_reset();
    else if (test == "stalls")
      tests.test_stalls();
    else if (test == "tables")
      tests.test_tables();
    else if (test == "errors")
      tests.test_errors();
    else if (test == "random")
      tests.test_random();
    else begin
      fail($sformatf("unknown test %s", test));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
