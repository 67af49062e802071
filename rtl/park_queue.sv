// The park queue holds 32 line trackers and 256 parked requests, one linked list
// per tracker. Entry e lives in bank e[7] of two 128-word SRAMs, and a new
// entry always comes from the bank that does not hold its tracker's tail, so
// the entry write and the tail's link write go to different banks in one
// cycle. Tracker t owns landing line t and far read tag t.
module park_queue
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // lookup tracker match and state
  input  logic [LINE_BITS-1:0]    trk_query_addr,
  output logic [TRACKERS-1:0]     trk_match,
  output logic [TRACKERS-1:0]     trk_landed,
  output logic [TRACKERS-1:0]     trk_append_ok,
  output logic                    trk_first_ok,
  output logic                    trk_free_valid,
  output logic [TRACKER_BITS-1:0] trk_free_index,
  output logic                    plain_open,

  // lookup park, with a tracker open when pk_open
  input  logic                    pk_valid,
  input  logic                    pk_open,
  input  logic [TRACKER_BITS-1:0] pk_tracker,
  input  logic [LINE_BITS-1:0]    pk_addr,
  input  logic                    pk_has_slot,
  input  logic [SLOT_BITS-1:0]    pk_slot,
  input  logic [TAG_BITS-1:0]     pk_tag,
  input  logic                    pk_write,
  input  logic [WBUF_BITS-1:0]    pk_wbuf,

  // stream open and duplicate check
  input  logic                    so_valid,
  input  logic [LINE_BITS-1:0]    so_addr,
  input  logic [SLOT_BITS-1:0]    so_slot,
  output logic                    so_grant,
  output logic [TRACKER_BITS-1:0] so_index,
  input  logic [SLOT_BITS-1:0]    sc_slot,
  input  logic [5:0]              sc_line,
  output logic                    sc_hit,

  // far read address
  input  logic [TRACKER_BITS-1:0] ia_tracker,
  output logic [LINE_BITS-1:0]    ia_addr,

  // serving a landed line
  input  logic                    mk_valid,
  input  logic [TRACKER_BITS-1:0] mk_tracker,
  input  logic [TRACKER_BITS-1:0] ti_index,
  output logic                    ti_has_slot,
  output logic [SLOT_BITS-1:0]    ti_slot,
  output logic [5:0]              ti_line,
  output logic                    ti_nonempty,
  output logic [PARK_BITS-1:0]    ti_head,
  output logic [PARK_BITS-1:0]    ti_tail,
  input  logic                    pe_rd_valid,
  input  logic [PARK_BITS-1:0]    pe_rd_index,
  output logic [PARK_BITS-1:0]    pe_next,
  output logic [TAG_BITS-1:0]     pe_tag,
  output logic                    pe_write,
  output logic [WBUF_BITS-1:0]    pe_wbuf,
  input  logic                    pe_free_valid,
  input  logic [PARK_BITS-1:0]    pe_free_index,
  input  logic                    mv_close_valid,
  input  logic [TRACKER_BITS-1:0] mv_close_tracker,

  output logic                    pq_busy
);

  localparam int BANK_WORDS = PARK_ENTRIES / 2;
  localparam int BANK_BITS  = PARK_BITS - 1;

  // entry word
  localparam int NEXT_LSB  = 0;
  localparam int TAG_LSB   = PARK_BITS;
  localparam int WRITE_BIT = PARK_BITS + TAG_BITS;
  localparam int WBUF_LSB  = WRITE_BIT + 1;

  // trackers
  logic [TRACKERS-1:0]     t_valid;
  logic [LINE_BITS-1:0]    t_addr     [TRACKERS];
  logic [TRACKERS-1:0]     t_has_slot;
  logic [SLOT_BITS-1:0]    t_slot     [TRACKERS];
  logic [PARK_BITS-1:0]    t_head     [TRACKERS];
  logic [PARK_BITS-1:0]    t_tail     [TRACKERS];
  logic [TRACKERS-1:0]     t_nonempty;
  logic [TRACKERS-1:0]     t_landed;

  // entry free map and one candidate per bank
  logic [PARK_ENTRIES-1:0] free_q;
  logic [1:0]              cand_valid;
  logic [BANK_BITS-1:0]    cand       [2];
  logic [1:0]              spare_valid;
  logic [BANK_BITS-1:0]    spare      [2];
  logic [1:0]              bank_take;
  logic [BANK_WORDS-1:0]   cand_mask  [2];

  // park decode
  logic                    park_bank;
  logic [PARK_BITS-1:0]    park_entry;
  logic                    link_needed;
  logic [PARK_BITS-1:0]    link_entry;
  logic                    tail_bank;

  // SRAM ports
  logic [1:0]              ram_wen;
  logic [BANK_BITS-1:0]    ram_waddr  [2];
  logic [63:0]             ram_wdata  [2];
  logic [63:0]             ram_wmask  [2];
  logic [1:0]              ram_ren;
  logic [63:0]             ram_rdata  [2];
  logic                    read_bank_q;
  logic [63:0]             read_word;

  logic [63:0]             entry_word;
  logic [63:0]             link_word;
  logic [63:0]             link_mask;

  logic [TRACKERS-1:0]     free_trackers;
  logic                    lookup_cand_valid;
  logic [TRACKER_BITS-1:0] lookup_cand;
  logic                    lookup_spare_valid;
  logic [TRACKER_BITS-1:0] lookup_spare;
  logic [TRACKERS-1:0]     lookup_mask;
  logic                    lookup_swap;
  logic [TRACKERS-1:0]     stream_free;
  logic                    stream_free_valid;
  logic [TRACKER_BITS-1:0] stream_free_index;
  logic [TRACKERS-1:0]     sc_match;
  logic                    busy_q;

  // tracker match for the lookup
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      trk_match[t] = t_valid[t] & (t_addr[t] == trk_query_addr);
    end
  end

  assign trk_landed = t_landed;

  // append needs a free entry in the bank opposite the tail
  assign trk_first_ok = |cand_valid;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (t_nonempty[t]) begin
        trk_append_ok[t] = cand_valid[~t_tail[t][PARK_BITS-1]];
      end else begin
        trk_append_ok[t] = |cand_valid;
      end
    end
  end

  // Free trackers: the lookup takes the highest, the stream the lowest of
  // 0..STREAM_LINES-1 other than the lookup's. The lookup's pick is a register
  // with a spare behind it, so an open needs no search in the D4 cycle.
  assign free_trackers = ~t_valid;

  always_comb begin
    lookup_mask = '0;
    lookup_mask[lookup_cand] = lookup_cand_valid;
  end

  assign stream_free = free_trackers & ~lookup_mask & TRACKERS'((64'd1 << STREAM_LINES) - 64'd1);

  always_comb begin
    lookup_spare_valid = 1'b0;
    lookup_spare       = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (free_trackers[t] && !lookup_mask[t]) begin
        lookup_spare_valid = 1'b1;
        lookup_spare       = TRACKER_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_cand_valid <= 1'b0;
      lookup_cand       <= '0;
    end else if ((pk_valid && pk_open) || !lookup_cand_valid || lookup_swap) begin
      lookup_cand_valid <= lookup_spare_valid;
      lookup_cand       <= lookup_spare;
    end
  end

  // move the reservation out of the stream's lines as soon as one is free there
  assign lookup_swap = lookup_spare_valid
                     & (lookup_cand < TRACKER_BITS'(STREAM_LINES))
                     & (lookup_spare >= TRACKER_BITS'(STREAM_LINES));

  assign trk_free_valid = lookup_cand_valid;
  assign trk_free_index = lookup_cand;

  always_comb begin
    stream_free_valid = |stream_free;
    stream_free_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (stream_free[t]) begin
        stream_free_index = TRACKER_BITS'(t);
      end
    end
  end

  always_comb begin
    plain_open = 1'b0;
    for (int t = 0; t < TRACKERS; t++) begin
      plain_open = plain_open | (t_valid[t] & ~t_has_slot[t]);
    end
  end

  // The stream waits while the lookup has no tracker reserved, and loses to a
  // lookup open in the same cycle.
  assign so_grant = so_valid & stream_free_valid & lookup_cand_valid & ~(pk_valid & pk_open);
  assign so_index = stream_free_index;

  // stream duplicate check
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      sc_match[t] = t_valid[t] & t_has_slot[t] & (t_slot[t] == sc_slot) & (t_addr[t][5:0] == sc_line);
    end
  end

  assign sc_hit = |sc_match;

  // read ports for the mover
  assign ia_addr     = t_addr[ia_tracker];
  assign ti_has_slot = t_has_slot[ti_index];
  assign ti_slot     = t_slot[ti_index];
  assign ti_line     = t_addr[ti_index][5:0];
  assign ti_nonempty = t_nonempty[ti_index];
  assign ti_head     = t_head[ti_index];
  assign ti_tail     = t_tail[ti_index];

  // bank and entry for a park
  assign link_needed = ~pk_open & t_nonempty[pk_tracker];
  assign link_entry  = t_tail[pk_tracker];
  assign tail_bank   = link_entry[PARK_BITS-1];

  always_comb begin
    if (link_needed) begin
      park_bank = ~tail_bank;
    end else begin
      park_bank = ~cand_valid[0];
    end
  end

  assign park_entry = {park_bank, cand[park_bank]};

  always_comb begin
    bank_take = '0;
    bank_take[park_bank] = pk_valid;
  end

  // entry and link words
  always_comb begin
    entry_word = '0;
    entry_word[TAG_LSB +: TAG_BITS]   = pk_tag;
    entry_word[WRITE_BIT]             = pk_write;
    entry_word[WBUF_LSB +: WBUF_BITS] = pk_wbuf;
    link_word = '0;
    link_word[NEXT_LSB +: PARK_BITS]  = park_entry;
    link_mask = '0;
    link_mask[NEXT_LSB +: PARK_BITS]  = '1;
  end

  // Address and data follow the tracker alone; only the enable waits for the park.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_wen[b]   = pk_valid & ((park_bank == b[0]) | (link_needed & (tail_bank == b[0])));
      ram_waddr[b] = cand[b];
      ram_wdata[b] = entry_word;
      ram_wmask[b] = '1;
      if (link_needed && tail_bank == b[0]) begin
        ram_waddr[b] = link_entry[BANK_BITS-1:0];
        ram_wdata[b] = link_word;
        ram_wmask[b] = link_mask;
      end
    end
  end

  // entry reads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_ren[b] = pe_rd_valid & (pe_rd_index[PARK_BITS-1] == b[0]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_regfile_128x64 u_bank (
      .wclk  (clk),
      .wen   (ram_wen[b]),
      .waddr (ram_waddr[b]),
      .wdata (ram_wdata[b]),
      .wmask (ram_wmask[b]),
      .rclk  (clk),
      .ren   (ram_ren[b]),
      .raddr (pe_rd_index[BANK_BITS-1:0]),
      .rdata (ram_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (pe_rd_valid) begin
      read_bank_q <= pe_rd_index[PARK_BITS-1];
    end
  end

  assign read_word = ram_rdata[read_bank_q];
  assign pe_next   = read_word[NEXT_LSB +: PARK_BITS];
  assign pe_tag    = read_word[TAG_LSB +: TAG_BITS];
  assign pe_write  = read_word[WRITE_BIT];
  assign pe_wbuf   = read_word[WBUF_LSB +: WBUF_BITS];

  // next free candidate of each bank, skipping the current one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cand_mask[b] = '0;
      cand_mask[b][cand[b]] = cand_valid[b];
      spare_valid[b] = 1'b0;
      spare[b]       = '0;
      for (int i = BANK_WORDS - 1; i >= 0; i--) begin
        if (free_q[b*BANK_WORDS + i] && !cand_mask[b][i]) begin
          spare_valid[b] = 1'b1;
          spare[b]       = BANK_BITS'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q     <= '1;
      cand_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_take[b] || !cand_valid[b]) begin
          cand_valid[b] <= spare_valid[b];
          cand[b]       <= spare[b];
        end
      end
      if (pk_valid) begin
        free_q[park_entry] <= 1'b0;
      end
      if (pe_free_valid) begin
        free_q[pe_free_index] <= 1'b1;
      end
    end
  end

  // tracker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid    <= '0;
      t_nonempty <= '0;
      t_landed   <= '0;
    end else begin
      if (so_grant) begin
        t_valid[so_index]    <= 1'b1;
        t_nonempty[so_index] <= 1'b0;
        t_landed[so_index]   <= 1'b0;
      end
      if (pk_valid) begin
        t_valid[pk_tracker]    <= 1'b1;
        t_nonempty[pk_tracker] <= 1'b1;
        if (pk_open) begin
          t_landed[pk_tracker] <= 1'b0;
        end
      end
      if (mk_valid) begin
        t_landed[mk_tracker] <= 1'b1;
      end
      if (mv_close_valid) begin
        t_valid[mv_close_tracker]    <= 1'b0;
        t_nonempty[mv_close_tracker] <= 1'b0;
        t_landed[mv_close_tracker]   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (so_grant) begin
      t_addr[so_index]     <= so_addr;
      t_has_slot[so_index] <= 1'b1;
      t_slot[so_index]     <= so_slot;
    end
    if (pk_valid && pk_open) begin
      t_addr[pk_tracker]     <= pk_addr;
      t_has_slot[pk_tracker] <= pk_has_slot;
      t_slot[pk_tracker]     <= pk_slot;
    end
    if (pk_valid) begin
      t_tail[pk_tracker] <= park_entry;
      if (pk_open || !t_nonempty[pk_tracker]) begin
        t_head[pk_tracker] <= park_entry;
      end
    end
  end

  // busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= ~(&free_q);
    end
  end

  assign pq_busy = busy_q | (|t_valid);

endmodule
