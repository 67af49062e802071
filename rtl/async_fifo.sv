// Clock-crossing FIFO with Gray-coded pointers and two-flop pointer synchronizers.
// Either domain's reset clears both halves: each half clears on its own reset and on a
// synchronized copy of the other domain's reset. After a clear, a half waits 15 of its own
// cycles before it pushes or pops, so the other half has seen the reset, zeroed its pointer,
// and that zero has come back through the synchronizer (enough for clocks up to 3:1 apart).
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             push,
  output logic             ready,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             valid,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata
);

  localparam int AW = $clog2(DEPTH);
  localparam logic [AW:0] FULL_DIFF = (AW + 1)'(3) << (AW - 1);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [AW:0] write_bin_q;
  logic [AW:0] write_gray_q;
  logic [AW:0] read_bin_q;
  logic [AW:0] read_gray_q;

  // write half
  logic read_reset_w_n;
  logic write_clear;
  logic [3:0] write_settle_q;
  logic [AW:0] read_gray_w;
  logic write_fire;
  logic [AW:0] write_bin_next;

  // The other side's reset is taken with an asynchronous assertion, so the
  // clear is kept even when this half's clock is gated at the time.
  reset_sync u_read_reset_sync (
    .clk       (wclk),
    .rst_in_n  (rrst_n),
    .rst_out_n (read_reset_w_n)
  );

  assign write_clear = !wrst_n || !read_reset_w_n;

  always_ff @(posedge wclk) begin
    if (write_clear) begin
      write_settle_q <= '1;
    end else if (write_settle_q != 4'd0) begin
      write_settle_q <= write_settle_q - 4'd1;
    end
  end

  sync_bit #(.WIDTH(AW + 1)) u_read_ptr_sync (
    .clk (wclk),
    .d   (read_gray_q),
    .q   (read_gray_w)
  );

  assign ready = !write_clear && (write_settle_q == 4'd0) && ((write_gray_q ^ read_gray_w) != FULL_DIFF);
  assign write_fire = push && ready;
  assign write_bin_next = write_bin_q + 1'b1;

  always_ff @(posedge wclk) begin
    if (write_clear) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else if (write_fire) begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // storage
  always_ff @(posedge wclk) begin
    if (write_fire) begin
      storage[write_bin_q[AW-1:0]] <= wdata;
    end
  end

  // read half
  logic write_reset_r_n;
  logic read_clear;
  logic [3:0] read_settle_q;
  logic [AW:0] write_gray_r;
  logic read_fire;
  logic [AW:0] read_bin_next;

  reset_sync u_write_reset_sync (
    .clk       (rclk),
    .rst_in_n  (wrst_n),
    .rst_out_n (write_reset_r_n)
  );

  assign read_clear = !rrst_n || !write_reset_r_n;

  always_ff @(posedge rclk) begin
    if (read_clear) begin
      read_settle_q <= '1;
    end else if (read_settle_q != 4'd0) begin
      read_settle_q <= read_settle_q - 4'd1;
    end
  end

  sync_bit #(.WIDTH(AW + 1)) u_write_ptr_sync (
    .clk (rclk),
    .d   (write_gray_q),
    .q   (write_gray_r)
  );

  assign valid = !read_clear && (read_settle_q == 4'd0) && (read_gray_q != write_gray_r);
  assign read_fire = pop && valid;
  assign read_bin_next = read_bin_q + 1'b1;

  always_ff @(posedge rclk) begin
    if (read_clear) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else if (read_fire) begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Read data comes straight from the storage flops. The word was written at
  // least two read clocks before the synchronized write pointer shows it.
  assign rdata = storage[read_bin_q[AW-1:0]];

endmodule
