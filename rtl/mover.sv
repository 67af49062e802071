// The mover streams promoted pages from the far tier and serves landed lines.
// The issue side sends far requests in order (replayed writes, reissued reads,
// lookup requests, then the stream), and the serving side takes each landed
// line, answers the requests parked on it in order, merges parked writes, and
// writes the line to the near tier before its arrival bit is set and its
// tracker closes. The stream works on one page at a time and skips lines that
// have arrived or already have a tracker.
module mover
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    far_in_reset_sync,
  input  logic                    far_draining_sync,

  // request FIFO to far side
  output logic                    rq_push,
  input  logic                    rq_ready,
  output logic [328:0]            rq_data,

  // event FIFO from far side
  input  logic                    ev_valid,
  output logic                    ev_pop,
  input  logic [5:0]              ev_data,

  // landing buffer read port
  output logic                    ld_ren,
  output logic [5:0]              ld_raddr,
  input  logic [255:0]            ld_rdata,

  // write buffer read port 1 and free port 1
  output logic                    wb_rd1_valid,
  output logic [WBUF_BITS-1:0]    wb_rd1_index,
  input  logic                    wb_rd1_grant,
  input  logic [511:0]            wb_rd_data,
  input  logic [63:0]             wb_rd_byte_en,
  output logic                    wb_free1_valid,
  output logic [WBUF_BITS-1:0]    wb_free1_index,
  output logic                    wb_bubble_req,

  // egress channel 2
  output logic                    mv_valid,
  input  logic                    mv_ready,
  output logic [1:0]              mv_opcode,
  output logic [TAG_BITS-1:0]     mv_tag,
  output logic [511:0]            mv_data,

  // far requests, promoted slots and demand opens
  input  logic                    fq_valid,
  input  logic                    fq_write,
  input  logic [TRACKER_BITS-1:0] fq_tracker,
  input  logic [LINE_BITS-1:0]    fq_addr,
  input  logic [TAG_BITS-1:0]     fq_tag,
  input  logic [WBUF_BITS-1:0]    fq_wbuf,
  output logic                    fq_ready,
  input  logic                    sq_valid,
  input  logic [SLOT_BITS-1:0]    sq_slot,
  input  logic                    pk_valid,
  input  logic                    pk_open,
  input  logic                    pk_has_slot,
  input  logic [SLOT_BITS-1:0]    pk_slot,
  input  logic [5:0]              pk_line,

  // slot table
  output logic                    mv_bm_valid,
  output logic [SLOT_BITS-1:0]    mv_bm_slot,
  input  logic                    mv_bm_grant,
  input  logic [63:0]             bm_rd_word,
  output logic [SLOT_BITS-1:0]    info_slot,
  input  logic                    info_active,
  input  logic [PAGE_BITS-1:0]    info_page,
  input  logic [FRAME_BITS-1:0]   info_frame,
  output logic                    mv_set_valid,
  output logic [SLOT_BITS-1:0]    mv_set_slot,
  output logic [5:0]              mv_set_line,
  input  logic                    done_valid,
  input  logic [SLOT_BITS-1:0]    done_slot,

  // park queue
  output logic                    so_valid,
  output logic [LINE_BITS-1:0]    so_addr,
  output logic [SLOT_BITS-1:0]    so_slot,
  input  logic                    so_grant,
  input  logic [TRACKER_BITS-1:0] so_index,
  output logic [SLOT_BITS-1:0]    sc_slot,
  output logic [5:0]              sc_line,
  input  logic                    sc_hit,
  output logic [TRACKER_BITS-1:0] ia_tracker,
  input  logic [LINE_BITS-1:0]    ia_addr,
  output logic                    mk_valid,
  output logic [TRACKER_BITS-1:0] mk_tracker,
  output logic [TRACKER_BITS-1:0] ti_index,
  input  logic                    ti_has_slot,
  input  logic [SLOT_BITS-1:0]    ti_slot,
  input  logic [5:0]              ti_line,
  input  logic                    ti_nonempty,
  input  logic [PARK_BITS-1:0]    ti_head,
  input  logic [PARK_BITS-1:0]    ti_tail,
  output logic                    pe_rd_valid,
  output logic [PARK_BITS-1:0]    pe_rd_index,
  input  logic [PARK_BITS-1:0]    pe_next,
  input  logic [TAG_BITS-1:0]     pe_tag,
  input  logic                    pe_write,
  input  logic [WBUF_BITS-1:0]    pe_wbuf,
  output logic                    pe_free_valid,
  output logic [PARK_BITS-1:0]    pe_free_index,
  output logic                    mv_close_valid,
  output logic [TRACKER_BITS-1:0] mv_close_tracker,

  // near port
  output logic                    mn_valid,
  output logic [NEAR_BITS-1:0]    mn_addr,
  output logic [511:0]            mn_data,
  input  logic                    mn_ready,

  output logic                    mover_busy
);

  localparam int TQ_DEPTH = 16;
  localparam int WQ_DEPTH = WBUF_CAP;

  typedef enum logic [2:0] {
    SV_IDLE,
    SV_BEAT1,
    SV_ENTRY,
    SV_MERGE,
    SV_NEAR,
    SV_CLOSE
  } serve_state_t;

  typedef enum logic [2:0] {
    I_IDLE,
    I_READ,
    I_WREQ,
    I_WDATA,
    I_WBEAT1
  } issue_state_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_INFO,
    ST_LOAD,
    ST_DATA,
    ST_RUN
  } stream_state_t;

  // events
  logic                    land_event;
  logic                    accept_event;
  logic [TRACKER_BITS-1:0] event_id;

  // landing queue
  logic [TRACKER_BITS-1:0] lq_mem [TRACKERS];
  logic [TRACKER_BITS:0]   lq_wr_ptr;
  logic [TRACKER_BITS:0]   lq_rd_ptr;
  logic                    lq_empty;
  logic                    lq_push;
  logic                    lq_pop;

  // serving
  serve_state_t            sv_state;
  logic                    sv_start;
  logic [TRACKER_BITS-1:0] sv_start_t;
  logic [TRACKER_BITS-1:0] sv_t;
  logic                    sv_has_slot;
  logic [SLOT_BITS-1:0]    sv_slot;
  logic [5:0]              sv_line;
  logic                    hi_pending;
  logic [255:0]            lb_lo;
  logic [255:0]            lb_hi;
  logic [511:0]            line;
  logic [511:0]            merged;
  logic [PARK_BITS-1:0]    cur;
  logic [PARK_BITS-1:0]    sv_tail;
  logic                    ent_fresh;
  logic [PARK_BITS-1:0]    ent_next;
  logic [TAG_BITS-1:0]     ent_tag;
  logic                    ent_write;
  logic [WBUF_BITS-1:0]    ent_wbuf;
  logic [PARK_BITS-1:0]    f_next;
  logic [TAG_BITS-1:0]     f_tag;
  logic                    f_write;
  logic [WBUF_BITS-1:0]    f_wbuf;
  logic                    mv_free;
  logic                    line_free;
  logic                    walk_read_done;
  logic                    walk_write_req;
  logic                    walk_step;
  logic                    walk_last;

  // egress channel 2
  logic                    mv_is_data;
  logic                    mv_load;
  logic                    mv_load_data;
  logic [TAG_BITS-1:0]     mv_load_tag;
  logic                    far_cmp;

  // write buffer port 1
  logic                    issue_wb_req;
  logic [3:0]              starve_count;

  // request queue from the lookup, in arrival order
  logic                    tq_write [TQ_DEPTH];
  logic [TRACKER_BITS-1:0] tq_tracker [TQ_DEPTH];
  logic [4:0]              tq_wr_ptr;
  logic [4:0]              tq_rd_ptr;
  logic [4:0]              tq_count;
  logic                    tq_empty;
  logic                    tq_pop;

  // Far writes stay in order. Pointers mark the next Cmp (head), the next
  // acceptance (acc), the next write to send (issue) and the first never sent.
  logic [LINE_BITS-1:0]    wq_addr [WQ_DEPTH];
  logic [TAG_BITS-1:0]     wq_tag  [WQ_DEPTH];
  logic [WBUF_BITS-1:0]    wq_wbuf [WQ_DEPTH];
  logic [3:0]              wq_head;
  logic [3:0]              wq_acc;
  logic [3:0]              wq_issue;
  logic [3:0]              wq_sent;
  logic [3:0]              wq_tail;

  // issue
  issue_state_t            istate;
  logic                    blocked;
  logic                    can_pick;
  logic                    pick_replay;
  logic                    pick_redo;
  logic                    pick_token_write;
  logic                    pick_token_read;
  logic                    pick_stream;
  logic                    pick_read;
  logic [TRACKER_BITS-1:0] redo_index;
  logic [TRACKERS-1:0]     inflight;
  logic [TRACKERS-1:0]     redo;
  logic [TRACKER_BITS-1:0] ir_tracker;
  logic [LINE_BITS-1:0]    ir_addr;
  logic                    ir_token;
  logic                    push_read;
  logic                    push_beat0;
  logic                    push_beat1;
  logic [255:0]            hi_data;
  logic [31:0]             hi_byte_en;
  logic [2:0]              wq_issue_index;

  // stream
  logic [SLOT_BITS-1:0]    sq_mem [SLOTS];
  logic [SLOT_BITS:0]      sq_wr_ptr;
  logic [SLOT_BITS:0]      sq_rd_ptr;
  logic [SLOTS-1:0]        queued;
  logic                    sq_empty;
  logic                    sq_push;
  stream_state_t           st_state;
  logic [SLOT_BITS-1:0]    st_slot;
  logic [PAGE_BITS-1:0]    st_page;
  logic [63:0]             vector;
  logic [63:0]             vector_events;
  logic                    st_abort;
  logic                    cand_valid;
  logic [5:0]              cand;
  logic                    chk;
  logic                    sc_hit_q;
  logic                    first_valid;
  logic [5:0]              first_zero;
  logic                    next_valid;
  logic [5:0]              next_zero;
  logic                    cand_done;
  logic                    sreg_valid;
  logic [TRACKER_BITS-1:0] sreg_tracker;
  logic [LINE_BITS-1:0]    sreg_addr;

  // events, popped every cycle

  assign ev_pop       = ev_valid;
  assign event_id     = ev_data[TRACKER_BITS-1:0];
  assign land_event   = ev_valid & ~ev_data[5];
  assign accept_event = ev_valid & ev_data[5];

  // landing queue, bypassed when the serving side is free
  assign lq_empty = lq_wr_ptr == lq_rd_ptr;
  assign lq_push  = land_event & ~(sv_start & lq_empty);
  assign lq_pop   = sv_start & ~lq_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lq_wr_ptr <= '0;
      lq_rd_ptr <= '0;
    end else begin
      if (lq_push) begin
        lq_wr_ptr <= lq_wr_ptr + 1'b1;
      end
      if (lq_pop) begin
        lq_rd_ptr <= lq_rd_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lq_push) begin
      lq_mem[lq_wr_ptr[TRACKER_BITS-1:0]] <= event_id;
    end
  end

  // serving a landed line

  assign line      = {lb_hi, lb_lo};
  assign mv_free   = ~mv_valid | mv_ready;
  assign line_free = ~(mv_valid & mv_is_data) | mv_ready;

  // A new line starts when the line buffer is free, also in the cycle the last one leaves.
  assign sv_start   = (~lq_empty | land_event) & line_free
                    & ((sv_state == SV_IDLE) | ((sv_state == SV_NEAR) & mn_ready));
  assign sv_start_t = lq_empty ? event_id : lq_mem[lq_rd_ptr[TRACKER_BITS-1:0]];

  // The mark goes up with the start, and the tracker's list is read one cycle
  // later, so a park in the start cycle is still on the list. The list cannot
  // grow after that, so its tail is kept in a register.
  assign mk_valid   = sv_start;
  assign mk_tracker = sv_start_t;
  assign ti_index   = ((sv_state == SV_IDLE) | (sv_state == SV_NEAR)) ? sv_start_t : sv_t;

  always_comb begin
    ld_ren   = 1'b0;
    ld_raddr = {sv_start_t, 1'b0};
    if (sv_state == SV_BEAT1) begin
      ld_ren   = 1'b1;
      ld_raddr = {sv_t, 1'b1};
    end else if (sv_start) begin
      ld_ren = 1'b1;
    end
  end

  // parked entry, fresh from the SRAM or held
  assign f_next  = ent_fresh ? pe_next  : ent_next;
  assign f_tag   = ent_fresh ? pe_tag   : ent_tag;
  assign f_write = ent_fresh ? pe_write : ent_write;
  assign f_wbuf  = ent_fresh ? pe_wbuf  : ent_wbuf;

  assign walk_read_done = (sv_state == SV_ENTRY) & ~f_write & mv_free;
  assign walk_write_req = (sv_state == SV_ENTRY) & f_write & ~mv_valid;
  assign walk_step      = walk_read_done | (sv_state == SV_MERGE);
  assign walk_last      = cur == sv_tail;

  assign pe_rd_valid = ((sv_state == SV_BEAT1) & ti_nonempty) | (walk_step & ~walk_last);
  assign pe_rd_index = (sv_state == SV_BEAT1) ? ti_head : f_next;

  assign pe_free_valid = walk_step;
  assign pe_free_index = cur;

  // write merge under the parked write's byte enables
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      merged[8*b +: 8] = wb_rd_byte_en[b] ? wb_rd_data[8*b +: 8] : line[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_state       <= SV_IDLE;
      hi_pending     <= 1'b0;
      ent_fresh      <= 1'b0;
      mn_valid       <= 1'b0;
      mv_set_valid   <= 1'b0;
      mv_close_valid <= 1'b0;
    end else begin
      hi_pending     <= sv_state == SV_BEAT1;
      ent_fresh      <= pe_rd_valid;
      mv_set_valid   <= 1'b0;
      mv_close_valid <= 1'b0;
      case (sv_state)
        SV_BEAT1: begin
          if (ti_nonempty) begin
            sv_state <= SV_ENTRY;
          end else if (sv_has_slot) begin
            sv_state <= SV_NEAR;
            mn_valid <= 1'b1;
          end else begin
            sv_state <= SV_CLOSE;
          end
        end
        SV_ENTRY: begin
          if (walk_read_done) begin
            if (walk_last && sv_has_slot) begin
              sv_state <= SV_NEAR;
              mn_valid <= 1'b1;
            end else if (walk_last) begin
              sv_state <= SV_CLOSE;
            end
          end else if (walk_write_req && wb_rd1_grant) begin
            sv_state <= SV_MERGE;
          end
        end
        SV_MERGE: begin
          if (walk_last && sv_has_slot) begin
            sv_state <= SV_NEAR;
            mn_valid <= 1'b1;
          end else if (walk_last) begin
            sv_state <= SV_CLOSE;
          end else begin
            sv_state <= SV_ENTRY;
          end
        end
        SV_NEAR: begin
          if (mn_ready) begin
            sv_state       <= SV_IDLE;
            mn_valid       <= 1'b0;
            mv_set_valid   <= 1'b1;
            mv_close_valid <= 1'b1;
          end
        end
        SV_CLOSE: begin
          sv_state       <= SV_IDLE;
          mv_close_valid <= 1'b1;
        end
        default: begin
        end
      endcase
      if (sv_start) begin
        sv_state <= SV_BEAT1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sv_start) begin
      sv_t        <= sv_start_t;
      sv_has_slot <= ti_has_slot;
      sv_slot     <= ti_slot;
      sv_line     <= ti_line;
    end
    if (sv_state == SV_BEAT1) begin
      lb_lo   <= ld_rdata;
      mn_addr <= {info_frame, sv_line};
      cur     <= ti_head;
      sv_tail <= ti_tail;
    end
    if (hi_pending) begin
      lb_hi <= ld_rdata;
    end
    if (sv_state == SV_MERGE) begin
      {lb_hi, lb_lo} <= merged;
    end
    if (ent_fresh) begin
      ent_next  <= pe_next;
      ent_tag   <= pe_tag;
      ent_write <= pe_write;
      ent_wbuf  <= pe_wbuf;
    end
    if (walk_step) begin
      cur <= f_next;
    end
    if (sv_state == SV_NEAR && mn_ready) begin
      mv_set_slot      <= sv_slot;
      mv_set_line      <= sv_line;
      mv_close_tracker <= sv_t;
    end
    if (sv_state == SV_CLOSE) begin
      mv_close_tracker <= sv_t;
    end
  end

  // Beat 1 lands in the buffer in the first cycle of the near write, so that
  // an empty list costs two cycles per line.
  assign mn_data = {hi_pending ? ld_rdata : lb_hi, lb_lo};

  // egress channel 2, parked responses first

  assign far_cmp = (wq_head != wq_acc) & mv_free
                 & (sv_state != SV_ENTRY) & (sv_state != SV_MERGE);

  always_comb begin
    mv_load      = 1'b0;
    mv_load_data = 1'b0;
    mv_load_tag  = f_tag;
    if (walk_read_done) begin
      mv_load      = 1'b1;
      mv_load_data = 1'b1;
    end else if (sv_state == SV_MERGE) begin
      mv_load     = 1'b1;
      mv_load_tag = ent_tag;
    end else if (far_cmp) begin
      mv_load     = 1'b1;
      mv_load_tag = wq_tag[wq_head[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_valid   <= 1'b0;
      mv_is_data <= 1'b0;
    end else if (mv_load) begin
      mv_valid   <= 1'b1;
      mv_is_data <= mv_load_data;
    end else if (mv_ready) begin
      mv_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mv_load) begin
      mv_tag <= mv_load_tag;
    end
  end

  assign mv_opcode = mv_is_data ? S2M_MEM_DATA : S2M_CMP;
  assign mv_data   = line & {512{mv_is_data}};

  // write buffer port 1, merges first

  assign issue_wb_req  = (istate == I_WREQ) & ~blocked;
  assign wb_rd1_valid  = walk_write_req | issue_wb_req;
  assign wb_rd1_index  = walk_write_req ? f_wbuf : wq_wbuf[wq_issue_index];
  assign wb_free1_valid = (sv_state == SV_MERGE) | far_cmp;
  assign wb_free1_index = (sv_state == SV_MERGE) ? ent_wbuf : wq_wbuf[wq_head[2:0]];

  // ask the lookup for a gap when port 0 keeps the buffer busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
    end else if (wb_rd1_valid && !wb_rd1_grant) begin
      if (starve_count != 4'd15) begin
        starve_count <= starve_count + 4'd1;
      end
    end else begin
      starve_count <= '0;
    end
  end

  assign wb_bubble_req = starve_count >= 4'd3;

  // request queue and far write queue

  assign tq_empty = tq_count == '0;
  assign fq_ready = tq_count < 5'(TQ_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tq_wr_ptr <= '0;
      tq_rd_ptr <= '0;
      tq_count  <= '0;
      wq_tail   <= '0;
    end else begin
      if (fq_valid) begin
        tq_wr_ptr <= tq_wr_ptr + 5'd1;
      end
      if (tq_pop) begin
        tq_rd_ptr <= tq_rd_ptr + 5'd1;
      end
      tq_count <= tq_count + 5'(fq_valid) - 5'(tq_pop);
      if (fq_valid && fq_write) begin
        wq_tail <= wq_tail + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fq_valid) begin
      tq_write[tq_wr_ptr[3:0]]   <= fq_write;
      tq_tracker[tq_wr_ptr[3:0]] <= fq_tracker;
    end
    if (fq_valid && fq_write) begin
      wq_addr[wq_tail[2:0]] <= fq_addr;
      wq_tag[wq_tail[2:0]]  <= fq_tag;
      wq_wbuf[wq_tail[2:0]] <= fq_wbuf;
    end
  end

  // far request issue

  assign blocked        = far_in_reset_sync | far_draining_sync;
  assign wq_issue_index = wq_issue[2:0];

  assign push_read  = (istate == I_READ) & ~blocked & rq_ready;
  assign push_beat0 = (istate == I_WDATA) & ~blocked & rq_ready;
  assign push_beat1 = (istate == I_WBEAT1) & ~blocked & rq_ready;
  assign rq_push    = push_read | push_beat0 | push_beat1;

  always_comb begin
    if (push_read) begin
      rq_data = {1'b0, ir_addr, ir_tracker, 1'b1, 32'd0, 256'd0};
    end else if (push_beat0) begin
      rq_data = {1'b1, wq_addr[wq_issue_index], 1'b0, wq_wbuf[wq_issue_index], 1'b0,
                 wb_rd_byte_en[31:0], wb_rd_data[255:0]};
    end else begin
      rq_data = {1'b1, wq_addr[wq_issue_index], 1'b0, wq_wbuf[wq_issue_index], 1'b1,
                 hi_byte_en, hi_data};
    end
  end

  // Replayed writes go before reissued reads. A write never leaves while a
  // read of its line is in flight, so this keeps the order on every line.
  always_comb begin
    redo_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (redo[t]) begin
        redo_index = TRACKER_BITS'(t);
      end
    end
  end

  assign can_pick         = ~blocked & ((istate == I_IDLE) | push_read);
  assign pick_replay      = can_pick & (wq_issue != wq_sent);
  assign pick_redo        = can_pick & ~pick_replay & (|redo);
  assign pick_token_write = can_pick & ~pick_replay & ~(|redo) & ~tq_empty & tq_write[tq_rd_ptr[3:0]];
  assign pick_token_read  = can_pick & ~pick_replay & ~(|redo) & ~tq_empty & ~tq_write[tq_rd_ptr[3:0]];
  assign pick_stream      = can_pick & ~pick_replay & ~(|redo) & tq_empty & sreg_valid;
  assign pick_read        = pick_redo | pick_token_read | pick_stream;
  assign tq_pop           = pick_token_read | (push_beat1 & ir_token);

  assign ia_tracker = pick_redo ? redo_index : tq_tracker[tq_rd_ptr[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      istate   <= I_IDLE;
      inflight <= '0;
      redo     <= '0;
      wq_head  <= '0;
      wq_acc   <= '0;
      wq_issue <= '0;
      wq_sent  <= '0;
    end else begin
      if (far_in_reset_sync) begin
        istate   <= I_IDLE;
        wq_issue <= wq_acc;
        redo     <= redo | inflight;
        if (istate == I_READ) begin
          redo[ir_tracker] <= 1'b1;
        end
      end else begin
        case (istate)
          I_READ: begin
            if (push_read) begin
              istate               <= I_IDLE;
              inflight[ir_tracker] <= 1'b1;
            end else if (blocked) begin
              istate           <= I_IDLE;
              redo[ir_tracker] <= 1'b1;
            end
          end
          I_WREQ: begin
            if (wb_rd1_grant && !walk_write_req && !blocked) begin
              istate <= I_WDATA;
            end
          end
          I_WDATA: begin
            if (push_beat0) begin
              istate <= I_WBEAT1;
            end else begin
              istate <= I_WREQ;
            end
          end
          I_WBEAT1: begin
            if (push_beat1) begin
              istate   <= I_IDLE;
              wq_issue <= wq_issue + 4'd1;
              if (ir_token) begin
                wq_sent <= wq_sent + 4'd1;
              end
            end else if (blocked) begin
              istate <= I_IDLE;
            end
          end
          default: begin
          end
        endcase
        if (pick_replay || pick_token_write) begin
          istate <= I_WREQ;
        end else if (pick_read) begin
          istate <= I_READ;
        end
        if (pick_redo) begin
          redo[redo_index] <= 1'b0;
        end
      end
      if (land_event) begin
        inflight[event_id] <= 1'b0;
        redo[event_id]     <= 1'b0;
      end
      if (accept_event) begin
        wq_acc <= wq_acc + 4'd1;
      end
      if (far_cmp) begin
        wq_head <= wq_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_redo || pick_token_read) begin
      ir_tracker <= ia_tracker;
      ir_addr    <= ia_addr;
    end else if (pick_stream) begin
      ir_tracker <= sreg_tracker;
      ir_addr    <= sreg_addr;
    end
    if (pick_replay || pick_token_write) begin
      ir_token <= pick_token_write;
    end
    if (push_beat0) begin
      hi_data    <= wb_rd_data[511:256];
      hi_byte_en <= wb_rd_byte_en[63:32];
    end
  end

  // stream queue of promoted slots

  assign sq_empty = sq_wr_ptr == sq_rd_ptr;
  assign sq_push  = sq_valid & ~queued[sq_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_wr_ptr <= '0;
      sq_rd_ptr <= '0;
      queued    <= '0;
    end else begin
      if (sq_push) begin
        sq_wr_ptr       <= sq_wr_ptr + 1'b1;
        queued[sq_slot] <= 1'b1;
      end
      if (st_state == ST_INFO && sv_state != SV_BEAT1) begin
        sq_rd_ptr       <= sq_rd_ptr + 1'b1;
        queued[st_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sq_push) begin
      sq_mem[sq_wr_ptr[SLOT_BITS-1:0]] <= sq_slot;
    end
  end

  // stream of the current page

  assign info_slot   = (sv_state == SV_BEAT1) ? sv_slot : st_slot;
  assign mv_bm_valid = st_state == ST_LOAD;
  assign mv_bm_slot  = st_slot;

  // arrivals and lookup opens for this slot
  always_comb begin
    vector_events = '0;
    if (mv_set_valid && mv_set_slot == st_slot) begin
      vector_events[mv_set_line] = 1'b1;
    end
    if (pk_valid && pk_open && pk_has_slot && pk_slot == st_slot) begin
      vector_events[pk_line] = 1'b1;
    end
  end

  always_comb begin
    first_valid = 1'b0;
    first_zero  = '0;
    next_valid  = 1'b0;
    next_zero   = '0;
    for (int l = 63; l >= 0; l--) begin
      if (!vector[l]) begin
        first_valid = 1'b1;
        first_zero  = 6'(l);
      end
      if (!vector[l] && !(cand_valid && cand == 6'(l))) begin
        next_valid = 1'b1;
        next_zero  = 6'(l);
      end
    end
  end

  assign st_abort  = done_valid & (done_slot == st_slot);
  assign sc_slot   = st_slot;
  assign sc_line   = cand;
  assign so_slot   = st_slot;
  assign so_addr   = {st_page, cand};
  assign so_valid  = (st_state == ST_RUN) & cand_valid & chk & ~vector[cand] & ~sc_hit_q & ~sreg_valid;
  assign cand_done = (st_state == ST_RUN) & cand_valid & chk & (vector[cand] | sc_hit_q | so_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_state   <= ST_IDLE;
      cand_valid <= 1'b0;
      chk        <= 1'b0;
      sreg_valid <= 1'b0;
    end else begin
      case (st_state)
        ST_INFO: begin
          if (sv_state != SV_BEAT1 && info_active && !st_abort) begin
            st_state <= ST_LOAD;
          end else if (sv_state != SV_BEAT1) begin
            st_state <= ST_IDLE;
          end
        end
        ST_LOAD: begin
          if (mv_bm_grant) begin
            st_state <= ST_DATA;
          end
        end
        ST_DATA: begin
          st_state   <= ST_RUN;
          cand_valid <= 1'b0;
          chk        <= 1'b0;
        end
        ST_RUN: begin
          if (!cand_valid) begin
            cand_valid <= first_valid;
            chk        <= 1'b0;
            if (!first_valid) begin
              st_state <= ST_IDLE;
            end
          end else if (!chk) begin
            chk <= 1'b1;
          end else if (cand_done) begin
            cand_valid <= next_valid;
            chk        <= 1'b0;
            if (!next_valid) begin
              st_state <= ST_IDLE;
            end
          end
        end
        default: begin
          if (!sq_empty) begin
            st_state <= ST_INFO;
          end
        end
      endcase
      if (st_abort && st_state != ST_IDLE && st_state != ST_INFO) begin
        st_state <= ST_IDLE;
      end
      if (so_grant) begin
        sreg_valid <= 1'b1;
      end else if (pick_stream) begin
        sreg_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_state == ST_IDLE) begin
      st_slot <= sq_mem[sq_rd_ptr[SLOT_BITS-1:0]];
    end
    if (st_state == ST_INFO) begin
      st_page <= info_page;
      vector  <= '0;
    end else if (st_state == ST_DATA) begin
      vector <= vector | bm_rd_word | vector_events;
    end else begin
      vector <= vector | vector_events;
      if (cand_done) begin
        vector[cand] <= 1'b1;
      end
    end
    if (st_state == ST_RUN && !cand_valid) begin
      cand <= first_zero;
    end else if (cand_done) begin
      cand <= next_zero;
    end
    sc_hit_q <= sc_hit;
    if (so_grant) begin
      sreg_tracker <= so_index;
      sreg_addr    <= so_addr;
    end
  end

  // busy

  assign mover_busy = ~sq_empty | (st_state != ST_IDLE) | sreg_valid
                    | (|inflight) | (|redo) | ~tq_empty | (wq_head != wq_tail)
                    | (istate != I_IDLE) | ~lq_empty | (sv_state != SV_IDLE)
                    | mv_valid | mn_valid | mv_set_valid | mv_close_valid | ev_valid;

endmodule
