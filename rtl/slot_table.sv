// Migration slots with the page CAM in flops, the arrival bitmap, line counts and completion.
module slot_table
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // lookup CAM and bitmap read
  input  logic [PAGE_BITS-1:0]    cam_page,
  output logic [SLOTS-1:0]        cam_match,
  input  logic                    bm_rd_valid,
  input  logic [SLOT_BITS-1:0]    bm_rd_slot,
  output logic [63:0]             bm_rd_word,
  output logic                    bm_bubble_req,

  // promote
  output logic                    free_slot_valid,
  output logic [SLOT_BITS-1:0]    free_slot,
  input  logic                    pr_valid,
  input  logic [SLOT_BITS-1:0]    pr_slot,
  input  logic [PAGE_BITS-1:0]    pr_page,
  input  logic [FRAME_BITS-1:0]   pr_frame,
  output logic                    pr_done,

  // mover bitmap read, slot record and arrival bit set
  input  logic                    mv_bm_valid,
  input  logic [SLOT_BITS-1:0]    mv_bm_slot,
  output logic                    mv_bm_grant,
  input  logic [SLOT_BITS-1:0]    info_slot,
  output logic                    info_active,
  output logic [PAGE_BITS-1:0]    info_page,
  output logic [FRAME_BITS-1:0]   info_frame,
  input  logic                    mv_set_valid,
  input  logic [SLOT_BITS-1:0]    mv_set_slot,
  input  logic [5:0]              mv_set_line,
  output logic                    done_valid,
  output logic [SLOT_BITS-1:0]    done_slot,

  // status
  output logic [63:0]             slot_busy_mask,
  output logic                    ev_completed,
  input  logic                    pq_busy,
  output logic                    slot_busy
);

  logic [SLOTS-1:0]      active;
  logic [PAGE_BITS-1:0]  page   [SLOTS];
  logic [FRAME_BITS-1:0] frame  [SLOTS];
  logic [6:0]            count  [SLOTS];

  logic                  ram_ren;
  logic [SLOT_BITS-1:0]  ram_raddr;
  logic                  ram_wen;
  logic [SLOT_BITS-1:0]  ram_waddr;
  logic [63:0]           ram_wdata;
  logic [63:0]           ram_wmask;

  logic                  promote_write;
  logic [6:0]            count_next;
  logic                  complete;
  logic                  free_valid_next;
  logic [SLOT_BITS-1:0]  free_next;

  // CAM
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      cam_match[s] = active[s] & (page[s] == cam_page);
    end
  end

  // bitmap read, lookup first
  assign mv_bm_grant   = mv_bm_valid & ~bm_rd_valid;
  assign bm_bubble_req = mv_bm_valid;
  assign ram_ren       = bm_rd_valid | mv_bm_valid;
  assign ram_raddr     = bm_rd_valid ? bm_rd_slot : mv_bm_slot;

  // bitmap write, arrival bits first
  assign promote_write = pr_valid & ~mv_set_valid;
  assign pr_done       = promote_write;

  always_comb begin
    ram_wen   = mv_set_valid | pr_valid;
    ram_waddr = pr_slot;
    ram_wdata = '0;
    ram_wmask = '1;
    if (mv_set_valid) begin
      ram_waddr = mv_set_slot;
      ram_wdata = '1;
      ram_wmask = 64'd1 << mv_set_line;
    end
  end

  sram_regfile_64x64 u_bitmap (
    .wclk  (clk),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .rclk  (clk),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (bm_rd_word)
  );

  // line count and completion
  assign count_next = count[mv_set_slot] + 7'd1;
  assign complete   = mv_set_valid & (count_next == 7'd64);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= '0;
      done_valid   <= 1'b0;
      ev_completed <= 1'b0;
    end else begin
      done_valid   <= complete;
      ev_completed <= complete;
      if (complete) begin
        active[mv_set_slot] <= 1'b0;
      end
      if (promote_write) begin
        active[pr_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_slot <= mv_set_slot;
    end
    if (mv_set_valid) begin
      count[mv_set_slot] <= count_next;
    end
    if (promote_write) begin
      page[pr_slot]  <= pr_page;
      frame[pr_slot] <= pr_frame;
      count[pr_slot] <= '0;
    end
  end

  // lowest free slot
  always_comb begin
    free_valid_next = ~(&active);
    free_next       = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!active[s]) begin
        free_next = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_valid <= 1'b0;
      free_slot       <= '0;
    end else begin
      free_slot_valid <= free_valid_next;
      free_slot       <= free_next;
    end
  end

  // slot record for the mover
  assign info_active = active[info_slot];
  assign info_page   = page[info_slot];
  assign info_frame  = frame[info_slot];

  // status
  assign slot_busy_mask = 64'(active);
  assign slot_busy      = (|active) | pq_busy;

endmodule
