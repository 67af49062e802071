// Far-tier port on clk_far: request issue from the request FIFO, response landing and events.
// Reads go from the FIFO head into the output register. A write's two beats are first
// collected in holding registers that only a far reset clears, so a started write always
// finishes. Response beats are written to landing word 2*tag + beat, and beat 1 pushes a
// landing event. After a core reset we drain: no event is pushed and no request is taken until
// every read issued before the reset has been answered and a started write has gone out.
module far_port
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    far_rst_async_n,
  input  logic                    core_rst_n,

  input  logic                    rq_valid,
  output logic                    rq_pop,
  input  logic [328:0]            rq_data,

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

  output logic                    land_wen,
  output logic [5:0]              land_waddr,
  output logic [255:0]            land_wdata,

  output logic                    ev_push,
  input  logic                    ev_ready,
  output logic [5:0]              ev_data,

  output logic                    far_draining
);

  // request FIFO head
  logic                    head_write;
  logic [LINE_BITS-1:0]    head_addr;
  logic [FAR_TAG_BITS-1:0] head_tag;
  logic                    head_last;
  logic [31:0]             head_byte_en;
  logic [255:0]            head_data;

  assign head_write = rq_data[328];
  assign head_addr = rq_data[327:294];
  assign head_tag = rq_data[293:289];
  assign head_last = rq_data[288];
  assign head_byte_en = rq_data[287:256];
  assign head_data = rq_data[255:0];

  // core reset seen in the far domain
  logic core_rst_far_n;

  sync_bit u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_rst_far_n)
  );

  logic drain_q;

  // issue control
  logic out_valid_q;
  logic out_write_q;
  logic out_last_q;
  logic [FAR_TAG_BITS-1:0] out_tag_q;
  logic req_fire;
  logic out_free;
  logic hold_beat0_q;
  logic write_started_q;
  logic write_beat_q;
  logic load_hold;
  logic load_read;
  logic pop_write;

  assign req_fire = far_req_valid && far_req_ready;
  assign out_free = !out_valid_q || far_req_ready;
  assign load_hold = write_started_q && out_free;
  assign load_read = rq_valid && !head_write && !write_started_q && !hold_beat0_q && !drain_q && out_free;
  assign pop_write = rq_valid && head_write && !write_started_q && !drain_q;
  assign rq_pop = load_read || pop_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
      out_last_q <= 1'b0;
      hold_beat0_q <= 1'b0;
      write_started_q <= 1'b0;
      write_beat_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= load_hold || load_read;
      end

      if (load_hold || load_read) begin
        out_write_q <= write_started_q;
        out_last_q <= !write_started_q || write_beat_q;
      end

      // A write that has not started is dropped on a core reset.
      if (pop_write && !head_last) begin
        hold_beat0_q <= 1'b1;
      end else if (pop_write || !core_rst_far_n) begin
        hold_beat0_q <= 1'b0;
      end

      if (pop_write && head_last) begin
        write_started_q <= 1'b1;
      end else if (load_hold && write_beat_q) begin
        write_started_q <= 1'b0;
      end

      if (load_hold) begin
        write_beat_q <= !write_beat_q;
      end
    end
  end

  // write holding registers
  logic [LINE_BITS-1:0]    hold_addr_q;
  logic [FAR_TAG_BITS-1:0] hold_tag_q;
  logic [31:0]             hold_byte_en0_q;
  logic [31:0]             hold_byte_en1_q;
  logic [255:0]            hold_data0_q;
  logic [255:0]            hold_data1_q;

  always_ff @(posedge clk) begin
    if (pop_write && !head_last) begin
      hold_addr_q <= head_addr;
      hold_tag_q <= head_tag;
      hold_byte_en0_q <= head_byte_en;
      hold_data0_q <= head_data;
    end
    if (pop_write && head_last) begin
      hold_byte_en1_q <= head_byte_en;
      hold_data1_q <= head_data;
    end
  end

  // output register
  logic [LINE_BITS-1:0] out_addr_q;
  logic [31:0]          out_byte_en_q;
  logic [255:0]         out_data_q;

  always_ff @(posedge clk) begin
    if (load_hold || load_read) begin
      out_addr_q <= write_started_q ? hold_addr_q : head_addr;
      out_tag_q <= write_started_q ? hold_tag_q : head_tag;
      out_byte_en_q <= write_started_q ? (write_beat_q ? hold_byte_en1_q : hold_byte_en0_q) : head_byte_en;
      out_data_q <= write_started_q ? (write_beat_q ? hold_data1_q : hold_data0_q) : head_data;
    end
  end

  assign far_req_valid = out_valid_q && far_rst_async_n;
  assign far_req_write = out_write_q;
  assign far_req_addr = out_addr_q;
  assign far_req_tag = out_tag_q;
  assign far_req_last = out_last_q;
  assign far_req_byte_en = out_byte_en_q;
  assign far_req_data = out_data_q;

  // response input registers
  logic                    rsp_valid_q;
  logic [FAR_TAG_BITS-1:0] rsp_tag_q;
  logic                    rsp_last_q;
  logic [255:0]            rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= far_rsp_valid && far_rst_async_n;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= far_rsp_tag;
    rsp_last_q <= far_rsp_last;
    rsp_data_q <= far_rsp_data;
  end

  // landing write
  assign land_wen = rsp_valid_q;
  assign land_waddr = {rsp_tag_q, rsp_last_q};
  assign land_wdata = rsp_data_q;

  // outstanding reads, cleared only by a far reset
  logic [5:0] read_count_q;
  logic       read_issue;
  logic       read_done;

  assign read_issue = req_fire && !out_write_q;
  assign read_done = rsp_valid_q && rsp_last_q && (read_count_q != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q <= 6'd0;
    end else begin
      read_count_q <= read_count_q + 6'(read_issue) - 6'(read_done);
    end
  end

  // events
  // A landing event goes in the cycle its beat 1 is written. A write-accepted
  // event waits in write_event_q for a cycle without a landing event; landing
  // events come at most every other cycle, so it never waits more than one.
  // The drain drops a pending write event, so a write that was issued before a
  // core reset never reports to the core that came after it.
  logic land_event;
  logic write_event_q;
  logic [FAR_TAG_BITS-1:0] write_event_tag_q;

  assign land_event = rsp_valid_q && rsp_last_q && !drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_event_q <= 1'b0;
    end else if (req_fire && out_write_q && out_last_q) begin
      write_event_q <= 1'b1;
    end else if (drain_q || (!land_event && ev_ready)) begin
      write_event_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_fire && out_write_q && out_last_q) begin
      write_event_tag_q <= out_tag_q;
    end
  end

  assign ev_push = land_event || (write_event_q && !drain_q);
  assign ev_data = land_event ? {1'b0, rsp_tag_q} : {1'b1, write_event_tag_q};

  // drain after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
    end else if (!core_rst_far_n) begin
      drain_q <= 1'b1;
    end else if ((read_count_q == 6'd0) && !out_valid_q) begin
      drain_q <= 1'b0;
    end
  end

  assign far_draining = drain_q;

endmodule
