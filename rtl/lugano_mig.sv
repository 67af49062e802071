// Lugano-MIG page migration engine, top level
module lugano_mig
  import lugano_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    far_clk,
  input  logic                    scan_clk,
  input  logic                    core_rst_n,
  input  logic                    far_rst_n,

  // host M2S
  input  logic                    m2s_valid,
  output logic                    m2s_ready,
  input  logic [2:0]              m2s_opcode,
  input  logic [TAG_BITS-1:0]     m2s_tag,
  input  logic [LINE_BITS-1:0]    m2s_addr,
  input  logic [63:0]             m2s_byte_en,
  input  logic [511:0]            m2s_data,

  // host S2M
  output logic                    s2m_valid,
  input  logic                    s2m_ready,
  output logic [1:0]              s2m_opcode,
  output logic [TAG_BITS-1:0]     s2m_tag,
  output logic [511:0]            s2m_data,

  // near tier
  output logic                    near_req_valid,
  input  logic                    near_req_ready,
  output logic                    near_req_write,
  output logic [NEAR_BITS-1:0]    near_req_addr,
  output logic [TAG_BITS-1:0]     near_req_tag,
  output logic [63:0]             near_req_byte_en,
  output logic [511:0]            near_req_data,
  input  logic                    near_rsp_valid,
  output logic                    near_rsp_ready,
  input  logic [TAG_BITS-1:0]     near_rsp_tag,
  input  logic [511:0]            near_rsp_data,

  // far tier
  output logic                    far_req_valid,
  input  logic                    far_req_ready,
  output logic                    far_req_write,
  output logic [LINE_BITS-1:0]    far_req_addr,
  output logic [FAR_TAG_BITS-1:0] far_req_tag,
  output logic                    far_req_last,
  output logic [31:0]             far_req_byte_en,
  output logic [255:0]            far_req_data,
  input  logic                    far_rsp_valid,
  input  logic [FAR_TAG_BITS-1:0] far_rsp_tag,
  input  logic                    far_rsp_last,
  input  logic [255:0]            far_rsp_data,

  // test
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [31:0]             scan_in,
  output logic [31:0]             scan_out
);

  // Chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = '0;

  // clocks, resets and regional gates
  logic clk_aon;
  logic clk_host;
  logic clk_dir;
  logic clk_slot;
  logic clk_mover;
  logic clk_far;
  logic core_rst_async_n;
  logic core_rst_n_q;
  logic far_rst_async_n;
  logic far_rst_n_q;
  logic far_in_reset_sync;
  logic far_draining_sync;
  logic far_draining;
  logic en_host_q;
  logic en_dir_q;
  logic host_busy;
  logic dir_busy;
  logic dir_to_host;
  logic slot_busy;
  logic mover_busy;

  clock_control u_clock_control (
    .core_clk,
    .far_clk,
    .scan_clk,
    .scan_mode,
    .scan_en,
    .core_rst_n,
    .far_rst_n,
    .host_busy,
    .dir_busy,
    .dir_to_host,
    .slot_busy,
    .mover_busy,
    .m2s_valid,
    .far_draining,
    .clk_aon,
    .clk_host,
    .clk_dir,
    .clk_slot,
    .clk_mover,
    .clk_far,
    .core_rst_async_n,
    .core_rst_n_q,
    .far_rst_async_n,
    .far_rst_n_q,
    .far_in_reset_sync,
    .far_draining_sync,
    .en_host_q,
    .en_dir_q
  );

  // host path: ingress to lookup
  logic                    lk_valid;
  logic                    lk_ready;
  logic                    lk_write;
  logic [TAG_BITS-1:0]     lk_tag;
  logic [LINE_BITS-1:0]    lk_addr;
  logic [WBUF_BITS-1:0]    lk_wbuf;

  // host path: write buffer
  logic                    wb_wr_valid;
  logic [511:0]            wb_wr_data;
  logic [63:0]             wb_wr_byte_en;
  logic [WBUF_BITS-1:0]    wb_alloc_index;
  logic [WBUF_BITS:0]      wb_free_count;
  logic                    wb_rd0_valid;
  logic [WBUF_BITS-1:0]    wb_rd0_index;
  logic                    wb_rd1_valid;
  logic [WBUF_BITS-1:0]    wb_rd1_index;
  logic                    wb_rd1_grant;
  logic [511:0]            wb_rd_data;
  logic [63:0]             wb_rd_byte_en;
  logic                    wb_free0_valid;
  logic [WBUF_BITS-1:0]    wb_free0_index;
  logic                    wb_free1_valid;
  logic [WBUF_BITS-1:0]    wb_free1_index;

  // host path: configuration messages and commands
  logic                    cfg_valid;
  logic                    cfg_ready;
  logic [2:0]              cfg_opcode;
  logic [TAG_BITS-1:0]     cfg_tag;
  logic [3:0]              cfg_command;
  logic [PAGE_BITS-1:0]    cfg_page;
  logic [FRAME_BITS-1:0]   cfg_frame;
  logic                    cfg_busy;
  logic                    cmd_valid;
  logic                    cmd_ready;
  logic                    cmd_promote;
  logic [PAGE_BITS-1:0]    cmd_page;
  logic [FRAME_BITS-1:0]   cmd_frame;
  logic                    cmd_done;
  logic [7:0]              cmd_error;
  logic                    ev_read;
  logic                    ev_write;
  logic                    ev_park;
  logic                    ev_demand;
  logic                    ev_completed;
  logic [63:0]             slot_busy_mask;
  logic                    egress_busy;

  // host path: egress channels
  logic                    ne_valid;
  logic                    ne_ready;
  logic [TAG_BITS-1:0]     ne_tag;
  logic [511:0]            ne_data;
  logic                    nc_valid;
  logic                    nc_ready;
  logic [TAG_BITS-1:0]     nc_tag;
  logic                    mv_valid;
  logic                    mv_ready;
  logic [1:0]              mv_opcode;
  logic [TAG_BITS-1:0]     mv_tag;
  logic [511:0]            mv_data;
  logic                    cr_valid;
  logic                    cr_ready;
  logic [1:0]              cr_opcode;
  logic [TAG_BITS-1:0]     cr_tag;
  logic [511:0]            cr_data;

  host_ingress u_host_ingress (
    .clk         (clk_host),
    .rst_n       (core_rst_n_q),
    .rst_async_n (core_rst_async_n),
    .en_host_q,
    .m2s_valid,
    .m2s_ready,
    .m2s_opcode,
    .m2s_tag,
    .m2s_addr,
    .m2s_byte_en,
    .m2s_data,
    .lk_valid,
    .lk_ready,
    .lk_write,
    .lk_tag,
    .lk_addr,
    .lk_wbuf,
    .wb_wr_valid,
    .wb_wr_data,
    .wb_wr_byte_en,
    .wb_alloc_index,
    .wb_free_count,
    .cfg_valid,
    .cfg_ready,
    .cfg_opcode,
    .cfg_tag,
    .cfg_command,
    .cfg_page,
    .cfg_frame,
    .cfg_busy,
    .ev_read,
    .ev_write,
    .egress_busy,
    .host_busy
  );

  write_buffer u_write_buffer (
    .clk (clk_host),
    .rst_n (core_rst_n_q),
    .wb_wr_valid,
    .wb_wr_data,
    .wb_wr_byte_en,
    .wb_alloc_index,
    .wb_free_count,
    .wb_rd0_valid,
    .wb_rd0_index,
    .wb_rd1_valid,
    .wb_rd1_index,
    .wb_rd1_grant,
    .wb_rd_data,
    .wb_rd_byte_en,
    .wb_free0_valid,
    .wb_free0_index,
    .wb_free1_valid,
    .wb_free1_index
  );

  command_unit u_command_unit (
    .clk (clk_host),
    .rst_n (core_rst_n_q),
    .cfg_valid,
    .cfg_ready,
    .cfg_opcode,
    .cfg_tag,
    .cfg_command,
    .cfg_page,
    .cfg_frame,
    .cfg_busy,
    .cmd_valid,
    .cmd_ready,
    .cmd_promote,
    .cmd_page,
    .cmd_frame,
    .cmd_done,
    .cmd_error,
    .slot_busy_mask,
    .ev_completed,
    .ev_park,
    .ev_demand,
    .ev_read,
    .ev_write,
    .far_draining (far_draining_sync),
    .far_in_reset (far_in_reset_sync),
    .cr_valid,
    .cr_ready,
    .cr_opcode,
    .cr_tag,
    .cr_data
  );

  host_egress u_host_egress (
    .clk         (clk_host),
    .rst_n       (core_rst_n_q),
    .rst_async_n (core_rst_async_n),
    .ne_valid,
    .ne_ready,
    .ne_tag,
    .ne_data,
    .nc_valid,
    .nc_ready,
    .nc_tag,
    .mv_valid,
    .mv_ready,
    .mv_opcode,
    .mv_tag,
    .mv_data,
    .cr_valid,
    .cr_ready,
    .cr_opcode,
    .cr_tag,
    .cr_data,
    .s2m_valid,
    .s2m_ready,
    .s2m_opcode,
    .s2m_tag,
    .s2m_data,
    .egress_busy
  );

  // directory: lookup pipeline to slot table
  logic [PAGE_BITS-1:0]    cam_page;
  logic [SLOTS-1:0]        cam_match;
  logic                    bm_rd_valid;
  logic [SLOT_BITS-1:0]    bm_rd_slot;
  logic [63:0]             bm_rd_word;
  logic                    bm_bubble_req;
  logic                    free_slot_valid;
  logic [SLOT_BITS-1:0]    free_slot;
  logic                    pr_valid;
  logic [SLOT_BITS-1:0]    pr_slot;
  logic [PAGE_BITS-1:0]    pr_page;
  logic [FRAME_BITS-1:0]   pr_frame;
  logic                    pr_done;

  // directory: lookup pipeline to park queue
  logic [LINE_BITS-1:0]    trk_query_addr;
  logic [TRACKERS-1:0]     trk_match;
  logic [TRACKERS-1:0]     trk_landed;
  logic [TRACKERS-1:0]     trk_append_ok;
  logic                    trk_first_ok;
  logic                    trk_free_valid;
  logic [TRACKER_BITS-1:0] trk_free_index;
  logic                    plain_open;
  logic                    pk_valid;
  logic                    pk_open;
  logic [TRACKER_BITS-1:0] pk_tracker;
  logic [LINE_BITS-1:0]    pk_addr;
  logic                    pk_has_slot;
  logic [SLOT_BITS-1:0]    pk_slot;
  logic [TAG_BITS-1:0]     pk_tag;
  logic                    pk_write;
  logic [WBUF_BITS-1:0]    pk_wbuf;

  // directory: lookup pipeline to mover
  logic                    fq_valid;
  logic                    fq_write;
  logic [TRACKER_BITS-1:0] fq_tracker;
  logic [LINE_BITS-1:0]    fq_addr;
  logic [TAG_BITS-1:0]     fq_tag;
  logic [WBUF_BITS-1:0]    fq_wbuf;
  logic                    fq_ready;
  logic                    sq_valid;
  logic [SLOT_BITS-1:0]    sq_slot;
  logic                    wb_bubble_req;

  // directory: lookup pipeline to near port
  logic                    ln_valid;
  logic                    ln_write;
  logic [NEAR_BITS-1:0]    ln_addr;
  logic [TAG_BITS-1:0]     ln_tag;
  logic [WBUF_BITS-1:0]    ln_wbuf;
  logic                    ln_rd_ready;
  logic                    ln_wr_ready;
  logic                    ln_rd0_valid;
  logic [WBUF_BITS-1:0]    ln_rd0_index;
  logic                    near_busy;

  // mover: stream opens, bit sets and tracker closes
  logic                    so_valid;
  logic [LINE_BITS-1:0]    so_addr;
  logic [SLOT_BITS-1:0]    so_slot;
  logic                    so_grant;
  logic [TRACKER_BITS-1:0] so_index;
  logic [SLOT_BITS-1:0]    sc_slot;
  logic [5:0]              sc_line;
  logic                    sc_hit;
  logic                    mv_set_valid;
  logic [SLOT_BITS-1:0]    mv_set_slot;
  logic [5:0]              mv_set_line;
  logic                    mv_close_valid;
  logic [TRACKER_BITS-1:0] mv_close_tracker;

  // mover: slot records and bitmap words
  logic                    mv_bm_valid;
  logic [SLOT_BITS-1:0]    mv_bm_slot;
  logic                    mv_bm_grant;
  logic [SLOT_BITS-1:0]    info_slot;
  logic                    info_active;
  logic [PAGE_BITS-1:0]    info_page;
  logic [FRAME_BITS-1:0]   info_frame;
  logic                    done_valid;
  logic [SLOT_BITS-1:0]    done_slot;
  logic                    pq_busy;

  // mover: serving a landed line
  logic [TRACKER_BITS-1:0] ia_tracker;
  logic [LINE_BITS-1:0]    ia_addr;
  logic                    mk_valid;
  logic [TRACKER_BITS-1:0] mk_tracker;
  logic [TRACKER_BITS-1:0] ti_index;
  logic                    ti_has_slot;
  logic [SLOT_BITS-1:0]    ti_slot;
  logic [5:0]              ti_line;
  logic                    ti_nonempty;
  logic [PARK_BITS-1:0]    ti_head;
  logic [PARK_BITS-1:0]    ti_tail;
  logic                    pe_rd_valid;
  logic [PARK_BITS-1:0]    pe_rd_index;
  logic [PARK_BITS-1:0]    pe_next;
  logic [TAG_BITS-1:0]     pe_tag;
  logic                    pe_write;
  logic [WBUF_BITS-1:0]    pe_wbuf;
  logic                    pe_free_valid;
  logic [PARK_BITS-1:0]    pe_free_index;

  // mover: near writes of landed lines
  logic                    mn_valid;
  logic [NEAR_BITS-1:0]    mn_addr;
  logic [511:0]            mn_data;
  logic                    mn_ready;

  remap_directory u_remap_directory (
    .clk (clk_dir),
    .rst_n (core_rst_n_q),
    .lk_valid,
    .lk_ready,
    .lk_write,
    .lk_tag,
    .lk_addr,
    .lk_wbuf,
    .cmd_valid,
    .cmd_ready,
    .cmd_promote,
    .cmd_page,
    .cmd_frame,
    .cmd_done,
    .cmd_error,
    .ev_park,
    .ev_demand,
    .cam_page,
    .cam_match,
    .bm_rd_valid,
    .bm_rd_slot,
    .bm_rd_word,
    .bm_bubble_req,
    .free_slot_valid,
    .free_slot,
    .pr_valid,
    .pr_slot,
    .pr_page,
    .pr_frame,
    .pr_done,
    .trk_query_addr,
    .trk_match,
    .trk_landed,
    .trk_append_ok,
    .trk_first_ok,
    .trk_free_valid,
    .trk_free_index,
    .plain_open,
    .pk_valid,
    .pk_open,
    .pk_tracker,
    .pk_addr,
    .pk_has_slot,
    .pk_slot,
    .pk_tag,
    .pk_write,
    .pk_wbuf,
    .so_valid,
    .so_grant,
    .so_index,
    .so_slot,
    .so_line (so_addr[5:0]),
    .mv_set_valid,
    .mv_set_slot,
    .mv_set_line,
    .mv_close_valid,
    .mv_close_tracker,
    .fq_valid,
    .fq_write,
    .fq_tracker,
    .fq_addr,
    .fq_tag,
    .fq_wbuf,
    .fq_ready,
    .sq_valid,
    .sq_slot,
    .wb_free1_valid,
    .wb_bubble_req,
    .ln_valid,
    .ln_write,
    .ln_addr,
    .ln_tag,
    .ln_wbuf,
    .ln_rd_ready,
    .ln_wr_ready,
    .ln_rd0_valid,
    .ln_rd0_index,
    .near_busy,
    .dir_busy
  );

  near_port u_near_port (
    .clk (clk_dir),
    .rst_n (core_rst_n_q),
    .rst_async_n (core_rst_async_n),
    .en_dir_q,
    .near_req_valid,
    .near_req_ready,
    .near_req_write,
    .near_req_addr,
    .near_req_tag,
    .near_req_byte_en,
    .near_req_data,
    .near_rsp_valid,
    .near_rsp_ready,
    .near_rsp_tag,
    .near_rsp_data,
    .ln_valid,
    .ln_write,
    .ln_addr,
    .ln_tag,
    .ln_wbuf,
    .ln_rd_ready,
    .ln_wr_ready,
    .ln_rd0_valid,
    .ln_rd0_index,
    .wb_rd0_valid,
    .wb_rd0_index,
    .wb_rd_data,
    .wb_rd_byte_en,
    .wb_free0_valid,
    .wb_free0_index,
    .mn_valid,
    .mn_addr,
    .mn_data,
    .mn_ready,
    .ne_valid,
    .ne_ready,
    .ne_tag,
    .ne_data,
    .nc_valid,
    .nc_ready,
    .nc_tag,
    .near_busy,
    .dir_to_host
  );

  // slots and parking
  slot_table u_slot_table (
    .clk (clk_slot),
    .rst_n (core_rst_n_q),
    .cam_page,
    .cam_match,
    .bm_rd_valid,
    .bm_rd_slot,
    .bm_rd_word,
    .bm_bubble_req,
    .free_slot_valid,
    .free_slot,
    .pr_valid,
    .pr_slot,
    .pr_page,
    .pr_frame,
    .pr_done,
    .mv_bm_valid,
    .mv_bm_slot,
    .mv_bm_grant,
    .info_slot,
    .info_active,
    .info_page,
    .info_frame,
    .mv_set_valid,
    .mv_set_slot,
    .mv_set_line,
    .done_valid,
    .done_slot,
    .slot_busy_mask,
    .ev_completed,
    .pq_busy,
    .slot_busy
  );

  park_queue u_park_queue (
    .clk (clk_slot),
    .rst_n (core_rst_n_q),
    .trk_query_addr,
    .trk_match,
    .trk_landed,
    .trk_append_ok,
    .trk_first_ok,
    .trk_free_valid,
    .trk_free_index,
    .plain_open,
    .pk_valid,
    .pk_open,
    .pk_tracker,
    .pk_addr,
    .pk_has_slot,
    .pk_slot,
    .pk_tag,
    .pk_write,
    .pk_wbuf,
    .so_valid,
    .so_addr,
    .so_slot,
    .so_grant,
    .so_index,
    .sc_slot,
    .sc_line,
    .sc_hit,
    .ia_tracker,
    .ia_addr,
    .mk_valid,
    .mk_tracker,
    .ti_index,
    .ti_has_slot,
    .ti_slot,
    .ti_line,
    .ti_nonempty,
    .ti_head,
    .ti_tail,
    .pe_rd_valid,
    .pe_rd_index,
    .pe_next,
    .pe_tag,
    .pe_write,
    .pe_wbuf,
    .pe_free_valid,
    .pe_free_index,
    .mv_close_valid,
    .mv_close_tracker,
    .pq_busy
  );

  // mover and landing
  logic                    rq_push;
  logic                    rq_ready;
  logic [328:0]            rq_push_data;
  logic                    rq_valid;
  logic                    rq_pop;
  logic [328:0]            rq_data;
  logic                    ev_push;
  logic                    ev_ready;
  logic [5:0]              ev_push_data;
  logic                    ev_valid;
  logic                    ev_pop;
  logic [5:0]              ev_data;
  logic                    ld_ren;
  logic [5:0]              ld_raddr;
  logic [255:0]            ld_rdata;
  logic                    land_wen;
  logic [5:0]              land_waddr;
  logic [255:0]            land_wdata;

  mover u_mover (
    .clk (clk_mover),
    .rst_n (core_rst_n_q),
    .far_in_reset_sync,
    .far_draining_sync,
    .rq_push,
    .rq_ready,
    .rq_data (rq_push_data),
    .ev_valid,
    .ev_pop,
    .ev_data,
    .ld_ren,
    .ld_raddr,
    .ld_rdata,
    .wb_rd1_valid,
    .wb_rd1_index,
    .wb_rd1_grant,
    .wb_rd_data,
    .wb_rd_byte_en,
    .wb_free1_valid,
    .wb_free1_index,
    .wb_bubble_req,
    .mv_valid,
    .mv_ready,
    .mv_opcode,
    .mv_tag,
    .mv_data,
    .fq_valid,
    .fq_write,
    .fq_tracker,
    .fq_addr,
    .fq_tag,
    .fq_wbuf,
    .fq_ready,
    .sq_valid,
    .sq_slot,
    .pk_valid,
    .pk_open,
    .pk_has_slot,
    .pk_slot,
    .pk_line (pk_addr[5:0]),
    .mv_bm_valid,
    .mv_bm_slot,
    .mv_bm_grant,
    .bm_rd_word,
    .info_slot,
    .info_active,
    .info_page,
    .info_frame,
    .mv_set_valid,
    .mv_set_slot,
    .mv_set_line,
    .done_valid,
    .done_slot,
    .so_valid,
    .so_addr,
    .so_slot,
    .so_grant,
    .so_index,
    .sc_slot,
    .sc_line,
    .sc_hit,
    .ia_tracker,
    .ia_addr,
    .mk_valid,
    .mk_tracker,
    .ti_index,
    .ti_has_slot,
    .ti_slot,
    .ti_line,
    .ti_nonempty,
    .ti_head,
    .ti_tail,
    .pe_rd_valid,
    .pe_rd_index,
    .pe_next,
    .pe_tag,
    .pe_write,
    .pe_wbuf,
    .pe_free_valid,
    .pe_free_index,
    .mv_close_valid,
    .mv_close_tracker,
    .mn_valid,
    .mn_addr,
    .mn_data,
    .mn_ready,
    .mover_busy
  );

  // clock crossings: requests to the far side, events back
  async_fifo #(
    .WIDTH (329),
    .DEPTH (8)
  ) u_request_fifo (
    .wclk   (clk_mover),
    .wrst_n (core_rst_n_q),
    .push   (rq_push),
    .ready  (rq_ready),
    .wdata  (rq_push_data),
    .rclk   (clk_far),
    .rrst_n (far_rst_n_q),
    .valid  (rq_valid),
    .pop    (rq_pop),
    .rdata  (rq_data)
  );

  async_fifo #(
    .WIDTH (6),
    .DEPTH (16)
  ) u_event_fifo (
    .wclk   (clk_far),
    .wrst_n (far_rst_n_q),
    .push   (ev_push),
    .ready  (ev_ready),
    .wdata  (ev_push_data),
    .rclk   (clk_mover),
    .rrst_n (core_rst_n_q),
    .valid  (ev_valid),
    .pop    (ev_pop),
    .rdata  (ev_data)
  );

  landing_buffer u_landing_buffer (
    .wclk  (clk_far),
    .wen   (land_wen),
    .waddr (land_waddr),
    .wdata (land_wdata),
    .rclk  (clk_mover),
    .ren   (ld_ren),
    .raddr (ld_raddr),
    .rdata (ld_rdata)
  );

  far_port u_far_port (
    .clk             (clk_far),
    .rst_n           (far_rst_n_q),
    .far_rst_async_n,
    .core_rst_n      (core_rst_n_q),
    .rq_valid,
    .rq_pop,
    .rq_data,
    .far_req_valid,
    .far_req_ready,
    .far_req_write,
    .far_req_addr,
    .far_req_tag,
    .far_req_last,
    .far_req_byte_en,
    .far_req_data,
    .far_rsp_valid,
    .far_rsp_tag,
    .far_rsp_last,
    .far_rsp_data,
    .land_wen,
    .land_waddr,
    .land_wdata,
    .ev_push,
    .ev_ready,
    .ev_data         (ev_push_data),
    .far_draining
  );

endmodule
