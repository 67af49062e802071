// Near tier port with a request register and skid, hit write completions and response capture.
module near_port
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,
  input  logic                    en_dir_q,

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

  // lookup pipeline
  input  logic                    ln_valid,
  input  logic                    ln_write,
  input  logic [NEAR_BITS-1:0]    ln_addr,
  input  logic [TAG_BITS-1:0]     ln_tag,
  input  logic [WBUF_BITS-1:0]    ln_wbuf,
  output logic                    ln_rd_ready,
  output logic                    ln_wr_ready,
  input  logic                    ln_rd0_valid,
  input  logic [WBUF_BITS-1:0]    ln_rd0_index,

  // write buffer read port 0 and free port 0
  output logic                    wb_rd0_valid,
  output logic [WBUF_BITS-1:0]    wb_rd0_index,
  input  logic [511:0]            wb_rd_data,
  input  logic [63:0]             wb_rd_byte_en,
  output logic                    wb_free0_valid,
  output logic [WBUF_BITS-1:0]    wb_free0_index,

  // mover line writes
  input  logic                    mn_valid,
  input  logic [NEAR_BITS-1:0]    mn_addr,
  input  logic [511:0]            mn_data,
  output logic                    mn_ready,

  // egress channel 0 (near read data)
  output logic                    ne_valid,
  input  logic                    ne_ready,
  output logic [TAG_BITS-1:0]     ne_tag,
  output logic [511:0]            ne_data,

  // egress channel 1 (write hit completions)
  output logic                    nc_valid,
  input  logic                    nc_ready,
  output logic [TAG_BITS-1:0]     nc_tag,

  output logic                    near_busy,
  output logic                    dir_to_host
);

  localparam int CMP_DEPTH = 4;

  // output register and skid
  logic                  o_valid;
  logic                  o_write;
  logic [NEAR_BITS-1:0]  o_addr;
  logic [TAG_BITS-1:0]   o_tag;
  logic [63:0]           o_byte_en;
  logic [511:0]          o_data;
  logic                  o_cmp;
  logic                  s_valid;
  logic                  s_write;
  logic [NEAR_BITS-1:0]  s_addr;
  logic [TAG_BITS-1:0]   s_tag;
  logic [63:0]           s_byte_en;
  logic [511:0]          s_data;
  logic                  s_cmp;

  // request taken this cycle
  logic                  in_valid;
  logic                  in_write;
  logic [NEAR_BITS-1:0]  in_addr;
  logic [TAG_BITS-1:0]   in_tag;
  logic [63:0]           in_byte_en;
  logic [511:0]          in_data;
  logic                  in_cmp;

  logic                  handshake;
  logic                  o_free;

  // write completions
  logic [TAG_BITS-1:0]   cmp_tag   [CMP_DEPTH];
  logic [1:0]            cmp_wr_ptr;
  logic [1:0]            cmp_rd_ptr;
  logic [2:0]            cmp_count;
  logic [2:0]            cmp_reserved;
  logic                  cmp_push;
  logic                  cmp_pop;
  logic                  cmp_reserve;

  // near reads in flight
  logic [TAG_BITS:0]     outstanding;
  logic                  read_issued;
  logic                  rsp_taken;

  // Mover writes go first. The lookup sees a ready that comes from registers.
  assign mn_ready    = ~s_valid;
  assign ln_rd_ready = ~s_valid & ~mn_valid;
  assign ln_wr_ready = ~s_valid & ~mn_valid & (cmp_reserved < 3'(CMP_DEPTH));

  assign wb_rd0_valid = ln_rd0_valid;
  assign wb_rd0_index = ln_rd0_index;

  // A hit write's data was read the cycle before, so its entry is free now.
  assign wb_free0_valid = ln_valid & ln_write;
  assign wb_free0_index = ln_wbuf;

  always_comb begin
    in_valid   = (mn_valid | ln_valid) & ~s_valid;
    in_write   = 1'b1;
    in_addr    = mn_addr;
    in_tag     = '0;
    in_byte_en = '1;
    in_data    = mn_data;
    in_cmp     = 1'b0;
    if (!mn_valid) begin
      in_write   = ln_write;
      in_addr    = ln_addr;
      in_tag     = ln_tag;
      in_byte_en = ln_write ? wb_rd_byte_en : '0;
      in_data    = wb_rd_data;
      in_cmp     = ln_write;
    end
  end

  assign near_req_valid   = o_valid & rst_async_n;
  assign near_req_write   = o_write;
  assign near_req_addr    = o_addr;
  assign near_req_tag     = o_tag;
  assign near_req_byte_en = o_byte_en;
  assign near_req_data    = o_data;

  assign handshake = near_req_valid & near_req_ready;
  assign o_free    = ~o_valid | handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      s_valid <= 1'b0;
      o_write <= 1'b0;
    end else if (o_free) begin
      o_valid <= s_valid | in_valid;
      s_valid <= 1'b0;
      o_write <= s_valid ? s_write : in_valid & in_write;
    end else if (in_valid) begin
      s_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (o_free) begin
      if (s_valid) begin
        o_addr    <= s_addr;
        o_tag     <= s_tag;
        o_byte_en <= s_byte_en;
        o_data    <= s_data;
        o_cmp     <= s_cmp;
      end else begin
        o_addr    <= in_addr;
        o_tag     <= in_tag;
        o_byte_en <= in_byte_en;
        o_data    <= in_data;
        o_cmp     <= in_cmp;
      end
    end else if (in_valid) begin
      s_write   <= in_write;
      s_addr    <= in_addr;
      s_tag     <= in_tag;
      s_byte_en <= in_byte_en;
      s_data    <= in_data;
      s_cmp     <= in_cmp;
    end
  end

  // completions for hit writes, once issued
  assign cmp_push = handshake & o_cmp;
  assign cmp_pop  = nc_valid & nc_ready;
  assign cmp_reserve = ln_valid & ln_write;
  assign nc_valid = cmp_count != '0;
  assign nc_tag   = cmp_tag[cmp_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_wr_ptr   <= '0;
      cmp_rd_ptr   <= '0;
      cmp_count    <= '0;
      cmp_reserved <= '0;
    end else begin
      if (cmp_push) begin
        cmp_wr_ptr <= cmp_wr_ptr + 2'd1;
      end
      if (cmp_pop) begin
        cmp_rd_ptr <= cmp_rd_ptr + 2'd1;
      end
      cmp_count    <= cmp_count + 3'(cmp_push) - 3'(cmp_pop);
      cmp_reserved <= cmp_reserved + 3'(cmp_reserve) - 3'(cmp_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_push) begin
      cmp_tag[cmp_wr_ptr] <= o_tag;
    end
  end

  // near responses
  assign near_rsp_ready = rst_async_n & en_dir_q & (~ne_valid | ne_ready);
  assign rsp_taken      = near_rsp_valid & near_rsp_ready;
  assign read_issued    = handshake & ~o_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ne_valid    <= 1'b0;
      outstanding <= '0;
    end else begin
      if (rsp_taken) begin
        ne_valid <= 1'b1;
      end else if (ne_ready) begin
        ne_valid <= 1'b0;
      end
      outstanding <= outstanding + (TAG_BITS+1)'(read_issued) - (TAG_BITS+1)'(rsp_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_taken) begin
      ne_tag  <= near_rsp_tag;
      ne_data <= near_rsp_data;
    end
  end

  // busy
  assign near_busy   = o_valid | s_valid | ne_valid | (outstanding != '0) | (cmp_reserved != '0);
  assign dir_to_host = ne_valid | (outstanding != '0) | (cmp_reserved != '0);

endmodule
