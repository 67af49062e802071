// M2S ingress: stage I register, opcode decode and a one-message header skid.
// MemRd and MemWr go to the lookup and every other opcode to the command unit,
// strictly in arrival order. A MemWr writes its line into the write buffer in
// its first cycle in stage I, and the header alone moves to the skid when the
// head cannot leave, so m2s_ready is a registered decision.
module host_ingress
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,
  input  logic                    en_host_q,

  // M2S port
  input  logic                    m2s_valid,
  output logic                    m2s_ready,
  input  logic [2:0]              m2s_opcode,
  input  logic [TAG_BITS-1:0]     m2s_tag,
  input  logic [LINE_BITS-1:0]    m2s_addr,
  input  logic [63:0]             m2s_byte_en,
  input  logic [511:0]            m2s_data,

  // lookup
  output logic                    lk_valid,
  input  logic                    lk_ready,
  output logic                    lk_write,
  output logic [TAG_BITS-1:0]     lk_tag,
  output logic [LINE_BITS-1:0]    lk_addr,
  output logic [WBUF_BITS-1:0]    lk_wbuf,

  // write buffer write port
  output logic                    wb_wr_valid,
  output logic [511:0]            wb_wr_data,
  output logic [63:0]             wb_wr_byte_en,
  input  logic [WBUF_BITS-1:0]    wb_alloc_index,
  input  logic [WBUF_BITS:0]      wb_free_count,

  // configuration messages
  output logic                    cfg_valid,
  input  logic                    cfg_ready,
  output logic [2:0]              cfg_opcode,
  output logic [TAG_BITS-1:0]     cfg_tag,
  output logic [3:0]              cfg_command,
  output logic [PAGE_BITS-1:0]    cfg_page,
  output logic [FRAME_BITS-1:0]   cfg_frame,
  input  logic                    cfg_busy,

  // counters and wake
  output logic                    ev_read,
  output logic                    ev_write,
  input  logic                    egress_busy,
  output logic                    host_busy
);

  // stage I
  logic                    i_valid;
  logic                    i_fresh;
  logic [2:0]              i_opcode;
  logic [TAG_BITS-1:0]     i_tag;
  logic [LINE_BITS-1:0]    i_addr;
  logic [63:0]             i_byte_en;
  logic [511:0]            i_data;
  logic [WBUF_BITS-1:0]    i_wbuf;

  // header skid
  logic                    s_valid;
  logic [2:0]              s_opcode;
  logic [TAG_BITS-1:0]     s_tag;
  logic [LINE_BITS-1:0]    s_addr;
  logic [WBUF_BITS-1:0]    s_wbuf;
  logic [3:0]              s_command;
  logic [PAGE_BITS-1:0]    s_page;
  logic [FRAME_BITS-1:0]   s_frame;

  logic                    ready_q;
  logic                    lookup_open;
  logic                    accept;
  logic [WBUF_BITS-1:0]    i_wbuf_now;
  logic [2:0]              head_opcode;
  logic                    head_valid;
  logic                    head_mem;
  logic                    head_take;
  logic                    i_leave;
  logic                    i_to_skid;
  logic                    i_valid_next;
  logic                    s_valid_next;
  logic                    wbuf_margin;

  assign m2s_ready = ready_q & en_host_q & rst_async_n;
  assign accept    = m2s_valid & m2s_ready;

  // stage I register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      i_fresh <= 1'b0;
    end else begin
      i_valid <= i_valid_next;
      i_fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      i_opcode  <= m2s_opcode;
      i_tag     <= m2s_tag;
      i_addr    <= m2s_addr;
      i_byte_en <= m2s_byte_en;
      i_data    <= m2s_data;
    end
  end

  // write buffer entry, taken in the first cycle in stage I
  assign wb_wr_valid   = i_valid & i_fresh & (i_opcode == M2S_MEM_WR);
  assign wb_wr_data    = i_data;
  assign wb_wr_byte_en = i_byte_en;
  assign i_wbuf_now    = i_fresh ? wb_alloc_index : i_wbuf;

  always_ff @(posedge clk) begin
    if (i_fresh) begin
      i_wbuf <= wb_alloc_index;
    end
  end

  // head of the queue
  assign head_valid  = s_valid | i_valid;
  assign head_opcode = s_valid ? s_opcode : i_opcode;
  assign head_mem    = (head_opcode == M2S_MEM_RD) | (head_opcode == M2S_MEM_WR);

  assign lk_valid    = head_valid & head_mem & ~cfg_busy;
  assign lk_write    = head_opcode == M2S_MEM_WR;
  assign lk_tag      = s_valid ? s_tag : i_tag;
  assign lk_addr     = s_valid ? s_addr : i_addr;
  assign lk_wbuf     = s_valid ? s_wbuf : wb_alloc_index;

  assign cfg_valid   = head_valid & ~head_mem;
  assign cfg_opcode  = head_opcode;
  assign cfg_tag     = lk_tag;
  assign cfg_command = s_valid ? s_command : i_data[3:0];
  assign cfg_page    = s_valid ? s_page : i_data[35:8];
  assign cfg_frame   = s_valid ? s_frame : i_data[63:40];

  assign head_take   = (lk_valid & lk_ready) | (cfg_valid & cfg_ready);

  // Stage I empties on every edge unless the skid is full and stays full,
  // and a message that does not leave from the head moves into the skid.
  assign i_leave      = ~s_valid | head_take;
  assign i_to_skid    = i_valid & i_leave & (s_valid | ~head_take);
  assign i_valid_next = accept | (i_valid & ~i_leave);
  assign s_valid_next = i_to_skid | (s_valid & ~head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= s_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (i_to_skid) begin
      s_opcode  <= i_opcode;
      s_tag     <= i_tag;
      s_addr    <= i_addr;
      s_wbuf    <= i_wbuf_now;
      s_command <= i_data[3:0];
      s_page    <= i_data[35:8];
      s_frame   <= i_data[63:40];
    end
  end

  // Ready is decided a cycle ahead and entries are taken in stage I, so we
  // keep an entry for a MemWr now in stage I, one for the message that may be
  // accepted on this edge and one for the message after it.
  assign wbuf_margin = wb_wr_valid ? (wb_free_count > 5'd2) : (wb_free_count > 5'd1);

  // lookup_open stays low after reset until lk_ready is first seen high, so
  // the port stays closed during the directory sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      lookup_open <= 1'b0;
    end else begin
      ready_q     <= ~(i_valid_next & s_valid_next) & wbuf_margin & lookup_open;
      lookup_open <= lookup_open | lk_ready;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_read  <= 1'b0;
      ev_write <= 1'b0;
    end else begin
      ev_read  <= lk_valid & lk_ready & ~lk_write;
      ev_write <= lk_valid & lk_ready & lk_write;
    end
  end

  assign host_busy = i_valid | s_valid | egress_busy | cfg_busy;

endmodule
