// Remap directory and lookup pipeline. In D0 a MemRd or MemWr reads the four
// banks and the slot CAM, D1 compares the ways and encodes the slot, D2 reads
// the arrival bitmap, D3 picks the line bit and matches the trackers, and D4
// routes the request to the near port, the park queue or the far side, with
// the whole pipeline held while D4 stalls. PROMOTE and UNMAP hold new lookups,
// drain the pipeline and use D0 and D1 for their own lookup before writing.
module remap_directory
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ingress
  input  logic                    lk_valid,
  output logic                    lk_ready,
  input  logic                    lk_write,
  input  logic [TAG_BITS-1:0]     lk_tag,
  input  logic [LINE_BITS-1:0]    lk_addr,
  input  logic [WBUF_BITS-1:0]    lk_wbuf,

  // command unit
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic                    cmd_promote,
  input  logic [PAGE_BITS-1:0]    cmd_page,
  input  logic [FRAME_BITS-1:0]   cmd_frame,
  output logic                    cmd_done,
  output logic [7:0]              cmd_error,
  output logic                    ev_park,
  output logic                    ev_demand,

  // slot table CAM, bitmap read and promote
  output logic [PAGE_BITS-1:0]    cam_page,
  input  logic [SLOTS-1:0]        cam_match,
  output logic                    bm_rd_valid,
  output logic [SLOT_BITS-1:0]    bm_rd_slot,
  input  logic [63:0]             bm_rd_word,
  input  logic                    bm_bubble_req,
  input  logic                    free_slot_valid,
  input  logic [SLOT_BITS-1:0]    free_slot,
  output logic                    pr_valid,
  output logic [SLOT_BITS-1:0]    pr_slot,
  output logic [PAGE_BITS-1:0]    pr_page,
  output logic [FRAME_BITS-1:0]   pr_frame,
  input  logic                    pr_done,

  // park queue tracker match, state and park
  output logic [LINE_BITS-1:0]    trk_query_addr,
  input  logic [TRACKERS-1:0]     trk_match,
  input  logic [TRACKERS-1:0]     trk_landed,
  input  logic [TRACKERS-1:0]     trk_append_ok,
  input  logic                    trk_first_ok,
  input  logic                    trk_free_valid,
  input  logic [TRACKER_BITS-1:0] trk_free_index,
  input  logic                    plain_open,
  output logic                    pk_valid,
  output logic                    pk_open,
  output logic [TRACKER_BITS-1:0] pk_tracker,
  output logic [LINE_BITS-1:0]    pk_addr,
  output logic                    pk_has_slot,
  output logic [SLOT_BITS-1:0]    pk_slot,
  output logic [TAG_BITS-1:0]     pk_tag,
  output logic                    pk_write,
  output logic [WBUF_BITS-1:0]    pk_wbuf,

  // stream opens, bit sets and tracker closes for the recheck
  input  logic                    so_valid,
  input  logic                    so_grant,
  input  logic [TRACKER_BITS-1:0] so_index,
  input  logic [SLOT_BITS-1:0]    so_slot,
  input  logic [5:0]              so_line,
  input  logic                    mv_set_valid,
  input  logic [SLOT_BITS-1:0]    mv_set_slot,
  input  logic [5:0]              mv_set_line,
  input  logic                    mv_close_valid,
  input  logic [TRACKER_BITS-1:0] mv_close_tracker,

  // far requests, promoted slots and write buffer cap
  output logic                    fq_valid,
  output logic                    fq_write,
  output logic [TRACKER_BITS-1:0] fq_tracker,
  output logic [LINE_BITS-1:0]    fq_addr,
  output logic [TAG_BITS-1:0]     fq_tag,
  output logic [WBUF_BITS-1:0]    fq_wbuf,
  input  logic                    fq_ready,
  output logic                    sq_valid,
  output logic [SLOT_BITS-1:0]    sq_slot,
  input  logic                    wb_free1_valid,
  input  logic                    wb_bubble_req,

  // near port
  output logic                    ln_valid,
  output logic                    ln_write,
  output logic [NEAR_BITS-1:0]    ln_addr,
  output logic [TAG_BITS-1:0]     ln_tag,
  output logic [WBUF_BITS-1:0]    ln_wbuf,
  input  logic                    ln_rd_ready,
  input  logic                    ln_wr_ready,
  output logic                    ln_rd0_valid,
  output logic [WBUF_BITS-1:0]    ln_rd0_index,
  input  logic                    near_busy,

  output logic                    dir_busy
);

  localparam int FRAME_LSB = 19;
  localparam int TAG_LSB   = FRAME_LSB + FRAME_BITS;

  typedef enum logic [2:0] {
    C_IDLE,
    C_HOLD,
    C_LOOK,
    C_CHECK,
    C_DECIDE,
    C_PROMOTE,
    C_DONE
  } cmd_state_t;

  // skid in front of D0
  logic                    k_valid;
  logic                    k_write;
  logic [TAG_BITS-1:0]     k_tag;
  logic [LINE_BITS-1:0]    k_addr;
  logic [WBUF_BITS-1:0]    k_wbuf;
  logic                    accept;
  logic                    k_valid_next;
  logic                    block_next;

  // D0
  logic                    d0_valid;
  logic                    d0_cmd;
  logic                    d0_write;
  logic [TAG_BITS-1:0]     d0_tag;
  logic [LINE_BITS-1:0]    d0_addr;
  logic [WBUF_BITS-1:0]    d0_wbuf;

  // D1
  logic                    d1_valid;
  logic                    d1_cmd;
  logic                    d1_write;
  logic [TAG_BITS-1:0]     d1_tag;
  logic [LINE_BITS-1:0]    d1_addr;
  logic [WBUF_BITS-1:0]    d1_wbuf;
  logic [SLOTS-1:0]        d1_cam;
  logic                    d1_fresh;
  logic [WAYS-1:0]         d1_hit_held;
  logic [WAYS-1:0]         d1_used_held;
  logic [FRAME_BITS-1:0]   d1_frame_held;
  logic [WAYS-1:0]         way_hit;
  logic [WAYS-1:0]         way_used;
  logic [FRAME_BITS-1:0]   way_frame;
  logic [WAYS-1:0]         d1_hit;
  logic [WAYS-1:0]         d1_used;
  logic [FRAME_BITS-1:0]   d1_frame;
  logic                    d1_cam_hit;
  logic [SLOT_BITS-1:0]    d1_slot;

  // D2
  logic                    d2_valid;
  logic                    d2_write;
  logic [TAG_BITS-1:0]     d2_tag;
  logic [LINE_BITS-1:0]    d2_addr;
  logic [WBUF_BITS-1:0]    d2_wbuf;
  logic                    d2_dir_hit;
  logic [FRAME_BITS-1:0]   d2_frame;
  logic                    d2_cam_hit;
  logic [SLOT_BITS-1:0]    d2_slot;

  // D3
  logic                    d3_valid;
  logic                    d3_write;
  logic [TAG_BITS-1:0]     d3_tag;
  logic [LINE_BITS-1:0]    d3_addr;
  logic [WBUF_BITS-1:0]    d3_wbuf;
  logic                    d3_dir_hit;
  logic [FRAME_BITS-1:0]   d3_frame;
  logic                    d3_cam_hit;
  logic [SLOT_BITS-1:0]    d3_slot;
  logic                    d3_fresh;
  logic                    d3_bit_held;
  logic                    d3_bit;
  logic                    d3_same_d4;

  // D4
  logic                    d4_valid;
  logic                    d4_write;
  logic [TAG_BITS-1:0]     d4_tag;
  logic [LINE_BITS-1:0]    d4_addr;
  logic [WBUF_BITS-1:0]    d4_wbuf;
  logic                    d4_dir_hit;
  logic [FRAME_BITS-1:0]   d4_frame;
  logic                    d4_cam_hit;
  logic [SLOT_BITS-1:0]    d4_slot;
  logic                    d4_bit;
  logic [TRACKERS-1:0]     d4_match;
  logic                    d4_data_ok;

  // events at the coming edge and the last one
  logic                    last_set_valid;
  logic [SLOT_BITS-1:0]    last_set_slot;
  logic [5:0]              last_set_line;
  logic [TRACKERS-1:0]     close_vector;
  logic [TRACKERS-1:0]     stream_vector;
  logic [TRACKERS-1:0]     open_vector;
  logic                    d3_set_last;
  logic                    d3_set_now;
  logic                    d4_set_now;
  logic                    d3_stream_now;
  logic                    d4_stream_now;

  // route
  logic                    advance;
  logic                    go;
  logic                    near_class;
  logic                    park_class;
  logic                    miss_class;
  logic                    tracker_any;
  logic                    tracker_landed;
  logic                    tracker_append_ok;
  logic [TRACKER_BITS-1:0] tracker_index;
  logic                    cap_ok;
  logic                    go_near_read;
  logic                    go_near_write;
  logic                    go_attach;
  logic                    go_open;
  logic                    go_far_write;
  logic [3:0]              cap_count;
  logic                    cap_take;
  logic                    read_for_d4;
  logic                    read_for_d3;

  // directory banks
  logic [WAYS-1:0]         bank_ce;
  logic                    bank_we;
  logic [SET_BITS-1:0]     bank_addr;
  logic [63:0]             bank_wdata;
  logic [63:0]             bank_rdata [WAYS];

  // sweep and commands
  logic                    sweep_active;
  logic [SET_BITS-1:0]     sweep_set;
  cmd_state_t              cstate;
  logic                    c_promote;
  logic [PAGE_BITS-1:0]    c_page;
  logic [FRAME_BITS-1:0]   c_frame;
  logic [WAYS-1:0]         r_hit;
  logic [WAYS-1:0]         r_used;
  logic [SLOT_BITS-1:0]    r_slot;
  logic [7:0]              r_error;
  logic [WAYS-1:0]         c_way;
  logic                    c_write;
  logic                    inject;
  logic                    pipe_empty;
  logic                    bubble_q;
  logic                    bubble_want;

  // ingress and skid

  assign accept  = lk_valid & lk_ready;
  assign advance = ~d4_valid | go;

  assign k_valid_next = ~advance & (k_valid | accept);
  assign bubble_want  = (bm_bubble_req | wb_bubble_req) & ~bubble_q;
  assign block_next   = sweep_active & ~(sweep_set == '1)
                      | (cstate != C_IDLE)
                      | (cmd_valid & cmd_ready)
                      | bubble_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid  <= 1'b0;
      lk_ready <= 1'b0;
      bubble_q <= 1'b0;
    end else begin
      k_valid  <= k_valid_next;
      lk_ready <= ~k_valid_next & ~block_next;
      bubble_q <= bubble_want;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !advance) begin
      k_write <= lk_write;
      k_tag   <= lk_tag;
      k_addr  <= lk_addr;
      k_wbuf  <= lk_wbuf;
    end
  end

  // D0

  assign pipe_empty = ~k_valid & ~d0_valid & ~d1_valid & ~d2_valid & ~d3_valid & ~d4_valid;
  assign inject     = (cstate == C_HOLD) & pipe_empty & ~(c_promote & plain_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d0_cmd   <= 1'b0;
    end else if (advance) begin
      d0_valid <= k_valid | accept | inject;
      d0_cmd   <= inject;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (inject) begin
        d0_write <= 1'b0;
        d0_addr  <= {c_page, 6'd0};
      end else if (k_valid) begin
        d0_write <= k_write;
        d0_tag   <= k_tag;
        d0_addr  <= k_addr;
        d0_wbuf  <= k_wbuf;
      end else begin
        d0_write <= lk_write;
        d0_tag   <= lk_tag;
        d0_addr  <= lk_addr;
        d0_wbuf  <= lk_wbuf;
      end
    end
  end

  assign cam_page = d0_addr[LINE_BITS-1:6];

  // bank access
  always_comb begin
    bank_ce    = {WAYS{d0_valid}};
    bank_we    = 1'b0;
    bank_addr  = d0_addr[SET_BITS+5:6];
    bank_wdata = '0;
    if (sweep_active) begin
      bank_ce   = '1;
      bank_we   = 1'b1;
      bank_addr = sweep_set;
    end else if (c_write) begin
      bank_ce   = c_way;
      bank_we   = 1'b1;
      bank_addr = c_page[SET_BITS-1:0];
      if (c_promote) begin
        bank_wdata[63]                            = 1'b1;
        bank_wdata[TAG_LSB +: DIR_TAG_BITS]       = c_page[PAGE_BITS-1:SET_BITS];
        bank_wdata[FRAME_LSB +: FRAME_BITS]       = c_frame;
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_dir_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[w]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[w])
    );
  end

  // D1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_cmd   <= 1'b0;
      d1_fresh <= 1'b0;
    end else begin
      d1_fresh <= advance;
      if (advance) begin
        d1_valid <= d0_valid;
        d1_cmd   <= d0_cmd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d1_write <= d0_write;
      d1_tag   <= d0_tag;
      d1_addr  <= d0_addr;
      d1_wbuf  <= d0_wbuf;
      d1_cam   <= cam_match;
    end
  end

  // way compare on the bank output, held while D1 stalls
  always_comb begin
    way_frame = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_used[w] = bank_rdata[w][63];
      way_hit[w]  = bank_rdata[w][63]
                  & (bank_rdata[w][TAG_LSB +: DIR_TAG_BITS] == d1_addr[LINE_BITS-1:SET_BITS+6]);
      if (way_hit[w]) begin
        way_frame = way_frame | bank_rdata[w][FRAME_LSB +: FRAME_BITS];
      end
    end
  end

  assign d1_hit   = d1_fresh ? way_hit   : d1_hit_held;
  assign d1_used  = d1_fresh ? way_used  : d1_used_held;
  assign d1_frame = d1_fresh ? way_frame : d1_frame_held;

  always_ff @(posedge clk) begin
    d1_hit_held   <= d1_hit;
    d1_used_held  <= d1_used;
    d1_frame_held <= d1_frame;
  end

  // slot encode
  always_comb begin
    d1_cam_hit = |d1_cam;
    d1_slot    = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (d1_cam[s]) begin
        d1_slot = d1_slot | SLOT_BITS'(s);
      end
    end
  end

  // D2

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (advance) begin
      d2_valid <= d1_valid & ~d1_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d2_write   <= d1_write;
      d2_tag     <= d1_tag;
      d2_addr    <= d1_addr;
      d2_wbuf    <= d1_wbuf;
      d2_dir_hit <= |d1_hit;
      d2_frame   <= d1_frame;
      d2_cam_hit <= d1_cam_hit;
      d2_slot    <= d1_slot;
    end
  end

  // bitmap read, repeated every cycle D2 holds so that D3 finds it fresh
  assign bm_rd_valid = d2_valid & d2_cam_hit;
  assign bm_rd_slot  = d2_slot;

  // D3

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      d3_fresh <= 1'b0;
    end else begin
      d3_fresh <= advance;
      if (advance) begin
        d3_valid <= d2_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d3_write   <= d2_write;
      d3_tag     <= d2_tag;
      d3_addr    <= d2_addr;
      d3_wbuf    <= d2_wbuf;
      d3_dir_hit <= d2_dir_hit;
      d3_frame   <= d2_frame;
      d3_cam_hit <= d2_cam_hit;
      d3_slot    <= d2_slot;
    end
  end

  // A bit set at the last edge is not in the word yet, so it is kept for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_set_valid <= 1'b0;
    end else begin
      last_set_valid <= mv_set_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_set_slot <= mv_set_slot;
    last_set_line <= mv_set_line;
  end

  assign d3_set_last = last_set_valid & d3_cam_hit & (last_set_slot == d3_slot) & (last_set_line == d3_addr[5:0]);
  assign d3_set_now  = mv_set_valid & d3_cam_hit & (mv_set_slot == d3_slot) & (mv_set_line == d3_addr[5:0]);
  assign d4_set_now  = mv_set_valid & d4_cam_hit & (mv_set_slot == d4_slot) & (mv_set_line == d4_addr[5:0]);

  assign d3_bit = d3_fresh ? (bm_rd_word[d3_addr[5:0]] | d3_set_last) : d3_bit_held;

  always_ff @(posedge clk) begin
    d3_bit_held <= d3_bit | d3_set_now;
  end

  // tracker match
  assign trk_query_addr = d3_addr;
  assign d3_same_d4     = d3_addr == d4_addr;

  // stream opens and tracker closes at the coming edge
  assign d3_stream_now = so_valid & so_grant & d3_cam_hit & (so_slot == d3_slot) & (so_line == d3_addr[5:0]);
  assign d4_stream_now = so_valid & so_grant & d4_cam_hit & (so_slot == d4_slot) & (so_line == d4_addr[5:0]);

  always_comb begin
    close_vector  = '0;
    stream_vector = '0;
    open_vector   = '0;
    close_vector[mv_close_tracker] = mv_close_valid;
    stream_vector[so_index]        = so_valid & so_grant;
    open_vector[trk_free_index]    = go_open;
  end

  // D4

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_valid   <= 1'b0;
      d4_data_ok <= 1'b0;
    end else begin
      if (advance) begin
        d4_valid   <= d3_valid;
        d4_data_ok <= read_for_d3;
      end else begin
        d4_data_ok <= read_for_d4;
      end
    end
  end

  // The tracker vector and the bit follow every open, close and set until D4 leaves.
  always_ff @(posedge clk) begin
    if (advance) begin
      d4_write   <= d3_write;
      d4_tag     <= d3_tag;
      d4_addr    <= d3_addr;
      d4_wbuf    <= d3_wbuf;
      d4_dir_hit <= d3_dir_hit;
      d4_frame   <= d3_frame;
      d4_cam_hit <= d3_cam_hit;
      d4_slot    <= d3_slot;
      d4_bit     <= d3_bit | d3_set_now;
      d4_match   <= (trk_match & ~close_vector)
                  | (stream_vector & {TRACKERS{d3_stream_now}})
                  | (open_vector & {TRACKERS{d3_same_d4}});
    end else begin
      d4_bit     <= d4_bit | d4_set_now;
      d4_match   <= (d4_match & ~close_vector)
                  | (stream_vector & {TRACKERS{d4_stream_now}});
    end
  end

  // classes
  assign near_class = d4_dir_hit & (~d4_cam_hit | d4_bit);
  assign park_class = d4_cam_hit & ~d4_bit;
  assign miss_class = ~d4_dir_hit & ~d4_cam_hit;

  always_comb begin
    tracker_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (d4_match[t]) begin
        tracker_index = tracker_index | TRACKER_BITS'(t);
      end
    end
  end

  assign tracker_any       = |d4_match;
  assign tracker_landed    = |(d4_match & trk_landed);
  assign tracker_append_ok = |(d4_match & trk_append_ok);
  assign cap_ok            = cap_count < 4'(WBUF_CAP);

  // route
  assign go_near_read  = d4_valid & near_class & ~d4_write & ln_rd_ready;
  assign go_near_write = d4_valid & near_class & d4_write & d4_data_ok & ln_wr_ready;
  assign go_attach     = d4_valid & (park_class | (miss_class & ~d4_write))
                       & tracker_any & ~tracker_landed & tracker_append_ok
                       & (~d4_write | cap_ok);
  assign go_open       = d4_valid & (park_class | (miss_class & ~d4_write))
                       & ~tracker_any & trk_free_valid & trk_first_ok & fq_ready
                       & (~d4_write | cap_ok);
  assign go_far_write  = d4_valid & miss_class & d4_write & ~tracker_any & cap_ok & fq_ready;
  assign go            = go_near_read | go_near_write | go_attach | go_open | go_far_write;

  // near port
  assign ln_valid = go_near_read | go_near_write;
  assign ln_write = d4_write;
  assign ln_addr  = {d4_frame, d4_addr[5:0]};
  assign ln_tag   = d4_tag;
  assign ln_wbuf  = d4_wbuf;

  // Write data is read from the buffer one cycle ahead, for D3 in its first
  // cycle or again for D4 when it still lacks the data after a stall.
  assign read_for_d4  = d4_valid & d4_write & near_class & ~d4_data_ok;
  assign read_for_d3  = ~read_for_d4 & d3_valid & d3_write & d3_dir_hit & d3_fresh;
  assign ln_rd0_valid = read_for_d4 | read_for_d3;
  assign ln_rd0_index = read_for_d4 ? d4_wbuf : d3_wbuf;

  // park queue
  assign pk_valid    = go_attach | go_open;
  assign pk_open     = ~tracker_any;
  assign pk_tracker  = tracker_any ? tracker_index : trk_free_index;
  assign pk_addr     = d4_addr;
  assign pk_has_slot = d4_cam_hit;
  assign pk_slot     = d4_slot;
  assign pk_tag      = d4_tag;
  assign pk_write    = d4_write;
  assign pk_wbuf     = d4_wbuf;

  // far side
  assign fq_valid   = go_open | go_far_write;
  assign fq_write   = go_far_write;
  assign fq_tracker = trk_free_index;
  assign fq_addr    = d4_addr;
  assign fq_tag     = d4_tag;
  assign fq_wbuf    = d4_wbuf;

  // parked and far write count
  assign cap_take = (go_attach | go_open | go_far_write) & d4_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_count <= '0;
      ev_park   <= 1'b0;
      ev_demand <= 1'b0;
    end else begin
      cap_count <= cap_count + 4'(cap_take) - 4'(wb_free1_valid);
      ev_park   <= (go_attach | go_open) & d4_cam_hit;
      ev_demand <= go_open & d4_cam_hit;
    end
  end

  // directory sweep after reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // PROMOTE and UNMAP

  assign cmd_ready = (cstate == C_IDLE) & ~sweep_active;
  assign c_write   = (cstate == C_DECIDE) & (r_error == '0) & (c_promote | (|r_hit));
  assign pr_valid  = cstate == C_PROMOTE;
  assign pr_slot   = r_slot;
  assign pr_page   = c_page;
  assign pr_frame  = c_frame;
  assign sq_valid  = (cstate == C_DONE) & c_promote & (r_error == '0);
  assign sq_slot   = r_slot;
  assign cmd_done  = cstate == C_DONE;
  assign cmd_error = r_error;

  // way to write
  always_comb begin
    c_way = '0;
    if (c_promote) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!r_used[w]) begin
          c_way    = '0;
          c_way[w] = 1'b1;
        end
      end
    end else begin
      c_way = r_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cstate  <= C_IDLE;
      r_error <= '0;
    end else begin
      case (cstate)
        C_IDLE: begin
          if (cmd_valid && cmd_ready) begin
            cstate <= C_HOLD;
          end
        end
        C_HOLD: begin
          if (inject) begin
            cstate <= C_LOOK;
          end
        end
        C_LOOK: begin
          cstate <= C_CHECK;
        end
        C_CHECK: begin
          cstate <= C_DECIDE;
          if (d1_cam_hit) begin
            r_error <= ERR_MIGRATING;
          end else if (!c_promote) begin
            r_error <= '0;
          end else if (|d1_hit) begin
            r_error <= ERR_MAPPED;
          end else if (&d1_used) begin
            r_error <= ERR_NO_WAY;
          end else if (!free_slot_valid) begin
            r_error <= ERR_NO_SLOT;
          end else begin
            r_error <= '0;
          end
        end
        C_DECIDE: begin
          if (c_promote && r_error == '0) begin
            cstate <= C_PROMOTE;
          end else begin
            cstate <= C_DONE;
          end
        end
        C_PROMOTE: begin
          if (pr_done) begin
            cstate <= C_DONE;
          end
        end
        default: begin
          cstate <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      c_promote <= cmd_promote;
      c_page    <= cmd_page;
      c_frame   <= cmd_frame;
    end
    if (cstate == C_CHECK) begin
      r_hit        <= d1_hit;
      r_used       <= d1_used;
      r_slot       <= free_slot;
    end
  end

  // busy
  assign dir_busy = ~pipe_empty | (cstate != C_IDLE) | sweep_active | near_busy;

endmodule
