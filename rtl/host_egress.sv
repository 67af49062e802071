// S2M egress: round-robin arbiter over four response channels into a
// two-beat output queue. The output register drives the S2M port directly and
// the skid register behind it catches the beat granted in the cycle that
// s2m_ready drops, so channel ready never depends on the port.
module host_egress
  import lugano_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,

  // channel 0, near read data
  input  logic                    ne_valid,
  output logic                    ne_ready,
  input  logic [TAG_BITS-1:0]     ne_tag,
  input  logic [511:0]            ne_data,

  // channel 1, write hit completions
  input  logic                    nc_valid,
  output logic                    nc_ready,
  input  logic [TAG_BITS-1:0]     nc_tag,

  // channel 2, mover responses
  input  logic                    mv_valid,
  output logic                    mv_ready,
  input  logic [1:0]              mv_opcode,
  input  logic [TAG_BITS-1:0]     mv_tag,
  input  logic [511:0]            mv_data,

  // channel 3, command responses
  input  logic                    cr_valid,
  output logic                    cr_ready,
  input  logic [1:0]              cr_opcode,
  input  logic [TAG_BITS-1:0]     cr_tag,
  input  logic [511:0]            cr_data,

  // S2M port
  output logic                    s2m_valid,
  input  logic                    s2m_ready,
  output logic [1:0]              s2m_opcode,
  output logic [TAG_BITS-1:0]     s2m_tag,
  output logic [511:0]            s2m_data,

  output logic                    egress_busy
);

  logic [3:0]              request;
  logic [3:0]              grant;
  logic [1:0]              last_q;
  logic [1:0]              channel;
  logic                    accept_q;
  logic                    push;

  logic [1:0]              win_opcode;
  logic [TAG_BITS-1:0]     win_tag;
  logic [511:0]            win_data;

  logic                    o_valid;
  logic                    s_valid;
  logic [1:0]              s_opcode;
  logic [TAG_BITS-1:0]     s_tag;
  logic [511:0]            s_data;
  logic                    drain;
  logic                    o_load;
  logic                    s_load;
  logic                    o_valid_next;
  logic                    s_valid_next;

  // round robin, the channel after the last grant goes first
  assign request = {cr_valid, mv_valid, nc_valid, ne_valid};

  always_comb begin
    grant   = '0;
    channel = '0;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(last_q + 2'(i) + 2'd1)]) begin
        channel = 2'(last_q + 2'(i) + 2'd1);
      end
    end
    grant[channel] = |request;
  end

  assign push     = accept_q & (|request);
  assign ne_ready = accept_q & grant[0];
  assign nc_ready = accept_q & grant[1];
  assign mv_ready = accept_q & grant[2];
  assign cr_ready = accept_q & grant[3];

  // response mux
  assign win_opcode = ({2{grant[0]}} & S2M_MEM_DATA)
                    | ({2{grant[1]}} & S2M_CMP)
                    | ({2{grant[2]}} & mv_opcode)
                    | ({2{grant[3]}} & cr_opcode);

  assign win_tag    = ({TAG_BITS{grant[0]}} & ne_tag)
                    | ({TAG_BITS{grant[1]}} & nc_tag)
                    | ({TAG_BITS{grant[2]}} & mv_tag)
                    | ({TAG_BITS{grant[3]}} & cr_tag);

  assign win_data   = ({512{grant[0]}} & ne_data)
                    | ({512{grant[2]}} & mv_data)
                    | ({512{grant[3]}} & cr_data);

  // output queue, a push never meets a full skid because accept_q is low then
  assign s2m_valid = o_valid & rst_async_n;
  assign drain     = s2m_valid & s2m_ready;
  assign o_load    = ~o_valid | drain;
  assign s_load    = push & ~o_load;

  assign o_valid_next = ~o_load | s_valid | push;
  assign s_valid_next = s_load | (s_valid & ~o_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid  <= 1'b0;
      s_valid  <= 1'b0;
      accept_q <= 1'b0;
      last_q   <= 2'd3;
    end else begin
      o_valid  <= o_valid_next;
      s_valid  <= s_valid_next;
      accept_q <= ~(o_valid_next & s_valid_next);
      if (push) begin
        last_q <= channel;
      end
    end
  end

  // The opcode is reset so that no S2M control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2m_opcode <= S2M_MEM_DATA;
    end else if (o_load) begin
      s2m_opcode <= s_valid ? s_opcode : win_opcode;
    end
  end

  always_ff @(posedge clk) begin
    if (o_load) begin
      s2m_tag    <= s_valid ? s_tag : win_tag;
      s2m_data   <= s_valid ? s_data : win_data;
    end
  end

  always_ff @(posedge clk) begin
    if (s_load) begin
      s_opcode <= win_opcode;
      s_tag    <= win_tag;
      s_data   <= win_data;
    end
  end

  assign egress_busy = o_valid | s_valid;

endmodule
